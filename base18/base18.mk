# included ahead of the main targets, so the default goal is kept
base18_layout_default_goal := $(.DEFAULT_GOAL)

# layout of release 1.8 of perham_repl: the base's flow, outline and spares, with release 1.2's pins
# from its pin table, on release 1.8's sources, in its own build folder
BASE18_FLOW = $(MAKE) --no-print-directory $(BASE18_VARIABLES) NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$$(ls $(BASE18_SRC)/rtl/*.sv | sort | tr '\n' ' ')" PIN_INPUTS="flow/pins_from_table.tcl b8/pins.csv"
BASE18_RESULTS = $(BASE18_DIR)/layout/results/asap7/perham_repl/base

.PHONY: base18-floorplan base18-place base18-cts base18-grt base18-route base18-eco base18-final \
	base18-arcs base18-views base18-check base18-pictures

base18-floorplan: base18-synth
	@$(BASE18_FLOW) floorplan

base18-place: base18-floorplan
	@$(BASE18_FLOW) place

base18-cts: base18-place
	@$(BASE18_FLOW) cts

base18-grt: base18-cts
	@$(BASE18_FLOW) grt

base18-route: base18-grt
	@$(BASE18_FLOW) route

base18-eco: base18-route
	@$(BASE18_FLOW) eco

base18-arcs: base18-eco
	@$(BASE18_FLOW) arcs

base18-final: base18-arcs
	@$(BASE18_FLOW) final

base18-views: base18-final
	@$(BASE18_FLOW) views

# floorplan check and spares on the placed design
base18-check: base18-place
	@status=0; \
	$(BASE18_FLOW) check || { status=1; $(BASE18_FLOW) check-spares SPARES_DEF=$(BASE18_RESULTS)/3_place.def; }; \
	exit $$status

# picture of the final block for the README; release 1.2's (doc/layout.png) was drawn at its own
# commit
.PHONY: base18-layout-picture
BASE18_PICTURE ?= doc/layout_base18.png
base18-layout-picture:
	$(PYTHON_EXE) flow/layout_picture.py $(BASE18_DIR)/final/perham_repl.def $(BASE18_PICTURE)

# pictures of one stage, PICTURE_STAGE as for the base
base18-pictures:
	@$(BASE18_FLOW) pictures

.DEFAULT_GOAL := $(base18_layout_default_goal)
