# included ahead of the main targets, so the default goal is kept
base18_default_goal := $(.DEFAULT_GOAL)

# sources of release 1.8 of perham_repl: release 1.6's sources with a walk's first copy held for
# exactly its own set (base18/rtl.patch)
BASE18_DIR ?= build/base18
BASE18_SRC = build/base18/src
BASE18_PATCHES = eco/rtl.patch eco/tb.patch eco/free_output.patch eco/free_output_tb.patch base18/rtl.patch

.PHONY: base18-sources base18-synth

base18-sources: $(BASE18_SRC)/.patched

# the copy is made afresh, so that a changed patch never lands on an earlier result
$(BASE18_SRC)/.patched: $(BASE18_PATCHES) $(wildcard rtl/*.sv tb/*.sv models/*.sv)
	rm -rf $(BASE18_SRC)
	mkdir -p $(BASE18_SRC)
	cp -r rtl tb models $(BASE18_SRC)/
	for p in $(BASE18_PATCHES); do patch -s -p1 -F0 --no-backup-if-mismatch -d $(BASE18_SRC) < $$p || exit 1; done
	touch $@

# the base's flow configuration and period with release 1.2's pins, in a build folder of its own
BASE18_VARIABLES = BUILD_DIR=$(BASE18_DIR) DESIGN_TOP=perham_repl FLOW_CONFIG=flow/config_base18.mk \
	FLOW_INCLUDED=flow/config.mk FINAL_AFTER=arcs

base18-synth: base18-sources
	@$(MAKE) --no-print-directory synth $(BASE18_VARIABLES) RTL_FILES="$$(ls $(BASE18_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

.DEFAULT_GOAL := $(base18_default_goal)
