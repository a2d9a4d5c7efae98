# included ahead of the main targets, so the default goal is kept
b8s_default_goal := $(.DEFAULT_GOAL)

# sources of the derivative's second footprint perham_repl_b8s: the derivative's sources with the top
# module renamed, so that the design, the bench, the RTL and the netlists all name one top; nothing
# else differs from what make b8-sources writes
B8S_DIR ?= build/b8s
B8S_SRC = build/b8s/src
B8S_TOP = perham_repl_b8s

.PHONY: b8s-sources b8s-synth

b8s-sources: $(B8S_SRC)/.patched

$(B8S_SRC)/.patched: $(B8_SRC)/.patched
	rm -rf $(B8S_SRC)
	mkdir -p $(B8S_SRC)
	cp -r $(B8_SRC)/rtl $(B8_SRC)/tb $(B8_SRC)/models $(B8S_SRC)/
	sed 's/^module perham_repl_b8 #($$/module $(B8S_TOP) #(/' $(B8_SRC)/rtl/perham_repl_b8.sv > $(B8S_SRC)/rtl/$(B8S_TOP).sv
	rm $(B8S_SRC)/rtl/perham_repl_b8.sv
	@test "$$(grep -c '^module $(B8S_TOP) #($$' $(B8S_SRC)/rtl/$(B8S_TOP).sv)" = 1 \
		&& test "$$(diff $(B8_SRC)/rtl/perham_repl_b8.sv $(B8S_SRC)/rtl/$(B8S_TOP).sv | grep -c '^[<>]')" = 2 \
		&& ! grep -rlw perham_repl_b8 $(B8S_SRC)/rtl
	touch $@

# the layout is built at the faster grade's core period, as the derivative's (flow/config_b8s.mk)
B8S_CORE_PERIOD_PS := $(shell sed -n 's/^export CORE_PERIOD_PS = //p' flow/config_b8.mk)
# Synthesis takes its period from the derivative's configuration, which every stage's call names, so
# that the synthesis stage keeps one key.
B8S_VARIABLES = BUILD_DIR=$(B8S_DIR) DESIGN_TOP=$(B8S_TOP) FLOW_CONFIG=flow/config_b8s.mk FLOW_INCLUDED=flow/config_b8.mk \
	SYNTH_MACRO_LIBS="fakeram_256x64 fakeram_256x128 fakeram7_256x32" CORE_PERIOD_PS=$(B8S_CORE_PERIOD_PS) \
	SYNTH_PERIOD_INPUT=flow/config_b8.mk

b8s-synth: b8s-sources
	@$(MAKE) --no-print-directory synth $(B8S_VARIABLES) RTL_FILES="$$(ls $(B8S_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# the synthesized netlist against the derivative's, with the top's name mapped (checks/netlist_same.py)
B8S_CHECKS = $(B8S_DIR)/checks
.PHONY: b8s-check-netlist b8s-test-netlist
b8s-check-netlist: b8s-synth b8-synth
	@mkdir -p $(B8S_CHECKS)
	@python3 checks/netlist_same.py $(B8_DIR)/synth/perham_repl_b8.v $(B8S_DIR)/synth/$(B8S_TOP).v \
		--map perham_repl_b8=$(B8S_TOP) > $(B8S_CHECKS)/netlist.txt; status=$$?; cat $(B8S_CHECKS)/netlist.txt; exit $$status

# the comparison on a copy of the netlist with one gate's cell changed, which it must name
b8s-test-netlist: b8s-synth b8-synth
	@rm -rf $(B8S_CHECKS)/tests/netlist && mkdir -p $(B8S_CHECKS)/tests/netlist
	@awk '!done && /^ *INVx1_ASAP7_75t_L /{ sub(/INVx1_ASAP7_75t_L/, "BUFx2_ASAP7_75t_L"); done = 1 } { print }' \
		$(B8S_DIR)/synth/$(B8S_TOP).v > $(B8S_CHECKS)/tests/netlist/changed.v
	@test "$$(diff $(B8S_DIR)/synth/$(B8S_TOP).v $(B8S_CHECKS)/tests/netlist/changed.v | grep -c '^[<>]')" = 2
	@if python3 checks/netlist_same.py $(B8_DIR)/synth/perham_repl_b8.v $(B8S_CHECKS)/tests/netlist/changed.v \
		--map perham_repl_b8=$(B8S_TOP) > $(B8S_CHECKS)/tests/netlist/check.log; then \
		cat $(B8S_CHECKS)/tests/netlist/check.log; echo "b8s-test-netlist: passed a changed gate"; exit 1; \
	elif grep -q '^FAIL: .*BUFx2_ASAP7_75t_L' $(B8S_CHECKS)/tests/netlist/check.log; then \
		head -3 $(B8S_CHECKS)/tests/netlist/check.log; echo "b8s-test-netlist: failed as it must, on the changed gate"; \
	else \
		cat $(B8S_CHECKS)/tests/netlist/check.log; echo "b8s-test-netlist: failed without naming the changed gate"; exit 1; \
	fi

.DEFAULT_GOAL := $(b8s_default_goal)
