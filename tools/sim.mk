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
SIM_B8_DEFINES = REPL_TOP=perham_repl_b8 REPL_COUNT_BANKS=8 REPL_BANK_QUEUE=12 REPL_WALK_SLOTS=3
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

# Every bench case at several core periods, under the simulator, side by side (make bench-periods):
# the RTL, synthesized and final netlists of release 1.8 and of the derivative's two footprints at
# each of BENCH_PERIODS. The sign-off runs the bench at its design file's period only. The netlists are the built ones; the kit's models name
# only RVT cells, so each netlist is simulated as RVT. make sim-b8-idle-gates runs the idle_gates case alone.
BENCH_PERIODS ?= 1.1198 1.000 0.998 1.002 1.25
BENCH_CASES = workload stress line_rate latency credit lists backpressure preempt core_reset apb_reset registers both_reset
BENCH_ECO_CASES = $(BENCH_CASES) clear_event clear_reset
BENCH_B8_CASES = $(BENCH_ECO_CASES) idle_gates
BENCH_RUNS_DIR ?= build/bench-periods
BENCH_JOBS ?= 12
BENCH_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_B8_OPTIONS = $(addprefix +define+,$(SIM_B8_DEFINES))
BENCH_B8_BENCH = $(SIM_B8_SRC)/tb/repl_model_pkg.sv $(SIM_B8_SRC)/tb/perham_repl_tb.sv tb/sram_clock_monitor.sv
SIM_BASE18_SRC ?= build/base18/src
BENCH_BASE18_BENCH = $(SIM_BASE18_SRC)/tb/repl_model_pkg.sv $(SIM_BASE18_SRC)/tb/perham_repl_tb.sv

# file lists: LIST DIR, NAME, then the bench, and the RTL or a netlist
bench_rtl_list = realpath $(3) $(4) $(SIM_KIT_CELLS) > $(1)/$(2).f
bench_netlist_list = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(4) > $(1)/$(2)_rvt.v && \
	realpath $(BENCH_CELL_MODELS)/asap7sc7p5t_*.v $(BENCH_CELL_MODELS)/empty.v models/*.sv $(1)/$(2)_rvt.v $(3) > $(1)/$(2).f
# plan lines: NAME, periods, cases, further options
bench_plan = for period in $(2); do for run in $(3); do echo "$(1) $$period $$run $(BENCH_LISTS)/$(1).f $(4)"; done; done

BENCH_LISTS = $(BENCH_RUNS_DIR)/lists
.PHONY: bench-periods sim-b8-idle-gates
bench-periods: b8-sources b8s-sources base18-sources
	@rm -rf $(BENCH_RUNS_DIR) && mkdir -p $(BENCH_LISTS)
	@$(call bench_rtl_list,$(BENCH_LISTS),b8_rtl,$(BENCH_B8_BENCH),$(SIM_B8_SRC)/rtl/*.sv $(SIM_B8_SRC)/models/*.sv)
	@$(call bench_netlist_list,$(BENCH_LISTS),b8_synth,$(BENCH_B8_BENCH),build/b8/synth/perham_repl_b8.v)
	@$(call bench_netlist_list,$(BENCH_LISTS),b8_final,$(BENCH_B8_BENCH),build/b8/final/perham_repl_b8.v)
	@$(call bench_rtl_list,$(BENCH_LISTS),b8s_rtl,$(BENCH_B8S_BENCH),$(SIM_B8S_SRC)/rtl/*.sv $(SIM_B8S_SRC)/models/*.sv)
	@$(call bench_netlist_list,$(BENCH_LISTS),b8s_synth,$(BENCH_B8S_BENCH),build/b8s/synth/perham_repl_b8s.v)
	@$(call bench_netlist_list,$(BENCH_LISTS),b8s_final,$(BENCH_B8S_BENCH),build/b8s/final/perham_repl_b8s.v)
	@$(call bench_rtl_list,$(BENCH_LISTS),base18_rtl,$(BENCH_BASE18_BENCH),$(SIM_BASE18_SRC)/rtl/*.sv models/*.sv)
	@$(call bench_netlist_list,$(BENCH_LISTS),base18_synth,$(BENCH_BASE18_BENCH),build/base18/synth/perham_repl.v)
	@$(call bench_netlist_list,$(BENCH_LISTS),base18_final,$(BENCH_BASE18_BENCH),build/base18/final/perham_repl.v)
	@{ $(call bench_plan,b8_rtl,$(BENCH_PERIODS),$(BENCH_B8_CASES),$(BENCH_B8_OPTIONS)); \
	   $(call bench_plan,b8_synth,$(BENCH_PERIODS),$(BENCH_B8_CASES),$(BENCH_B8_OPTIONS) -nospecify); \
	   $(call bench_plan,b8_final,$(BENCH_PERIODS),$(BENCH_B8_CASES),$(BENCH_B8_OPTIONS) -nospecify); \
	   $(call bench_plan,b8s_rtl,$(BENCH_PERIODS),$(BENCH_B8_CASES),$(BENCH_B8S_OPTIONS)); \
	   $(call bench_plan,b8s_synth,$(BENCH_PERIODS),$(BENCH_B8_CASES),$(BENCH_B8S_OPTIONS) -nospecify); \
	   $(call bench_plan,b8s_final,$(BENCH_PERIODS),$(BENCH_B8_CASES),$(BENCH_B8S_OPTIONS) -nospecify); \
	   $(call bench_plan,base18_rtl,$(BENCH_PERIODS),$(BENCH_ECO_CASES),); \
	   $(call bench_plan,base18_synth,$(BENCH_PERIODS),$(BENCH_ECO_CASES),-nospecify); \
	   $(call bench_plan,base18_final,$(BENCH_PERIODS),$(BENCH_ECO_CASES),-nospecify); } | \
	  tools/bench_runs.sh $(BENCH_RUNS_DIR) $(BENCH_JOBS)

# The derivative's SRAM clock gates with the block idle, on its RTL and both netlists: twelve
# macros clocked during traffic and none in two windows of 2000 core cycles that start 32 cycles
# after the traffic drained, with no input and no APB access. It runs on the sources as they stand
# in build/b8/src, which make b8-sources writes, and never writes them itself. make
# sim-b8s-idle-gates runs it on the second footprint's sources in build/b8s/src and on that
# footprint's own netlists, whose clock gates join its own tree.
IDLE_DIR = build/tb-b8-idle
IDLE_B8S_DIR = build/tb-b8s-idle
SIM_B8S_SRC ?= build/b8s/src
SIM_B8S_DEFINES = $(subst REPL_TOP=perham_repl_b8,REPL_TOP=perham_repl_b8s,$(SIM_B8_DEFINES))
BENCH_B8S_OPTIONS = $(addprefix +define+,$(SIM_B8S_DEFINES))
BENCH_B8S_BENCH = $(SIM_B8S_SRC)/tb/repl_model_pkg.sv $(SIM_B8S_SRC)/tb/perham_repl_tb.sv tb/sram_clock_monitor.sv
# the idle-gate runs: NAME, sources, bench, synthesized and final netlists, bench options, folder
idle_gates_run = \
	if [ ! -f $(2)/.patched ]; then echo "SIM $(1) IDLE GATES FAIL: no sources in $(2)"; exit 1; fi; \
	rm -rf $(7) && mkdir -p $(7)/lists; \
	$(call bench_rtl_list,$(7)/lists,rtl,$(3),$(2)/rtl/*.sv $(2)/models/*.sv) && \
	$(call bench_netlist_list,$(7)/lists,synth,$(3),$(4)) && \
	$(call bench_netlist_list,$(7)/lists,final,$(3),$(5)) || { echo "SIM $(1) IDLE GATES FAIL: no file lists"; exit 1; }; \
	if { echo "rtl $(SIM_PERIOD) idle_gates $(7)/lists/rtl.f $(6)"; \
	      echo "synth $(SIM_PERIOD) idle_gates $(7)/lists/synth.f $(6) -nospecify"; \
	      echo "final $(SIM_PERIOD) idle_gates $(7)/lists/final.f $(6) -nospecify"; } | \
	  tools/bench_runs.sh $(7) 3; then echo "SIM $(1) IDLE GATES PASS"; else echo "SIM $(1) IDLE GATES FAIL"; exit 1; fi
.PHONY: sim-b8s-idle-gates
sim-b8-idle-gates:
	@$(call idle_gates_run,B8,$(SIM_B8_SRC),$(BENCH_B8_BENCH),build/b8/synth/perham_repl_b8.v,build/b8/final/perham_repl_b8.v,$(BENCH_B8_OPTIONS),$(IDLE_DIR))
sim-b8s-idle-gates:
	@$(call idle_gates_run,B8S,$(SIM_B8S_SRC),$(BENCH_B8S_BENCH),build/b8s/synth/perham_repl_b8s.v,build/b8s/final/perham_repl_b8s.v,$(BENCH_B8S_OPTIONS),$(IDLE_B8S_DIR))

# The bench's own checks of release 1.5.1 on bad benches, each of which must fail with its message
# at 1.000 ns on the derivative's RTL. tests/bench_bad_cases.txt names each bad bench's patch, the
# run and the failure that it must give.
BENCH_BAD_DIR = build/tb-b8-bad
.PHONY: sim-b8-bench-bad
sim-b8-bench-bad: b8-sources
	@rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)
	@status=0; count=0; \
	while IFS='|' read -r name run expected; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  cp -r $(SIM_B8_SRC) $(BENCH_BAD_DIR)/$$name; \
	  patch -s -p4 -F0 --no-backup-if-mismatch -d $(BENCH_BAD_DIR)/$$name < tests/bench_$$name.patch || { status=1; continue; }; \
	  realpath $(BENCH_BAD_DIR)/$$name/tb/repl_model_pkg.sv $(BENCH_BAD_DIR)/$$name/tb/perham_repl_tb.sv \
	    $(BENCH_BAD_DIR)/$$name/rtl/*.sv $(BENCH_BAD_DIR)/$$name/models/*.sv $(SIM_KIT_CELLS) > $(BENCH_BAD_DIR)/$$name.f; \
	  poppy sim -f $(BENCH_BAD_DIR)/$$name.f --top $(SIM_TOP) --seed 1 --threads 2 $(addprefix +define+,$(SIM_B8_DEFINES)) \
	    +test=$$run +seed=1 +period_ns=1.000 > $(BENCH_BAD_DIR)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_BAD_DIR)/$$name.log; then echo "$$name: the bench passed a bad bench"; status=1; \
	  elif grep -Eq "^BENCH FAIL $$run cycle [0-9]+ \([0-9]+\): .*($$expected)" $(BENCH_BAD_DIR)/$$name.log; then \
	    echo "$$name: $$run failed as it must: $$(grep -Em1 "$$expected" $(BENCH_BAD_DIR)/$$name.log | cut -c1-170)"; \
	  else echo "$$name: $$run failed otherwise, see $(BENCH_BAD_DIR)/$$name.log"; status=1; fi; \
	done < tests/bench_bad_cases.txt; \
	if [ $$count -eq 0 ]; then echo "sim-b8-bench-bad: no case"; status=1; fi; \
	exit $$status
