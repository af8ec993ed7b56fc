# Team tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synthesis, from tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(BUILD)/synth/run.json tools/synth.tcl

# equivalence reference from the RTL, without the scan outputs that layout rewires
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
    --findings $(EQUIV_DIR)/work/reference.found -o $(EQUIV_DIR)/work/reference.v $(RTL_FILES)
EQUIV_RUN = cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml

# the layout tool's own settings for the flow's repairs
export FLOW_REPAIR_HOOK := tools/flow_repair.tcl

# one layout stage: LAYOUT_RUN,SCRIPT,LOG
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# four-state simulation: SIM_RUN,FILE_LIST,TOP,SEED
SIM_RUN = poppy sim -f $(1) --top $(2) --seed $(3)

# simulation with the instances of one module in two states from a random start seeded by SEED:
# SIM_RANDOM_RUN,FILE_LIST,TOP,SEED,MODULE
SIM_RANDOM_RUN = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 1 --timescale 1ns/1ps \
    --two-state=random:$(3) --two-state-module $(4)

# The 100 MHz grade's synthesis searches at high effort: the netlist comes out with 3,537 fewer cells and
# 11,100 um2 less area at 10.0 ns than at the default effort, in about five times the time.
G100_SYNTH_OPTIONS := -effort high
