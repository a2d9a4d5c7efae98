# included ahead of the main targets, so the default goal is kept
eco_default_goal := $(.DEFAULT_GOAL)

# sources of release 1.2.1, a patched copy of the frozen ones
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_ORIGINALS = $(wildcard rtl/*.sv tb/*.sv models/*.sv)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/.patched

# the copy is made afresh, so that a changed patch never lands on an earlier result
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models $(ECO_SRC)/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tb.patch
	touch $@

# sources of release 1.6, release 1.2.1's with the freed-pointer output stage mended and the
# directed case of its bench
ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/rtl.patch eco/tb.patch eco/free_output.patch eco/free_output_tb.patch

.PHONY: eco2-sources

eco2-sources: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: $(ECO2_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb models $(ECO2_SRC)/
	for p in $(ECO2_PATCHES); do patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$p || exit 1; done
	touch $@

.DEFAULT_GOAL := $(eco_default_goal)
