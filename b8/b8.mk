# included ahead of the main targets, so the default goal is kept
b8_layout_default_goal := $(.DEFAULT_GOAL)

# layout of the derivative perham_repl_b8
# Each stage is the base's, run in the derivative's build folder with its configuration, so that
# it keeps the base's stage keys. The sources are listed as synthesis lists them, or its key
# would differ and synthesis would run again.
B8_PIN_SOURCE = build/flow/final/perham_repl.def
B8_PIN_TABLE = b8/pins.csv
B8_FLOW = $(MAKE) --no-print-directory $(B8_VARIABLES) NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$$(ls $(B8_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
	PIN_INPUTS="flow/pins_from_table.tcl $(B8_PIN_TABLE)" CTS_OWN_HOOKS="flow/cts_setup_b8.tcl flow/cts_finish_b8.tcl"
B8_RESULTS = $(B8_DIR)/layout/results/asap7/perham_repl_b8/base
B8_CHECKS = $(B8_DIR)/checks

.PHONY: b8-floorplan b8-place b8-cts b8-grt b8-route b8-eco b8-final b8-views b8-check b8-check-pins \
	b8-test-pins b8-pictures b8-pin-table

b8-floorplan: b8-synth
	@$(B8_FLOW) floorplan

b8-place: b8-floorplan
	@$(B8_FLOW) place

b8-cts: b8-place
	@$(B8_FLOW) cts

b8-grt: b8-cts
	@$(B8_FLOW) grt

b8-route: b8-grt
	@$(B8_FLOW) route

b8-eco: b8-route
	@$(B8_FLOW) eco

b8-final: b8-eco
	@$(B8_FLOW) final

b8-views: b8-final
	@$(B8_FLOW) views

# floorplan check and spares on the placed design
b8-check: b8-place
	@status=0; \
	$(B8_FLOW) check || { status=1; $(B8_FLOW) check-spares SPARES_DEF=$(B8_RESULTS)/3_place.def; }; \
	exit $$status

# the pins of the floorplan against release 1.2's final layout
b8-check-pins:
	@mkdir -p $(B8_CHECKS)
	@test -s $(B8_RESULTS)/2_floorplan.def || STAGE_RESULTS=$(abspath $(B8_RESULTS)) DEF_STAGE=2_floorplan $(def_command) > /dev/null
	@python3 checks/pins_check.py $(B8_RESULTS)/2_floorplan.def --reference $(B8_PIN_SOURCE) > $(B8_CHECKS)/pins.txt; \
		status=$$?; cat $(B8_CHECKS)/pins.txt; exit $$status

# the pin check on a floorplan with one pin moved by a track, which it must name
B8_TEST_PIN = free_ptr[3]
b8-test-pins:
	@rm -rf $(B8_CHECKS)/tests/pins && mkdir -p $(B8_CHECKS)/tests/pins
	@status=0; \
	python3 tests/pins_moved_pin.py $(B8_RESULTS)/2_floorplan.def $(B8_CHECKS)/tests/pins/moved.def --pin '$(B8_TEST_PIN)' || exit 1; \
	if python3 checks/pins_check.py $(B8_CHECKS)/tests/pins/moved.def --reference $(B8_PIN_SOURCE) > $(B8_CHECKS)/tests/pins/check.log 2>&1; then \
		echo "b8-test-pins: passed a moved pin"; status=1; \
	elif grep -F 'FAIL: pin $(B8_TEST_PIN) is at' $(B8_CHECKS)/tests/pins/check.log; then \
		echo "b8-test-pins: failed as it must"; \
	else \
		echo "b8-test-pins: stopped without naming the pin, see $(B8_CHECKS)/tests/pins/check.log"; status=1; \
	fi; \
	exit $$status

# release 1.2's final DEF under the derivative's name, as the start of its frozen check
# The check reads its start as a netlist of the block that the design names, so only the DESIGN
# line differs from release 1.2's final DEF.
B8_FROZEN_START = $(B8_DIR)/frozen/perham_repl_b8.def
.PHONY: b8-frozen-start
b8-frozen-start: $(B8_FROZEN_START)
$(B8_FROZEN_START): $(B8_PIN_SOURCE)
	@mkdir -p $(dir $@)
	sed 's/^DESIGN perham_repl ;$$/DESIGN perham_repl_b8 ;/' $< > $@
	@test "$$(grep -c '^DESIGN perham_repl_b8 ;$$' $@)" = 1 && test "$$(diff $< $@ | grep -c '^[<>]')" = 2

# sign-off of the derivative at both grades from its one layout, and the project's own checks on it
B8_SIGNOFF_OUT ?= build/signoff/perham_repl_b8
B8_1G_SIGNOFF_OUT ?= build/signoff/perham_repl_b8_1g
B8_CHECK_VARIABLES = $(B8_VARIABLES) SPEF_DIR=$(B8_SIGNOFF_OUT)/parasitics CHECK_DEFINES=REPL_TOP=perham_repl_b8 \
	XPROP_RTL="$$(ls $(B8_SRC)/rtl/*.sv | sort | tr '\n' ' ')"
B8_SIGNOFF_RUNS = perham_repl_b8=$(B8_SIGNOFF_OUT) perham_repl_b8_1g=$(B8_1G_SIGNOFF_OUT)
b8_own_checks = for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(B8_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory b8-check || status=1; \
	$(MAKE) --no-print-directory b8-check-pins || status=1; \
	$(MAKE) --no-print-directory sim-b8-idle-gates || status=1; \
	$(MAKE) --no-print-directory sim-b8-idle-gates SIM_PERIOD=1.000 || status=1; \
	$(MAKE) --no-print-directory bench-periods || status=1; \
	$(MAKE) --no-print-directory test-layout-digests || status=1;
.PHONY: b8-signoff
b8-signoff: b8-views b8-frozen-start
	@status=0; $(call signoff_runs,$(B8_SIGNOFF_RUNS)) $(b8_own_checks) exit $$status

# the project's checks on bad inputs made from the derivative's files, each of which must fail
.PHONY: b8-test-checks b8-test-views
b8-test-checks b8-test-views:
	@$(MAKE) --no-print-directory $(patsubst b8-%,%,$@) $(B8_CHECK_VARIABLES)

# named paths of the count banks, BANK_STAGE=3_place by default
.PHONY: b8-bank-paths
b8-bank-paths:
	@$(B8_FLOW) bank-paths

# named paths of the SRAM clock gates and the macro clock pins, GATE_STAGE=3_place by default
.PHONY: b8-gate-paths
b8-gate-paths:
	@$(B8_FLOW) gate-paths

# setup slack of the path classes of the 1.0 GHz grade, CLASS_STAGE=3_place by default
.PHONY: b8-class-paths
b8-class-paths:
	@$(B8_FLOW) class-paths

# picture of the final derivative for the README
.PHONY: b8-layout-picture
# release 1.8's picture; release 1.4's (doc/layout_b8.png), release 1.5's (doc/layout_b8_15.png) and
# release 1.5.1's (doc/layout_b8_151.png) were drawn at their own commits
B8_PICTURE ?= doc/layout_b8_18.png
b8-layout-picture:
	$(PYTHON_EXE) flow/layout_picture.py $(B8_DIR)/final/perham_repl_b8.def $(B8_PICTURE)

# pictures of one stage, PICTURE_STAGE as for the base
b8-pictures:
	@$(B8_FLOW) pictures

# the pin table is committed, and made again here from release 1.2's final layout
b8-pin-table:
	python3 flow/pin_table.py --shapes $(B8_PIN_SOURCE) $(B8_PIN_TABLE)

.DEFAULT_GOAL := $(b8_layout_default_goal)
