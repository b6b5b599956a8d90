# Metal-only respin

# The frozen sources stay as they are. The respin's RTL and testbench are
# patched copies in build/respin/src, and its bench adds its own runs to the
# copied design.json.
RESPIN_DIR := build/respin
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_RTL_PATCH ?= eco/respin_rtl.patch
RESPIN_TB_PATCH ?= eco/respin_tb.patch
RESPIN_RUNS := +test=corrected

.PHONY: respin-rtl respin-bench

# Copy the sources and apply both patches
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
