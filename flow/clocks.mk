# a clock edge at every register and macro clock pin of a routed database (ODB=), in each mode
SHIFT_CLOCKS_WORK = $(FLOW_WORK)/shift_clocks
SHIFT_CLOCKS_MODES = func shift
SHIFT_CLOCKS_CORNER = slow
CLOCKS_ORFS = $(ORFS) NUM_CORES=4
SHIFT_CLOCKS_SESSION = $(CLOCKS_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_register_clocks.tcl

.PHONY: shift_clocks test_shift_clocks

# every mode runs, and the target then fails on any mode that failed
shift_clocks:
	status=0; \
	for mode in $(SHIFT_CLOCKS_MODES); do \
	  $(SHIFT_CLOCKS_SESSION) RUN_LOG_NAME_STEM=shift_clocks_$$mode \
	    CLOCKS_ODB=$(abspath $(ODB)) CLOCKS_MODE=$$mode CLOCKS_CORNER=$(SHIFT_CLOCKS_CORNER) || status=1; \
	done; \
	test $$status -eq 0

# the check must fail on a copy of the database with one clock gate's clock pin
# taken off its net, in both modes, and on a missing database
SHIFT_CLOCKS_TEST = $(SHIFT_CLOCKS_WORK)/test
test_shift_clocks:
	rm -rf $(SHIFT_CLOCKS_TEST) && mkdir -p $(SHIFT_CLOCKS_TEST)
	$(CLOCKS_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/bad_register_clocks.py RUN_LOG_NAME_STEM=shift_clocks_bad_odb \
	  CLOCKS_ODB=$(abspath $(ODB)) BAD_ODB=$(SHIFT_CLOCKS_TEST)/bad.odb
	for mode in $(SHIFT_CLOCKS_MODES); do \
	  ! $(SHIFT_CLOCKS_SESSION) RUN_LOG_NAME_STEM=shift_clocks_bad_$$mode CLOCKS_ODB=$(SHIFT_CLOCKS_TEST)/bad.odb \
	    CLOCKS_MODE=$$mode CLOCKS_CORNER=$(SHIFT_CLOCKS_CORNER) > $(SHIFT_CLOCKS_TEST)/bad_$$mode.log || exit 1; \
	  grep "^FAIL [0-9]* of [0-9]* register clock pins get no clock edge in $$mode " $(SHIFT_CLOCKS_TEST)/bad_$$mode.log || exit 1; \
	done
	! $(SHIFT_CLOCKS_SESSION) RUN_LOG_NAME_STEM=shift_clocks_missing CLOCKS_ODB=$(SHIFT_CLOCKS_TEST)/missing.odb \
	  CLOCKS_MODE=func CLOCKS_CORNER=$(SHIFT_CLOCKS_CORNER) > $(SHIFT_CLOCKS_TEST)/missing.log
	grep '^FAIL no database $(SHIFT_CLOCKS_TEST)/missing.odb$$' $(SHIFT_CLOCKS_TEST)/missing.log
	@echo "test_shift_clocks: the check rejected every bad input"

# the core_clk skew by branch of a routed database (ODB=, with its 6_final.spef):
# latency and paths at slow and fast, the clock cells' power at typical
SKEW_NAME ?= $(notdir $(patsubst %/,%,$(dir $(abspath $(ODB)))))
SKEW_DIR = $(FLOW_WORK)/skew_spread/$(SKEW_NAME)
SKEW_CORNERS = slow fast typical

.PHONY: skew_spread
skew_spread:
	rm -rf $(SKEW_DIR) && mkdir -p $(SKEW_DIR)
	for corner in $(SKEW_CORNERS); do \
	  $(CLOCKS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skew_spread.tcl RUN_LOG_NAME_STEM=skew_spread_$(SKEW_NAME)_$$corner \
	    SKEW_ODB=$(abspath $(ODB)) SKEW_SPEF=$(abspath $(dir $(ODB)))/6_final.spef SKEW_CORNER=$$corner SKEW_DIR=$(SKEW_DIR) \
	    > $(SKEW_DIR)/$$corner.log || exit 1; \
	  grep -v '^\[WARNING STA-1212\]' $(SKEW_DIR)/$$corner.log > $(SKEW_DIR)/$$corner.txt; \
	done
	cat $(SKEW_DIR)/slow.txt $(SKEW_DIR)/fast.txt $(SKEW_DIR)/typical.txt
