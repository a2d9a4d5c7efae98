# testbench runs under Poppy and Verilator, from the repository root
# make -f tools/sim.mk sim-poppy sim-verilator [SIM_RUNS="workload lists"] [SIM_SEED=2]
# make -f tools/sim.mk sim-poppy-random [SIM_SEED=2] runs the reset runs from a random state of the design
# make -f tools/sim.mk sim-two-state-async-set shows the two-state fault on one flop
# make sim-b8-poppy sim-b8-verilator run the bench on the derivative perham_repl_b8,
# make sim-b8-poppy-random runs its both_reset from a random state, make sim-b8-occupancy prints the
# derivative's bank queue histograms over the stress run, and make sim-b8-gate-miss shows the
# wrapper assertion failing on a list enable that misses the first read of a walk

SIM_BUILD ?= build/tb
SIM_TOP ?= perham_repl_tb
SIM_TB ?= tb/repl_model_pkg.sv tb/perham_repl_tb.sv
SIM_RTL ?= $(wildcard rtl/*.sv) $(wildcard models/*.sv)
SIM_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# Verilator takes the first of two modules with one name, so this model stands in for the kit's own
SIM_VERILATOR_CELLS ?= tb/async_clear_flop_model.sv
SIM_RUNS ?= workload stress line_rate latency credit lists backpressure preempt core_reset apb_reset registers both_reset
SIM_SEED ?= 1
# the reset runs, which a random start calls for
SIM_RANDOM_RUNS ?= core_reset apb_reset both_reset
SIM_PERIOD ?= 1.1198
SIM_THREADS ?= 8
# bench defines, NAME=VALUE each: REPL_TOP (module under test), REPL_COUNT_BANKS (4 or 8),
# REPL_BANK_QUEUE (bank queue entries) and REPL_WALK_SLOTS (walks read ahead in each class)
SIM_DEFINES ?=
SIM_DEFINE_ARGS = $(addprefix +define+,$(SIM_DEFINES))
SIM_DUT = $(or $(patsubst REPL_TOP=%,%,$(filter REPL_TOP=%,$(SIM_DEFINES))),perham_repl)

.PHONY: sim-poppy sim-poppy-random sim-verilator sim-two-state-async-set sim-b8-poppy sim-b8-verilator \
	sim-b8-poppy-random sim-b8-occupancy sim-b8-gate-miss

# each run compiles and simulates at once
sim-poppy:
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(SIM_TB) $(SIM_RTL) $(SIM_KIT_CELLS) > $(SIM_BUILD)/poppy/files.f
	@status=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_BUILD)/poppy/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    $(SIM_DEFINE_ARGS) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/poppy/$$run.log 2>&1; \
	  rc=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(SIM_BUILD)/poppy/$$run.log | tail -n 1); \
	  printf '%-14s rc=%s %6.2f s  %s\n' $$run $$rc $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  if [ $$rc -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# two-state start with every register of the design random, before any reset
sim-poppy-random:
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(SIM_TB) $(SIM_RTL) $(SIM_KIT_CELLS) > $(SIM_BUILD)/poppy/files.f
	@status=0; \
	for run in $(SIM_RANDOM_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_BUILD)/poppy/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    --two-state=random:$(SIM_SEED) --two-state-module $(SIM_DUT) $(SIM_DEFINE_ARGS) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/poppy/$${run}_random.log 2>&1; \
	  rc=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(SIM_BUILD)/poppy/$${run}_random.log | tail -n 1); \
	  printf '%-14s rc=%s %6.2f s  %s\n' $$run $$rc $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  if [ $$rc -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

sim-verilator:
	@mkdir -p $(SIM_BUILD)/verilator
	@verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) $(SIM_DEFINE_ARGS) \
	  -Mdir $(SIM_BUILD)/verilator/obj -o Vtb $(SIM_TB) $(SIM_RTL) $(SIM_VERILATOR_CELLS) $(SIM_KIT_CELLS) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1
	@status=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BUILD)/verilator/obj/Vtb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_BUILD)/verilator/$$run.log 2>&1; \
	  rc=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(SIM_BUILD)/verilator/$$run.log | tail -n 1); \
	  printf '%-14s rc=%s %6.2f s  %s\n' $$run $$rc $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  if [ $$rc -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# the asynchronous set that two-state mode misses, alone: passes in four states, fails in two
sim-two-state-async-set:
	@mkdir -p $(SIM_BUILD)/poppy
	@poppy sim tests/cases/two_state_async_set.sv --top two_state_async_set_tb > $(SIM_BUILD)/poppy/async_set_four.log 2>&1; \
	poppy sim tests/cases/two_state_async_set.sv --top two_state_async_set_tb \
	  --two-state=random:$(SIM_SEED) --two-state-module two_state_async_set_tb > $(SIM_BUILD)/poppy/async_set_two.log 2>&1; \
	four=$$(grep '^ASYNC SET' $(SIM_BUILD)/poppy/async_set_four.log); \
	two=$$(grep '^ASYNC SET' $(SIM_BUILD)/poppy/async_set_two.log); \
	echo "four-state: $${four:-no verdict}"; \
	echo "two-state:  $${two:-no verdict}"; \
	case "$$four $$two" in "ASYNC SET PASS"*" ASYNC SET PASS"*) exit 0;; *) exit 1;; esac

# the derivative, from the sources that b8-sources makes
SIM_B8_SRC ?= build/b8/src
SIM_B8_DEFINES = REPL_TOP=perham_repl_b8 REPL_COUNT_BANKS=8 REPL_BANK_QUEUE=10 REPL_WALK_SLOTS=3
sim_b8_variables = SIM_BUILD=$(2) SIM_DEFINES="$(SIM_B8_DEFINES)" \
	SIM_TB="$(1)/tb/repl_model_pkg.sv $(1)/tb/perham_repl_tb.sv" \
	SIM_RTL="$(1)/rtl/*.sv $(1)/models/*.sv"
SIM_B8_VARIABLES = $(call sim_b8_variables,$(SIM_B8_SRC),build/tb-b8)

sim-b8-poppy sim-b8-poppy-random sim-b8-verilator: b8-sources
	@$(MAKE) --no-print-directory -f tools/sim.mk $(patsubst sim-b8-%,sim-%,$@) $(SIM_B8_VARIABLES)

# bank queue levels in every cycle out of reset, from a monitor bound into each count bank
SIM_OCCUPANCY_RUNS ?= stress
SIM_OCCUPANCY_BUILD = build/tb-b8/occupancy

sim-b8-occupancy: b8-sources
	@mkdir -p $(SIM_OCCUPANCY_BUILD)
	@printf '%s\n' $(SIM_B8_SRC)/tb/repl_model_pkg.sv $(SIM_B8_SRC)/tb/perham_repl_tb.sv tb/bank_occupancy.sv \
	  $(SIM_B8_SRC)/rtl/*.sv $(SIM_B8_SRC)/models/*.sv $(SIM_KIT_CELLS) > $(SIM_OCCUPANCY_BUILD)/files.f
	@status=0; \
	for run in $(SIM_OCCUPANCY_RUNS); do \
	  poppy sim -f $(SIM_OCCUPANCY_BUILD)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    $(addprefix +define+,$(SIM_B8_DEFINES)) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_OCCUPANCY_BUILD)/$$run.log 2>&1 || status=1; \
	  printf '%-14s %s\n' $$run "$$(grep '^BENCH' $(SIM_OCCUPANCY_BUILD)/$$run.log | tail -n 1)"; \
	  grep '^OCCUPANCY' $(SIM_OCCUPANCY_BUILD)/$$run.log || status=1; \
	done; \
	exit $$status

# The wrapper assertion on a copy of the derivative whose level 1 enable leaves out the classes that
# may start a walk: the latency run starts its walks from an idle walker, so the first read of a
# walk comes with the gate shut, and the first failure must be that assertion.
SIM_MISS_BUILD = build/tb-b8-miss
sim-b8-gate-miss: b8-sources
	@rm -rf $(SIM_MISS_BUILD) && mkdir -p $(SIM_MISS_BUILD)
	@cp -r $(SIM_B8_SRC) $(SIM_MISS_BUILD)/src
	@patch -s -p1 -F0 --no-backup-if-mismatch -d $(SIM_MISS_BUILD)/src < tests/gate_enable_no_start.patch
	@if $(MAKE) --no-print-directory -f tools/sim.mk sim-poppy SIM_RUNS=latency \
	  $(call sim_b8_variables,$(SIM_MISS_BUILD)/src,$(SIM_MISS_BUILD)) > $(SIM_MISS_BUILD)/run.log 2>&1; then \
	  echo "sim-b8-gate-miss: the bench passed a shut gate"; exit 1; \
	fi; \
	first=$$(grep -m1 -A1 'assertion failed' $(SIM_MISS_BUILD)/poppy/latency.log | grep -o 'Scope: [^ ]*'); \
	case "$$first" in \
	  "Scope: perham_repl_tb.dut.u_entry_walker.u_entry_mem"?".ce_within_clk_en") \
	    echo "sim-b8-gate-miss: failed as it must, first at $${first#Scope: }";; \
	  *) echo "sim-b8-gate-miss: failed, but first at '$${first#Scope: }', see $(SIM_MISS_BUILD)/poppy/latency.log"; exit 1;; \
	esac
