# Metal-only respin

# The frozen sources stay as they are. The respin's RTL and testbench are
# patched copies in build/respin/src, and its bench adds its own runs to the
# copied design.json.
RESPIN_DIR := build/respin
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_RTL_PATCH ?= eco/respin_rtl.patch
RESPIN_TB_PATCH ?= eco/respin_tb.patch
RESPIN_RUNS := +test=corrected

.PHONY: respin-views respin-scan-shift respin-rtl respin-bench respin-synth respin respin-check respin-xor respin-equivalence respin-equivalence-test respin-test respin-xor-test

# Copy the sources and apply both patches
# Sign-off reads paths from the project's root, so build/respin/design.json is
# a second copy of the patched design.json whose sources and bench name
# build/respin/src.
respin-rtl:
	rm -rf $(RESPIN_SRC) && mkdir -p $(RESPIN_SRC)
	cp -r rtl tb design.json $(RESPIN_SRC)/
	@for patch in $(RESPIN_RTL_PATCH) $(RESPIN_TB_PATCH); do \
	  echo "respin: applying $$patch"; \
	  patch -d $(RESPIN_SRC) -p1 --batch --forward < $$patch || { echo "respin: $$patch does not apply"; exit 1; }; \
	done
	python3 -c 'import json, sys; \
	  path = "$(RESPIN_SRC)/design.json"; design = json.load(open(path)); \
	  design["bench"]["plusargs"] += [run for run in sys.argv[1:] if run not in design["bench"]["plusargs"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $(RESPIN_RUNS)
	ln -s .. $(RESPIN_SRC)/build
	python3 -c 'import json; \
	  design = json.load(open("$(RESPIN_SRC)/design.json")); \
	  inside = lambda path: "$(RESPIN_SRC)/" + path; \
	  design["files"] = [inside(path) for path in design["files"]]; \
	  design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]; \
	  design["model"] = inside(design["model"]); \
	  json.dump(design, open("$(RESPIN_DIR)/design.json", "w"), indent=2)'

# Build the patched bench and run every run of the copied design.json
respin-bench: respin-rtl
	@rm -rf $(RESPIN_DIR)/bench
	@status=0; $(RESPIN_SRC)/tb/run.sh || status=$$?; \
	runs=$$(python3 -c 'import json; print(len(json.load(open("$(RESPIN_SRC)/design.json"))["bench"]["plusargs"]))'); \
	logs=$$(ls $(RESPIN_DIR)/bench/run_*.log 2>/dev/null | wc -l); \
	passed=$$(grep -lx "BENCH PASS" $(RESPIN_DIR)/bench/run_*.log 2>/dev/null | wc -l); \
	echo "respin-bench: $$runs runs, $$logs logs, $$passed passed"; \
	if grep -l "BENCH FAIL" $(RESPIN_DIR)/bench/run_*.log 2>/dev/null; then status=1; fi; \
	[ $$status -eq 0 ] && [ $$logs -eq $$runs ] && [ $$passed -eq $$runs ] || { echo "respin-bench: FAILED"; exit 1; }

# Synthesis of the patched RTL, which sign-off's equiv check compares the
# respin's netlist with
RESPIN_RTL = $(addprefix $(RESPIN_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

respin-synth: respin-rtl
	@mkdir -p $(RESPIN_DIR)/synth
	@echo "synthesis of the patched $(DESIGN)"
	$(call logged,$(call SYNTHESIZE,$(RESPIN_DIR)/synth,$(DESIGN),$(PARAMETERS),$(SYNTH_SDC),$(PARTITIONS),$(RESPIN_RTL)),$(RESPIN_DIR)/synth/synth.log)
	@cat $(RESPIN_DIR)/synth/cell_counts.txt

# Spare-cell ECO on the routed base
# The base is whatever database the top's timing ECO left in build/ginan_gc/eco.
# It is named here, not made: the respin never rebuilds its base.
RESPIN_BASE_STAGE := eco
RESPIN_BASE := build/$(DESIGN)/$(RESPIN_BASE_STAGE)/$(DESIGN)
RESPIN_CHAINS := build/$(DESIGN)/place/scan_chains.txt
RESPIN_SCRIPTS := $(FLOW_LIBRARY) eco/respin.tcl
RESPIN_LAYOUT = $(RESPIN_DIR)/$(DESIGN)

respin: $(RESPIN_LAYOUT).odb $(RESPIN_LAYOUT).v $(RESPIN_LAYOUT).gds

# The respin runs its layout sessions on four threads, to fit beside other jobs
$(RESPIN_LAYOUT).odb $(RESPIN_LAYOUT).v $(RESPIN_DIR)/base_netlist.v: THREADS = 4

$(RESPIN_DIR)/inputs.sha256: FORCE
	@for file in $(RESPIN_BASE).odb $(RESPIN_BASE).spef $(RESPIN_CHAINS); do \
	  [ -f $$file ] || { echo "respin: the base's $$file is missing"; exit 1; }; \
	done
	$(call refresh_hash,$(RESPIN_BASE).odb $(RESPIN_BASE).spef $(RESPIN_CHAINS) $(RESPIN_SCRIPTS) $(SDC_FILES))

$(RESPIN_LAYOUT).odb: $(RESPIN_DIR)/inputs.sha256
	@echo "metal-only respin of $(DESIGN) on $(RESPIN_BASE).odb"
	$(call logged,$(LAYOUT_ENV) RESPIN_DIR=$(RESPIN_DIR) RESPIN_BASE=$(RESPIN_BASE_STAGE) RESPIN_CHAINS_IN=$(RESPIN_CHAINS) \
	  $(ROUTER) eco/respin.tcl,$(RESPIN_DIR)/respin.log)
	@grep -h "^respin: change\|^respin slack\|rerouted\|^respin: .* joins" $(RESPIN_DIR)/respin.log | cut -c1-200
	@cat $(RESPIN_DIR)/slack.txt

$(RESPIN_LAYOUT).v: $(RESPIN_LAYOUT).odb
	$(call logged,DATABASE=$< NETLIST_OUT=$@ $(WRITE_NETLIST),$(RESPIN_DIR)/netlist.log)

# GDS merged with the kit's cells and the slices, as the base's
$(RESPIN_LAYOUT).gds: $(RESPIN_LAYOUT).odb flow/stream.py
	DESIGN=$(DESIGN) BUILD_DIR=build STAGE=respin PARTITIONS="$(PARTITIONS)" $(PYTHON_EXE) flow/stream.py

# Hand-off views of the respin, written as make views writes the base's
RESPIN_VIEWS := $(RESPIN_DIR)/views/$(DESIGN).lef
respin-views: $(RESPIN_VIEWS)

$(RESPIN_VIEWS): $(RESPIN_LAYOUT).gds flow/views.sh flow/views.tcl $(SDC_FILES)
	DESIGN=$(DESIGN) ROUTER="$(ROUTER)" BUILD_DIR=$(BUILD_DIR) DATABASE=$(RESPIN_LAYOUT).odb SPEF=$(RESPIN_LAYOUT).spef \
	  GDS=$< VIEWS_DIR=$(RESPIN_DIR)/views WORK_DIR=$(RESPIN_DIR)/views_work flow/views.sh

# Gates of each change, and every base instance in its place, cell and orientation
RESPIN_MAX_GATES := 30
respin-check: $(RESPIN_LAYOUT).v $(RESPIN_DIR)/base_netlist.v
	python3 scripts/check_respin.py --base-def $(RESPIN_BASE).def --base-netlist $(RESPIN_DIR)/base_netlist.v \
	  --def $(RESPIN_LAYOUT).def --netlist $(RESPIN_LAYOUT).v --max-gates $(RESPIN_MAX_GATES) --report $(RESPIN_DIR)/check.txt

# The base's DEF stands for its database, whose own rule would rebuild the base
$(RESPIN_DIR)/base_netlist.v: $(RESPIN_BASE).def
	$(call logged,DATABASE=$(RESPIN_BASE).odb NETLIST_OUT=$@ $(WRITE_NETLIST),$(RESPIN_DIR)/base_netlist.log)

# No change on any base layer against the base's GDS, streamed from its DEF by
# the same script as the respin's
RESPIN_BASE_GDS := $(RESPIN_DIR)/base/$(DESIGN).gds
respin-xor: $(RESPIN_LAYOUT).gds $(RESPIN_BASE_GDS)
	$(PYTHON_EXE) scripts/gds_xor.py $(RESPIN_BASE_GDS) $< --report $(RESPIN_DIR)/xor.txt

$(RESPIN_BASE_GDS): $(RESPIN_BASE).def flow/stream.py
	mkdir -p $(@D) && ln -sf $(abspath $<) $(@D)/$(DESIGN).def
	DESIGN=$(DESIGN) BUILD_DIR=$(RESPIN_DIR) STAGE=base PARTITIONS="$(PARTITIONS)" $(PYTHON_EXE) flow/stream.py

# Equivalence of the respin's netlist with the patched RTL, as make
# equivalence does for the base. The spare flop takes the name of its
# register, and the patched RTL's synthesis stages guide the search, because
# the base's stages lead to the old compare and no stage names the spare.
RESPIN_EQUIV_DIR := $(RESPIN_DIR)/equivalence
respin-equivalence: $(RESPIN_LAYOUT).v
	@[ -d $(RESPIN_DIR)/synth/stages ] || { echo "respin-equivalence: run make respin-synth first"; exit 1; }
	@rm -rf $(RESPIN_EQUIV_DIR) && mkdir -p $(RESPIN_EQUIV_DIR)/in
	tclsh tools/hooks/drop_port.tcl $< $(RESPIN_EQUIV_DIR)/ported.v scan_out
	tclsh tools/hooks/rename_register.tcl $(RESPIN_EQUIV_DIR)/ported.v $(RESPIN_EQUIV_DIR)/in/net.v $(RESPIN_DIR)/registers.txt
	$(call logged,$(call EQUIV_REFERENCE,$(RESPIN_EQUIV_DIR)/in,$(RESPIN_RTL)),$(RESPIN_EQUIV_DIR)/reference.log)
	cp -r $(RESPIN_DIR)/synth/stages $(RESPIN_EQUIV_DIR)/in/stages
	sed -e 's/@DESIGN@/$(DESIGN)/g' -e 's/@CLOCKS@/$(EQUIV_CLOCKS)/' \
	  -e "s/@HELD@/$(foreach name,$(EQUIV_HELD),, '$(name)': 0)/" \
	  -e 's|^@PARTITION_LIBS@$$|$(foreach lib,$(PARTITION_LIBS),  - '"'"'$(realpath $(lib))'"'"'\n)|' \
	  tools/equivalence.yaml > $(RESPIN_EQUIV_DIR)/job.yaml
	@echo "equivalence of the respin netlist of $(DESIGN) with the patched RTL"
	$(call logged,$(call EQUIV_CHECK,$(RESPIN_EQUIV_DIR)),$(abspath $(RESPIN_EQUIV_DIR))/run.log)
	@echo "respin-equivalence: passed, see $(RESPIN_EQUIV_DIR)/run.log"

# The base's netlist against the patched RTL must fail, by a difference or
# by no answer within the job's budget
RESPIN_EQUIV_TEST_DIR := $(RESPIN_DIR)/equivalence_test
respin-equivalence-test: $(RESPIN_DIR)/base_netlist.v
	@[ -f $(RESPIN_EQUIV_DIR)/job.yaml ] || { echo "respin-equivalence-test: run make respin-equivalence first"; exit 1; }
	@rm -rf $(RESPIN_EQUIV_TEST_DIR) && mkdir -p $(RESPIN_EQUIV_TEST_DIR)/in
	cp -r $(RESPIN_EQUIV_DIR)/in/ref.v $(RESPIN_EQUIV_DIR)/in/ref.v.boxes $(RESPIN_EQUIV_DIR)/in/stages $(RESPIN_EQUIV_TEST_DIR)/in/
	cp $(RESPIN_EQUIV_DIR)/job.yaml $(RESPIN_EQUIV_TEST_DIR)/
	tclsh tools/hooks/drop_port.tcl $< $(RESPIN_EQUIV_TEST_DIR)/in/net.v scan_out
	@echo "equivalence of the base netlist of $(DESIGN) with the patched RTL, which must fail"
	@if ( $(call EQUIV_CHECK,$(RESPIN_EQUIV_TEST_DIR)) ) > $(RESPIN_EQUIV_TEST_DIR)/run.log 2>&1; then \
	  echo "respin-equivalence-test: the base netlist PASSED against the patched RTL"; exit 1; \
	else \
	  echo "respin-equivalence-test: the base netlist fails as it must (exit $$?), see $(RESPIN_EQUIV_TEST_DIR)/run.log"; \
	fi

# Shift through every scan chain of the respin's netlist, the spare flop's
# chain among them, with the slices' chains in their own routed netlists
RESPIN_SCAN_DIR := $(RESPIN_DIR)/scan
define respin_partition_netlists
	$(foreach partition,$(PARTITIONS),
	$(call logged,DATABASE=build/$(partition)/$(PARTITION_STAGE)/$(partition).odb NETLIST_OUT=$(RESPIN_SCAN_DIR)/$(partition).v $(WRITE_NETLIST),$(RESPIN_SCAN_DIR)/$(partition)_netlist.log))
endef
respin-scan-shift: $(RESPIN_LAYOUT).v
	@rm -rf $(RESPIN_SCAN_DIR) && mkdir -p $(RESPIN_SCAN_DIR)
	@for partition in $(PARTITIONS); do \
	  [ -f build/$$partition/$(PARTITION_STAGE)/$$partition.odb ] || { echo "respin-scan-shift: build/$$partition/$(PARTITION_STAGE)/$$partition.odb is missing"; exit 1; }; \
	done
	$(respin_partition_netlists)
	$(PYTHON_EXE) scripts/scan_shift.py run --netlist $< \
	  $(foreach partition,$(PARTITIONS),--partition $(RESPIN_SCAN_DIR)/$(partition).v build/$(partition)/place/scan_chains.txt) \
	  --record $(RESPIN_DIR)/scan_chains.txt --out $(RESPIN_SCAN_DIR) --simulator '$(SCAN_SIM)' --timeout $(SCAN_TIMEOUT)

# The XOR on small pairs of the kit's cells, which needs no respin
respin-xor-test:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/respin/test_gds_xor.sh

# The bad cases of the respin's own checks, after they have passed above
respin-test: respin-xor-test
	DESIGN=$(DESIGN) RESPIN_DIR=$(RESPIN_DIR) RESPIN_BASE=$(RESPIN_BASE) RESPIN_MAX_GATES=$(RESPIN_MAX_GATES) \
	  PYTHON_EXE=$(PYTHON_EXE) SCAN_SIM='$(SCAN_SIM)' \
	  RESPIN_SCAN_PARTITIONS="$(foreach partition,$(PARTITIONS),--partition $(RESPIN_SCAN_DIR)/$(partition).v build/$(partition)/place/scan_chains.txt)" \
	  bash tests/respin/test_respin_checks.sh
