# included ahead of the main targets, so the default goal is kept
ci_default_goal := $(.DEFAULT_GOAL)

CI_BUILD ?= build/ci
CI_RESULTS = $(CI_BUILD)/layout/results/asap7/perham_repl/base
CI_PLACED_STAGE ?= 3_place
CI_SIGNOFF ?= build/signoff-ci
CI_EARLY ?= build/signoff-early

# mode and constraints pairs that the placed design is held to
CI_MODES ?= func constraints/func.sdc shift constraints/shift.sdc

# flow settings beside flow/config.mk, for the bad cases
CI_FLOW_SETTINGS ?=

# three groups side by side, each in its own build folders: release 1.8 of the base, the
# derivative (with the second footprint's netlist comparison, which reads the derivative's
# synthesis), and the second footprint
CI_STEPS = ci-signoff ci-place ci-gate ci-equiv ci-early ci-floorplan ci-floorplan-outline
CI_B8_STEPS = ci-b8-signoff ci-b8-1g-signoff sim-b8-gate-miss sim-b8-bench-bad ci-b8-place ci-b8-gate ci-b8-equiv \
	ci-b8-early ci-b8-floorplan ci-b8s-netlist
CI_B8S_STEPS = ci-b8s-signoff ci-b8s-floorplan ci-b8s-gate ci-b8s-equiv ci-b8s-early
CI_LOGS ?= build/ci-logs

# the derivative in a build folder of its own
CI_B8_BUILD ?= build/ci-b8
CI_B8_RESULTS = $(CI_B8_BUILD)/layout/results/asap7/perham_repl_b8/base
CI_B8_SIGNOFF ?= build/signoff-ci-b8
CI_B8_1G_SIGNOFF ?= build/signoff-ci-b8-1g
CI_MAKE = $(MAKE) --no-print-directory

.PHONY: test ci-flow ci-signoff ci-place ci-gate ci-equiv ci-early ci-floorplan test-ci-checks ci-b8-signoff ci-b8-place \
	ci-b8-gate ci-b8-equiv ci-b8-early ci-b8-floorplan ci-b8-1g-signoff

# every step runs, also after a failed one, and the count closes the output
ci_run_steps = passed=0; failed=0; \
	for step in $(1); do \
		start=$$(date +%s); \
		if $(CI_MAKE) $$step; then verdict=passed; passed=$$((passed + 1)); \
		else verdict=FAILED; failed=$$((failed + 1)); fi; \
		echo "step $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The groups' outputs follow one another once all have ended, and the count of every step closes
# the output.
test:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(CI_MAKE) base18-sources b8-sources b8s-sources
	@for group in base b8 b8s; do \
		case $$group in base) steps="$(CI_STEPS)";; b8) steps="$(CI_B8_STEPS)";; b8s) steps="$(CI_B8S_STEPS)";; esac; \
		( $(call ci_run_steps,$$steps) ) > $(CI_LOGS)/$$group.log 2>&1 & \
	done; wait; \
	passed=0; failed=0; \
	for group in base b8 b8s; do \
		echo "==== group $$group"; grep -Ev '^[0-9]+ passed, [0-9]+ failed$$' $(CI_LOGS)/$$group.log; \
		count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CI_LOGS)/$$group.log | tail -n 1); \
		if [ -z "$$count" ]; then count="0 passed, 1 failed"; fi; \
		passed=$$((passed + $$(echo $$count | cut -d' ' -f1))); failed=$$((failed + $$(echo $$count | cut -d' ' -f3))); \
	done; \
	echo "steps by group:"; grep -h '^step ' $(CI_LOGS)/*.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-flow:
	@$(call ci_run_steps,$(CI_STEPS))

# release 1.8's sources, design file and bench, with coverage and mutants
ci-signoff:
	$(CI_MAKE) base18-sources
	signoff run signoff/perham_repl.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)

# synthesis, floorplan and placement of release 1.8, without the clock tree
ci-place:
	$(CI_MAKE) base18-place BASE18_DIR=$(CI_BUILD) NUM_CORES=$(NUM_CORES) $(CI_FLOW_SETTINGS)

# the placed netlist against release 1.8's RTL
ci-equiv:
	$(CI_MAKE) equiv-placed $(BASE18_VARIABLES) EQ_FLOW=$(CI_BUILD) EQ_DIR=build/eq-placed \
		RTL_FILES="$$(ls $(BASE18_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# constraints, cells, macros and supplies of a placed design, which also gets its DEF and netlist:
# build folder, results folder, synthesized netlist, and the environment's core period if any
ci_placed_gate = mkdir -p $(1) && rm -f $(2)/$(CI_PLACED_STAGE).def $(2)/$(CI_PLACED_STAGE).v; \
	env -u FLOW_SCAN_FREE $(4) GATE_RESULTS=$(abspath $(2)) GATE_STAGE=$(CI_PLACED_STAGE) \
		GATE_MODES="$(CI_MODES)" GATE_LIBS="$(call corner_libs,SS,$(3))" \
		$(LAYOUT_TOOL) -exit -no_init -threads $(NUM_CORES) flow/placed_gate.tcl \
		> $(1)/placed_gate.log 2>&1; status=$$?; \
		grep -E '^GATE|^(Error|\[ERROR)' $(1)/placed_gate.log; exit $$status

ci-gate:
	@$(call ci_placed_gate,$(CI_BUILD),$(CI_RESULTS),$(CI_BUILD)/synth/perham_repl.v,)

ci-early:
	signoff run signoff/perham_repl.toml --early $(CI_RESULTS)/$(CI_PLACED_STAGE).def --out $(CI_EARLY)

ci-floorplan:
	$(CI_MAKE) base18-check BASE18_DIR=$(CI_BUILD) NUM_CORES=$(NUM_CORES) $(CI_FLOW_SETTINGS)

# the derivative's bench, its flow through placement, the gate and the floorplan check
ci-b8-signoff:
	$(CI_MAKE) b8-sources
	signoff run signoff/perham_repl_b8.toml --only lock,design,bench,coverage,mutants --out $(CI_B8_SIGNOFF)

# the 1.0 GHz grade's configuration, its design file, and the bench, coverage and mutants at its period
ci-b8-1g-signoff:
	$(CI_MAKE) b8-sources
	signoff run signoff/perham_repl_b8_1g.toml --only lock,design,bench,coverage,mutants --out $(CI_B8_1G_SIGNOFF)
ci-b8-place:
	$(CI_MAKE) b8-place B8_DIR=$(CI_B8_BUILD) NUM_CORES=$(NUM_CORES)

ci-b8-gate:
	@$(call ci_placed_gate,$(CI_B8_BUILD),$(CI_B8_RESULTS),$(CI_B8_BUILD)/synth/perham_repl_b8.v,CORE_PERIOD_PS=$(B8_CORE_PERIOD_PS))

ci-b8-floorplan:
	$(CI_MAKE) b8-check B8_DIR=$(CI_B8_BUILD) NUM_CORES=$(NUM_CORES)

# the derivative's placed netlist against its RTL, and the early sign-off of its placement
CI_B8_EARLY ?= build/signoff-early-b8
ci-b8-equiv:
	$(CI_MAKE) equiv-placed $(B8_VARIABLES) EQ_FLOW=$(CI_B8_BUILD) EQ_DIR=build/eq-placed-b8 \
		RTL_FILES="$$(ls $(B8_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

ci-b8-early:
	signoff run signoff/perham_repl_b8.toml --early $(CI_B8_RESULTS)/$(CI_PLACED_STAGE).def --out $(CI_B8_EARLY)

# the derivative's second footprint: its configuration and design file, its synthesized netlist
# against the derivative's (which ci-b8-place synthesizes) and that comparison on a changed gate, and
# its flow through placement with the floorplan check on its own figures
# The comparison synthesizes the footprint in a folder of its own, so that it never meets the
# footprint's flow, which runs beside it.
CI_B8S_BUILD ?= build/ci-b8s
CI_B8S_NETLIST_BUILD ?= build/ci-b8s-netlist
CI_B8S_SIGNOFF ?= build/signoff-ci-b8s
.PHONY: ci-b8s-signoff ci-b8s-netlist ci-b8s-floorplan ci-floorplan-outline ci-b8s-gate ci-b8s-equiv ci-b8s-early
ci-b8s-signoff:
	$(CI_MAKE) b8s-sources
	signoff run signoff/perham_repl_b8s.toml --only lock,design --out $(CI_B8S_SIGNOFF)

ci-b8s-netlist:
	$(CI_MAKE) b8s-check-netlist B8_DIR=$(CI_B8_BUILD) B8S_DIR=$(CI_B8S_NETLIST_BUILD) NUM_CORES=$(NUM_CORES)
	$(CI_MAKE) b8s-test-netlist B8_DIR=$(CI_B8_BUILD) B8S_DIR=$(CI_B8S_NETLIST_BUILD) NUM_CORES=$(NUM_CORES)

ci-b8s-floorplan:
	$(CI_MAKE) b8s-check B8S_DIR=$(CI_B8S_BUILD) NUM_CORES=$(NUM_CORES)

# the footprint's placed gate, which also writes its placed DEF and netlist, that netlist against its
# RTL, and the early sign-off of its placement
CI_B8S_RESULTS = $(CI_B8S_BUILD)/layout/results/asap7/perham_repl_b8s/base
ci-b8s-gate:
	@$(call ci_placed_gate,$(CI_B8S_BUILD),$(CI_B8S_RESULTS),$(CI_B8S_BUILD)/synth/perham_repl_b8s.v,CORE_PERIOD_PS=$(B8S_CORE_PERIOD_PS))

CI_B8S_EARLY ?= build/signoff-early-b8s
ci-b8s-equiv:
	$(CI_MAKE) equiv-placed $(B8S_VARIABLES) EQ_FLOW=$(CI_B8S_BUILD) EQ_DIR=build/eq-placed-b8s \
		RTL_FILES="$$(ls $(B8S_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

ci-b8s-early:
	signoff run signoff/perham_repl_b8s.toml --early $(CI_B8S_RESULTS)/$(CI_PLACED_STAGE).def --out $(CI_B8S_EARLY)

# the floorplan check on the base's placed design with its outline report set to the second
# footprint's outline, which it must fail: each block keeps its own figures
CI_OUTLINE_DIR = build/ci-tests/outline
ci-floorplan-outline: ci-place
	@rm -rf $(CI_OUTLINE_DIR) && mkdir -p $(CI_OUTLINE_DIR)
	@sed -e 's/^core_area .*/core_area 1.080 1.080 202.068 126.900/' -e 's/^die_area .*/die_area 0 0 203.148 127.980/' \
		$(CI_BUILD)/layout/reports/asap7/perham_repl/base/outline.txt > $(CI_OUTLINE_DIR)/outline.txt
	@test "$$(diff $(CI_BUILD)/layout/reports/asap7/perham_repl/base/outline.txt $(CI_OUTLINE_DIR)/outline.txt | grep -c '^>')" = 2
	@test -s $(CI_RESULTS)/2_floorplan.def || STAGE_RESULTS=$(abspath $(CI_RESULTS)) DEF_STAGE=2_floorplan $(def_command) > /dev/null
	@test -s $(CI_RESULTS)/3_place.def || STAGE_RESULTS=$(abspath $(CI_RESULTS)) DEF_STAGE=3_place $(def_command) > /dev/null
	@if python3 checks/floorplan_check.py --config flow/config.mk --floorplan $(CI_RESULTS)/2_floorplan.def \
		--placed $(CI_RESULTS)/3_place.def --outline $(CI_OUTLINE_DIR)/outline.txt \
		--chains $(CI_BUILD)/layout/reports/asap7/perham_repl/base/scan_chains.txt > $(CI_OUTLINE_DIR)/check.log; then \
		cat $(CI_OUTLINE_DIR)/check.log; echo "ci-floorplan-outline: passed the base in another outline"; exit 1; \
	elif grep -q '^FAIL: die_area is 0.000 0.000 203.148 127.980, release 1.2 has' $(CI_OUTLINE_DIR)/check.log; then \
		grep '^FAIL' $(CI_OUTLINE_DIR)/check.log; echo "ci-floorplan-outline: failed as it must"; \
	else cat $(CI_OUTLINE_DIR)/check.log; echo "ci-floorplan-outline: failed without naming the outline"; exit 1; fi

# the gate and the equivalence check on bad inputs, where each must fail with its own verdict
# The constraint and netlist cases use the placed design of build/ci, so ci-place runs first.
CI_TEST_DIR = build/ci-tests
ci_expect_fail = if $(1) > $(CI_TEST_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; status=1; \
	elif grep -Eq '$(3)' $(CI_TEST_DIR)/$(2).log; then grep -E '$(3)' $(CI_TEST_DIR)/$(2).log; echo "$(2): failed as it must"; \
	else echo "$(2): stopped without a verdict, see $(CI_TEST_DIR)/$(2).log"; status=1; fi;

test-ci-checks: ci-place
	@rm -rf $(CI_TEST_DIR) && mkdir -p $(CI_TEST_DIR)
	@status=0; \
	$(call ci_expect_fail,$(CI_MAKE) ci-gate CI_MODES="func tests/cases/func_unmatched_port.sdc",unmatched_port,^GATE FAIL func: .*not found) \
	$(CI_MAKE) ci-place CI_BUILD=$(CI_TEST_DIR)/supply \
		CI_FLOW_SETTINGS=POST_PDN_TCL=$(CURDIR)/tests/cases/supply_open_sram.tcl > $(CI_TEST_DIR)/supply_flow.log 2>&1 || exit 1; \
	$(call ci_expect_fail,$(CI_MAKE) ci-gate CI_BUILD=$(CI_TEST_DIR)/supply,open_supply,^GATE FAIL supply pin) \
	$(call ci_expect_fail,$(CI_MAKE) ci-place CI_BUILD=$(CI_TEST_DIR)/macro \
		CI_FLOW_SETTINGS=MACRO_PLACEMENT_TCL=$(CURDIR)/tests/cases/macros_overlap.tcl,macro_flow,DPL-0033) \
	$(call ci_expect_fail,$(CI_MAKE) ci-gate CI_BUILD=$(CI_TEST_DIR)/macro CI_PLACED_STAGE=3_4_place_resized,macro_overlap,^GATE FAIL macro .* overlaps) \
	python3 tests/equiv_bad_netlist.py $(CI_RESULTS)/3_place.v $(CI_TEST_DIR)/swapped_gate.v || exit 1; \
	$(call ci_expect_fail,$(CI_MAKE) equiv-placed EQ_NETLIST=$(CI_TEST_DIR)/swapped_gate.v EQ_DIR=$(CI_TEST_DIR)/equiv,swapped_gate,^EQUIV FAIL eqcheck exit 1|NOT-EQUIVALENT) \
	exit $$status

.DEFAULT_GOAL := $(ci_default_goal)
