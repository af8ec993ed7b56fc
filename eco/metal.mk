# Metal-only change of function on the routed ECO revision

METAL_BUILD ?= build/$(DESIGN)_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_VIEWS := $(METAL_BUILD)/views
METAL_PATCHES := eco/metal_rtl.patch eco/metal_bench.patch
METAL_FILES := eco/metal.tcl eco/metal_settings.tcl flow/load.tcl flow/settings/design.tcl flow/settings/floorplan.tcl \
    flow/settings/groute.tcl flow/settings/route.tcl

.PHONY: metal metal-source metal-synth metal-bench metal-views metal-checks metal-signoff status-leaf spare-picture

# Copy the RTL, model and testbench and apply the change. A patch that does not apply exactly stops here.
metal-source: $(METAL_SRC)/applied
$(METAL_STAMPS)/source: FORCE
	@scripts/stamp.sh $@ $(METAL_SRC)/applied $(METAL_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
$(METAL_SRC)/applied: $(METAL_STAMPS)/source
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl model tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	    echo "metal: applying $$patch"; \
	    patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(METAL_SRC) < $$patch || exit 1; \
	done
	cd $(METAL_SRC) && sha256sum rtl/*.sv model/*.sv tb/*.sv > applied
	@scripts/stamp.sh --made $(METAL_STAMPS)/source $@

# the sign-off command's design and bench checks of the changed function
metal-bench: $(METAL_SRC)/applied
	signoff run signoff/madrid_sbf_metal.toml -j $(THREADS) --only design,bench --out build/signoff/metal_bench

# The base's own targets run on the metal folder, as for the ECO. The nested make's metal and ECO folders
# are moved aside, or its rules would name the same files as these.
METAL_MAKE = $(MAKE) BUILD=$(METAL_BUILD) ECO_BUILD=$(METAL_BUILD)/nested_eco METAL_BUILD=$(METAL_BUILD)/nested \
    CORE_PERIOD=$(ECO_PERIOD) -o $(METAL_BUILD)/final.def

# the patched RTL synthesized anew, the reference for the sign-off's equivalence
metal-synth: $(METAL_SRC)/applied
	$(METAL_MAKE) RTL_FILES="$(sort $(wildcard $(PROJECT_DIR)/$(METAL_SRC)/rtl/*.sv))" $(METAL_BUILD)/synth.v

# the change on the ECO revision's routed database
$(METAL_STAMPS)/metal: $(ECO_BUILD)/final.def $(SRAM_LIB) $(SRAM_LEF) FORCE
	@scripts/stamp.sh $@ $(METAL_BUILD)/final.def THREADS=$(THREADS) $(ECO_BUILD)/final.odb $(METAL_FILES) \
	    $(CONSTRAINTS) eco/func.sdc flow/routed_timing.tcl flow/extract.tcl
metal: $(METAL_BUILD)/final.gds
$(METAL_BUILD)/final.def: $(METAL_STAMPS)/metal
	rm -rf $(METAL_BUILD)/stage $(METAL_BUILD)/final.* $(METAL_VIEWS)
	mkdir -p $(METAL_BUILD)/lib $(METAL_BUILD)/reports
	cp $(SRAM_LIB) $(SRAM_LEF) $(METAL_BUILD)/lib/
	METAL_START=$(ECO_BUILD)/final.odb METAL_OUT=$(PROJECT_DIR)/$(METAL_BUILD)/stage \
	    $(call LAYOUT_RUN,eco/metal.tcl,$(METAL_BUILD)/metal.log) > /dev/null; status=$$?; \
	    grep -E "^metal:|rror" $(METAL_BUILD)/metal.log; test $$status -eq 0
	cp $(METAL_BUILD)/stage/final.odb $(METAL_BUILD)/stage/final.v $(METAL_BUILD)/stage/rerouted.txt $(METAL_BUILD)/
	cp $(METAL_BUILD)/stage/final.def $@
	$(METAL_MAKE) extract
	BUILD_DIR=$(PROJECT_DIR)/$(METAL_BUILD) CORE_PERIOD=$(ECO_PERIOD) \
	    $(call LAYOUT_RUN,flow/routed_timing.tcl,$(METAL_BUILD)/final_$(ECO_PERIOD).log) > /dev/null || \
	    { grep -iE "error|flow:" $(METAL_BUILD)/final_$(ECO_PERIOD).log | tail -20; exit 1; }
	grep -E "flow:|insertion:" $(METAL_BUILD)/final_$(ECO_PERIOD).log
	@scripts/stamp.sh --made $(METAL_STAMPS)/metal $@

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(METAL_BUILD)/final.def -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lefs=$(LEFS) -rd gds=$(CELL_GDS),$(SRAM_GDS) -rd out=$@

# hand-off views at the ECO period, with the insertion delay table
metal-views: $(METAL_VIEWS)/$(DESIGN).lef
$(METAL_VIEWS)/$(DESIGN).lef: $(METAL_BUILD)/final.def flow/views.tcl flow/views_sdc.tcl flow/settings/views.tcl $(CONSTRAINTS)
	rm -rf $(METAL_VIEWS)
	$(METAL_MAKE) views
	$(METAL_MAKE) -o $@ check-insertion

# the status register's clock leaf on the ECO layout and on the metal layout, at each corner: load, clock-pin
# slew, latest arrival and worst hold into its flops
STATUS_LEAF := $(METAL_BUILD)/reports/status_leaf.txt
status-leaf: $(METAL_BUILD)/final.def
	rm -f $(STATUS_LEAF)
	for layout in $(ECO_BUILD) $(METAL_BUILD); do for corner in slow typical fast; do \
	    BUILD_DIR=$(PROJECT_DIR)/$$layout LEAF_CORNER=$$corner LEAF_REPORT=$(PROJECT_DIR)/$(STATUS_LEAF) CORE_PERIOD=$(ECO_PERIOD) \
	        $(call LAYOUT_RUN,eco/status_leaf.tcl,$(METAL_BUILD)/reports/status_leaf_$$corner.log) > /dev/null || exit 1; \
	done; done
	cat $(STATUS_LEAF)

# the spare cells of the metal layout, the used ones apart, with a close view of the register file's groups
SPARE_PICTURE := $(METAL_BUILD)/reports/spares.png
spare-picture: $(SPARE_PICTURE)
$(SPARE_PICTURE): $(METAL_BUILD)/final.def scripts/spare_picture.py
	klayout -zz -r scripts/spare_picture.py -rd def=$(METAL_BUILD)/final.def \
	    -rd lef=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(SRAM_LEF) -rd out=$@ -rd zoom=1780,480,2000,700

# own checks of the metal layout, the scan shift through every chain among them
metal-checks: $(METAL_VIEWS)/$(DESIGN).lef
	$(METAL_MAKE) -o $(METAL_VIEWS)/$(DESIGN).lef -k check-insertion check-layout check-sram-slew check-scan check-ports \
	    power-parts clock-spread sram-margins check-spares SIGNOFF_OUT=build/signoff/metal SPARE_PLAN=$(BUILD)/2_floorplan.def
	$(MAKE) status-leaf spare-picture

# sign-off of the metal revision, then its own checks
metal-signoff: metal-synth metal metal-views
	signoff run signoff/madrid_sbf_metal.toml -j $(THREADS) $(SIGNOFF_ARGS) -D eco=$(ECO_BUILD) -D layout=$(METAL_BUILD) \
	    --out build/signoff/metal || failed=1; \
	$(MAKE) metal-checks || failed=1; \
	test -z "$$failed"
