# Ginan-GC build

# Levels, partition first. The stage targets build the level that DESIGN
# names, and the top's stages first make the partition's views.
LEVELS := ginan_slice ginan_gc
DESIGN ?= ginan_gc
BUILD_DIR := build/$(DESIGN)
SIGNOFF = signoff run signoff/$(DESIGN).toml -j 4

# Stage that the hand-off views, the GDS and sign-off take. The slice's timing
# ECO left router shorts in its pin strip (runs/hierarchy.rst), so the slice
# hands off its routed layout, which meets setup and hold, until it closes.
ifeq ($(DESIGN),ginan_slice)
HANDOFF_STAGE := final
DESIGN_JSON := designs/ginan_slice.json
PARAMETERS :=
PARTITIONS :=
EQUIV_CLOCKS := 'clk'
EQUIV_HELD :=
LEVEL_HOOKS :=
else
HANDOFF_STAGE := eco
DESIGN_JSON := design.json
PARAMETERS := LANES=8
PARTITIONS := ginan_slice
EQUIV_CLOCKS := 'clk', 'pclk'
# The layout hands scan chains 0 to 23 straight to the slices' chain pins,
# which the RTL ties to 0, so the equivalence job holds these scan inputs at 0.
# The slice's own job leaves its scan inputs free, so this hides no function.
EQUIV_HELD := $(foreach bit,$(shell seq 0 23),scan_in[$(bit)])
LEVEL_HOOKS := tools/hooks/noise_cures.tcl
# The top's layout runs on six threads, on which its routed result repeats
THREADS := 6
endif

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PARTITION_VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef \
  $(foreach corner,ss tt ff,build/$(partition)/views/$(partition)_$(corner).lib) build/$(partition)/views/$(partition).gds)
PARTITION_LIBS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)_ss.lib)
FLOW_LIBRARY := flow/common.tcl flow/$(DESIGN)/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_LIBRARY) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/grid.tcl flow/pins.tcl flow/outline.tcl flow/scan.tcl $(LEVEL_HOOKS)
PLACE_SCRIPTS := $(FLOW_LIBRARY) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/ports.tcl
CTS_SCRIPTS := $(FLOW_LIBRARY) flow/$(DESIGN)/clock.tcl
ROUTE_SCRIPTS := $(FLOW_LIBRARY) flow/route.tcl flow/bus_nets.tcl $(ROUTE_HOOKS)
ECO_SCRIPTS := $(FLOW_LIBRARY) flow/eco.tcl flow/eco_route.tcl $(wildcard flow/$(DESIGN)/grid_patch.tcl)
SYNTH_SDC := $(firstword $(wildcard constraints/$(DESIGN)_synth.sdc) constraints/$(DESIGN)_func.sdc)
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
SDC_FILES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(FLOW_SDC)
LAYOUT_ENV = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/synth/$(DESIGN).v SDC=$(FLOW_SDC) $(LAYOUT_HOOKS)

.DELETE_ON_ERROR:
.PHONY: all levels lpa-runs synth floorplan place cts route eco route-slack clock-report xcheck xcheck-netlist scan-shift \
  scan-shift-test gds views picture picture-routed pin-order early bench layout-check check-floorplan equivalence \
  equivalence-test partition-views signoff ci flat-timing FORCE

all: levels

include tools/tools.mk
-include model/model.mk
-include eco/respin.mk

# Every level through its GDS, views and pictures
levels:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory DESIGN=$$level gds views picture picture-routed || exit 1; \
	done

# Views of the partitions that this level instantiates
partition-views:
	@for partition in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory DESIGN=$$partition views || exit 1; \
	done

# Stage input hashes
# A stage reruns when the content of its inputs changes, not their dates,
# because every checkout lays the files down anew.
define refresh_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(DESIGN) $(PARAMETERS) $(TOOL_VERSIONS)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run a stage, keeping its log and showing its tail on failure
define logged
	$(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed, see $(2)"; exit 1; }
endef

# Synthesis
synth: $(BUILD_DIR)/synth/$(DESIGN).v

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	@if [ -n "$(PARTITIONS)" ]; then $(MAKE) --no-print-directory partition-views; fi
	$(call refresh_hash,$(DESIGN_JSON) $(RTL) tools/synth.tcl tools/tools.mk $(sort $(SYNTH_SDC) constraints/$(DESIGN)_func.sdc) $(PARTITION_VIEWS))

$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/synth/inputs.sha256
	@echo "synthesis of $(DESIGN)"
	$(call logged,$(call SYNTHESIZE,$(@D),$(DESIGN),$(PARAMETERS),$(SYNTH_SDC),$(PARTITIONS),$(RTL)),$(@D)/synth.log)
	@grep -h "FLOW-040" $(@D)/synth.log || true
	@cat $(@D)/cell_counts.txt

# Floorplan, power grid and scan swap
floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).odb

$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/$(DESIGN).v FORCE
	$(call refresh_hash,$(BUILD_DIR)/synth/$(DESIGN).v $(FLOORPLAN_SCRIPTS) $(SDC_FILES) $(PARTITION_VIEWS))

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(BUILD_DIR)/floorplan/inputs.sha256
	@echo "floorplan of $(DESIGN)"
	$(call logged,$(LAYOUT_ENV) $(ROUTER) flow/$(DESIGN)/floorplan.tcl,$(@D)/floorplan.log)

# Placement, port registers, scan stitching and spare cells
place: $(BUILD_DIR)/place/$(DESIGN).odb

$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/floorplan/$(DESIGN).odb FORCE
	$(call refresh_hash,$(BUILD_DIR)/floorplan/$(DESIGN).odb $(PLACE_SCRIPTS) $(SDC_FILES))

$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/place/inputs.sha256
	@echo "placement of $(DESIGN)"
	$(call logged,$(LAYOUT_ENV) $(ROUTER) flow/place.tcl,$(@D)/place.log)

# Clock trees and timing repair
cts: $(BUILD_DIR)/cts/$(DESIGN).odb

$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/$(DESIGN).odb FORCE
	$(call refresh_hash,$(BUILD_DIR)/place/$(DESIGN).odb $(CTS_SCRIPTS) $(SDC_FILES))

$(BUILD_DIR)/cts/$(DESIGN).odb: $(BUILD_DIR)/cts/inputs.sha256
	@echo "clock trees of $(DESIGN)"
	$(call logged,$(LAYOUT_ENV) $(ROUTER) flow/$(DESIGN)/clock.tcl,$(@D)/cts.log)

# Global and detailed routing, fill
route: $(BUILD_DIR)/final/$(DESIGN).odb

$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/cts/$(DESIGN).odb FORCE
	$(call refresh_hash,$(BUILD_DIR)/cts/$(DESIGN).odb $(ROUTE_SCRIPTS) $(SDC_FILES))

$(BUILD_DIR)/final/$(DESIGN).odb: $(BUILD_DIR)/final/inputs.sha256
	@echo "routing of $(DESIGN)"
	$(call logged,$(LAYOUT_ENV) $(ROUTER) flow/route.tcl,$(@D)/route.log)

# Timing ECO on the routed layout
eco: $(BUILD_DIR)/eco/$(DESIGN).odb

$(BUILD_DIR)/eco/inputs.sha256: $(BUILD_DIR)/final/$(DESIGN).odb FORCE
	$(call refresh_hash,$(BUILD_DIR)/final/$(DESIGN).odb $(ECO_SCRIPTS) $(SDC_FILES))

# The second pass repairs on the parasitics extracted after the first, where
# the first pass's new nets had only estimates (run R56)
$(BUILD_DIR)/eco/$(DESIGN).odb: $(BUILD_DIR)/eco/inputs.sha256
	@echo "timing ECO of $(DESIGN)"
	@mkdir -p $(BUILD_DIR)/eco_first
	$(call logged,$(LAYOUT_ENV) ECO_FROM=final ECO_TO=eco_first $(ROUTER) flow/eco.tcl,$(BUILD_DIR)/eco_first/eco.log)
	$(call logged,$(LAYOUT_ENV) ECO_FROM=eco_first ECO_TO=eco $(ROUTER) flow/eco.tcl,$(@D)/eco.log)

# Routed slack against the open items
route-slack: $(BUILD_DIR)/$(HANDOFF_STAGE)/$(DESIGN).odb
	python3 scripts/check_slack.py --level $(DESIGN) $(BUILD_DIR)/$(HANDOFF_STAGE)/slack.txt signoff/pending

# Stage whose layout the routed checks read
ROUTED_STAGE ?= $(HANDOFF_STAGE)
# The partitions' stage: the slice hands off its routed layout
PARTITION_STAGE ?= final

# Clock tree figures of the routed layout at every mode and corner
clock-report: $(BUILD_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) ROUTER="$(ROUTER)" CLOCK_DATABASE=$< \
	  CLOCK_SPEF=$(BUILD_DIR)/$(ROUTED_STAGE)/$(DESIGN).spef CLOCK_REPORT=$(BUILD_DIR)/clock/clock_report.txt \
	  scripts/clock_report.sh

# GDS of the layout after the ECO, merged with the kit's cell layouts and
# the partitions' own GDS
gds: $(BUILD_DIR)/$(HANDOFF_STAGE)/$(DESIGN).gds

$(BUILD_DIR)/$(HANDOFF_STAGE)/$(DESIGN).gds: $(BUILD_DIR)/$(HANDOFF_STAGE)/$(DESIGN).odb flow/stream.py
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) STAGE=$(HANDOFF_STAGE) PARTITIONS="$(PARTITIONS)" $(PYTHON_EXE) flow/stream.py

# Hand-off views of the routed level, and at the top those of the respin too
VIEWS := $(BUILD_DIR)/views/$(DESIGN).lef
views: $(VIEWS) $(if $(PARTITIONS),respin-views)

$(VIEWS): $(BUILD_DIR)/$(HANDOFF_STAGE)/$(DESIGN).gds flow/views.sh flow/views.tcl $(SDC_FILES)
	DESIGN=$(DESIGN) ROUTER="$(ROUTER)" BUILD_DIR=$(BUILD_DIR) DATABASE=$(BUILD_DIR)/$(HANDOFF_STAGE)/$(DESIGN).odb \
	  SPEF=$(BUILD_DIR)/$(HANDOFF_STAGE)/$(DESIGN).spef GDS=$< flow/views.sh

# Layout pictures of the placed and the routed layout
picture: $(BUILD_DIR)/place/$(DESIGN).odb
	$(LAYOUT_ENV) STAGE=place QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl

picture-routed: $(BUILD_DIR)/$(HANDOFF_STAGE)/$(DESIGN).odb
	$(LAYOUT_ENV) STAGE=$(HANDOFF_STAGE) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl

# Pin order of the placed layout, for chip integration
pin-order: $(BUILD_DIR)/place/$(DESIGN).odb
	$(LAYOUT_ENV) PIN_ORDER=doc/pin_order_$(DESIGN).csv openroad -threads $(THREADS) -no_splash -exit scripts/pin_order.tcl

# Constraints and taps on the placed layout
early: $(BUILD_DIR)/place/$(DESIGN).odb
	$(SIGNOFF) --early $(BUILD_DIR)/place/$(DESIGN).def --out build/signoff/early_$(DESIGN)

# Macros, supplies and legality of the placed layout
layout-check: $(BUILD_DIR)/place/$(DESIGN).odb
	$(SIGNOFF) --only placement,macros,grid -D stage=place --out build/signoff/layout_$(DESIGN)

# Testbench on the RTL
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	$(SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff/bench_$(DESIGN)

# LPA runs at unrelated addresses, held to the integration notes' figures
# over a whole victim. The run takes about a minute, too long for the bench
# list that gate-level simulation and mutants repeat.
LPA_RUNS := "+test=workload +lpa_run=16 +max_deferred_percent=13.2 +min_rate=0.083"
lpa-runs:
	BENCH_OUT=build/bench_lpa tb/run.sh $(LPA_RUNS)

# Reset X check on the RTL and on the routed netlist
xcheck:
	SIMULATOR="$(XCHECK_SIMULATOR)" tests/xcheck/run.sh

# Routed netlists of the level and of its partitions
ROUTED_DATABASES := $(BUILD_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb \
  $(foreach partition,$(PARTITIONS),build/$(partition)/$(PARTITION_STAGE)/$(partition).odb)
define routed_netlists
	$(call logged,DATABASE=$(BUILD_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb NETLIST_OUT=$(1)/$(DESIGN).v $(WRITE_NETLIST),$(1)/$(DESIGN)_netlist.log)
	$(foreach partition,$(PARTITIONS),
	$(call logged,DATABASE=build/$(partition)/$(PARTITION_STAGE)/$(partition).odb NETLIST_OUT=$(1)/$(partition).v $(WRITE_NETLIST),$(1)/$(partition)_netlist.log))
endef

# Reset X check on the routed netlists of the top and of its slices, which
# the top's testbench runs (DESIGN=ginan_gc)
XCHECK_NETLIST_DIR := build/xcheck_netlist
xcheck-netlist: $(ROUTED_DATABASES)
	@[ "$(DESIGN)" = ginan_gc ] || { echo "xcheck-netlist: the reset check's bench is the top's, run it with DESIGN=ginan_gc"; exit 1; }
	@rm -rf $(XCHECK_NETLIST_DIR) && mkdir -p $(XCHECK_NETLIST_DIR)/netlists
	$(call routed_netlists,$(XCHECK_NETLIST_DIR)/netlists)
	XCHECK_DIR=$(XCHECK_NETLIST_DIR) NETLIST_SIMULATOR="$(XCHECK_NETLIST_SIMULATOR)" tests/xcheck/run.sh \
	  --netlist $(XCHECK_NETLIST_DIR)/netlists/$(DESIGN).v $(foreach partition,$(PARTITIONS),$(XCHECK_NETLIST_DIR)/netlists/$(partition).v)

# Shift through every scan chain of the routed netlist, and through the
# chains of the partitions in their own routed netlists
SCAN_DIR := $(BUILD_DIR)/scan
SCAN_PARTITIONS := $(foreach partition,$(PARTITIONS),--partition $(SCAN_DIR)/$(partition).v build/$(partition)/place/scan_chains.txt)
# The top's 9,738 shift cycles took 4,593 s beside a sign-off run (R94)
SCAN_TIMEOUT ?= 10800

scan-shift: $(ROUTED_DATABASES)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call routed_netlists,$(SCAN_DIR))
	$(PYTHON_EXE) scripts/scan_shift.py run --netlist $(SCAN_DIR)/$(DESIGN).v $(SCAN_PARTITIONS) \
	  --record $(BUILD_DIR)/place/scan_chains.txt --out $(SCAN_DIR) --simulator '$(SCAN_SIM)' --timeout $(SCAN_TIMEOUT)

# The bad cases, after the good netlist has passed above
scan-shift-test: scan-shift
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) SCAN_SIM='$(SCAN_SIM)' SCAN_NETLIST=$(SCAN_DIR)/$(DESIGN).v \
	  SCAN_PARTITIONS="$(SCAN_PARTITIONS)" SCAN_VERDICT=$(SCAN_DIR)/verdict.txt bash tests/scan/test_scan_shift.sh

# Setup and hold of the routed level with its partitions linked from their
# own netlists and parasitics, at both corners in both modes
FLAT_DIR := $(BUILD_DIR)/flat_timing
flat-timing: $(ROUTED_DATABASES)
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call routed_netlists,$(FLAT_DIR))
	@failed=0; \
	for mode in func shift; do \
	  echo "flat timing of $(DESIGN) in $$mode mode"; \
	  DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) MODE=$$mode FLAT_DIR=$(FLAT_DIR) FLAT_STAGE=$(ROUTED_STAGE) FLAT_PARTITION_STAGE=$(PARTITION_STAGE) \
	    $(ROUTER) scripts/flat_timing.tcl > $(FLAT_DIR)/$$mode.log 2>&1 || failed=1; \
	  grep -h '^pass\|^open\|^FAIL\|^flat timing: [0-9a-z ]*\(passed\|failed\|stopped\)' $(FLAT_DIR)/$$mode.log; \
	done; \
	[ $$failed -eq 0 ] || { echo "flat timing: FAILED, logs in $(FLAT_DIR)"; exit 1; }

# Floorplan and scan targets
check-floorplan: $(BUILD_DIR)/place/$(DESIGN).odb
	$(LAYOUT_ENV) $(ROUTER) scripts/check_floorplan.tcl

# Equivalence of the last netlist with the RTL
EQUIV_STAGE ?= $(HANDOFF_STAGE)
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
	$(call logged,$(call EQUIV_REFERENCE,$(EQUIV_DIR)/in,$(RTL)),$(EQUIV_DIR)/reference.log)
	cp -r $(BUILD_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's/@DESIGN@/$(DESIGN)/g' -e 's/@CLOCKS@/$(EQUIV_CLOCKS)/' \
	  -e "s/@HELD@/$(foreach name,$(EQUIV_HELD),, '$(name)': 0)/" \
	  -e 's|^@PARTITION_LIBS@$$|$(foreach lib,$(PARTITION_LIBS),  - '"'"'$(realpath $(lib))'"'"'\n)|' \
	  tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence of the $(EQUIV_STAGE) netlist of $(DESIGN) with the RTL"
	$(call logged,$(call EQUIV_CHECK,$(EQUIV_DIR)),$(abspath $(EQUIV_DIR))/run.log)
	@grep -h "Verdict" $(EQUIV_DIR)/run.log

# The bad cases, after make equivalence has passed: a netlist with one gate
# changed and a budget too short to settle must both fail
equivalence-test:
	DESIGN=$(DESIGN) EQUIV_DIR=$(EQUIV_DIR) bash tools/equivalence_test.sh

# Whole sign-off of every level and of the respin, and the project's own
# checks of what sign-off does not measure. Sign-off runs one at a time, the
# slice first, whose run the top's levels check reads. The slice's run goes
# beside the top's layout and the respin's ECO, and the project's checks go
# beside the top's run, on the cores that it leaves free. Every step runs, a
# step whose inputs failed is counted as failed, and any failure fails.
# Each step's make runs its own goals in order (-j1): the respin names its
# base without making it. SIGNOFF_FLAGS passes --record, or --release once
# every configuration has a recorded run, to every sign-off run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS := 8
SIGNOFF_DIR := build/signoff
RELEASE_DIR := $(SIGNOFF_DIR)/release
SIGNOFF_CHECKS := check-floorplan route-slack clock-report scan-shift
RELEASE_CHECKS := $(foreach level,$(LEVELS),$(foreach step,$(SIGNOFF_CHECKS),$(level):$(step))) ginan_gc:flat-timing ginan_gc:lpa-runs \
  ginan_gc:respin-check ginan_gc:respin-xor ginan_gc:respin-equivalence ginan_gc:xcheck ginan_gc:xcheck-netlist \
  ginan_gc:respin-scan-shift
RELEASE_STEPS := signoff-layout-ginan_slice signoff-layout-ginan_gc signoff-run-ginan_slice \
  signoff-run-ginan_gc signoff-run-ginan_gc-respin signoff-checks

# Run a step where the steps that it needs passed, keeping its log, its exit
# status and the commit that it ran at. With RESUME set, a step that passed
# at the commit checked out now is kept and not run again.
define release_step
	@mkdir -p $(RELEASE_DIR); \
	if [ -n "$(RESUME)" ] && [ "$$(cat $(RELEASE_DIR)/$(1).status 2>/dev/null)" = 0 ] && \
	  [ "$$(cat $(RELEASE_DIR)/$(1).commit 2>/dev/null)" = "$$(git rev-parse HEAD)" ]; then \
	  echo "== $(1): passed at this commit before, kept"; exit 0; \
	fi; \
	rm -f $(RELEASE_DIR)/$(1).status; git rev-parse HEAD > $(RELEASE_DIR)/$(1).commit; \
	for need in $(3); do \
	  if [ "$$(cat $(RELEASE_DIR)/$$need.status 2>/dev/null)" != 0 ]; then \
	    echo "== $(1): not run, because $$need failed"; echo 1 > $(RELEASE_DIR)/$(1).status; exit 0; \
	  fi; \
	done; \
	echo "== $(1): started $$(date -u +%H:%M:%S)"; \
	status=0; $(2) > $(RELEASE_DIR)/$(1).log 2>&1 || status=$$?; echo $$status > $(RELEASE_DIR)/$(1).status; \
	if [ $$status -eq 0 ]; then echo "== $(1): passed $$(date -u +%H:%M:%S)"; \
	else tail -20 $(RELEASE_DIR)/$(1).log; echo "== $(1): FAILED (exit $$status), see $(RELEASE_DIR)/$(1).log"; fi
endef

# make signoff RESUME=1 goes on with a release run that a session's end cut
# short, in the same checkout and build: it keeps the steps that passed at
# the commit checked out now and runs the rest.
.PHONY: $(RELEASE_STEPS) release-checks
signoff:
	@$(if $(RESUME),mkdir -p $(RELEASE_DIR),rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR))
	@$(MAKE) --no-print-directory -j 2 $(RELEASE_STEPS) || true
	@failed=0; for step in $(RELEASE_STEPS); do \
	  status=$$(cat $(RELEASE_DIR)/$$step.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then echo "== $$step: passed"; else echo "== $$step: FAILED ($$status)"; failed=1; fi; \
	done; \
	for run in ginan_slice ginan_gc ginan_gc-respin; do \
	  echo "== $$run: $$(tail -1 $(RELEASE_DIR)/signoff-run-$$run.log 2>/dev/null || echo no log)"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "== release sign-off: every step passed"; else echo "== release sign-off: FAILED"; exit 1; fi

# The slice through its GDS, views and pictures
signoff-layout-ginan_slice:
	$(call release_step,$@,$(MAKE) --no-print-directory -j1 DESIGN=ginan_slice gds views picture picture-routed)

# The top, its respin with views, and the respin's patched synthesis, beside
# the slice's run
signoff-layout-ginan_gc: signoff-layout-ginan_slice
	$(call release_step,$@,$(MAKE) --no-print-directory -j1 DESIGN=ginan_gc gds views picture picture-routed respin-synth,signoff-layout-ginan_slice)

signoff-run-ginan_slice: signoff-layout-ginan_slice
	$(call release_step,$@,signoff run signoff/ginan_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ginan_slice,signoff-layout-ginan_slice)

# The base's runs go first: the slice's and the top's whole runs and the
# project's checks then end within about five hours, and the respin's run,
# about four hours more, follows them.
signoff-run-ginan_gc: signoff-layout-ginan_gc signoff-run-ginan_slice
	$(call release_step,$@,signoff run signoff/ginan_gc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ginan_gc,signoff-layout-ginan_gc)

signoff-run-ginan_gc-respin: signoff-layout-ginan_gc signoff-run-ginan_gc
	$(call release_step,$@,signoff run signoff/ginan_gc-respin.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ginan_gc-respin,signoff-layout-ginan_gc)

# The project's checks, one after another, beside the top's run
signoff-checks: signoff-layout-ginan_gc signoff-run-ginan_slice
	$(call release_step,$@,$(MAKE) --no-print-directory -j1 release-checks,signoff-layout-ginan_gc)

release-checks:
	@mkdir -p $(RELEASE_DIR)/checks
	@failed=0; for check in $(RELEASE_CHECKS); do \
	  level=$${check%%:*}; step=$${check#*:}; log=$(RELEASE_DIR)/checks/$$level-$$step.log; \
	  if $(MAKE) --no-print-directory -j1 DESIGN=$$level $$step > $$log 2>&1; then echo "== $$level $$step: passed"; \
	  else tail -10 $$log; echo "== $$level $$step: FAILED, see $$log"; failed=1; fi; \
	done; [ $$failed -eq 0 ]

# Continuous integration
# The testbench, the LPA-run bench, the reset check and the XOR's bad cases run beside the
# layout, each level runs its stages in order, the partition first, and a
# step whose stage failed is counted as failed without a second attempt. The top runs through routing
# and its timing ECO, its equivalence check reads the ECO's netlist, and flat
# timing and the reset check on the netlist read both levels' routed layouts. The top's bad equivalence cases
# stay out, because its changed netlist runs to the job's budget.
SLICE_CI_STEPS := synth floorplan place cts route route-slack clock-report scan-shift equivalence equivalence-test gds \
  early layout-check check-floorplan
TOP_CI_STEPS := synth floorplan place cts route eco route-slack clock-report equivalence flat-timing xcheck-netlist early \
  layout-check check-floorplan
CI_LOGS := build/ci
ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	for step in bench lpa-runs xcheck respin-xor-test; do \
	  ( $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status ) & \
	done; \
	for level in $(LEVELS); do \
	  broken=""; \
	  if [ $$level = ginan_slice ]; then steps="$(SLICE_CI_STEPS)"; stage=final; else steps="$(TOP_CI_STEPS)"; stage=eco; fi; \
	  for step in $$steps; do \
	    case "$$step" in \
	      synth) needs="";; \
	      floorplan) needs="synth";; \
	      cts) needs="synth floorplan place";; \
	      route) needs="synth floorplan place cts";; \
	      eco) needs="synth floorplan place cts route";; \
	      route-slack|clock-report|scan-shift|gds) needs="synth floorplan place cts route $$( [ $$stage = eco ] && echo eco )";; \
	      equivalence) needs="synth floorplan place cts $$( [ $$stage = final ] && echo route ) $$( [ $$stage = eco ] && echo route eco )";; \
	      flat-timing|xcheck-netlist) needs="synth floorplan place cts route eco";; \
	      equivalence-test) needs="synth floorplan place cts $$( [ $$stage = final ] && echo route ) equivalence";; \
	      *) needs="synth floorplan place";; \
	    esac; \
	    blocked=""; \
	    for need in $$needs; do case " $$broken " in *" $$need "*) blocked=$$need;; esac; done; \
	    if [ -n "$$blocked" ]; then \
	      echo "== $$level $$step: FAILED, $$blocked did not finish"; failed=$$((failed + 1)); broken="$$broken $$step"; \
	    elif $(MAKE) --no-print-directory DESIGN=$$level EQUIV_STAGE=$$stage $$step; then \
	      echo "== $$level $$step: passed"; passed=$$((passed + 1)); \
	    else \
	      echo "== $$level $$step: FAILED"; failed=$$((failed + 1)); broken="$$broken $$step"; \
	    fi; \
	  done; \
	done; \
	wait; \
	for step in bench lpa-runs xcheck respin-xor-test; do \
	  tail -n 25 $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then echo "== $$step: passed"; passed=$$((passed + 1)); \
	  else echo "== $$step: FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

FORCE:
