# Ginan-GC build

LANES ?= 2
DESIGN := ginan_gc
BUILD_DIR := build/$(DESIGN)
SIGNOFF := signoff run signoff/$(DESIGN).toml -j 4

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl
SYNTH_SDC := constraints/$(DESIGN)_func.sdc
SDC_FILES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
LAYOUT_ENV := BUILD_DIR=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/synth/$(DESIGN).v SDC=$(SYNTH_SDC) LANES=$(LANES)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route gds picture pin-order early bench layout-check check-floorplan equivalence ci FORCE

all: gds picture

include tools/tools.mk
-include model/model.mk

# Stage input hashes
# A stage reruns when the content of its inputs changes, not their dates,
# because every checkout lays the files down anew.
define refresh_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "LANES=$(LANES) $(TOOL_VERSIONS)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run a stage, keeping its log and showing its tail on failure
define logged
	$(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed, see $(2)"; exit 1; }
endef

# Synthesis
synth: $(BUILD_DIR)/synth/$(DESIGN).v

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	$(call refresh_hash,design.json $(RTL) tools/synth.tcl tools/tools.mk $(SYNTH_SDC))

$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/synth/inputs.sha256
	@echo "synthesis of $(DESIGN) with LANES=$(LANES)"
	$(call logged,$(call SYNTHESIZE,$(@D),$(LANES),$(SYNTH_SDC),$(RTL)),$(@D)/synth.log)
	@grep -h "FLOW-040" $(@D)/synth.log || true
	@cat $(@D)/cell_counts.txt

# Floorplan, power grid and scan swap
floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).odb

$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/$(DESIGN).v FORCE
	$(call refresh_hash,$(BUILD_DIR)/synth/$(DESIGN).v $(FLOORPLAN_SCRIPTS) $(SDC_FILES))

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(BUILD_DIR)/floorplan/inputs.sha256
	@echo "floorplan of $(DESIGN)"
	$(call logged,$(LAYOUT_ENV) $(ROUTER) flow/floorplan.tcl,$(@D)/floorplan.log)

# Placement, scan stitching and spare cells
place: $(BUILD_DIR)/place/$(DESIGN).odb

$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/floorplan/$(DESIGN).odb FORCE
	$(call refresh_hash,$(BUILD_DIR)/floorplan/$(DESIGN).odb $(PLACE_SCRIPTS) $(SDC_FILES))

$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/place/inputs.sha256
	@echo "placement of $(DESIGN)"
	$(call logged,$(LAYOUT_ENV) $(ROUTER) flow/place.tcl,$(@D)/place.log)

# Clock trees and timing repair
CTS_SCRIPTS := flow/setup.tcl flow/cts.tcl
cts: $(BUILD_DIR)/cts/$(DESIGN).odb

$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/$(DESIGN).odb FORCE
	$(call refresh_hash,$(BUILD_DIR)/place/$(DESIGN).odb $(CTS_SCRIPTS) $(SDC_FILES))

$(BUILD_DIR)/cts/$(DESIGN).odb: $(BUILD_DIR)/cts/inputs.sha256
	@echo "clock trees of $(DESIGN)"
	$(call logged,$(LAYOUT_ENV) $(ROUTER) flow/cts.tcl,$(@D)/cts.log)

# Global and detailed routing, fill
ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl
route: $(BUILD_DIR)/final/$(DESIGN).odb

$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/cts/$(DESIGN).odb FORCE
	$(call refresh_hash,$(BUILD_DIR)/cts/$(DESIGN).odb $(ROUTE_SCRIPTS) $(SDC_FILES))

$(BUILD_DIR)/final/$(DESIGN).odb: $(BUILD_DIR)/final/inputs.sha256
	@echo "routing of $(DESIGN)"
	$(call logged,$(LAYOUT_ENV) $(ROUTER) flow/route.tcl,$(@D)/route.log)

# GDS of the routed layout, merged with the kit's cell layouts
gds: $(BUILD_DIR)/final/$(DESIGN).gds

$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/final/$(DESIGN).odb flow/stream.py
	BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) flow/stream.py

# Layout picture
picture: $(BUILD_DIR)/place/$(DESIGN).odb
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl

# Pin order of the placed layout, for chip integration
pin-order: $(BUILD_DIR)/place/$(DESIGN).odb
	$(LAYOUT_ENV) PIN_ORDER=doc/pin_order.csv openroad -threads $(THREADS) -no_splash -exit scripts/pin_order.tcl

# Constraints and taps on the placed layout
early: $(BUILD_DIR)/place/$(DESIGN).odb
	$(SIGNOFF) --early $(BUILD_DIR)/place/$(DESIGN).def --out build/signoff/early

# Macros, supplies and legality of the placed layout
layout-check: $(BUILD_DIR)/place/$(DESIGN).odb
	$(SIGNOFF) --only placement,macros,grid --out build/signoff/layout

# Testbench on the RTL
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	$(SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff/bench

# Floorplan and scan targets
check-floorplan: $(BUILD_DIR)/place/$(DESIGN).odb
	$(LAYOUT_ENV) $(ROUTER) scripts/check_floorplan.tcl

# Equivalence of the last netlist with the RTL
EQUIV_STAGE ?= final
EQUIV_DIR := $(BUILD_DIR)/equivalence

ifeq ($(EQUIV_STAGE),synth)
equivalence: $(BUILD_DIR)/synth/$(DESIGN).v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $< $(EQUIV_DIR)/netlist.v
else
equivalence: $(BUILD_DIR)/$(EQUIV_STAGE)/$(DESIGN).odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call logged,DATABASE=$< NETLIST_OUT=$(EQUIV_DIR)/netlist.v $(WRITE_NETLIST),$(EQUIV_DIR)/netlist.log)
endif
	tclsh tools/hooks/drop_port.tcl $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/in/net.v scan_out
	$(call logged,$(call EQUIV_REFERENCE,$(EQUIV_DIR)/in,$(LANES),$(RTL)),$(EQUIV_DIR)/reference.log)
	cp -r $(BUILD_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	cp tools/equivalence.yaml $(EQUIV_DIR)/job.yaml
	@echo "equivalence of the $(EQUIV_STAGE) netlist with the RTL"
	$(call logged,$(call EQUIV_CHECK,$(EQUIV_DIR)),$(abspath $(EQUIV_DIR))/run.log)
	@grep -h "Verdict" $(EQUIV_DIR)/run.log

# Continuous integration
# A step whose stage failed is counted as failed without a second attempt.
CI_STEPS := bench synth floorplan place cts route gds early layout-check check-floorplan equivalence
ci:
	@passed=0; failed=0; broken=""; \
	for step in $(CI_STEPS); do \
	  case "$$step" in \
	    synth|bench) needs="";; \
	    floorplan) needs="synth";; \
	    cts) needs="synth floorplan place";; \
	    route|gds|equivalence) needs="synth floorplan place cts route";; \
	    *) needs="synth floorplan place";; \
	  esac; \
	  blocked=""; \
	  for need in $$needs; do case " $$broken " in *" $$need "*) blocked=$$need;; esac; done; \
	  if [ -n "$$blocked" ]; then \
	    echo "== $$step: FAILED, $$blocked did not finish"; failed=$$((failed + 1)); broken="$$broken $$step"; \
	  elif $(MAKE) --no-print-directory $$step; then \
	    echo "== $$step: passed"; passed=$$((passed + 1)); \
	  else \
	    echo "== $$step: FAILED"; failed=$$((failed + 1)); broken="$$broken $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

FORCE:
