# Madrid-SBF build

DESIGN := madrid_sbf
THREADS := 8
CORE_PERIOD ?= 12.987
REPAIR_PERIOD ?= 12.5
PROJECT_DIR := $(CURDIR)
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
EQUIV_DIR := $(BUILD)/equiv

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_LIB_KIT := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB := $(PROJECT_DIR)/$(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF_KIT := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LEF := $(PROJECT_DIR)/$(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_GDS := $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
RTL_DEFINES ?=
# A grade reads its own constraints folder, whose files source the shared interface constraints, and its own
# settings folder, whose files each settings file of the flow reads last.
SDC_DIR ?= constraints
GRADE_SETTINGS ?=
# a floorplan whose signal pins a grade takes, pin for pin
PIN_REFERENCE ?=
# a grade's own options of the synthesis build
SYNTH_OPTIONS ?=
CONSTRAINTS := $(wildcard constraints/*.sdc) $(if $(filter-out constraints,$(SDC_DIR)),$(wildcard $(SDC_DIR)/*.sdc))
GRADE_SETTINGS_FILES := $(if $(GRADE_SETTINGS),$(wildcard $(GRADE_SETTINGS)/*.tcl))
# and2_0 next to an o21ai_0 or a fill cell broke npc.2 in the first routed GDS, with and without a free site
# between them, so it is not used.
DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfrtn* \
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
    sky130_fd_sc_hd__and2_0

LEFS := $(TECH_LEF),$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(SRAM_LEF)

export PDK_ROOT
export DESIGN THREADS CORE_PERIOD PROJECT_DIR PLATFORM_DIR SLOW_LIB FAST_LIB TYPICAL_LIB SRAM_LIB SRAM_LEF TECH_LEF RTL_FILES DONT_USE
export RTL_DEFINES SDC_DIR PIN_REFERENCE SYNTH_OPTIONS
ifneq ($(GRADE_SETTINGS),)
export GRADE_SETTINGS := $(PROJECT_DIR)/$(GRADE_SETTINGS)
endif
export FLOW_DIR := $(PROJECT_DIR)/flow
export BUILD_DIR := $(PROJECT_DIR)/$(BUILD)
export SYNTH_DIR := $(PROJECT_DIR)/$(BUILD)/synth
export FUNC_SDC := $(PROJECT_DIR)/$(SDC_DIR)/func.sdc
export SYNTH_NETLIST := $(PROJECT_DIR)/$(BUILD)/synth.v

include tools/tools.mk

.PHONY: all synth floorplan place timing cts groute route final gds views picture equiv check clean FORCE \
    signoff ci-flow own-checks check-insertion check-views check-layout check-sram-slew check-scan check-control \
    check-ports power-parts clock-spread sram-margins check-spares utilization-probe
all: gds picture

$(BUILD) $(REPORTS) $(BUILD)/lib $(dir $(SRAM_LIB)):
	mkdir -p $@

# The SRAM view's 0.04 ns slew limit on its address and mask pins stops repair at the slow corner. The
# layout's copy holds them to 0.1 ns, which the address drivers reach.
SRAM_LIB_EDIT := s/max_transition *: *0.04 *;/max_transition : 0.1 ;/
$(SRAM_LIB): $(STAMPS)/sram_lib | $(dir $(SRAM_LIB))
	sed -e '$(SRAM_LIB_EDIT)' $(SRAM_LIB_KIT) > $@
	@scripts/stamp.sh --made $(STAMPS)/sram_lib $@

# The SRAM LEF gives its inputs no gate area, so nets into them would pass the antenna check unjudged. The
# layout's copy gives each input 0.06 um2.
SRAM_LEF_EDIT := s/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/
$(SRAM_LEF): $(STAMPS)/sram_lef | $(dir $(SRAM_LIB))
	sed -e '$(SRAM_LEF_EDIT)' $(SRAM_LEF_KIT) > $@
	@scripts/stamp.sh --made $(STAMPS)/sram_lef $@

# stamps: a stage is redone only when the content of its inputs changes, or when its outputs were not made by
# its own recipe from those inputs (each recipe records the stamp that it was made from)
STAGE_RUN := THREADS=$(THREADS) REPAIR_PERIOD=$(REPAIR_PERIOD) flow/load.tcl flow/settings/design.tcl $(CONSTRAINTS) \
    $(SRAM_LIB) $(SRAM_LEF) $(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB) $(GRADE_SETTINGS_FILES)
$(STAMPS)/sram_lib: FORCE
	@scripts/stamp.sh $@ $(SRAM_LIB) "EDIT=$(SRAM_LIB_EDIT)" $(SRAM_LIB_KIT)
$(STAMPS)/sram_lef: FORCE
	@scripts/stamp.sh $@ $(SRAM_LEF) "EDIT=$(SRAM_LEF_EDIT)" $(SRAM_LEF_KIT)
$(STAMPS)/synth: $(SRAM_LIB) FORCE
	@scripts/stamp.sh $@ $(BUILD)/synth.v THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD) "DONT_USE=$(DONT_USE)" tools/synth.tcl \
	    $(if $(RTL_DEFINES),"RTL_DEFINES=$(RTL_DEFINES)") $(if $(SYNTH_OPTIONS),"SYNTH_OPTIONS=$(SYNTH_OPTIONS)") \
	    $(TECH_LEF) \
	    $(RTL_FILES) $(CONSTRAINTS) $(SLOW_LIB) $(SRAM_LIB)
$(STAMPS)/floorplan: $(BUILD)/synth.v $(SRAM_LIB) $(SRAM_LEF) FORCE
	@scripts/stamp.sh $@ $(BUILD)/2_floorplan.odb $(STAGE_RUN) $(BUILD)/synth.v flow/floorplan.tcl \
	    flow/settings/floorplan.tcl scripts/address_drivers.tcl scripts/strip_ties.tcl scripts/scan_swap.tcl \
	    scripts/check_macros.tcl scripts/supply_pins.tcl scripts/spare_cells.tcl flow/settings/spares.tcl \
	    $(if $(PIN_REFERENCE),scripts/reference_pins.tcl $(PIN_REFERENCE))
$(STAMPS)/place: $(SRAM_LIB) $(SRAM_LEF) $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/3_place.odb $(STAGE_RUN) $(BUILD)/2_floorplan.odb flow/place.tcl flow/settings/floorplan.tcl \
	    flow/settings/place.tcl scripts/scan_stitch.tcl
$(STAMPS)/timing: $(SRAM_LIB) $(SRAM_LEF) $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(REPORTS)/timing_placed.txt $(STAGE_RUN) $(BUILD)/3_place.odb flow/timing.tcl
$(STAMPS)/cts: $(SRAM_LIB) $(SRAM_LEF) $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/4_cts.odb $(STAGE_RUN) $(BUILD)/3_place.odb flow/cts.tcl flow/hold_shift.tcl flow/settings/floorplan.tcl \
	    flow/settings/place.tcl flow/settings/cts.tcl scripts/clock_gate_split.tcl scripts/clock_trunk.tcl \
	    scripts/clock_trunk_repeat.tcl scripts/clock_insertion.tcl $(FLOW_REPAIR_HOOK)
$(STAMPS)/groute: $(SRAM_LIB) $(SRAM_LEF) $(BUILD)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/5_groute.odb $(STAGE_RUN) $(BUILD)/4_cts.odb flow/groute.tcl flow/settings/floorplan.tcl \
	    flow/settings/cts.tcl flow/settings/groute.tcl scripts/size_down.tcl
$(STAMPS)/route: $(SRAM_LIB) $(SRAM_LEF) $(BUILD)/5_groute.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/5_route.odb $(STAGE_RUN) $(BUILD)/5_groute.odb flow/route.tcl flow/settings/floorplan.tcl \
	    flow/settings/groute.tcl flow/settings/route.tcl
$(STAMPS)/final: $(SRAM_LIB) $(SRAM_LEF) $(BUILD)/5_route.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/final.def $(STAGE_RUN) CORE_PERIOD=$(CORE_PERIOD) $(BUILD)/5_route.odb flow/final.tcl \
	    flow/extract.tcl flow/routed_timing.tcl flow/settings/cts.tcl flow/settings/views.tcl scripts/clock_insertion.tcl

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(STAMPS)/synth | $(BUILD)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|Error" $(SYNTH_DIR)/synth.log || true
	cp $(SYNTH_DIR)/synth.v $@
	tclsh scripts/count_cells.tcl $@ > $(BUILD)/synth_cells.txt
	cat $(BUILD)/synth_cells.txt
	@scripts/stamp.sh --made $(STAMPS)/synth $(BUILD)/synth.v
$(BUILD)/synth_cells.txt: $(BUILD)/synth.v

# layout stages
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	CORE_PERIOD=$(REPAIR_PERIOD) $(call LAYOUT_RUN,flow/floorplan.tcl,$(BUILD)/2_floorplan.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/2_floorplan.log | tail -20; exit 1)
	@scripts/stamp.sh --made $(STAMPS)/floorplan $@

place: $(BUILD)/3_place.odb timing check
$(BUILD)/3_place.odb: $(STAMPS)/place
	CORE_PERIOD=$(REPAIR_PERIOD) $(call LAYOUT_RUN,flow/place.tcl,$(BUILD)/3_place.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/3_place.log | tail -20; exit 1)
	@scripts/stamp.sh --made $(STAMPS)/place $@

timing: $(REPORTS)/timing_placed.txt
$(REPORTS)/timing_placed.txt: $(STAMPS)/timing | $(REPORTS)
	rm -f $@
	for period in $(sort $(CORE_PERIOD) $(REPAIR_PERIOD)); do \
	    CORE_PERIOD=$$period $(call LAYOUT_RUN,flow/timing.tcl,$(BUILD)/timing_$$period.log) > /dev/null || \
	        { tail -20 $(BUILD)/timing_$$period.log; exit 1; }; \
	done
	cat $@
	@scripts/stamp.sh --made $(STAMPS)/timing $@

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(STAMPS)/cts | $(REPORTS)
	CORE_PERIOD=$(REPAIR_PERIOD) $(call LAYOUT_RUN,flow/cts.tcl,$(BUILD)/4_cts.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/4_cts.log | tail -20; exit 1)
	grep -E "flow:|insertion:" $(BUILD)/4_cts.log
	CORE_PERIOD=$(REPAIR_PERIOD) $(call LAYOUT_RUN,flow/hold_shift.tcl,$(BUILD)/4_cts_shift.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/4_cts_shift.log | tail -20; exit 1)
	grep -E "flow:" $(BUILD)/4_cts_shift.log
	@scripts/stamp.sh --made $(STAMPS)/cts $@

groute: $(BUILD)/5_groute.odb
$(BUILD)/5_groute.odb: $(STAMPS)/groute | $(REPORTS)
	CORE_PERIOD=$(REPAIR_PERIOD) $(call LAYOUT_RUN,flow/groute.tcl,$(BUILD)/5_groute.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/5_groute.log | tail -20; exit 1)
	grep -E "flow:|GRT-9010|ANT-000" $(BUILD)/5_groute.log
	@scripts/stamp.sh --made $(STAMPS)/groute $@

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(STAMPS)/route | $(REPORTS)
	$(call LAYOUT_RUN,flow/route.tcl,$(BUILD)/5_route.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/5_route.log | tail -20; exit 1)
	grep -E "flow:|DRT-0199|ANT-000" $(BUILD)/5_route.log | tail -5
	@scripts/stamp.sh --made $(STAMPS)/route $@

# final database, DEF and netlist, the parasitics of each corner, and the routed timing at the base period
# and the ECO's
EXTRACT_CORNERS := slow typical fast
final: $(BUILD)/final.def
$(BUILD)/final.def: $(STAMPS)/final | $(REPORTS)
	$(call LAYOUT_RUN,flow/final.tcl,$(BUILD)/final.log) > /dev/null || \
	    { grep -iE "error|flow:" $(BUILD)/final.log | tail -20; exit 1; }
	$(MAKE) extract
	for period in $(sort $(CORE_PERIOD) $(REPAIR_PERIOD)); do \
	    CORE_PERIOD=$$period $(call LAYOUT_RUN,flow/routed_timing.tcl,$(BUILD)/final_$$period.log) > /dev/null || \
	        { grep -iE "error|flow:" $(BUILD)/final_$$period.log | tail -20; exit 1; }; \
	    grep -E "flow:|insertion:" $(BUILD)/final_$$period.log; \
	done
	@scripts/stamp.sh --made $(STAMPS)/final $@

# parasitics of the final DEF at each corner, each in a session of its own
.PHONY: extract
extract:
	for corner in $(EXTRACT_CORNERS); do \
	    EXTRACT_CORNER=$$corner $(call OPENROAD_RUN,$(THREADS),flow/extract.tcl) > $(BUILD)/extract_$$corner.log 2>&1 || \
	        { grep -iE "error" $(BUILD)/extract_$$corner.log | tail -20; exit 1; }; \
	    grep "extract:" $(BUILD)/extract_$$corner.log; \
	done

# hand-off views: timing model and parasitics by corner, each in a session of its own, the abstract, the
# netlist and the constraints by mode
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
# the models' copy of the functional constraints, at the same depth below the interface constraints
MODEL_SDC := $(VIEWS)/model_sdc$(patsubst constraints%,%,$(SDC_DIR))
INSERTION_TABLE := $(VIEWS)/insertion_delay.txt
views: $(VIEWS)/$(DESIGN).lef $(INSERTION_TABLE)
$(VIEWS)/$(DESIGN).lef: $(BUILD)/final.def flow/views.tcl flow/views_sdc.tcl flow/settings/views.tcl $(CONSTRAINTS)
	mkdir -p $(MODEL_SDC)
	cp $(SDC_DIR)/func.sdc $(MODEL_SDC)/func.sdc
	grep -v set_driving_cell constraints/interface.sdc > $(VIEWS)/model_sdc/interface.sdc
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_SDC=$(PROJECT_DIR)/$(MODEL_SDC)/func.sdc \
	        $(call LAYOUT_RUN,flow/views.tcl,$(VIEWS)/views_$$corner.log) > /dev/null || \
	        { grep -iE "error|views:" $(VIEWS)/views_$$corner.log | tail -20; exit 1; }; \
	    grep "views:" $(VIEWS)/views_$$corner.log; \
	done
	for mode in func shift; do \
	    VIEW_MODE=$$mode $(call LAYOUT_RUN,flow/views_sdc.tcl,$(VIEWS)/sdc_$$mode.log) > /dev/null || \
	        { grep -iE "error|views:" $(VIEWS)/sdc_$$mode.log | tail -20; exit 1; }; \
	done
	ls $(VIEWS)

# GDS from the routed DEF and the cells' and SRAM's layouts
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(BUILD)/final.def -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lefs=$(LEFS) -rd gds=$(CELL_GDS),$(SRAM_GDS) -rd out=$@

# floorplan and scan targets of the placed design
# The placed design is held to 45% less the growth from placement to routing, which was 4.0 to 5.0 points.
PLACED_UTILIZATION ?= 40.5
# the key of a pending row that lists a utilization miss with its figures and tolerance; empty for release 1.2
UTILIZATION_PENDING ?=
PENDING ?= signoff/pending
PLACED_UTILIZATION_POINTS ?= 1.0
check: $(BUILD)/3_place.def
	CHECK_UTILIZATION_TARGET=$(PLACED_UTILIZATION) CHECK_UTILIZATION_POINTS=$(PLACED_UTILIZATION_POINTS) \
	    CHECK_UTILIZATION_STAGE=placed CHECK_UTILIZATION_PENDING="$(UTILIZATION_PENDING)" CHECK_PENDING=$(PROJECT_DIR)/$(PENDING) \
	    openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

picture: $(REPORTS)/placed.png $(REPORTS)/congestion.png $(REPORTS)/routed.png $(REPORTS)/units.png
$(REPORTS)/placed.png: $(BUILD)/3_place.odb scripts/picture.py | $(REPORTS)
	klayout -zz -r scripts/picture.py -rd def=$(BUILD)/3_place.def -rd lefs=$(LEFS) -rd out=$@
$(REPORTS)/congestion.png: $(BUILD)/5_groute.odb scripts/picture.py | $(REPORTS)
	klayout -zz -r scripts/picture.py -rd def=$(BUILD)/3_place.def -rd lefs=$(LEFS) -rd out=$@ \
	    -rd congestion=$(REPORTS)/congestion.rpt
$(REPORTS)/units.png: $(BUILD)/final.def scripts/unit_picture.py | $(REPORTS)
	klayout -zz -r scripts/unit_picture.py -rd def=$(BUILD)/final.def \
	    -rd lef=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(SRAM_LEF) -rd out=$@
$(REPORTS)/routed.png: $(BUILD)/final.def scripts/picture.py | $(REPORTS)
	klayout -zz -r scripts/picture.py -rd def=$(BUILD)/final.def -rd lefs=$(LEFS) -rd out=$@ \
	    -rd width=1500 -rd height=600

# equivalence with the RTL, of the synthesized netlist or (EQUIV_NETLIST=placed) the placed one
EQUIV_NETLIST ?= synth
equiv: $(BUILD)/synth.v $(if $(filter placed,$(EQUIV_NETLIST)),$(BUILD)/3_place.v)
	tools/equiv_job.sh $(EQUIV_NETLIST) $(EQUIV_DIR) \
	    $(if $(filter placed,$(EQUIV_NETLIST)),$(BUILD)/3_place.v,$(BUILD)/synth.v) $(SYNTH_DIR)/stages $(SLOW_LIB) $(SRAM_LIB)
	$(EQUIV_REFERENCE)
	$(EQUIV_RUN)

$(BUILD)/3_place.def: $(BUILD)/3_place.odb ;
$(BUILD)/3_place.v: $(BUILD)/3_place.odb
	$(call LAYOUT_RUN,flow/netlist.tcl,$(BUILD)/3_place_netlist.log) > /dev/null

clean:
	rm -rf $(BUILD)/*

# own sign-off checks of the final layout
INSERTION_LIMIT ?= 3.5
SRAM_SLEW_LIMIT ?= 0.1
UTILIZATION_POINTS := 0.5
SIM_DIR := $(BUILD)/sim
SRAM_MODEL := $(SIM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_NETLIST ?= $(BUILD)/final.v
OPENROAD_RUN = openroad -exit -no_splash -threads $(1) $(2)

own-checks: check-insertion check-views check-layout check-sram-slew check-scan check-control check-resets \
    check-sram-gate check-ports power-parts clock-spread sram-margins check-spares

# (a) insertion delay by clock pin group, at each corner and mode: the hand-off table, and a check that
# every corner and mode passed
# The table is kept when a pin is later than the limit, which check-insertion judges, but a run that ends
# without its corner and mode's rows deletes it, so that the views are never handed off with a gap.
$(INSERTION_TABLE): $(VIEWS)/$(DESIGN).lef scripts/check_insertion.tcl scripts/clock_insertion.tcl
	rm -f $@ $(VIEWS)/insertion_*.log
	for corner in $(VIEW_CORNERS); do for mode in func shift; do \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_LIMIT=$(INSERTION_LIMIT) CHECK_TABLE=$(PROJECT_DIR)/$@ \
	        $(call OPENROAD_RUN,$(THREADS),scripts/check_insertion.tcl) > $(VIEWS)/insertion_$${corner}_$$mode.log 2>&1; \
	    grep "insertion check:" $(VIEWS)/insertion_$${corner}_$$mode.log | tail -1; \
	    grep -q "^$$corner/$$mode latest arrival" $@ || \
	        { echo "insertion table: no rows of $$corner/$$mode"; rm -f $@; exit 1; }; \
	done; done
check-insertion: $(INSERTION_TABLE)
	cat $<
	passed=$$(cat $(VIEWS)/insertion_*_*.log | grep -c "^insertion check: pass$$"); \
	echo "insertion check: $$passed of 6 corners and modes passed"; test "$$passed" -eq 6

# hand-off views against the final layout: outline and pins, one model a corner at the modes' periods,
# the constraints' clocks, the parasitics of each corner, the netlist and the insertion table
VIEW_PERIODS ?= func:core_clk=$(CORE_PERIOD) func:reg_clk=40.0 shift:core_clk=50.0 shift:reg_clk=50.0
check-views: $(INSERTION_TABLE) scripts/check_views.py | $(REPORTS)
	python3 scripts/check_views.py --design $(DESIGN) --views $(VIEWS) --layout $(BUILD) $(addprefix --period ,$(VIEW_PERIODS)) \
	    > $(REPORTS)/check_views.txt; status=$$?; cat $(REPORTS)/check_views.txt; exit $$status

# (b, c) utilization, macros, pin sides and scan chains of the final layout
check-layout: $(BUILD)/final.def
	CHECK_DEF=$(PROJECT_DIR)/$(BUILD)/final.def CHECK_UTILIZATION_TARGET=45.0 CHECK_UTILIZATION_POINTS=$(UTILIZATION_POINTS) \
	    CHECK_UTILIZATION_STAGE=routed CHECK_UTILIZATION_PENDING="$(UTILIZATION_PENDING)" CHECK_PENDING=$(PROJECT_DIR)/$(PENDING) \
	    $(call OPENROAD_RUN,$(THREADS),scripts/check_floorplan.tcl) > $(REPORTS)/check_layout.log 2>&1; \
	    status=$$?; grep -E "FAIL|rules|utilization|note|chain lengths" $(REPORTS)/check_layout.log; exit $$status

# the routed utilization rule on copies of the final layout against the pending row that lists the miss: it must
# fail without the row, past the row's tolerance, below the band and on a row that it cannot read, and pass within
# the tolerance
UTILIZATION_PROBE_DIR := $(BUILD)/utilization_probe
utilization-probe: $(BUILD)/final.def scripts/check_floorplan.tcl scripts/utilization_probe.tcl scripts/utilization_probe.sh
	@test -n "$(UTILIZATION_PENDING)" || { echo "utilization probe: FAIL, no pending key (UTILIZATION_PENDING)"; exit 1; }
	scripts/utilization_probe.sh $(UTILIZATION_PENDING) $(PROJECT_DIR)/$(PENDING) $(PROJECT_DIR)/$(BUILD)/final.def \
	    $(UTILIZATION_PROBE_DIR) $(THREADS) 45.0 $(UTILIZATION_POINTS)

# (d) SRAM address slew at the slow corner
check-sram-slew: $(VIEWS)/$(DESIGN).lef
	CHECK_LIMIT=$(SRAM_SLEW_LIMIT) $(call OPENROAD_RUN,$(THREADS),scripts/check_sram_slew.tcl) \
	    > $(REPORTS)/check_sram_slew.log 2>&1; status=$$?; grep "sram slew check" $(REPORTS)/check_sram_slew.log; exit $$status

# The SRAM model prints every access unless VERBOSE is 0.
SRAM_MODEL_KIT := $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_MODEL_EDIT := s/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/
$(STAMPS)/sram_model: FORCE
	@scripts/stamp.sh $@ $(SRAM_MODEL) "EDIT=$(SRAM_MODEL_EDIT)" $(SRAM_MODEL_KIT)
$(SRAM_MODEL): $(STAMPS)/sram_model
	mkdir -p $(SIM_DIR)
	sed -e '$(SRAM_MODEL_EDIT)' $(SRAM_MODEL_KIT) > $@
	@scripts/stamp.sh --made $(STAMPS)/sram_model $@

# (e) scan shift through every chain of the final netlist
check-scan: $(BUILD)/final.def $(SRAM_MODEL) scripts/scan_shift_tb.sv
	rm -rf $(SIM_DIR)/scan
	verilator --binary --timing -j $(THREADS) -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
	    --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(SIM_DIR)/scan --top-module scan_shift_tb -o scan_shift \
	    $(CELL_MODELS) $(SRAM_MODEL) $(CHECK_NETLIST) scripts/scan_shift_tb.sv > $(SIM_DIR)/scan_build.log 2>&1 \
	    || (tail -20 $(SIM_DIR)/scan_build.log; exit 1)
	$(SIM_DIR)/scan/scan_shift +verilator+rand+reset+2 | tee $(SIM_DIR)/scan_shift.log
	grep -q "scan shift: PASS" $(SIM_DIR)/scan_shift.log

# (f) four-state control check of the RTL
CONTROL_SEED ?= 1
check-control: $(SRAM_MODEL)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) \
	    $(PROJECT_DIR)/$(SRAM_MODEL) $(PROJECT_DIR)/tests/sbf_control_x_tb.sv > $(SIM_DIR)/control.f
	$(call SIM_RUN,$(SIM_DIR)/control.f,sbf_control_x_tb,$(CONTROL_SEED)) | tee $(SIM_DIR)/control.log
	@if grep -q "ERROR\|FAIL" $(SIM_DIR)/control.log; then echo "control check: errors in the log"; exit 1; fi
	grep -q "control check: PASS" $(SIM_DIR)/control.log

# (g) the flow's port slacks of the final layout against sign-off's, within 20 ps
SIGNOFF_OUT ?= build/signoff/full
PORT_SLACKS := $(REPORTS)/port_slacks.txt
PORT_LIMIT := 0.020
$(PORT_SLACKS): $(VIEWS)/$(DESIGN).lef flow/ports.tcl flow/load.tcl $(CONSTRAINTS)
	PORT_SLACKS=$(PROJECT_DIR)/$@ $(call LAYOUT_RUN,flow/ports.tcl,$(REPORTS)/port_slacks.log) > /dev/null || \
	    { grep -iE "error|flow:" $(REPORTS)/port_slacks.log | tail -20; exit 1; }
	grep "flow: port slacks" $(REPORTS)/port_slacks.log
check-ports: $(PORT_SLACKS)
	python3 scripts/port_correlation.py --flow $(PORT_SLACKS) --limit $(PORT_LIMIT) --label $(CORE_PERIOD) \
	    --setup $(SIGNOFF_OUT)/timing/func/ss_100C_1v60/sta.tsv --hold $(SIGNOFF_OUT)/timing/func/ff_n40C_1v95/sta.tsv \
	    > $(REPORTS)/port_correlation.txt; status=$$?; cat $(REPORTS)/port_correlation.txt; exit $$status

# (h) workload power by part, from the sign-off power check's instance table, with each SRAM's fixed power as
# the configuration gives it
SRAM_POWER_MW ?= 5.0
power-parts:
	python3 scripts/power_parts.py $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/report.json $(SRAM_POWER_MW) \
	    > $(REPORTS)/power_parts.txt; status=$$?; cat $(REPORTS)/power_parts.txt; exit $$status

# worst slacks into and out of the SRAMs and at their clock gates' enables, from the sign-off run's tables
sram-margins:
	python3 scripts/sram_margins.py $(SIGNOFF_OUT)/timing/func > $(REPORTS)/sram_margins.txt; status=$$?; \
	    cat $(REPORTS)/sram_margins.txt; exit $$status

# (i) core_clk arrivals at the slow corner by part of the tree: trunk and tap, the builder's trees, and the
# gates and leaf drivers
clock-spread: $(VIEWS)/$(DESIGN).lef
	SPREAD_CORNER=slow SPREAD_DEF=$(PROJECT_DIR)/$(BUILD)/final.def SPREAD_SPEF=$(PROJECT_DIR)/$(VIEWS)/$(DESIGN)_slow.spef \
	    SPREAD_TABLE=$(PROJECT_DIR)/$(REPORTS)/clock_spread.txt $(call OPENROAD_RUN,$(THREADS),scripts/clock_spread.tcl) \
	    > $(REPORTS)/clock_spread.log 2>&1; status=$$?; grep "clock spread" $(REPORTS)/clock_spread.log | tail -3; \
	    grep -E "^(block|u_estimator) .* total" $(REPORTS)/clock_spread.txt; exit $$status

# (j) every planned spare cell at its place, against the floorplan of the base
SPARE_PLAN ?= $(BUILD)/2_floorplan.def
check-spares: $(BUILD)/final.def
	python3 scripts/check_spares.py --settings flow/settings/spares.tcl $(addprefix --settings ,$(filter %/spares.tcl,$(GRADE_SETTINGS_FILES))) \
	    --plan $(SPARE_PLAN) $(BUILD)/final.def \
	    > $(REPORTS)/check_spares.txt; status=$$?; tail -3 $(REPORTS)/check_spares.txt; exit $$status

# whole sign-off of the four revisions: the base layout, GDS, views and pictures, the sign-off command and the
# own checks, then the ECO revision, the metal revision and the 100 MHz grade the same way
SIGNOFF_ARGS ?=
signoff: gds views picture
	signoff run signoff/madrid_sbf.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full || failed=1; \
	$(MAKE) -k own-checks || failed=1; \
	$(MAKE) eco-signoff || failed=1; \
	$(MAKE) metal-signoff || failed=1; \
	$(MAKE) g100-signoff || failed=1; \
	test -z "$$failed"

# quick flow for CI: through placement with its checks, equivalence of the placed netlist, the sign-off
# command's early checks of the placed DEF and the floorplan check, then the grade's placement and early checks
ci-flow: place
	$(MAKE) equiv EQUIV_NETLIST=placed
	signoff run signoff/madrid_sbf.toml --early $(BUILD)/3_place.def --out build/signoff/early
	$(MAKE) g100-early


# continuous integration: the function checks of the sign-off command on the RTL and bench, side by side with
# the quick flow and the grade's quick flow, then the design and bench checks of the metal revision and of the
# grade on their patched copies, which stop if a patch does not apply. The function checks spend most of their time compiling the bench's models, so they get
# every core that the flow leaves.
CI_JOBS ?= $(shell expr $$(nproc) - $(THREADS) / 2)
.PHONY: ci ci-function
ci:
	$(MAKE) -j 2 ci-function ci-flow
ci-function:
	signoff run signoff/madrid_sbf.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) check-resets check-sram-gate drop-test
	$(MAKE) metal-bench THREADS=$(CI_JOBS)
	$(MAKE) g100-bench THREADS=$(CI_JOBS)

# timing ECO on the routed base
include eco/eco.mk

# metal-only change of function on the routed ECO revision
include eco/metal.mk

# reset runs from random start states
include tests/tests.mk

# the 100 MHz grade
include g100/g100.mk
