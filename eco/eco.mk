# Timing ECO on the routed base

ECO_BUILD ?= build/$(DESIGN)_eco
ECO_ROUNDS ?= 1
ECO_PERIOD := $(shell sed -n 's/^set ::CORE_PERIOD *//p' eco/func.sdc)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_VIEWS := $(ECO_BUILD)/views
ECO_REPAIR_HOOK := tools/eco_repair.tcl
ECO_FILES := eco/round.tcl eco/settings.tcl eco/func.sdc $(ECO_REPAIR_HOOK) flow/extract.tcl

.PHONY: eco eco-equiv eco-equiv-base eco-views eco-checks eco-signoff

$(ECO_STAMPS)/eco: $(BUILD)/final.def $(VIEWS)/$(DESIGN).lef $(SRAM_LIB) $(SRAM_LEF) FORCE
	@scripts/stamp.sh $@ $(ECO_BUILD)/final.def THREADS=$(THREADS) ECO_ROUNDS=$(ECO_ROUNDS) $(BUILD)/final.odb \
	    $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef $(ECO_FILES) flow/load.tcl flow/settings/design.tcl \
	    flow/settings/floorplan.tcl flow/settings/groute.tcl flow/settings/route.tcl flow/settings/views.tcl $(CONSTRAINTS)

# Each round has a functional pass and a shift pass. The first round starts from the base's database and
# views, and each later one from the round before. The last round's results are copied to ECO_BUILD.
eco: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.def: $(ECO_STAMPS)/eco
	rm -rf $(ECO_BUILD)/round* $(ECO_VIEWS) $(ECO_BUILD)/final.*
	mkdir -p $(ECO_BUILD)/lib $(ECO_BUILD)/reports
	cp $(SRAM_LIB) $(SRAM_LEF) $(ECO_BUILD)/lib/
	start=$(BUILD)/final.odb; slow=$(VIEWS)/$(DESIGN)_slow.spef; fast=$(VIEWS)/$(DESIGN)_fast.spef; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    folder=$(ECO_BUILD)/round$$round; \
	    for mode in func shift; do \
	        out=$$folder; test $$mode = shift || out=$$folder/$$mode; \
	        mkdir -p $$out; \
	        echo "eco: round $$round, $$mode pass"; \
	        ECO_MODE=$$mode ECO_OUT=$$out ECO_START=$$start ECO_SPEF_SLOW=$$slow ECO_SPEF_FAST=$$fast \
	        ECO_BASE_DB=$(BUILD)/final.odb ECO_BASE_CELLS=$(ECO_BUILD)/base_cells.txt ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
	            $(call LAYOUT_RUN,eco/round.tcl,$$folder/$$mode.log) > /dev/null; status=$$?; \
	        grep -E "eco:|rror" $$folder/$$mode.log; \
	        test $$status -eq 0 || exit 1; \
	        start=$$out/final.odb; slow=$$out/final_slow.spef; fast=$$out/final_fast.spef; \
	    done; \
	    last=$$folder; \
	done; \
	cp $$last/final.odb $$last/final.v $$last/touched.txt $(ECO_BUILD)/ && \
	cp $$last/final.def $(ECO_BUILD)/final.def
	$(ECO_MAKE) extract
	@scripts/stamp.sh --made $(ECO_STAMPS)/eco $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(ECO_BUILD)/final.def -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lefs=$(LEFS) -rd gds=$(CELL_GDS),$(SRAM_GDS) -rd out=$@

# The base's own targets run on the ECO folder. The ECO's DEF and views are taken as they are, since the
# base's rules would rebuild them from stages that the ECO folder lacks.
# The nested make's own ECO folder is moved aside, or its ECO rules would name the same files as the base's.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD)/nested CORE_PERIOD=$(ECO_PERIOD) -o $(ECO_BUILD)/final.def

# Equivalence of each round's netlist with the RTL, and with the base's netlist register by register. The
# job against the RTL runs to its hour's budget without an answer on routed netlists, so the sign-off target
# runs only the job against the base.
ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUNDS))
eco-equiv: $(foreach round,$(ECO_ROUND_LIST),$(ECO_BUILD)/round$(round)/equiv/report_eco.json) eco-equiv-base
eco-equiv-base: $(foreach round,$(ECO_ROUND_LIST),$(ECO_BUILD)/round$(round)/equiv_base/report_base.json)
$(ECO_BUILD)/round%/equiv/report_eco.json: EQUIV_DIR = $(@D)
$(ECO_BUILD)/round%/equiv/report_eco.json: $(ECO_BUILD)/final.def FORCE
	tools/equiv_job.sh eco $(EQUIV_DIR) $(ECO_BUILD)/round$*/final.v $(SYNTH_DIR)/stages $(SLOW_LIB) $(SRAM_LIB)
	$(EQUIV_REFERENCE)
	$(EQUIV_RUN)
$(ECO_BUILD)/round%/equiv_base/report_base.json: EQUIV_DIR = $(@D)
$(ECO_BUILD)/round%/equiv_base/report_base.json: $(ECO_BUILD)/final.def FORCE
	tools/equiv_netlists.sh base $(EQUIV_DIR) $(BUILD)/final.v $(ECO_BUILD)/round$*/final.v $(SLOW_LIB) $(SRAM_LIB)
	$(EQUIV_RUN)

# hand-off views at the ECO period, with the insertion delay table
eco-views: $(ECO_VIEWS)/$(DESIGN).lef
$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_BUILD)/final.def flow/views.tcl flow/views_sdc.tcl flow/settings/views.tcl $(CONSTRAINTS)
	rm -rf $(ECO_VIEWS)
	$(ECO_MAKE) views
	$(ECO_MAKE) -o $@ check-insertion

# own checks of the ECO layout
eco-checks: $(ECO_VIEWS)/$(DESIGN).lef
	$(ECO_MAKE) -o $(ECO_VIEWS)/$(DESIGN).lef -k check-insertion check-layout check-sram-slew check-scan check-ports \
	    power-parts clock-spread sram-margins check-spares SIGNOFF_OUT=build/signoff/eco SPARE_PLAN=$(BUILD)/2_floorplan.def

# sign-off of the ECO revision, then the equivalence of each round with the base and the own checks
eco-signoff: eco eco-views
	signoff run signoff/madrid_sbf_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) -D base=$(BUILD) -D layout=$(ECO_BUILD) \
	    --out build/signoff/eco || failed=1; \
	$(MAKE) eco-equiv-base || failed=1; \
	$(MAKE) eco-checks || failed=1; \
	test -z "$$failed"
