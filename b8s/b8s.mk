# included ahead of the main targets, so the default goal is kept
b8s_layout_default_goal := $(.DEFAULT_GOAL)

# layout of the derivative's second footprint perham_repl_b8s
# Each stage is the base's, run in the footprint's build folder with its configuration. The pins
# come from the footprint's own table, which flow/pin_spans.py lays from the derivative's.
B8S_PIN_TABLE = b8s/pins.csv
B8S_FLOW = $(MAKE) --no-print-directory $(B8S_VARIABLES) NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$$(ls $(B8S_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
	PIN_INPUTS="flow/pins_from_table.tcl $(B8S_PIN_TABLE)" CTS_OWN_HOOKS="flow/cts_setup_b8.tcl flow/cts_finish_b8.tcl"
B8S_RESULTS = $(B8S_DIR)/layout/results/asap7/$(B8S_TOP)/base
B8_PLACED_RESULTS = $(B8_DIR)/layout/results/asap7/perham_repl_b8/base

.PHONY: b8s-floorplan b8s-place b8s-cts b8s-grt b8s-route b8s-eco b8s-final b8s-views b8s-check b8s-check-pins \
	b8s-test-pins b8s-pictures b8s-pin-table b8s-band-count

b8s-floorplan: b8s-synth
	@$(B8S_FLOW) floorplan

b8s-place: b8s-floorplan
	@$(B8S_FLOW) place

b8s-cts: b8s-place
	@$(B8S_FLOW) cts

b8s-grt: b8s-cts
	@$(B8S_FLOW) grt

b8s-route: b8s-grt
	@$(B8S_FLOW) route

b8s-eco: b8s-route
	@$(B8S_FLOW) eco

b8s-final: b8s-eco
	@$(B8S_FLOW) final

b8s-views: b8s-final
	@$(B8S_FLOW) views

# floorplan check and spares on the placed footprint
b8s-check: b8s-place
	@status=0; \
	$(B8S_FLOW) check || { status=1; $(B8S_FLOW) check-spares SPARES_DEF=$(B8S_RESULTS)/3_place.def; }; \
	exit $$status

# the band budget: the cells of the derivative's placed layout by band, against the bands of this
# footprint's floorplan at its placement density
B8S_DENSITY := $(shell sed -n 's/^export PLACE_DENSITY = //p' flow/config_b8s.mk)
b8s-band-count:
	@mkdir -p $(B8S_CHECKS)
	@test -s $(B8S_RESULTS)/2_floorplan.def || STAGE_RESULTS=$(abspath $(B8S_RESULTS)) DEF_STAGE=2_floorplan $(def_command) > /dev/null
	@test -s $(B8_PLACED_RESULTS)/3_place.def || STAGE_RESULTS=$(abspath $(B8_PLACED_RESULTS)) DEF_STAGE=3_place $(def_command) > /dev/null
	python3 flow/band_count.py --placed $(B8_PLACED_RESULTS)/3_place.def --floorplan $(B8S_RESULTS)/2_floorplan.def \
		--density $(B8S_DENSITY) | tee $(B8S_CHECKS)/band_count.csv

# the pins of a layout against the footprint's table, PINS_DEF the final DEF by default
B8S_PINS_DEF ?= $(B8S_DIR)/final/$(B8S_TOP).def
b8s-check-pins:
	@mkdir -p $(B8S_CHECKS)
	@python3 checks/pins_check.py $(B8S_PINS_DEF) --table $(B8S_PIN_TABLE) > $(B8S_CHECKS)/pins.txt; \
		status=$$?; cat $(B8S_CHECKS)/pins.txt; exit $$status

# the pin check on a copy of the final DEF with one pin moved by a track, which it must name
b8s-test-pins:
	@rm -rf $(B8S_CHECKS)/tests/pins && mkdir -p $(B8S_CHECKS)/tests/pins
	@status=0; \
	python3 tests/pins_moved_pin.py $(B8S_PINS_DEF) $(B8S_CHECKS)/tests/pins/moved.def --pin '$(B8_TEST_PIN)' || exit 1; \
	if python3 checks/pins_check.py $(B8S_CHECKS)/tests/pins/moved.def --table $(B8S_PIN_TABLE) > $(B8S_CHECKS)/tests/pins/check.log 2>&1; then \
		echo "b8s-test-pins: passed a moved pin"; status=1; \
	elif grep -F 'FAIL: pin $(B8_TEST_PIN) is at' $(B8S_CHECKS)/tests/pins/check.log; then \
		echo "b8s-test-pins: failed as it must"; \
	else \
		echo "b8s-test-pins: stopped without naming the pin, see $(B8S_CHECKS)/tests/pins/check.log"; status=1; \
	fi; \
	exit $$status

# the pin table is committed, and made again here from the derivative's table and this footprint's
# floorplan; make b8s-test-pin-table compares a fresh one with the committed table
b8s-pin-table:
	@test -s $(B8S_RESULTS)/2_floorplan.def || STAGE_RESULTS=$(abspath $(B8S_RESULTS)) DEF_STAGE=2_floorplan $(def_command) > /dev/null
	python3 flow/pin_spans.py --table $(B8_PIN_TABLE) --source $(B8_PIN_FROZEN) --floorplan $(B8S_RESULTS)/2_floorplan.def $(B8S_PIN_TABLE)

.PHONY: b8s-test-pin-table
b8s-test-pin-table:
	@mkdir -p $(B8S_CHECKS)
	@test -s $(B8S_RESULTS)/2_floorplan.def || STAGE_RESULTS=$(abspath $(B8S_RESULTS)) DEF_STAGE=2_floorplan $(def_command) > /dev/null
	@python3 flow/pin_spans.py --table $(B8_PIN_TABLE) --source $(B8_PIN_FROZEN) --floorplan $(B8S_RESULTS)/2_floorplan.def \
		$(B8S_CHECKS)/pins.csv > /dev/null
	@if diff -I '^# generated' $(B8S_PIN_TABLE) $(B8S_CHECKS)/pins.csv > $(B8S_CHECKS)/pin_table.diff; then \
		echo "b8s-test-pin-table: the committed table is the generator's"; \
	else head -5 $(B8S_CHECKS)/pin_table.diff; echo "b8s-test-pin-table: the committed table differs"; exit 1; fi

# release 1.5.1's final DEF under this footprint's name, as the start of its frozen check
B8_PIN_FROZEN = $(B8_DIR)/final/perham_repl_b8.def
B8S_FROZEN_START = $(B8S_DIR)/frozen/$(B8S_TOP).def
.PHONY: b8s-frozen-start
b8s-frozen-start: $(B8S_FROZEN_START)
$(B8S_FROZEN_START): $(B8_PIN_FROZEN)
	@mkdir -p $(dir $@)
	sed 's/^DESIGN perham_repl_b8 ;$$/DESIGN $(B8S_TOP) ;/' $< > $@
	@test "$$(grep -c '^DESIGN $(B8S_TOP) ;$$' $@)" = 1 && test "$$(diff $< $@ | grep -c '^[<>]')" = 2

# pictures of one stage, PICTURE_STAGE as for the base
b8s-pictures:
	@$(B8S_FLOW) pictures

.PHONY: b8s-bank-paths b8s-gate-paths b8s-class-paths
b8s-bank-paths:
	@$(B8S_FLOW) bank-paths
b8s-gate-paths:
	@$(B8S_FLOW) gate-paths
b8s-class-paths:
	@$(B8S_FLOW) class-paths

# hand-off views at each grade: the 1.0 GHz grade's in build/b8s/views, timed at the layout's core
# period, and the 893 MHz grade's in build/b8s/views_893, timed at 1119.8 ps
B8S_VIEWS_893 = $(B8S_DIR)/views_893
.PHONY: b8s-views-893
b8s-views-893: b8s-final
	@VIEWS_GRADE_NOTE="the 893 MHz grade of this layout, which was built at $(B8S_CORE_PERIOD_PS) ps" \
		$(B8S_FLOW) views-grade VIEWS_GRADE=893 VIEWS_DIR=$(B8S_VIEWS_893) CORE_PERIOD_PS=1119.8

# sign-off of the footprint at both grades from its one layout, and the project's own checks on it
B8S_SIGNOFF_OUT ?= build/signoff/perham_repl_b8s
B8S_1G_SIGNOFF_OUT ?= build/signoff/perham_repl_b8s_1g
B8S_CHECK_VARIABLES = $(B8S_VARIABLES) SPEF_DIR=$(B8S_SIGNOFF_OUT)/parasitics CHECK_DEFINES=REPL_TOP=$(B8S_TOP) \
	XPROP_RTL="$$(ls $(B8S_SRC)/rtl/*.sv | sort | tr '\n' ' ')"
B8S_SIGNOFF_RUNS = perham_repl_b8s=$(B8S_SIGNOFF_OUT) perham_repl_b8s_1g=$(B8S_1G_SIGNOFF_OUT)
b8s_own_checks = for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(B8S_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-views $(B8S_CHECK_VARIABLES) VIEWS_DIR=$(B8S_VIEWS_893) CHECKS_DIR=$(B8S_CHECKS)/views_893 \
		CORE_PERIOD_PS=1119.8 || status=1; \
	$(MAKE) --no-print-directory b8s-check || status=1; \
	$(MAKE) --no-print-directory b8s-check-netlist || status=1; \
	$(MAKE) --no-print-directory b8s-test-netlist || status=1; \
	$(MAKE) --no-print-directory b8s-check-pins || status=1; \
	$(MAKE) --no-print-directory b8s-test-pins || status=1; \
	$(MAKE) --no-print-directory b8s-test-pin-table || status=1; \
	$(MAKE) --no-print-directory b8s-gate-paths GATE_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory sim-b8s-idle-gates SIM_PERIOD=1.1198 || status=1; \
	$(MAKE) --no-print-directory sim-b8s-idle-gates SIM_PERIOD=1.000 || status=1;
.PHONY: b8s-signoff
b8s-signoff: b8s-views b8s-views-893 b8s-frozen-start
	@status=0; $(call signoff_runs,$(B8S_SIGNOFF_RUNS)) $(b8s_own_checks) exit $$status

# the project's checks on bad inputs made from the footprint's files, each of which must fail
.PHONY: b8s-test-checks b8s-test-views
b8s-test-checks b8s-test-views:
	@$(MAKE) --no-print-directory $(patsubst b8s-%,%,$@) $(B8S_CHECK_VARIABLES)

# picture of the final footprint for the README
.PHONY: b8s-layout-picture
# release 1.8's picture; release 1.7's (doc/layout_b8s.png) was drawn at its own commit
B8S_PICTURE ?= doc/layout_b8s_18.png
b8s-layout-picture:
	$(PYTHON_EXE) flow/layout_picture.py $(B8S_DIR)/final/$(B8S_TOP).def $(B8S_PICTURE)

# the copy bus from the emitter's output registers to the east pins, on a layout's DEF (the final one
# by default)
.PHONY: b8s-bus-picture
B8S_BUS_DEF ?= $(B8S_DIR)/final/$(B8S_TOP).def
B8S_BUS_PICTURE ?= doc/copy_bus_b8s.png
b8s-bus-picture:
	$(PYTHON_EXE) flow/bus_picture.py $(B8S_BUS_DEF) $(B8S_BUS_PICTURE) copy_data

.DEFAULT_GOAL := $(b8s_layout_default_goal)
