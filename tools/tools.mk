# Tool commands for the Makefile

PLATFORM_LIB := /opt/orfs/flow/platforms/asap7/lib/NLDM
THREADS ?= 4
PYTHON_EXE ?= python3

# Versions that go into each stage's input hash
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Synthesis: output folder, top, parameters, constraints, partitions, sources
SYNTHESIZE = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) "$(3)" $(4) "$(5)" $(6)

# Layout stages: a Tcl script of OpenROAD commands
ROUTER = laypnr -threads $(THREADS) -no_splash -exit

include tools/xcheck.mk
include tools/scan.mk

# Router commands that OpenROAD lacks, sourced by the layout scripts
ROUTE_HOOKS := tools/hooks/bus_layer.tcl
LAYOUT_HOOKS := BUS_LAYER_HOOK=tools/hooks/bus_layer.tcl NOISE_CURES_HOOK=tools/hooks/noise_cures.tcl

# Netlist of a layout stage: database, netlist
WRITE_NETLIST = laypnr -threads $(THREADS) -no_splash -exit tools/hooks/write_netlist.tcl

# Equivalence reference: the RTL with the scan outputs taken off, and each
# hardened partition compared at its pins
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_256x32,$(PLATFORM_LIB)/$(macro).lib)
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix -G ,$(PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS) $(PARTITION_LIBS)) \
  $(addprefix --blackbox ,$(PARTITIONS)) --remove-port scan_out --findings $(1)/findings.txt -o $(1)/ref.v $(2)

# Equivalence run, in the real folder that holds in/ and the job
EQUIV_CHECK = cd "$$(realpath $(1))" && eqcheck --config job.yaml
