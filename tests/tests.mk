# Madrid-SBF test targets

# Reset runs from a random start, each kind of reset from each seed
RESET_SEEDS := 1 2 3 4 5 6 7 8
RESET_KINDS := core port both
RESET_DIR ?= $(SIM_DIR)/resets
RESET_TIMEOUT ?= 600

.PHONY: check-resets
check-resets: $(SRAM_MODEL)
	mkdir -p $(RESET_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) $(PROJECT_DIR)/$(SRAM_MODEL) \
	    $(PROJECT_DIR)/model/sbf_model_pkg.sv $(PROJECT_DIR)/tb/sbf_scene_pkg.sv $(PROJECT_DIR)/tb/madrid_sbf_tb.sv \
	    > $(RESET_DIR)/bench.f
	@passed=0; failed=0; \
	for seed in $(RESET_SEEDS); do for kind in $(RESET_KINDS); do \
	    log=$(RESET_DIR)/$$kind.$$seed.log; \
	    timeout $(RESET_TIMEOUT) $(call SIM_RANDOM_RUN,$(RESET_DIR)/bench.f,madrid_sbf_tb,$$seed,$(DESIGN)) \
	        +test=random_start +reset=$$kind +seed=$$seed +start_seed=$$seed > $$log 2>&1; \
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
