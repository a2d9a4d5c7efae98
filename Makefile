BUILD_DIR ?= build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
KEYS = $(BUILD_DIR)/keys

include tools/*.mk
include checks/spares.mk
include eco/eco.mk
include b8/sources.mk
include b8/b8.mk
include b8s/sources.mk
include b8s/b8s.mk
include base18/sources.mk
include base18/base18.mk

# stage keys
# A stage runs again only when the content of its inputs or the key of the stage before it
# changes. Each key is a hash over the previous key and the input files.
define stage
	@mkdir -p $(KEYS)
	@key=$$( (cat $(KEYS)/$(2).key 2>/dev/null; cat $(3)) | sha256sum | cut -d' ' -f1); \
	if [ "$$key" = "$$(cat $(KEYS)/$(1).key 2>/dev/null)" ]; then \
		echo "$(1): unchanged"; \
	else \
		rm -f $(KEYS)/$(1).key && echo "$(1): running" && $(4) && echo $$key > $(KEYS)/$(1).key; \
	fi
endef

# The derivative's configuration includes the base's, so both count, and a configuration that
# includes another names it in FLOW_INCLUDED.
FLOW_INCLUDED ?=
FLOW_COMMON = $(sort flow/config.mk $(FLOW_CONFIG) $(FLOW_INCLUDED)) flow/scan_lib.tcl flow/padding.tcl
PIN_INPUTS ?= flow/pins.tcl
FLOORPLAN_INPUTS = $(FLOW_COMMON) constraints/func.sdc flow/outline.tcl flow/floorplan_rules.tcl $(PIN_INPUTS) flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_COMMON) flow/place_start.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/cell_report.tcl
CTS_INPUTS = $(FLOW_COMMON) constraints/func.sdc flow/cts_setup.tcl flow/cts_finish.tcl $(CTS_OWN_HOOKS) flow/scan_restitch.tcl flow/cell_report.tcl
GRT_INPUTS = $(FLOW_COMMON) flow/route_setup.tcl flow/route_report.tcl flow/cell_report.tcl tools/trunk_layers.tcl
ECO_INPUTS = $(FLOW_COMMON) flow/eco.tcl flow/eco_trunks.tcl flow/cell_report.tcl tools/trunk_layers.tcl constraints/func.sdc $(wildcard $(ECO_SPEF_DIR)/*.spef)
ARCS_INPUTS = $(FLOW_COMMON) flow/eco_arcs.tcl flow/eco_trunks.tcl flow/cell_report.tcl tools/trunk_layers.tcl constraints/func.sdc
FINAL_INPUTS = $(sort flow/config.mk $(FLOW_CONFIG) $(FLOW_INCLUDED)) flow/final_setup.tcl flow/final_timing.tcl flow/cell_report.tcl
VIEWS_INPUTS = flow/views.tcl flow/views_spef.tcl flow/abstract_lef.tcl flow/pin_table.py flow/spare_table.py constraints/func.sdc constraints/shift.sdc

.PHONY: synth floorplan place cts grt route eco arcs final views views-grade signoff pictures layout-picture spare-picture check clean

# A configuration whose period is not the constraints' default names the file that sets it.
SYNTH_PERIOD_INPUT ?=
synth:
	$(call stage,synth,none,$(RTL_FILES) constraints/func.sdc tools/synth.tcl $(SYNTH_PERIOD_INPUT),$(synth_command))

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(floorplan_command))

place: floorplan
	$(call stage,place,floorplan,$(PLACE_INPUTS),$(place_command))

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),$(cts_command))

grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS),$(grt_command))

route: grt
	$(call stage,route,grt,$(GRT_INPUTS),$(route_command))

eco: route
	$(call stage,eco,route,$(ECO_INPUTS),$(eco_command))

arcs: eco
	$(call stage,arcs,eco,$(ARCS_INPUTS),$(arcs_command))

# A layout whose ports' timing took the full adder's carry-to-sum arc runs the arcs stage before
# its final stage.
FINAL_AFTER ?= eco
final: $(FINAL_AFTER)
	$(call stage,final,$(FINAL_AFTER),$(FINAL_INPUTS),$(final_command))

views: final
	$(call stage,views,final,$(VIEWS_INPUTS),$(views_command))

# views of a second grade of one layout, in a folder and under a stage key of their own
VIEWS_GRADE ?=
views-grade: final
	$(call stage,views_$(VIEWS_GRADE),final,$(VIEWS_INPUTS),$(views_command))

# sign-off and the own checks of release 1.8 of the base, in its own build folder
# Release 1.2's layout is built in the default folder, because its final DEF is the start of the
# frozen checks of release 1.8 and of the derivative, and the reference of the derivative's pins.
SIGNOFF_OUT ?= build/signoff/perham_repl
OWN_CHECKS = check-rules check-insertion check-slvt check-scan check-xprop check-views check-spares
BASE18_CHECK_VARIABLES = $(BASE18_VARIABLES) SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	XPROP_RTL="$$(ls $(BASE18_SRC)/rtl/*.sv | sort | tr '\n' ' ')"
base_own_checks = for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(BASE18_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory base18-check || status=1;

# The sign-off runs go side by side, SIGNOFF_JOBS at a time with SIGNOFF_CORES cores each, which
# the machine's memory allows. Each writes a log beside its folder, and the logs follow in order once
# all have ended. The own checks then read each run's parasitics.
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 5
SIGNOFF_RUNS = perham_repl=$(SIGNOFF_OUT) $(B8_SIGNOFF_RUNS) $(B8S_SIGNOFF_RUNS)
signoff_runs = printf '%s\n' $(1) | xargs -P $(SIGNOFF_JOBS) -n 1 sh -c 'config=$${0%%=*}; out=$${0\#*=}; \
		mkdir -p $$(dirname $$out); rm -f $$out.status; \
		signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --out $$out $(SIGNOFF_ARGS) > $$out.log 2>&1; \
		echo $$? > $$out.status'; \
	for run in $(1); do \
		out=$${run\#*=}; cat $$out.log; test "$$(cat $$out.status 2>/dev/null)" = 0 || status=1; \
	done;
signoff: final base18-views base18-synth b8-views b8-frozen-start b8s-views b8s-views-893 b8s-frozen-start
	@$(MAKE) --no-print-directory check-layout-digests
	@status=0; $(call signoff_runs,$(SIGNOFF_RUNS)) $(base_own_checks) $(b8_own_checks) $(b8s_own_checks) exit $$status

.PHONY: base-signoff
base-signoff: final base18-views base18-synth
	@status=0; $(call signoff_runs,perham_repl=$(SIGNOFF_OUT)) $(base_own_checks) exit $$status

# The release's netlist and layouts, as digests: the derivative's synthesized netlist and the final
# DEFs of release 1.2, release 1.8 and the derivative's two footprints. make signoff compares the
# built files with the committed digests first and stops on a difference; make layout-digests writes
# them again after a change that a release makes on purpose.
LAYOUT_DIGESTS = signoff/layout_digests.txt
LAYOUT_DIGEST_RELEASE ?= release 1.8.1
LAYOUT_DIGEST_FILES = build/b8/synth/perham_repl_b8.v build/flow/final/perham_repl.def \
	build/base18/final/perham_repl.def build/b8/final/perham_repl_b8.def build/b8s/final/perham_repl_b8s.def
.PHONY: layout-digests check-layout-digests test-layout-digests
layout-digests:
	python3 flow/layout_digests.py --write $(LAYOUT_DIGESTS) --release "$(LAYOUT_DIGEST_RELEASE)" $(LAYOUT_DIGEST_FILES)

check-layout-digests:
	@python3 flow/layout_digests.py --check $(LAYOUT_DIGESTS)

# the comparison on a copy of the base's final DEF with one placement moved by a grid step, which
# it must name
DIGEST_TEST_DIR = build/tests/layout_digests
test-layout-digests:
	@rm -rf $(DIGEST_TEST_DIR) && mkdir -p $(DIGEST_TEST_DIR)
	@awk '!done && / PLACED \( [0-9]+ [0-9]+ \) /{ match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
		sub(/PLACED \( [0-9]+/, "PLACED ( " (x + 54)); done = 1 } { print }' build/flow/final/perham_repl.def \
		> $(DIGEST_TEST_DIR)/perham_repl.def
	@test "$$(diff build/flow/final/perham_repl.def $(DIGEST_TEST_DIR)/perham_repl.def | grep -c '^[<>]')" = 2
	@if python3 flow/layout_digests.py --check $(LAYOUT_DIGESTS) \
		--replace build/flow/final/perham_repl.def=$(DIGEST_TEST_DIR)/perham_repl.def > $(DIGEST_TEST_DIR)/check.log; then \
		cat $(DIGEST_TEST_DIR)/check.log; echo "test-layout-digests: passed an edited DEF"; exit 1; \
	elif grep -q '^differs  build/flow/final/perham_repl.def: ' $(DIGEST_TEST_DIR)/check.log; then \
		cat $(DIGEST_TEST_DIR)/check.log; echo "test-layout-digests: failed as it must, on the edited DEF"; \
	else \
		cat $(DIGEST_TEST_DIR)/check.log; echo "test-layout-digests: failed without naming the edited DEF"; exit 1; \
	fi

# picture of the final block for the README
PYTHON_EXE ?= python3
layout-picture:
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD_DIR)/final/$(DESIGN_TOP).def doc/layout.png

# the final block with its spare groups marked
spare-picture:
	$(PYTHON_EXE) flow/spare_picture.py $(BUILD_DIR)/final/$(DESIGN_TOP).def doc/spares.png

# pictures of one stage
PICTURE_STAGE ?= 3_place
pictures:
	STAGE_RESULTS=$(abspath $(LAYOUT_RESULTS)) DEF_STAGE=$(PICTURE_STAGE) $(def_command)
	STAGE_RESULTS=$(abspath $(LAYOUT_RESULTS)) DEF_STAGE=$(PICTURE_STAGE) $(picture_command)

# named paths of the count banks at one stage
BANK_STAGE ?= 3_place
bank-paths:
	@mkdir -p $(CHECKS_DIR)
	@BANK_STAGE=$(BANK_STAGE) BANK_REPORT=$(abspath $(CHECKS_DIR))/bank_paths_$(BANK_STAGE).txt \
		$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/bank_paths.tcl RUN_LOG_NAME_STEM=bank_paths_$(BANK_STAGE) \
		> $(LAYOUT_WORK)/bank_paths_$(BANK_STAGE).log 2>&1; \
		cat $(CHECKS_DIR)/bank_paths_$(BANK_STAGE).txt

# named paths of the SRAM clock gates and the clock at the macro pins at one stage
GATE_STAGE ?= 3_place
gate-paths:
	@mkdir -p $(CHECKS_DIR)
	@GATE_STAGE=$(GATE_STAGE) GATE_REPORT=$(abspath $(CHECKS_DIR))/gate_paths_$(GATE_STAGE).txt \
		$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/gate_paths.tcl RUN_LOG_NAME_STEM=gate_paths_$(GATE_STAGE) \
		> $(LAYOUT_WORK)/gate_paths_$(GATE_STAGE).log 2>&1; \
		cat $(CHECKS_DIR)/gate_paths_$(GATE_STAGE).txt

# setup slack of the derivative's path classes at one stage
CLASS_STAGE ?= 3_place
class-paths:
	@mkdir -p $(CHECKS_DIR)
	@report=$(abspath $(CHECKS_DIR))/class_paths_$(CLASS_STAGE).txt; rm -f $$report; \
		CLASS_STAGE=$(CLASS_STAGE) CLASS_REPORT=$$report \
		$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/class_paths.tcl RUN_LOG_NAME_STEM=class_paths_$(CLASS_STAGE) \
		> $(LAYOUT_WORK)/class_paths_$(CLASS_STAGE).log 2>&1; \
		cat $$report; grep -q '^whole block, apb_clk ' $$report || { echo "class-paths: report not complete, see $(LAYOUT_WORK)/class_paths_$(CLASS_STAGE).log"; exit 1; }

# floorplan and scan targets on the placed design
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/$(DESIGN_TOP)/$(FLOW_VARIANT)
check: place
	STAGE_RESULTS=$(abspath $(LAYOUT_RESULTS)) DEF_STAGE=2_floorplan $(def_command)
	STAGE_RESULTS=$(abspath $(LAYOUT_RESULTS)) DEF_STAGE=3_place $(def_command)
	python3 checks/floorplan_check.py --config $(FLOW_CONFIG) \
		--floorplan $(LAYOUT_RESULTS)/2_floorplan.def --placed $(LAYOUT_RESULTS)/3_place.def \
		--outline $(LAYOUT_REPORTS)/outline.txt --chains $(LAYOUT_REPORTS)/scan_chains.txt
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(LAYOUT_RESULTS)/3_place.def

clean:
	rm -rf $(BUILD_DIR)
