# Spare cell groups, on the placed database or any later one

SPARE_DB ?= $(BUILD)/placed.odb
SPARE_LIMITS ?= --max-distance-um 300 --share 1.5 2.5
SPARE_SELFTEST_GROUP ?= spare_core_03

.PHONY: check-spares check-spares-selftest

check-spares: | $(CHECKS_DIR)
	@set -o pipefail; \
	openroad -python -no_splash -exit $(CHECKS)/spare_cells.py --db $(SPARE_DB) $(SPARE_LIMITS) 2>&1 \
		| grep -v -e ORD-0039 | tee $(CHECKS_DIR)/spare_cells.log

# Bad inputs, made from SPARE_DB: one core group deleted with its tie nets, and
# one gate input left floating. Each must fail with the line that names its change.
check-spares-selftest: | $(CHECKS_DIR)
	@mkdir -p $(CHECKS_DIR)/selftest
	@CASE_DB=$(SPARE_DB) CASE_OUT=$(CHECKS_DIR)/selftest/spare_group_deleted.odb CASE_GROUP=$(SPARE_SELFTEST_GROUP) \
		$(OPENROAD_CHECK) tests/cases/checks/spare_group_deleted.tcl > $(CHECKS_DIR)/selftest/spare_group_deleted_case.log 2>&1 \
		|| { tail $(CHECKS_DIR)/selftest/spare_group_deleted_case.log; exit 1; }
	$(call expect_failure,spare_group_deleted,openroad -python -no_splash -exit $(CHECKS)/spare_cells.py \
		--db $(CHECKS_DIR)/selftest/spare_group_deleted.odb $(SPARE_LIMITS),^FAIL  groups in region core .*missing)
	@CASE_DB=$(SPARE_DB) CASE_OUT=$(CHECKS_DIR)/selftest/spare_input_floating.odb \
		$(OPENROAD_CHECK) tests/cases/checks/spare_input_floating.tcl > $(CHECKS_DIR)/selftest/spare_input_floating_case.log 2>&1 \
		|| { tail $(CHECKS_DIR)/selftest/spare_input_floating_case.log; exit 1; }
	$(call expect_failure,spare_input_floating,openroad -python -no_splash -exit $(CHECKS)/spare_cells.py \
		--db $(CHECKS_DIR)/selftest/spare_input_floating.odb $(SPARE_LIMITS),^FAIL  spare inputs tied .*spare_link_a_01_nand2_1/B has no net)
