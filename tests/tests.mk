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

# First out_valid after a frame's last transfer, and the longest wait for a transfer, from the locked bench's
# runs with the port watch tests/sbf_latency_watch.sv bound in. The random start runs are left out, since they
# judge the reset and not the drain.
LATENCY_DIR ?= $(SIM_DIR)/latency
LATENCY_RUNS ?= workload orders backpressure marks scenes registers core_reset reg_reset both_resets
LATENCY_LIMIT ?= 24
LATENCY_WATCH := tests/sbf_latency_watch.sv

.PHONY: latency
latency: $(SRAM_MODEL)
	rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) \
	    $(PROJECT_DIR)/$(SRAM_MODEL) $(BENCH_FILES) $(addprefix $(PROJECT_DIR)/,$(GATE_RESET) $(LATENCY_WATCH)) \
	    > $(LATENCY_DIR)/bench.f
	@failed=0; timed=0; worst=-1; \
	for run in $(LATENCY_RUNS); do \
	    log=$(LATENCY_DIR)/$$run.log; \
	    $(call SIM_RUN,$(LATENCY_DIR)/bench.f,madrid_sbf_tb,1) +test=$$run \
	        +period_ns=$(if $(BENCH_PERIOD),$(BENCH_PERIOD),12.987) > $$log 2>&1; \
	    status=$$?; \
	    frames=$$(sed -n 's/^latency watch: \([0-9]*\) frames complete, \([0-9]*\) timed$$/\2/p' $$log); \
	    range=$$(sed -n 's/^latency watch: first out_valid after edge T+\([0-9]*\) to T+\([0-9]*\)$$/\1 \2/p' $$log); \
	    wait=$$(sed -n 's/^latency watch: longest wait for a transfer \([0-9]*\) cycles.*/\1/p' $$log); \
	    if [ $$status -ne 0 ] || grep -q "BENCH FAIL\|ERROR" $$log || [ "$$(grep -c '^BENCH PASS$$' $$log)" != 1 ]; then \
	        verdict="FAIL, the run did not pass (exit $$status)"; \
	    elif [ -z "$$frames" ] || [ -z "$$wait" ]; then verdict="FAIL, no watch lines"; \
	    elif [ "$$frames" = 0 ]; then verdict="pass, no frame timed, longest wait $$wait cycles"; \
	    elif [ -z "$$range" ]; then verdict="FAIL, no latency line"; \
	    else set -- $$range; timed=$$((timed + frames)); [ $$2 -gt $$worst ] && worst=$$2; \
	        if [ $$2 -gt $(LATENCY_LIMIT) ]; then verdict="FAIL, T+$$1 to T+$$2 over $$frames frames, beyond T+$(LATENCY_LIMIT)"; \
	        else verdict="pass, T+$$1 to T+$$2 over $$frames frames, longest wait $$wait cycles"; fi; \
	    fi; \
	    echo "latency check: $$run: $$verdict ($$log)"; \
	    case "$$verdict" in pass*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	if [ $$timed = 0 ]; then echo "latency check: FAIL, no frame was timed"; exit 1; fi; \
	echo "latency check: $$timed frames timed, latest first out_valid at T+$$worst against T+$(LATENCY_LIMIT)"; \
	test $$failed = 0 && echo "latency check: PASS"

# The places of the mutants that the sign-off runs leave, counted by tests/sbf_survivor_watch.sv in the locked
# bench's runs and the drop alignment test. The target fails if a run fails, if a count is missing, or if a run
# reaches a case in which the reasons given for the survivors would not hold: the drain at a band without its
# correction, a push that leaves two pair queue entries waiting, or a core reset with no clock edge inside.
SURVIVOR_DIR ?= $(SIM_DIR)/survivors
SURVIVOR_RUNS ?= $(LATENCY_RUNS)
SURVIVOR_WATCH := tests/sbf_survivor_watch.sv

.PHONY: survivor-watch
survivor-watch: $(SRAM_MODEL)
	rm -rf $(SURVIVOR_DIR) && mkdir -p $(SURVIVOR_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) \
	    $(PROJECT_DIR)/$(SRAM_MODEL) $(BENCH_FILES) $(addprefix $(PROJECT_DIR)/,$(GATE_RESET) $(SURVIVOR_WATCH)) \
	    > $(SURVIVOR_DIR)/bench.f
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) \
	    $(PROJECT_DIR)/$(SRAM_MODEL) $(filter-out %/madrid_sbf_tb.sv,$(BENCH_FILES)) $(DROP_BENCH) \
	    $(PROJECT_DIR)/$(SURVIVOR_WATCH) > $(SURVIVOR_DIR)/drop.f
	@failed=0; period=$(if $(BENCH_PERIOD),$(BENCH_PERIOD),12.987); \
	for run in $(SURVIVOR_RUNS) drop; do \
	    log=$(SURVIVOR_DIR)/$$run.log; \
	    if [ $$run = drop ]; then \
	        timeout $(DROP_TIMEOUT) $(call SIM_RUN,$(SURVIVOR_DIR)/drop.f,sbf_drop_tb,1) +seed=1 +period_ns=$$period > $$log 2>&1; \
	    else \
	        $(call SIM_RUN,$(SURVIVOR_DIR)/bench.f,madrid_sbf_tb,1) +test=$$run +period_ns=$$period > $$log 2>&1; \
	    fi; \
	    status=$$?; \
	    unready=$$(sed -n 's/^survivor watch: output: .*; \([0-9]*\) cycles reached .*/\1/p' $$log); \
	    crowded=$$(sed -n 's/^survivor watch: solver: [0-9]* pushes, \([0-9]*\) of them .*/\1/p' $$log); \
	    fewest=$$(sed -n 's/^survivor watch: corrector: [0-9]* reset releases, at least \(-*[0-9]*\) clock .*/\1/p' $$log); \
	    if [ $$status -ne 0 ] || grep -q "BENCH FAIL\|ERROR" $$log || [ "$$(grep -c '^BENCH PASS$$' $$log)" != 1 ]; then \
	        verdict="FAIL, the run did not pass (exit $$status)"; \
	    elif [ -z "$$unready" ] || [ -z "$$crowded" ] || [ -z "$$fewest" ] || \
	        [ "$$(grep -c '^survivor watch: solver: .* drops with an even tag' $$log)" != 1 ]; then \
	        verdict="FAIL, watch lines missing"; \
	    elif [ "$$unready" != 0 ] || [ "$$crowded" != 0 ] || [ "$$fewest" -lt 1 ] || grep -q "^survivor watch: corrector: angle_valid" $$log; then \
	        verdict="FAIL, a survivor's case was reached"; \
	    else verdict=pass; fi; \
	    echo "survivor watch: $$run: $$verdict ($$log)"; \
	    grep "^survivor watch:" $$log | sed 's/^survivor watch: /    /'; \
	    [ "$$verdict" = pass ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed = 0 ]; then echo "survivor watch: PASS"; else echo "survivor watch: FAIL in $$failed runs"; exit 1; fi

# Drop alignment test (tests/sbf_drop_tb.sv): frames dropped at the cycles where a drop delay one or two cycles off
# would act differently. Every run binds in the alignment assertions (tests/sbf_drop_alignment.sv). drop-test runs
# it on release 1.2's RTL and on the grade's, and drop-probes on edited copies of the grade's RTL.
DROP_DIR ?= $(SIM_DIR)/drop
DROP_SEED ?= 1
DROP_TIMEOUT ?= 900
DROP_JOBS ?= 4
DROP_BENCH := $(PROJECT_DIR)/tests/sbf_drop_tb.sv
DROP_ALIGNMENT := $(PROJECT_DIR)/tests/sbf_drop_alignment.sv
DROP_WATCH := $(PROJECT_DIR)/tests/sbf_drop_watch.sv
DROP_EXTRA ?=
DROP_G100_SRC = $(PROJECT_DIR)/$(G100_SRC)
DROP_12_BENCH = $(PROJECT_DIR)/model/sbf_model_pkg.sv $(PROJECT_DIR)/tb/sbf_scene_pkg.sv
DROP_G100_BENCH = $(DROP_G100_SRC)/model/sbf_model_pkg.sv $(DROP_G100_SRC)/tb/sbf_scene_pkg.sv

# the alignment assertions' messages, by rule
DROP_ORDER_MESSAGE := reached the sums ahead of a bin of its frame
DROP_SUMS_MESSAGE := to the sums, where it must take\|arrived at the sums as
DROP_SNAPSHOT_MESSAGE := sbf_solver: snapshot of bank
DROP_EVENT_MESSAGE := to the solver, where it must take\|arrived at the solver as
DROP_MESSAGES := $(DROP_ORDER_MESSAGE)\|$(DROP_SUMS_MESSAGE)\|$(DROP_SNAPSHOT_MESSAGE)\|$(DROP_EVENT_MESSAGE)

# One run: DROP_RUN,NAME,PERIOD,DEFINES,RTL FILES,MODEL AND SCENES. A run passes only with BENCH PASS, no error
# and the assertions' closing counts, which show that every drop was timed.
DROP_RUN = printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(3)) $(addprefix -v ,$(CELL_MODELS)) $(4) \
        $(PROJECT_DIR)/$(SRAM_MODEL) $(5) $(DROP_BENCH) $(DROP_ALIGNMENT) $(DROP_EXTRA) > $(DROP_DIR)/$(1).f; \
    timeout $(DROP_TIMEOUT) $(call SIM_RUN,$(DROP_DIR)/$(1).f,sbf_drop_tb,$(DROP_SEED)) +seed=$(DROP_SEED) \
        +period_ns=$(2) > $(DROP_DIR)/$(1).log 2>&1; \
    status=$$?; log=$(DROP_DIR)/$(1).log; \
    if grep -q '^BENCH FAIL$$' $$log; then verdict="caught by the test: $$(grep -m 1 'ns\] ERROR' $$log | sed 's/^.*ERROR //')"; \
    elif grep -q "$(DROP_MESSAGES)" $$log; then verdict="caught by the alignment assertions (exit $$status)"; \
    elif grep -q '^ERROR' $$log; then verdict="caught by an assertion: $$(grep -m 1 '^ERROR' $$log | sed 's/^ERROR: *//')"; \
    elif [ $$status -ne 0 ]; then verdict="FAIL, did not run (exit $$status)"; \
    elif [ "$$(grep -c '^BENCH PASS$$' $$log)" != 1 ]; then verdict="FAIL, no verdict"; \
    elif [ "$$(grep -c '^drop alignment: .*, [1-9][0-9]* \(drops timed\|snapshots checked\)' $$log)" != 3 ] \
        || grep -q '^drop alignment: .*, [1-9][0-9]* untimed' $$log; then verdict="FAIL, the alignment assertions did not time every drop"; \
    else verdict=pass; fi; \
    echo "drop test: $(1): $$verdict ($$log)"; \
    grep "^drop test: port signatures\|^drop watch:\|^drop alignment:" $$log | sed 's/^/    /'; \
    echo "$$verdict" > $(DROP_DIR)/$(1).verdict

.PHONY: drop-test drop-probes drop-run-release12 drop-run-g100
drop-test: $(SRAM_MODEL) g100-source
	rm -rf $(DROP_DIR) && mkdir -p $(DROP_DIR)
	@$(MAKE) --no-print-directory -O -j 2 drop-run-release12 drop-run-g100
	@failed=0; for run in release12 g100; do \
	    [ "$$(cat $(DROP_DIR)/$$run.verdict)" = pass ] || failed=1; done; \
	if [ $$failed = 0 ]; then echo "drop test: PASS"; else echo "drop test: FAIL"; exit 1; fi

drop-run-release12:
	@$(call DROP_RUN,release12,12.987,,$(RTL_FILES),$(DROP_12_BENCH))
drop-run-g100:
	@$(call DROP_RUN,g100,$(G100_PERIOD),$(G100_DEFINES),$(G100_RTL_FILES),$(DROP_G100_BENCH))
drop-run-%:
	@$(call DROP_RUN,$*,$(G100_PERIOD),$(G100_DEFINES),$(addprefix $(PROJECT_DIR)/$(DROP_DIR)/$*/,$(notdir $(G100_RTL_FILES))),$(DROP_G100_BENCH))

# Copies of the grade's RTL, each with edits that must each find their text exactly once. These must fail, by the
# test or by an alignment assertion:
#   estimator_delay_N  the estimator's drop delay N instead of 10
#   solver_delay_N     the solver's event delay N instead of 11
#   solver_no_tag      solver_delay_9, and results accepted without the bank's tag; the test itself must catch it
#   drop_tag_bit       a survivor of the sign-off mutants: bit 0 of the fifth stage of the solver's drop tag
#                      stuck at 1
# These are run and reported, and are argued to leave the ports as they are:
#   grade_no_tag       results accepted without the bank's tag, with the grade's delays
#   queue_bit          a survivor: every push also writes bit 1 of pair queue entry 3, with the pushed pair's bit 1
#                      at tail 3 and 0 elsewhere (the write's select stuck at 1)
#   step_reset         a survivor: the corrector's first step_valid without reset
DROP_ESTIMATOR_DELAYS := 8 9 11 12
DROP_SOLVER_DELAYS := 9 10 12 13
DROP_CAUGHT := $(addprefix estimator_delay_,$(DROP_ESTIMATOR_DELAYS)) $(addprefix solver_delay_,$(DROP_SOLVER_DELAYS)) \
    solver_no_tag drop_tag_bit
DROP_ARGUED := grade_no_tag queue_bit step_reset
DROP_COPIES := $(DROP_CAUGHT) $(DROP_ARGUED)

DROP_ESTIMATOR_TEXT := localparam int DROP_DELAY = 10;
DROP_SOLVER_TEXT := localparam int EVENT_DELAY = 11;
DROP_TAG_TEXT := assign work_accepted = !work_abandoned && bank_live[work_bank] && (bank_tag[work_bank] == work_tag);
DROP_TAG_EDIT := s/ \&\& (bank_tag\[work_bank\] == work_tag);/;/
DROP_BIT_TEXT := delay_drop_frame <= {delay_drop_frame[EVENT_DELAY-2:0], {drop_bank, drop_tag}};
DROP_BIT_EDIT := s/^\(    delay_drop_frame <= .*\)$$/\1\n    delay_drop_frame[4][0] <= 1'"'"'b1;/
DROP_QUEUE_TEXT := queue_pair[queue_tail] <= queue_push_pair;
DROP_QUEUE_EDIT := s/^\(        queue_pair\[queue_tail\] <= queue_push_pair;\)$$/\1\n        queue_pair[3][1] <= (queue_tail == 2'"'"'d3) \&\& queue_push_pair[1];/
DROP_STEP_TEXT := step_valid[0] <= 1'"'"'b0;
DROP_STEP_EDIT := s/always_ff \@\(posedge clk or negedge rst_n\) begin\n\s*if \(!rst_n\) begin\n\s*step_valid\[0\] <= 1\x27b0;\n\s*end else begin\n(\s*step_valid\[0\] <= angle_valid;)\n\s*end\n/always_ff \@(posedge clk) begin\n$$1\n/

# DROP_COPY_EDIT,COPY,FILE,EDIT,TEXT BEFORE,TEXT AFTER: the text before must be there once, and the text after
# once the edit is made
DROP_COPY_EDIT = file=$(DROP_DIR)/$(1)/$(2); \
    if [ "$$(grep -c -F '$(4)' $$file)" != 1 ]; then echo "drop probes: FAIL, $(1): the text to edit is not in $(2) exactly once"; exit 1; fi; \
    sed -i -e '$(3)' $$file; \
    if [ "$$(grep -c -F '$(5)' $$file)" != 1 ]; then echo "drop probes: FAIL, $(1) was not edited exactly once"; exit 1; fi; \
    echo "drop probes: $(1): edited $(2)"

drop-probes: $(SRAM_MODEL) g100-source
	rm -rf $(DROP_DIR) && mkdir -p $(DROP_DIR)
	@for copy in $(DROP_COPIES); do mkdir -p $(DROP_DIR)/$$copy && cp $(G100_RTL_FILES) $(DROP_DIR)/$$copy/; done
	@echo "drop probes: $(words $(DROP_COPIES)) copies of the grade's RTL in $(DROP_DIR)"
	@$(foreach delay,$(DROP_ESTIMATOR_DELAYS),$(call DROP_COPY_EDIT,estimator_delay_$(delay),sbf_estimator.sv,s/$(DROP_ESTIMATOR_TEXT)/localparam int DROP_DELAY = $(delay);/,$(DROP_ESTIMATOR_TEXT),localparam int DROP_DELAY = $(delay););)
	@$(foreach delay,$(DROP_SOLVER_DELAYS),$(call DROP_COPY_EDIT,solver_delay_$(delay),sbf_solver.sv,s/$(DROP_SOLVER_TEXT)/localparam int EVENT_DELAY = $(delay);/,$(DROP_SOLVER_TEXT),localparam int EVENT_DELAY = $(delay););)
	@$(call DROP_COPY_EDIT,solver_no_tag,sbf_solver.sv,s/$(DROP_SOLVER_TEXT)/localparam int EVENT_DELAY = 9;/,$(DROP_SOLVER_TEXT),localparam int EVENT_DELAY = 9;)
	@$(call DROP_COPY_EDIT,solver_no_tag,sbf_solver.sv,$(DROP_TAG_EDIT),$(DROP_TAG_TEXT),assign work_accepted = !work_abandoned && bank_live[work_bank];)
	@$(call DROP_COPY_EDIT,grade_no_tag,sbf_solver.sv,$(DROP_TAG_EDIT),$(DROP_TAG_TEXT),assign work_accepted = !work_abandoned && bank_live[work_bank];)
	@$(call DROP_COPY_EDIT,drop_tag_bit,sbf_solver.sv,$(DROP_BIT_EDIT),$(DROP_BIT_TEXT),delay_drop_frame[4][0] <= 1'"'"'b1;)
	@$(call DROP_COPY_EDIT,queue_bit,sbf_solver.sv,$(DROP_QUEUE_EDIT),$(DROP_QUEUE_TEXT),queue_pair[3][1] <= (queue_tail == 2'"'"'d3) && queue_push_pair[1];)
	@file=$(DROP_DIR)/step_reset/sbf_corrector.sv; \
	if [ "$$(grep -c -F '$(DROP_STEP_TEXT)' $$file)" != 1 ]; then echo "drop probes: FAIL, step_reset: the text to edit is not in sbf_corrector.sv exactly once"; exit 1; fi; \
	perl -0pi -e '$(DROP_STEP_EDIT)' $$file; \
	if [ "$$(grep -c -F '$(DROP_STEP_TEXT)' $$file)" != 0 ]; then echo "drop probes: FAIL, step_reset was not edited"; exit 1; fi; \
	echo "drop probes: step_reset: edited sbf_corrector.sv"
	@$(MAKE) --no-print-directory -O -j $(DROP_JOBS) DROP_EXTRA=$(DROP_WATCH) drop-run-g100 $(addprefix drop-run-,$(DROP_COPIES))
	@grade=$$(grep "^drop test: port signatures" $(DROP_DIR)/g100.log); failed=0; missed=; \
	[ "$$(cat $(DROP_DIR)/g100.verdict)" = pass ] || { echo "drop probes: FAIL, the grade's RTL did not pass"; failed=1; }; \
	echo "drop probes: copy                verdict                         ports                           messages: order, sums, snapshot, events"; \
	for copy in $(DROP_COPIES); do \
	    log=$(DROP_DIR)/$$copy.log; verdict=$$(cat $(DROP_DIR)/$$copy.verdict); \
	    case "$$verdict" in "caught by the test"*) result="caught by the test";; caught*) result="caught by an assertion";; \
	        pass) result="not caught";; *) result="$$verdict"; failed=1;; esac; \
	    if grep -q '^BENCH FAIL$$' $$log; then ports="the bench failed"; \
	    elif ! grep -q "^drop test: port signatures" $$log; then ports="no signatures"; \
	    elif [ "$$(grep '^drop test: port signatures' $$log)" = "$$grade" ]; then ports="signatures equal to the grade's"; \
	    else ports="signatures differ from the grade's"; fi; \
	    messages="$$(grep -c "$(DROP_ORDER_MESSAGE)" $$log), $$(grep -c "$(DROP_SUMS_MESSAGE)" $$log), $$(grep -c "$(DROP_SNAPSHOT_MESSAGE)" $$log), $$(grep -c "$(DROP_EVENT_MESSAGE)" $$log)"; \
	    printf 'drop probes: %-19s %-31s %-31s %s\n' "$$copy" "$$result" "$$ports" "$$messages"; \
	    case " $(DROP_CAUGHT) " in *" $$copy "*) case "$$result" in caught*) ;; *) missed="$$missed $$copy";; esac;; esac; \
	done; \
	case "$$(cat $(DROP_DIR)/solver_no_tag.verdict)" in "caught by the test"*) ;; *) missed="$$missed solver_no_tag (by the test)";; esac; \
	if [ -n "$$missed" ]; then echo "drop probes: FAIL, not caught:$$missed"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "drop probes: PASS"; else echo "drop probes: FAIL"; exit 1; fi
