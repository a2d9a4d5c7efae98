# included ahead of the main targets, so the default goal is kept
eqcheck_default_goal := $(.DEFAULT_GOAL)

EQUIV_TOOL := $(shell command -v eqcheck)

# the flow run whose placed netlist is proved, by default the one of CI
EQ_FLOW ?= $(CI_BUILD)
EQ_NETLIST ?= $(EQ_FLOW)/layout/results/asap7/$(DESIGN_TOP)/base/3_place.v
EQ_SYNTH_NETLIST ?= $(EQ_FLOW)/synth/$(DESIGN_TOP).v
EQ_DIR ?= build/eq-placed
EQ_LIBS = $(call corner_libs,SS,$(EQ_SYNTH_NETLIST))
EQ_CLOCKS = core_clk apb_clk
EQ_REMOVED_PORTS = scan_out
EQ_THREADS ?= 8
EQ_WALL_S ?= 1800

# a make list as a list of the job file
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_list = [$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach item,$(1),'$(item)')))]

.PHONY: equiv-placed

# The checker refuses a path through a symbolic link, and build/ may be one, so it runs in the
# real folder with its inputs in in/ below it.
equiv-placed:
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in $(EQ_DIR)/synth
	@work=$$(realpath $(EQ_DIR)); \
	echo "equivalence of $(EQ_NETLIST) in $$work"; \
	\
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_STAGES=$$work/in/stages \
		SYNTH_TOP=$(DESIGN_TOP) SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
		$(SYNTHESIS_TOOL) tools/eqcheck_stages.tcl $$work/synth/perham_repl.v $(CURDIR)/constraints/func.sdc \
		$$work/synth $(RTL_FILES) > $$work/synth.log 2>&1 \
		|| { tail -n 5 $$work/synth.log; echo "EQUIV FAIL synthesis for the stages"; exit 1; }; \
	cmp -s $$work/synth/perham_repl.v $(EQ_SYNTH_NETLIST) \
		|| { echo "EQUIV FAIL the stages belong to another netlist than $(EQ_SYNTH_NETLIST)"; exit 1; }; \
	\
	$(SYNTHESIS_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
		$(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $$work/reference_findings.txt \
		-o $$work/in/reference.v $(RTL_FILES) > $$work/reference.log 2>&1 \
		|| { tail -n 5 $$work/reference.log; echo "EQUIV FAIL reference"; exit 1; }; \
	python3 tools/eqcheck_ports.py $(EQ_NETLIST) $$work/in/placed.v $(addprefix --port ,$(EQ_REMOVED_PORTS)) \
		|| { echo "EQUIV FAIL netlist copy"; exit 1; }; \
	\
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $$work/reference_findings.txt; then golden_x=dont_care; fi; \
	{ \
		echo "input_paths:"; \
		echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
		echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
		echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
		echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
		echo "liberty_files: $(call eq_list,$(EQ_LIBS))"; \
		echo "mode: replace"; \
		echo "golden_x: $$golden_x"; \
		echo "coarse_cells: true"; \
		echo "clock: $(call eq_list,$(EQ_CLOCKS))"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "hints: ['in/stages']"; \
		echo "threads: $(EQ_THREADS)"; \
		echo "budget_wall_s: $(EQ_WALL_S)"; \
		echo "report_json: placed_report.json"; \
		echo "log_file: placed_eqcheck.log"; \
	} > $$work/placed.yaml; \
	\
	cd $$work && $(EQUIV_TOOL) --config placed.yaml > eqcheck.out 2>&1; status=$$?; \
	tail -n 8 eqcheck.out; \
	if [ $$status -eq 0 ]; then echo "EQUIV PASS placed netlist equals the RTL (golden_x $$golden_x)"; \
	else echo "EQUIV FAIL eqcheck exit $$status, see $$work/eqcheck.out"; fi; \
	exit $$status

.DEFAULT_GOAL := $(eqcheck_default_goal)
