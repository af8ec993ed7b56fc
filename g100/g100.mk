# The 100 MHz grade: RTL of its own for 10.0 ns, with the function of metal 1.2

G100_BUILD ?= build/$(DESIGN)_g100
G100_SRC := $(G100_BUILD)/src
G100_STAMPS := $(G100_BUILD)/stamps
G100_PERIOD := 10.0
G100_DESIGN := g100/design.json
G100_SETTINGS ?= g100/settings
# The grade's RTL files, in the order of its design file
G100_RTL_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(G100_DESIGN)))
G100_BENCH_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(G100_DESIGN)))
G100_DEFINES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' $(G100_DESIGN))

.PHONY: g100 g100-source g100-bench g100-function

# Copy the RTL, model and testbench of release 1.2 and apply the bit 7 change, as for the metal revision: the
# grade's top and register file are the patched ones. A patch that does not apply exactly stops here.
g100-source: $(G100_SRC)/applied
$(G100_STAMPS)/source: FORCE
	@scripts/stamp.sh $@ $(G100_SRC)/applied $(METAL_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
$(G100_SRC)/applied: $(G100_STAMPS)/source
	rm -rf $(G100_SRC)
	mkdir -p $(G100_SRC)
	cp -r rtl model tb $(G100_SRC)/
	for patch in $(METAL_PATCHES); do \
	    echo "g100: applying $$patch"; \
	    patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(G100_SRC) < $$patch || exit 1; \
	done
	cd $(G100_SRC) && sha256sum rtl/*.sv model/*.sv tb/*.sv > applied
	@scripts/stamp.sh --made $(G100_STAMPS)/source $@

# the sign-off command's design and bench checks of the grade
g100-bench: $(G100_SRC)/applied
	signoff run signoff/madrid_sbf_g100.toml -j $(THREADS) --only design,bench --out build/signoff/g100_bench

# and its coverage and mutants
g100-function: $(G100_SRC)/applied
	signoff run signoff/madrid_sbf_g100.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/g100_function

# The base's own targets build the grade in its folder, with the grade's period, RTL, define, constraints and
# settings. The nested make's ECO, metal and grade folders are moved aside, or its rules would name the same
# files as these.
G100_REPAIR_PERIOD := 10.0
G100_PLACED_UTILIZATION := 40.5
# The grade misses the utilization band in base 1.2's outline. The miss is the row of this key in the pending list,
# with its placed and routed figures and a tolerance, and the utilization checks hold the grade to it.
G100_UTILIZATION_PENDING := g100-utilization
# The grade takes its signal pins from base 1.2's floorplan, built first in the base's folder.
G100_PIN_REFERENCE := $(BUILD)/2_floorplan.def
$(G100_PIN_REFERENCE): $(BUILD)/2_floorplan.odb
G100_MAKE = $(MAKE) PIN_REFERENCE=$(PROJECT_DIR)/$(G100_PIN_REFERENCE) BUILD=$(G100_BUILD) ECO_BUILD=$(G100_BUILD)/nested_eco METAL_BUILD=$(G100_BUILD)/nested_metal \
    G100_BUILD=$(G100_BUILD)/nested_g100 CORE_PERIOD=$(G100_PERIOD) REPAIR_PERIOD=$(G100_REPAIR_PERIOD) \
    SDC_DIR=constraints/g100 GRADE_SETTINGS=$(G100_SETTINGS) RTL_DEFINES="$(G100_DEFINES)" RTL_FILES="$(G100_RTL_FILES)" \
    PLACED_UTILIZATION=$(G100_PLACED_UTILIZATION) UTILIZATION_PENDING=$(G100_UTILIZATION_PENDING) SIGNOFF_OUT=build/signoff/g100 SRAM_POWER_MW=6.25 \
    BENCH_FILES="$(G100_BENCH_FILES)" BENCH_PERIOD=$(G100_PERIOD) SYNTH_OPTIONS="$(G100_SYNTH_OPTIONS)"

.PHONY: g100-synth g100-place g100-route
g100-synth: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) synth
g100-place: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) place
g100-route: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) route
g100: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) gds views picture

# placed timing by class of path
.PHONY: g100-classes
g100-classes: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) $(G100_BUILD)/3_place.odb timing
	CLASS_REPORT=$(PROJECT_DIR)/$(G100_BUILD)/reports/placed_classes.txt CORE_PERIOD=$(G100_PERIOD) SDC_DIR=constraints/g100 \
	    GRADE_SETTINGS=g100/settings BUILD_DIR=$(PROJECT_DIR)/$(G100_BUILD) \
	    $(call LAYOUT_RUN,scripts/placed_classes.tcl,$(G100_BUILD)/placed_classes.log) > /dev/null || \
	    { tail -20 $(G100_BUILD)/placed_classes.log; exit 1; }
	cat $(G100_BUILD)/reports/placed_classes.txt

# Routed timing by class of path, on the final layout as built and its slow corner's parasitics. The SRAM
# views are the grade's own copies, since the base's folder need not exist.
.PHONY: g100-routed-classes
g100-routed-classes: $(G100_BUILD)/final.odb $(G100_BUILD)/final_slow.spef
	CLASS_REPORT=$(PROJECT_DIR)/$(G100_BUILD)/reports/routed_classes.txt \
	    CLASS_PATHS=$(PROJECT_DIR)/$(G100_BUILD)/reports/routed_class_paths.txt CORE_PERIOD=$(G100_PERIOD) \
	    SDC_DIR=constraints/g100 GRADE_SETTINGS=g100/settings BUILD_DIR=$(PROJECT_DIR)/$(G100_BUILD) \
	    SRAM_LIB=$(PROJECT_DIR)/$(G100_BUILD)/lib/$(notdir $(SRAM_LIB)) SRAM_LEF=$(PROJECT_DIR)/$(G100_BUILD)/lib/$(notdir $(SRAM_LEF)) \
	    $(call LAYOUT_RUN,scripts/routed_classes.tcl,$(G100_BUILD)/routed_classes.log) > /dev/null || \
	    { tail -20 $(G100_BUILD)/routed_classes.log; exit 1; }
	grep "classes:" $(G100_BUILD)/routed_classes.log
	cat $(G100_BUILD)/reports/routed_classes.txt

# own checks of the grade's final layout: insertion delay, hand-off views, utilization and pins, SRAM slew, scan
# shift, the four-state control check, port slacks against sign-off's, power by part, clock spread, SRAM margins,
# the spare cells and the abstract's footprint against the base's, and of its RTL: the reset runs from random start
# states and the SRAM clock gate check
.PHONY: g100-checks g100-signoff
g100-checks: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) -k check-insertion check-views check-layout check-sram-slew check-scan check-control check-ports power-parts \
	    clock-spread sram-margins check-spares check-resets check-sram-gate

# sign-off of the grade, then its own checks
g100-signoff: g100
	signoff run signoff/madrid_sbf_g100.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/g100 || failed=1; \
	$(MAKE) g100-checks || failed=1; \
	$(MAKE) check-footprint || failed=1; \
	test -z "$$failed"

# The grade's abstract must keep the base's size and pins, so that a top level can take either. The nested make
# decides whether the grade's views are up to date, as for make g100.
.PHONY: check-footprint check-footprint-probe
G100_LEF := $(G100_BUILD)/views/$(DESIGN).lef
FOOTPRINT_REPORT := $(G100_BUILD)/reports/check_footprint.txt
$(G100_LEF): $(G100_SRC)/applied $(G100_PIN_REFERENCE) FORCE
	$(G100_MAKE) views
check-footprint: $(VIEWS)/$(DESIGN).lef $(G100_LEF) scripts/check_footprint.py
	mkdir -p $(dir $(FOOTPRINT_REPORT))
	python3 scripts/check_footprint.py --cell $(DESIGN) --reference $(VIEWS)/$(DESIGN).lef $(G100_LEF) \
	    > $(FOOTPRINT_REPORT); status=$$?; cat $(FOOTPRINT_REPORT); exit $$status

# the check on a copy of the base's abstract with one signal pin moved by one track of its layer, which it must
# fail on that pin alone
FOOTPRINT_PROBE_DIR := $(G100_BUILD)/footprint_probe
FOOTPRINT_PROBE_PIN ?= in_valid
check-footprint-probe: $(VIEWS)/$(DESIGN).lef scripts/check_footprint.py scripts/footprint_probe.py
	rm -rf $(FOOTPRINT_PROBE_DIR) && mkdir -p $(FOOTPRINT_PROBE_DIR)
	python3 scripts/footprint_probe.py --tech-lef $(TECH_LEF) --pin $(FOOTPRINT_PROBE_PIN) $(VIEWS)/$(DESIGN).lef \
	    $(FOOTPRINT_PROBE_DIR)/$(DESIGN).lef
	@report=$(FOOTPRINT_PROBE_DIR)/check_footprint.txt; \
	python3 scripts/check_footprint.py --cell $(DESIGN) --reference $(VIEWS)/$(DESIGN).lef $(FOOTPRINT_PROBE_DIR)/$(DESIGN).lef \
	    > $$report; status=$$?; cat $$report; \
	named=$$(grep -cF "difference: pin $(FOOTPRINT_PROBE_PIN) " $$report); \
	others=$$(grep "^difference:" $$report | grep -vcF "difference: pin $(FOOTPRINT_PROBE_PIN) "); \
	if [ $$status -ne 1 ]; then echo "footprint probe: FAIL, the check exited $$status on the moved copy, not 1"; exit 1; \
	elif [ $$named -eq 0 ] || [ $$others -ne 0 ]; then \
	    echo "footprint probe: FAIL, the check named $(FOOTPRINT_PROBE_PIN) $$named times and other items $$others times"; exit 1; \
	else echo "footprint probe: PASS, the check failed on the moved copy and named $(FOOTPRINT_PROBE_PIN) alone"; fi

# quick flow of the grade for CI: through placement with its checks, and the sign-off command's early checks
.PHONY: g100-early
g100-early: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) place
	signoff run signoff/madrid_sbf_g100.toml --early $(G100_BUILD)/3_place.def --out build/signoff/g100_early

# the grade's routed utilization rule against its pending row, on copies of its final layout
.PHONY: g100-utilization-probe
g100-utilization-probe: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) utilization-probe

# any base target on the grade's folder: make g100-make TARGETS="check-layout picture"
.PHONY: g100-make
g100-make: $(G100_SRC)/applied $(G100_PIN_REFERENCE)
	$(G100_MAKE) $(TARGETS)

# Clock leaves beside each spare group on the final layout and its typical corner's wires: load, clock-pin slew
# and the slew with a spare flop's room more, from the typical library's tables. SPARE_LEAF_ROOM (pF) and
# SPARE_LEAF_REACH (um) replace the grade's settings for a trial.
.PHONY: g100-spare-leaves
SPARE_LEAF_TABLE := $(G100_BUILD)/reports/spare_leaves.tsv
SPARE_LEAF_REPORT := $(G100_BUILD)/reports/spare_leaves.txt
SPARE_LEAF_BAR := 0.150
g100-spare-leaves: $(G100_BUILD)/final.odb $(G100_BUILD)/final_typical.spef scripts/spare_leaves.tcl scripts/spare_leaves.py
	mkdir -p $(G100_BUILD)/reports
	rm -f $(SPARE_LEAF_TABLE) $(SPARE_LEAF_REPORT)
	SPARE_LEAF_TABLE=$(PROJECT_DIR)/$(SPARE_LEAF_TABLE) CORE_PERIOD=$(G100_PERIOD) SDC_DIR=constraints/g100 \
	    GRADE_SETTINGS=g100/settings BUILD_DIR=$(PROJECT_DIR)/$(G100_BUILD) \
	    SRAM_LIB=$(PROJECT_DIR)/$(G100_BUILD)/lib/$(notdir $(SRAM_LIB)) SRAM_LEF=$(PROJECT_DIR)/$(G100_BUILD)/lib/$(notdir $(SRAM_LEF)) \
	    $(if $(SPARE_LEAF_ROOM),SPARE_LEAF_ROOM=$(SPARE_LEAF_ROOM)) $(if $(SPARE_LEAF_REACH),SPARE_LEAF_REACH=$(SPARE_LEAF_REACH)) \
	    $(call LAYOUT_RUN,scripts/spare_leaves.tcl,$(G100_BUILD)/spare_leaves.log) > /dev/null || \
	    { tail -20 $(G100_BUILD)/spare_leaves.log; exit 1; }
	grep "spare leaves:" $(G100_BUILD)/spare_leaves.log
	python3 scripts/spare_leaves.py --liberty $(TYPICAL_LIB) --bar $(SPARE_LEAF_BAR) $(SPARE_LEAF_TABLE) \
	    > $(SPARE_LEAF_REPORT); status=$$?; cat $(SPARE_LEAF_REPORT); exit $$status
