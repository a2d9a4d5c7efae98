# spare cells against the flow's plan
SPARES_DEF ?= $(FINAL_DEF)
SPARES_PLAN ?= $(LAYOUT_WORK)/reports/asap7/$(DESIGN_TOP)/$(FLOW_VARIANT)/spares_plan.txt
SPARES_TEST_GROUP ?= 00

.PHONY: check-spares test-spares

check-spares:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/spare_report.py $(SPARES_DEF) --plan $(SPARES_PLAN) --platform $(ASAP7_DIR) --out $(CHECKS_DIR)/spares.txt

# the report on a layout without one planned group, which it must name
test-spares:
	@rm -rf $(TEST_DIR)/spares && mkdir -p $(TEST_DIR)/spares
	@status=0; \
	python3 tests/spare_bad_def.py $(SPARES_DEF) $(TEST_DIR)/spares/no_group.def --group $(SPARES_TEST_GROUP) || exit 1; \
	$(call expect_fail,$(MAKE) --no-print-directory check-spares CHECKS_DIR=$(TEST_DIR)/spares SPARES_DEF=$(TEST_DIR)/spares/no_group.def,check-spares,^FAIL: group $(SPARES_TEST_GROUP) is missing) \
	grep -q '^SPARES .*: FAIL$$' $(TEST_DIR)/spares/spares.txt || { echo "check-spares: no failing verdict"; status=1; }; \
	exit $$status
