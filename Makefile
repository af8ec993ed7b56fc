# Madrid-SBF build

DESIGN := madrid_sbf
THREADS := 8
CORE_PERIOD ?= 12.987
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
SRAM_LIB_KIT := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB := $(PROJECT_DIR)/$(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc)
DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfrtn* \
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

export DESIGN THREADS CORE_PERIOD PROJECT_DIR PLATFORM_DIR SLOW_LIB SRAM_LIB SRAM_LEF TECH_LEF RTL_FILES DONT_USE
export FLOW_DIR := $(PROJECT_DIR)/flow
export BUILD_DIR := $(PROJECT_DIR)/$(BUILD)
export SYNTH_DIR := $(PROJECT_DIR)/$(BUILD)/synth
export FUNC_SDC := $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST := $(PROJECT_DIR)/$(BUILD)/synth.v

include tools/tools.mk

.PHONY: all synth floorplan place timing groute picture equiv check clean FORCE
all: groute picture

$(BUILD) $(REPORTS) $(BUILD)/lib $(dir $(SRAM_LIB)):
	mkdir -p $@

# The SRAM view's 0.04 ns slew limit on its address and mask pins stops repair at the slow corner. The
# layout's copy holds them to 0.1 ns, which the address drivers reach.
$(SRAM_LIB): $(SRAM_LIB_KIT) | $(dir $(SRAM_LIB))
	sed -e 's/max_transition *: *0.04 *;/max_transition : 0.1 ;/' $< > $@

# stamps: a stage is redone only when the content of its inputs changes
$(STAMPS)/synth: $(SRAM_LIB) FORCE
	@scripts/stamp.sh $@ CORE_PERIOD=$(CORE_PERIOD) "DONT_USE=$(DONT_USE)" tools/synth.tcl $(RTL_FILES) \
	    $(CONSTRAINTS) $(SLOW_LIB) $(SRAM_LIB_KIT)
$(STAMPS)/floorplan: $(BUILD)/synth.v $(SRAM_LIB) FORCE
	@scripts/stamp.sh $@ $(BUILD)/synth.v $(SRAM_LIB) flow/load.tcl flow/floorplan.tcl flow/settings/design.tcl \
	    flow/settings/floorplan.tcl scripts/address_drivers.tcl scripts/scan_swap.tcl scripts/check_macros.tcl \
	    $(CONSTRAINTS)
$(STAMPS)/place: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/2_floorplan.odb flow/load.tcl flow/place.tcl flow/settings/design.tcl \
	    flow/settings/place.tcl scripts/scan_stitch.tcl $(CONSTRAINTS)
$(STAMPS)/timing: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/3_place.odb flow/load.tcl flow/timing.tcl flow/settings/design.tcl $(CONSTRAINTS)
$(STAMPS)/groute: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/3_place.odb flow/load.tcl flow/groute.tcl flow/settings/design.tcl \
	    flow/settings/groute.tcl $(CONSTRAINTS)

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(STAMPS)/synth | $(BUILD)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|Error" $(SYNTH_DIR)/synth.log || true
	cp $(SYNTH_DIR)/synth.v $@
	tclsh scripts/count_cells.tcl $@ > $(BUILD)/synth_cells.txt
	cat $(BUILD)/synth_cells.txt
$(BUILD)/synth_cells.txt: $(BUILD)/synth.v

# layout stages
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call LAYOUT_RUN,flow/floorplan.tcl,$(BUILD)/2_floorplan.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/2_floorplan.log | tail -20; exit 1)

place: $(BUILD)/3_place.odb timing check
$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call LAYOUT_RUN,flow/place.tcl,$(BUILD)/3_place.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/3_place.log | tail -20; exit 1)

timing: $(REPORTS)/timing_placed.txt
$(REPORTS)/timing_placed.txt: $(STAMPS)/timing | $(REPORTS)
	rm -f $@
	for period in 12.987 12.5; do \
	    CORE_PERIOD=$$period $(call LAYOUT_RUN,flow/timing.tcl,$(BUILD)/timing_$$period.log) > /dev/null || \
	        { tail -20 $(BUILD)/timing_$$period.log; exit 1; }; \
	done
	cat $@

groute: $(BUILD)/4_groute.odb
$(BUILD)/4_groute.odb: $(STAMPS)/groute | $(REPORTS)
	$(call LAYOUT_RUN,flow/groute.tcl,$(BUILD)/4_groute.log) > /dev/null || \
	    (grep -iE "error|flow:" $(BUILD)/4_groute.log | tail -20; exit 1)
	grep "flow:" $(BUILD)/4_groute.log

# floorplan and scan targets of the placed design
check: $(BUILD)/3_place.def
	openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

LEFS := $(TECH_LEF),$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(SRAM_LEF)
picture: $(REPORTS)/placed.png $(REPORTS)/congestion.png
$(REPORTS)/placed.png: $(BUILD)/3_place.odb scripts/picture.py | $(REPORTS)
	klayout -zz -r scripts/picture.py -rd def=$(BUILD)/3_place.def -rd lefs=$(LEFS) -rd out=$@
$(REPORTS)/congestion.png: $(BUILD)/4_groute.odb scripts/picture.py | $(REPORTS)
	klayout -zz -r scripts/picture.py -rd def=$(BUILD)/3_place.def -rd lefs=$(LEFS) -rd out=$@ \
	    -rd congestion=$(REPORTS)/congestion.rpt

# equivalence with the RTL, of the synthesized netlist or (EQUIV_NETLIST=placed) the placed one
EQUIV_NETLIST ?= synth
equiv: $(BUILD)/synth.v $(if $(filter placed,$(EQUIV_NETLIST)),$(BUILD)/3_place.v)
	tools/equiv_job.sh $(EQUIV_NETLIST) $(EQUIV_DIR) \
	    $(if $(filter placed,$(EQUIV_NETLIST)),$(BUILD)/3_place.v,$(BUILD)/synth.v) $(SYNTH_DIR)/stages $(SLOW_LIB) $(SRAM_LIB)
	$(EQUIV_REFERENCE)
	$(EQUIV_RUN)

$(BUILD)/3_place.v: $(BUILD)/3_place.odb
	$(call LAYOUT_RUN,flow/netlist.tcl,$(BUILD)/3_place_netlist.log) > /dev/null

clean:
	rm -rf $(BUILD)/*
