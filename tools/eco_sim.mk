# included ahead of the main targets, so the default goal is kept
eco_sim_default_goal := $(.DEFAULT_GOAL)

# release 1.2.1 runs on the patched sources
ECO_SIM_DIR = $(ECO_DIR)/sim
ECO_GATES_DIR ?= $(ECO_SIM_DIR)/gates_$(EXPECT)
ECO_RUNS = clear_event clear_reset
ECO_SIM_THREADS ?= 4
ECO_BENCH = $(ECO_SRC)/tb/repl_model_pkg.sv $(ECO_SRC)/tb/perham_repl_tb.sv
ECO_SIM = poppy sim --top perham_repl_tb --seed $(SIM_SEED) --threads $(ECO_SIM_THREADS)

# an event lost in the clearing cycle, the only failure that the release's counters may show
ECO_LOST_EVENT = ^BENCH FAIL clear_event cycle [0-9]+ \([0-9]+\): (ERR_[A-Z_]+) 0 after a clearing write with its event at lead ([0-9]+) \(clearing cycle at \2\), expected 1$$

# one run and its verdict line: design, run, expected outcome (pass or fail), file list, log, options
eco_run = eco_run() { \
	start=$$(date +%s.%N); \
	$(ECO_SIM) -f $$4 $$6 +test=$$2 +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$5 2>&1; \
	rc=$$?; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -v '^- ' $$5 | tail -n 1); \
	failures=$$(grep -c "^BENCH FAIL $$2 cycle" $$5); \
	lost=$$(grep -E '$(ECO_LOST_EVENT)' $$5 | sed -E 's/$(ECO_LOST_EVENT)/\1/' | sort -u | wc -l); \
	if [ $$rc -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
		if [ $$3 = pass ]; then outcome="passes as expected"; else outcome="passes, but must fail"; status=1; fi; \
	elif [ $$3 = fail ] && [ $$failures -eq $$(grep -Ec '$(ECO_LOST_EVENT)' $$5) ] && [ $$lost -eq 7 ] \
		&& echo "$$verdict" | grep -q "^BENCH FAIL $$2: [0-9]* failures$$"; then \
		outcome="fails as expected (all 7 counters lose the event of the clearing cycle)"; \
	elif [ $$3 = fail ]; then \
		outcome="fails otherwise than expected, see $$5"; status=1; \
	else \
		outcome="fails, but must pass, see $$5"; status=1; \
	fi; \
	printf '%-14s %-12s rc=%s %7.2f s  %-40s %s\n' "$$1" $$2 $$rc $$(echo "$$end - $$start" | bc) "$$verdict" "$$outcome"; \
}

.PHONY: eco-sim-rtl eco-sim-gates eco-sim-verilator

# the patched bench on the patched RTL, and on the release RTL, whose counters lose the event
eco-sim-rtl: eco-sources
	@mkdir -p $(ECO_SIM_DIR)/rtl
	@realpath $(ECO_BENCH) $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/models/*.sv $(SIM_KIT_CELLS) > $(ECO_SIM_DIR)/rtl/patched.f
	@realpath $(ECO_BENCH) rtl/*.sv $(ECO_SRC)/models/*.sv $(SIM_KIT_CELLS) > $(ECO_SIM_DIR)/rtl/release.f
	@status=0; $(eco_run); \
	for run in $(ECO_RUNS); do \
		eco_run "patched RTL" $$run pass $(ECO_SIM_DIR)/rtl/patched.f $(ECO_SIM_DIR)/rtl/patched_$$run.log; \
	done; \
	eco_run "release RTL" clear_event fail $(ECO_SIM_DIR)/rtl/release.f $(ECO_SIM_DIR)/rtl/release_clear_event.log; \
	eco_run "release RTL" clear_reset pass $(ECO_SIM_DIR)/rtl/release.f $(ECO_SIM_DIR)/rtl/release_clear_reset.log; \
	if [ $$status -eq 0 ]; then echo "ECO SIM RTL PASS"; else echo "ECO SIM RTL FAIL"; fi; \
	exit $$status

# the kit's models name only RVT cells, so the netlist is simulated as RVT
eco-sim-gates: eco-sources
	@if [ ! -f "$(NETLIST)" ]; then echo "eco-sim-gates: give NETLIST=the final netlist of a layout"; exit 1; fi
	@case "$(EXPECT)" in pass|fail) ;; *) echo "eco-sim-gates: give EXPECT=pass or EXPECT=fail"; exit 1;; esac
	@rm -rf $(ECO_GATES_DIR) && mkdir -p $(ECO_GATES_DIR)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(NETLIST) > $(ECO_GATES_DIR)/netlist_rvt.v
	@realpath $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(ECO_SRC)/models/*.sv \
		$(ECO_GATES_DIR)/netlist_rvt.v $(ECO_BENCH) > $(ECO_GATES_DIR)/files.f
	@status=0; $(eco_run); \
	eco_run "$(notdir $(NETLIST))" clear_event $(EXPECT) $(ECO_GATES_DIR)/files.f $(ECO_GATES_DIR)/clear_event.log -nospecify; \
	eco_run "$(notdir $(NETLIST))" clear_reset pass $(ECO_GATES_DIR)/files.f $(ECO_GATES_DIR)/clear_reset.log -nospecify; \
	if [ $$status -eq 0 ]; then echo "ECO SIM GATES PASS $(NETLIST)"; else echo "ECO SIM GATES FAIL $(NETLIST)"; fi; \
	exit $$status

eco-sim-verilator: eco-sources
	@$(MAKE) --no-print-directory -f tools/sim.mk sim-verilator SIM_BUILD=$(ECO_SIM_DIR) SIM_THREADS=$(ECO_SIM_THREADS) \
		SIM_TB="$(ECO_BENCH)" SIM_RTL="$(ECO_SRC)/rtl/*.sv $(ECO_SRC)/models/*.sv" SIM_RUNS="$(SIM_RUNS) $(ECO_RUNS)"

.DEFAULT_GOAL := $(eco_sim_default_goal)
