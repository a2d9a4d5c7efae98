# included ahead of the main targets, so the default goal is kept
b8_default_goal := $(.DEFAULT_GOAL)

# sources of the derivative perham_repl_b8: the sources of release 1.2.1 with eight count banks, and
# release 1.8's mend of the first copy's wait and the deeper bank queues (b8/rate.patch)
B8_DIR ?= build/b8
# the sources stand in one place, which the design file names
B8_SRC = build/b8/src
B8_PATCHES = eco/rtl.patch eco/tb.patch eco/free_output_tb.patch b8/rtl.patch b8/rate.patch b8/tb.patch
B8_MODULES = $(wildcard b8/rtl/*.sv)
B8_RTL_FILES = $(sort $(wildcard $(B8_SRC)/rtl/*.sv))

.PHONY: b8-sources b8-synth

b8-sources: $(B8_SRC)/.patched

# the copy is made afresh, so that a changed patch never lands on an earlier result
$(B8_SRC)/.patched: $(B8_PATCHES) $(B8_MODULES) $(wildcard rtl/*.sv tb/*.sv models/*.sv)
	rm -rf $(B8_SRC)
	mkdir -p $(B8_SRC)
	cp -r rtl tb models $(B8_SRC)/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(B8_SRC) < eco/rtl.patch
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(B8_SRC) < eco/tb.patch
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(B8_SRC) < eco/free_output_tb.patch
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(B8_SRC) < b8/rtl.patch
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(B8_SRC) < b8/rate.patch
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(B8_SRC) < b8/tb.patch
	mv $(B8_SRC)/rtl/perham_repl.sv $(B8_SRC)/rtl/perham_repl_b8.sv
	cp $(B8_MODULES) $(B8_SRC)/rtl/
	touch $@

# the count banks are the kit's 256x32 macro, and the core period, in ps, is the one that the
# derivative's flow configuration gives its layout
B8_CORE_PERIOD_PS := $(shell sed -n 's/^export CORE_PERIOD_PS = //p' flow/config_b8.mk)
B8_VARIABLES = BUILD_DIR=$(B8_DIR) DESIGN_TOP=perham_repl_b8 FLOW_CONFIG=flow/config_b8.mk \
	SYNTH_MACRO_LIBS="fakeram_256x64 fakeram_256x128 fakeram7_256x32" CORE_PERIOD_PS=$(B8_CORE_PERIOD_PS)

b8-synth: b8-sources
	@$(MAKE) --no-print-directory synth $(B8_VARIABLES) SYNTH_PERIOD_INPUT=flow/config_b8.mk RTL_FILES="$$(ls $(B8_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

.DEFAULT_GOAL := $(b8_default_goal)
