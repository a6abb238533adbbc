# hand-off views of a routed variant, by default the one after leakage recovery
VIEWS_FROM ?= recovered
VIEWS_DIR ?= $(FLOW_WORK)/views
VIEWS_ODB ?= $(FLOW_WORK)/results/asap7/refiner/$(VIEWS_FROM)/6_final.odb
VIEWS_GDS ?= $(FLOW_WORK)/results/asap7/refiner/$(VIEWS_FROM)/6_final.gds
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VT_REPORT ?= $(firstword $(wildcard runs/vt-report$(subst _,-,$(GRADE_SUFFIX)).rst))

# the ports whose arcs the bad views of test_views_readback lose or move
VIEWS_BAD_OUTPUT = out_sof
VIEWS_BAD_INPUT = pix_valid
VIEWS_BAD_HOLD = map_data[5]

VIEWS_SETTINGS = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/refiner_$(mode).sdc)
VIEWS = $(VIEWS_DIR)/refiner.gds $(VIEWS_DIR)/refiner.lef $(VIEWS_DIR)/refiner.v $(VIEWS_SDC) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/refiner_$(corner).lib $(VIEWS_DIR)/refiner_$(corner).spef)

.PHONY: views views_vt_report views_readback views_record test_views_readback

views: views_vt_report $(VIEWS)
	$(MAKE) --no-print-directory views_readback
	@ls -l $(VIEWS) $(VIEWS_DIR)/vt_report.rst

# the report is copied afresh each time, and a stale copy never stays
views_vt_report:
	@rm -f $(VIEWS_DIR)/vt_report.rst
	@test -n "$(VT_REPORT)" || { echo "views: no Vt report in runs/vt-report$(subst _,-,$(GRADE_SUFFIX)).rst; make vt_report writes it" >&2; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(VT_REPORT) $(VIEWS_DIR)/vt_report.rst

$(VIEWS_DIR)/refiner.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/refiner.lef $(VIEWS_DIR)/refiner.v &: $(VIEWS_ODB) flow/views_abstract.tcl
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/refiner.lef $(VIEWS_DIR)/refiner.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract $(VIEWS_SETTINGS)

# each corner in a session of its own
$(VIEWS_DIR)/refiner_%.lib $(VIEWS_DIR)/refiner_%.spef $(VIEWS_DIR)/readback/block_%.json: $(VIEWS_ODB) flow/views.tcl constraints/refiner_views.sdc constraints/$(GRADE_NAME)_func.sdc
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/refiner_$*.lib $(VIEWS_DIR)/refiner_$*.spef $(VIEWS_DIR)/readback/block_$*.json
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* $(VIEWS_SETTINGS) VIEWS_CORNER=$*

$(VIEWS_SDC): $(VIEWS_DIR)/refiner_%.sdc: constraints/$(GRADE_NAME)_%.sdc $(VIEWS_DIR)/refiner_ss.spef flow/views_sdc.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* $(VIEWS_SETTINGS) VIEWS_MODE=$*

# each Liberty view timed alone against the block at its corner, every port's arcs
views_readback:
	python3 tests/compare_views.py --views $(VIEWS_DIR) --corners $(VIEWS_CORNERS) --record $(VIEWS_DIR)/readback/record.rst

# the committed record, naming the run whose database the views came from
VIEWS_RECORD ?= runs/views-readback$(subst _,-,$(GRADE_SUFFIX)).rst
views_record:
	@test -n "$(RUN)" || { echo "views_record: give the run number, as RUN=006" >&2; exit 1; }
	python3 tests/compare_views.py --views $(VIEWS_DIR) --corners $(VIEWS_CORNERS) --run $(RUN) --record $(VIEWS_RECORD)

# the comparison must reject the slow view given for the fast corner, a view without one input's
# setup arc and one output's arc, and a view with one input's hold arc moved by twice the tolerance
BAD_VIEWS = $(FLOW_WORK)/tests/bad_views
test_views_readback:
	python3 tests/bad_views.py --views $(VIEWS_DIR) --output $(BAD_VIEWS) \
	  --input-port $(VIEWS_BAD_INPUT) --output-port $(VIEWS_BAD_OUTPUT) --hold-port '$(VIEWS_BAD_HOLD)' --hold-shift 10
	python3 tests/compare_views.py --views $(BAD_VIEWS) > $(BAD_VIEWS)/compare.log; test $$? -eq 1
	grep '^FAIL [st]' $(BAD_VIEWS)/compare.log
	tail -16 $(BAD_VIEWS)/compare.log
	grep -F 'FAIL ff clock-to-output, max out_valid (core_clk): block' $(BAD_VIEWS)/compare.log
	grep -F 'FAIL tt setup $(VIEWS_BAD_INPUT) (core_clk): the view has no such arc' $(BAD_VIEWS)/compare.log
	grep -F 'FAIL tt clock-to-output, max $(VIEWS_BAD_OUTPUT) (core_clk): the view has no such arc' $(BAD_VIEWS)/compare.log
	grep -F 'FAIL ss hold $(VIEWS_BAD_HOLD) (core_clk): block' $(BAD_VIEWS)/compare.log | grep -F 'difference +10.00 ps'
	test $$(grep -c '^FAIL ss ' $(BAD_VIEWS)/compare.log) -eq 1 && test $$(grep -c '^FAIL tt ' $(BAD_VIEWS)/compare.log) -eq 2
