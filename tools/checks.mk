# included ahead of the main targets, so the default goal is kept
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR = $(BUILD_DIR)/checks
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
CELL_MODELS = $(ASAP7_DIR)/verilog/stdcell
MACRO_MODELS = $(sort $(wildcard models/*.sv))

# inputs, the final layout by default
FINAL_DEF ?= $(BUILD_DIR)/final/$(DESIGN_TOP).def
FINAL_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN_TOP).v
SPEF_DIR ?= build/signoff/$(DESIGN_TOP)/parasitics
SPEF_SS ?= $(SPEF_DIR)/SS.spef
SPEF_TT ?= $(SPEF_DIR)/TT.spef
SPEF_FF ?= $(SPEF_DIR)/FF.spef
INSERTION_SDC ?= constraints/func.sdc
INSERTION_TOP ?= $(DESIGN_TOP)
INSERTION_CLOCKS ?= core_clk apb_clk
RULES_CLOCKS ?= core_clk apb_clk
SLVT_DESIGN ?= $(FINAL_DEF)
XPROP_RTL ?= $(RTL_FILES)
XPROP_NETLIST ?=
SCAN_NETLIST ?= $(FINAL_NETLIST)

# simulator, timer and layout reader
# The simulator takes its files, top and plusargs from SIM_FILES, SIM_TOP and SIM_ARGS.
CHECK_SEED ?= 1
# bench defines for the block under test, NAME=VALUE each (REPL_TOP for the derivative)
CHECK_DEFINES ?=
CHECK_SIM = $(shell command -v poppy) sim -nospecify --seed $(CHECK_SEED) -f "$$SIM_FILES" --top "$$SIM_TOP" $$SIM_ARGS \
	$(addprefix +define+,$(CHECK_DEFINES))
CHECK_TIMER = $(shell command -v sta) -no_init -exit
CHECK_LAYOUT_READER = $(shell command -v openroad) -no_init -exit

# views
# The macros are the masters of the layout, or of the netlist given as the second argument of
# corner_libs, that have a kit LEF named after them, with the Liberty of that name.
CHECK_VTS = LVT SLVT RVT
CHECK_DESIGN ?= $(firstword $(wildcard $(FINAL_DEF)) $(SYNTH_NETLIST))
layout_macros = $(shell python3 checks/lef_sizes.py $(ASAP7_DIR) $(1))
CHECK_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(call layout_macros,$(CHECK_DESIGN)),$(ASAP7_DIR)/lef/$(macro).lef)
corner_libs = $(foreach vt,$(CHECK_VTS), \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(foreach macro,$(call layout_macros,$(or $(2),$(CHECK_DESIGN))),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

.PHONY: check-rules check-insertion check-slvt check-xprop check-scan check-views test-checks test-views

check-rules:
	@RULES_DEF=$(abspath $(FINAL_DEF)) RULES_LEFS="$(CHECK_LEFS)" RULES_CLOCK_PORTS="$(RULES_CLOCKS)" \
		$(CHECK_LAYOUT_READER) checks/rules_check.tcl

# one timer session a corner, so that each corner's latency stands alone
insertion_run = INSERTION_CORNER=$(1) INSERTION_LIBS="$(call corner_libs,$(1))" INSERTION_SPEF=$(SPEF_$(1)) \
	INSERTION_NETLIST=$(FINAL_NETLIST) INSERTION_TOP=$(INSERTION_TOP) INSERTION_SDC=$(INSERTION_SDC) \
	INSERTION_CLOCKS="$(INSERTION_CLOCKS)" $(CHECK_TIMER) checks/clock_insertion.tcl \
	> $(CHECKS_DIR)/insertion_$(1).log 2>&1 || status=1; grep -i '^insertion' $(CHECKS_DIR)/insertion_$(1).log;

check-insertion:
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(foreach corner,SS TT FF,$(call insertion_run,$(corner))) exit $$status

check-slvt:
	python3 checks/slvt_share.py $(SLVT_DESIGN)

# the kit's models name only RVT cells, so a netlist is simulated as RVT
check-xprop:
	@rm -rf $(CHECKS_DIR)/xprop && mkdir -p $(CHECKS_DIR)/xprop
	@ls $(CELL_MODELS)/asap7sc7p5t_*.v > $(CHECKS_DIR)/xprop/files.f
	@echo $(CELL_MODELS)/empty.v $(abspath $(MACRO_MODELS)) | tr ' ' '\n' >> $(CHECKS_DIR)/xprop/files.f
	@if [ -n "$(XPROP_NETLIST)" ]; then \
		sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XPROP_NETLIST) > $(CHECKS_DIR)/xprop/netlist_rvt.v; \
		echo $(abspath $(CHECKS_DIR))/xprop/netlist_rvt.v >> $(CHECKS_DIR)/xprop/files.f; \
	else \
		echo $(abspath $(XPROP_RTL)) | tr ' ' '\n' >> $(CHECKS_DIR)/xprop/files.f; \
	fi
	@echo $(abspath tb/xprop_tb.sv) >> $(CHECKS_DIR)/xprop/files.f
	@SIM_FILES=$(CHECKS_DIR)/xprop/files.f SIM_TOP=xprop_tb SIM_ARGS=; \
		export SIM_FILES SIM_TOP SIM_ARGS; \
		$(CHECK_SIM) > $(CHECKS_DIR)/xprop/xprop.log 2>&1; status=$$?; \
		grep '^XPROP' $(CHECKS_DIR)/xprop/xprop.log; exit $$status

check-scan:
	python3 checks/scan_shift.py $(SCAN_NETLIST) --top $(DESIGN_TOP) --work $(CHECKS_DIR)/scan --sim '$(CHECK_SIM)' \
		--cells $(CELL_MODELS) --models $(MACRO_MODELS)

# hand-off views against the layout, each model against the block at its corner
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEWS_CHECK_LIB_SS ?= $(VIEWS_DIR)/$(DESIGN_TOP)_SS.lib
VIEWS_CHECK_LIB_FF ?= $(VIEWS_DIR)/$(DESIGN_TOP)_FF.lib
VIEWS_CHECK_SDC ?= $(VIEWS_DIR)/$(DESIGN_TOP)_model.sdc
check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@python3 checks/views_check.py --lef $(VIEWS_CHECK_LEF) --def $(FINAL_DEF) --tech-lef $(firstword $(CHECK_LEFS)) \
		--pins flow/pins.tcl --config $(FLOW_CONFIG) --top $(DESIGN_TOP) --netlist $(FINAL_NETLIST) --model-sdc $(VIEWS_CHECK_SDC) \
		$(foreach corner,SS FF,--corner $(corner) $(SPEF_$(corner)) $(VIEWS_CHECK_LIB_$(corner)) "$(strip $(call corner_libs,$(corner)))") \
		--timer '$(CHECK_TIMER)' --work $(CHECKS_DIR)/views > $(CHECKS_DIR)/views/views_check.log 2>&1; \
		status=$$?; grep '^VIEWS' $(CHECKS_DIR)/views/views_check.log; exit $$status

# each check on a bad input, where it must fail with its own verdict
TEST_DIR = $(CHECKS_DIR)/tests
expect_fail = if $(1) > $(TEST_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; status=1; \
	elif grep -Eq '$(3)' $(TEST_DIR)/$(2).log; then grep -E '$(3)' $(TEST_DIR)/$(2).log; echo "$(2): failed as it must"; \
	else echo "$(2): stopped without a verdict, see $(TEST_DIR)/$(2).log"; status=1; fi;

test-checks:
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)/rtl
	@status=0; \
	python3 tests/rules_bad_def.py $(FINAL_DEF) $(TEST_DIR)/track.def --fault track || exit 1; \
	$(call expect_fail,$(MAKE) --no-print-directory check-rules CHECKS_DIR=$(TEST_DIR) FINAL_DEF=$(TEST_DIR)/track.def,check-rules,^RULE |^RULES FAIL) \
	python3 tests/insertion_bad_netlist.py $(FINAL_NETLIST) $(TEST_DIR)/late.v --clock $(firstword $(RULES_CLOCKS)) || exit 1; \
	$(call expect_fail,$(MAKE) --no-print-directory check-insertion CHECKS_DIR=$(TEST_DIR) FINAL_NETLIST=$(TEST_DIR)/late.v,check-insertion,^INSERTION .* FAIL) \
	$(call expect_fail,$(MAKE) --no-print-directory check-slvt SLVT_DESIGN=tests/cases/slvt_heavy.v,check-slvt,^SLVT_SHARE .* FAIL) \
	copies=""; for file in $(XPROP_RTL); do cp $$file $(TEST_DIR)/rtl/ || exit 1; copies="$$copies $(TEST_DIR)/rtl/$${file##*/}"; done; \
	patch -s -p1 -d $(TEST_DIR) < tests/xprop_no_valid_reset.patch || exit 1; \
	$(call expect_fail,$(MAKE) --no-print-directory check-xprop CHECKS_DIR=$(TEST_DIR) XPROP_RTL="$$copies",check-xprop,^XPROP .*unknown|^XPROP FAIL) \
	python3 tests/scan_netlist.py $(TEST_DIR)/scan_gate.v --fault clock_gate --top $(DESIGN_TOP) || exit 1; \
	$(call expect_fail,$(MAKE) --no-print-directory check-scan CHECKS_DIR=$(TEST_DIR) SCAN_NETLIST=$(TEST_DIR)/scan_gate.v,check-scan,^SCAN_SHIFT .* FAIL) \
	python3 tests/scan_swapped_links.py $(FINAL_NETLIST) $(TEST_DIR)/scan_swapped.v || exit 1; \
	$(call expect_fail,$(MAKE) --no-print-directory check-scan CHECKS_DIR=$(TEST_DIR)/swapped SCAN_NETLIST=$(TEST_DIR)/scan_swapped.v,check-scan-swapped,^SCAN_SHIFT .* FAIL) \
	exit $$status

# the views check on a faulty abstract and a fast model with slow delays
test-views:
	@rm -rf $(TEST_DIR)/views && mkdir -p $(TEST_DIR)/views
	@status=0; \
	python3 tests/cases/views_faults.py $(VIEWS_CHECK_LEF) $(VIEWS_CHECK_LIB_SS) $(TEST_DIR)/views --top $(DESIGN_TOP) || exit 1; \
	$(call expect_fail,$(MAKE) --no-print-directory check-views CHECKS_DIR=$(TEST_DIR)/views \
		VIEWS_CHECK_LEF=$(TEST_DIR)/views/$(DESIGN_TOP).lef VIEWS_CHECK_LIB_FF=$(TEST_DIR)/views/$(DESIGN_TOP)_FF.lib,check-views,^VIEWS .*FAIL) \
	exit $$status

.DEFAULT_GOAL := $(checks_default_goal)
