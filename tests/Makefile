# Run from the repository root: make -f tests/Makefile check-layout-bad
BUILD_DIR ?= build/gneiss_ctx
TEST_DIR := $(BUILD_DIR)/tests
OPENROAD := openroad -exit -no_splash -threads 4

export BUILD_DIR

.PHONY: check-layout-bad

# check_layout must fail on a placed database with one macro moved into the keep-out, and on a
# missing database.
check-layout-bad: $(BUILD_DIR)/5_place.odb
	@mkdir -p $(TEST_DIR)
	BAD_ODB=$(TEST_DIR)/macro_in_keepout.odb $(OPENROAD) tests/cases/macro_in_keepout.tcl > $(TEST_DIR)/macro_in_keepout.log
	! PLACE_ODB=$(TEST_DIR)/macro_in_keepout.odb $(OPENROAD) scripts/check_layout.tcl > $(TEST_DIR)/check_macro_in_keepout.log
	grep -q '^FAIL keepout_empty' $(TEST_DIR)/check_macro_in_keepout.log
	! PLACE_ODB=$(TEST_DIR)/missing.odb $(OPENROAD) scripts/check_layout.tcl > $(TEST_DIR)/check_missing.log
	grep -q '^FAIL inputs' $(TEST_DIR)/check_missing.log
	@echo "check-layout-bad: both bad inputs fail as they should"
