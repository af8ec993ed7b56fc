# Madrid-SBF test targets

# Reset runs from a random start, each kind of reset from each seed
RESET_SEEDS := 1 2 3 4 5 6 7 8
RESET_KINDS := core port both
RESET_DIR ?= $(SIM_DIR)/resets
RESET_TIMEOUT ?= 600
# the bench's sources and, for a grade, its period
BENCH_FILES ?= $(PROJECT_DIR)/model/sbf_model_pkg.sv $(PROJECT_DIR)/tb/sbf_scene_pkg.sv $(PROJECT_DIR)/tb/madrid_sbf_tb.sv
BENCH_PERIOD ?=

.PHONY: check-resets
check-resets: $(SRAM_MODEL)
	mkdir -p $(RESET_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) \
	    $(PROJECT_DIR)/$(SRAM_MODEL) $(BENCH_FILES) > $(RESET_DIR)/bench.f
	@passed=0; failed=0; \
	for seed in $(RESET_SEEDS); do for kind in $(RESET_KINDS); do \
	    log=$(RESET_DIR)/$$kind.$$seed.log; \
	    timeout $(RESET_TIMEOUT) $(call SIM_RANDOM_RUN,$(RESET_DIR)/bench.f,madrid_sbf_tb,$$seed,$(DESIGN)) \
	        +test=random_start +reset=$$kind +seed=$$seed +start_seed=$$seed $(if $(BENCH_PERIOD),+period_ns=$(BENCH_PERIOD)) \
	        > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then verdict="FAIL (exit $$status)"; \
	    elif ! grep -q "random start seed $$seed$$" $$log; then verdict="FAIL (no seed line)"; \
	    elif ! grep -q "random start: $$kind reset after" $$log; then verdict="FAIL (no reset line)"; \
	    elif grep -q "BENCH FAIL\|ERROR" $$log; then verdict="FAIL"; \
	    elif [ "$$(grep -c '^BENCH PASS$$' $$log)" != 1 ]; then verdict="FAIL (no BENCH PASS)"; \
	    else verdict=pass; fi; \
	    echo "reset check: $$kind reset from start seed $$seed: $$verdict ($$log)"; \
	    if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); grep -m 3 "ERROR\|BENCH FAIL" $$log; fi; \
	done; done; \
	echo "reset check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# The SRAM clock gate's assertion (design review DR-14): the bench on a copy of the RTL whose gate enable is
# stuck at 1 must stop on the assertion, and the same run on the RTL as it is must pass without it.
GATE_DIR ?= $(SIM_DIR)/sram_gate
GATE_RUN ?= +test=workload
GATE_MESSAGE := sbf_sram: macro clock rose in a cycle without an access
GATE_EDIT := s/\.enable      (access),/.enable      (1'b1),/
# Both resets are held from time zero, so that the first core_clk edge finds the block reset at any period.
GATE_RESET := tests/sbf_reset_from_start.sv

.PHONY: check-sram-gate
check-sram-gate: $(SRAM_MODEL)
	rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)/stuck
	cp $(RTL_FILES) $(GATE_DIR)/stuck/
	sed -i -e "$(GATE_EDIT)" $(GATE_DIR)/stuck/sbf_sram.sv
	@if [ "$$(grep -c "\.enable      (1'b1)," $(GATE_DIR)/stuck/sbf_sram.sv)" != 1 ]; then \
	    echo "sram gate check: FAIL, the enable of the copy was not edited"; exit 1; fi
	@for copy in rtl stuck; do \
	    if [ $$copy = rtl ]; then files="$(RTL_FILES)"; else files="$(addprefix $(PROJECT_DIR)/$(GATE_DIR)/stuck/,$(notdir $(RTL_FILES)))"; fi; \
	    printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $$files \
	        $(PROJECT_DIR)/$(SRAM_MODEL) $(BENCH_FILES) $(addprefix $(PROJECT_DIR)/,$(GATE_RESET)) > $(GATE_DIR)/$$copy.f; \
	    $(call SIM_RUN,$(GATE_DIR)/$$copy.f,madrid_sbf_tb,1) $(GATE_RUN) +period_ns=$(if $(BENCH_PERIOD),$(BENCH_PERIOD),12.987) \
	        > $(GATE_DIR)/$$copy.log 2>&1; \
	    echo "$$?" > $(GATE_DIR)/$$copy.status; \
	done
	@rtl=$$(cat $(GATE_DIR)/rtl.status); stuck=$$(cat $(GATE_DIR)/stuck.status); failed=0; \
	if [ -n "$(GATE_RESET)" ] && ! grep -q "resets held from time zero" $(GATE_DIR)/rtl.log; then \
	    echo "sram gate check: FAIL, the RTL's run did not hold its resets from time zero ($(GATE_DIR)/rtl.log)"; failed=1; \
	elif [ "$$rtl" != 0 ] || ! grep -q '^BENCH PASS$$' $(GATE_DIR)/rtl.log || grep -q "$(GATE_MESSAGE)" $(GATE_DIR)/rtl.log; then \
	    echo "sram gate check: FAIL, the RTL's run did not pass cleanly (exit $$rtl, $(GATE_DIR)/rtl.log)"; failed=1; \
	else echo "sram gate check: the RTL's run passed with no gate assertion"; fi; \
	count=$$(grep -c "$(GATE_MESSAGE)" $(GATE_DIR)/stuck.log); \
	if [ "$$stuck" = 0 ] || [ "$$count" = 0 ]; then \
	    echo "sram gate check: FAIL, the copy with the enable stuck at 1 did not stop on the assertion (exit $$stuck, $$count messages)"; failed=1; \
	else echo "sram gate check: the copy with the enable stuck at 1 stopped on the assertion (exit $$stuck)"; fi; \
	if [ $$failed = 0 ]; then echo "sram gate check: PASS"; else exit 1; fi
