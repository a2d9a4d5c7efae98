# testbench runs under Poppy and Verilator, from the repository root
# make -f tools/sim.mk sim-poppy sim-verilator [SIM_RUNS="workload lists"] [SIM_SEED=2]
# make -f tools/sim.mk sim-poppy-random [SIM_SEED=2] runs both_reset from a random state of the design
# make -f tools/sim.mk sim-two-state-async-set shows the two-state fault on one flop

SIM_BUILD ?= build/tb
SIM_TOP ?= perham_repl_tb
SIM_TB ?= tb/repl_model_pkg.sv tb/perham_repl_tb.sv
SIM_RTL ?= $(wildcard rtl/*.sv) $(wildcard models/*.sv)
SIM_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# Verilator takes the first of two modules with one name, so this model stands in for the kit's own
SIM_VERILATOR_CELLS ?= tb/async_clear_flop_model.sv
SIM_RUNS ?= workload stress line_rate latency credit lists backpressure preempt core_reset apb_reset registers both_reset
SIM_SEED ?= 1
SIM_PERIOD ?= 1.1198
SIM_THREADS ?= 8

.PHONY: sim-poppy sim-poppy-random sim-verilator sim-two-state-async-set

# each run compiles and simulates at once
sim-poppy:
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(SIM_TB) $(SIM_RTL) $(SIM_KIT_CELLS) > $(SIM_BUILD)/poppy/files.f
	@status=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_BUILD)/poppy/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/poppy/$$run.log 2>&1; \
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
	@start=$$(date +%s.%N); \
	poppy sim -f $(SIM_BUILD)/poppy/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --two-state=random:$(SIM_SEED) --two-state-module perham_repl \
	  +test=both_reset +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/poppy/both_reset_random.log 2>&1; \
	rc=$$?; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -v '^- ' $(SIM_BUILD)/poppy/both_reset_random.log | tail -n 1); \
	printf '%-14s rc=%s %6.2f s  %s\n' both_reset $$rc $$(echo "$$end - $$start" | bc) "$$verdict"; \
	[ $$rc -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]

sim-verilator:
	@mkdir -p $(SIM_BUILD)/verilator
	@verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) \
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
