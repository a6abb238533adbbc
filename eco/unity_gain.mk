# the unity gain ECO on the recovered block, as the flow variant unity_gain
UNITY_WORK = $(FLOW_WORK)/results/asap7/refiner/unity_gain
UNITY_LOGS = $(FLOW_WORK)/logs/asap7/refiner/unity_gain
UNITY_ORFS = $(ORFS_SETTINGS) FLOW_VARIANT=unity_gain
UNITY_SRC = $(FLOW_WORK)/unity_gain_src

# the patched RTL with the frozen synthesis settings
.PHONY: unity_gain_synth
unity_gain_synth:
	rm -rf $(UNITY_WORK) $(UNITY_LOGS) $(FLOW_WORK)/objects/asap7/refiner/unity_gain
	$(call eco_copy,$(UNITY_SRC))
	$(UNITY_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' VERILOG_FILES="$$(echo $(UNITY_SRC)/rtl/*.v)" synth

# the new cones against the frozen netlist, on the recovered block's nets
UNITY_START = $(FLOW_WORK)/results/asap7/refiner/recovered/6_final.odb
UNITY_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: unity_gain_cones unity_gain_edit
unity_gain_cones:
	openroad -python -no_splash -exit eco/database_nets.py $(UNITY_START) $(UNITY_WORK)/recovered_nets.txt
	python3 eco/cones.py --before $(RESULTS)/1_2_yosys.v --after $(UNITY_WORK)/1_2_yosys.v \
	  --liberty $(UNITY_LIBERTY) --database-nets $(UNITY_WORK)/recovered_nets.txt --output $(UNITY_WORK)/unity_gain_patch.json

unity_gain_edit:
	$(UNITY_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/unity_gain_edit.tcl RUN_LOG_NAME_STEM=7_1_unity_gain_edit \
	  UNITY_START=$(UNITY_START) UNITY_PATCH=$(UNITY_WORK)/unity_gain_patch.json UNITY_WORK=$(UNITY_WORK)

# the ECO's own route: the changed nets and those crossing a new cell, every other wire held
.PHONY: unity_gain_route
UNITY_ROUTE_STEPS ?= open route merge
unity_gain_route:
	$(foreach step,$(UNITY_ROUTE_STEPS),$(UNITY_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/unity_gain_route.py RUN_LOG_NAME_STEM=7_2_unity_gain_$(step) \
	  UNITY_WORK=$(UNITY_WORK) UNITY_ROUTE_STEP=$(step) &&) true

# timing of the recovered block before the ECO, and of the ECO'd block, one
# mode and corner a session as the recovery does; the recovery's swap rule
# applies to the new cells
UNITY_BASELINE = $(UNITY_WORK)/baseline
UNITY_TIMING = $(UNITY_WORK)/timing
unity_run = $(UNITY_ORFS) run RECOVER_WORK=$(1) RECOVER_MARGIN=$(RECOVER_MARGIN) UNITY_WORK=$(UNITY_WORK)
unity_checks = $(foreach mode,func shift,$(foreach corner,slow fast,\
  $(call unity_run,$(1)) RUN_SCRIPT=$(CURDIR)/flow/recover_check.tcl RUN_LOG_NAME_STEM=$(3)_$(mode)_$(corner) \
    RECOVER_ACTION=$(2) RECOVER_MODE=$(mode) RECOVER_CORNER=$(corner) &&)) true

.PHONY: unity_gain_baseline unity_gain_timing
unity_gain_baseline:
	rm -rf $(UNITY_BASELINE) && mkdir -p $(UNITY_BASELINE)
	cp $(UNITY_START) $(UNITY_BASELINE)/recover.odb
	$(call unity_run,$(UNITY_BASELINE)) RUN_SCRIPT=$(CURDIR)/flow/recover_extract.tcl RUN_LOG_NAME_STEM=7_3_baseline_extract
	$(call unity_checks,$(UNITY_BASELINE),baseline,7_3_baseline)

unity_gain_timing:
	rm -rf $(UNITY_TIMING) && mkdir -p $(UNITY_TIMING)
	cp $(UNITY_WORK)/unity_gain_routed.odb $(UNITY_TIMING)/recover.odb
	cp $(UNITY_BASELINE)/recover_baseline_*.tsv $(UNITY_TIMING)/
	$(call unity_run,$(UNITY_TIMING)) RUN_SCRIPT=$(CURDIR)/flow/recover_extract.tcl RUN_LOG_NAME_STEM=7_4_extract
	$(call unity_run,$(UNITY_TIMING)) RUN_SCRIPT=$(CURDIR)/eco/unity_gain_hold.tcl RUN_LOG_NAME_STEM=7_5_hold UNITY_HOLD=1
	$(call unity_run,$(UNITY_TIMING)) RUN_SCRIPT=$(CURDIR)/flow/recover.tcl RUN_LOG_NAME_STEM=7_5_swap RECOVER_MODE=func RECOVER_CORNER=slow
	$(call unity_run,$(UNITY_TIMING)) RUN_SCRIPT=$(CURDIR)/eco/unity_gain_hold.tcl RUN_LOG_NAME_STEM=7_5_release UNITY_HOLD=0
	$(call unity_checks,$(UNITY_TIMING),repair,7_6_repair)
	$(call unity_checks,$(UNITY_TIMING),verify,7_9_verify)

# the stock final report and GDS of the ECO'd block, from the timed database
.PHONY: unity_gain_finish
unity_gain_finish:
	cp $(UNITY_TIMING)/recover.odb $(UNITY_WORK)/6_1_fill.odb
	cp $(RECOVER_WORK)/6_final.sdc $(UNITY_WORK)/6_1_fill.sdc
	cp $(RECOVER_WORK)/6_final.sdc $(UNITY_WORK)/6_final.sdc
	$(UNITY_ORFS) do-6_report
	$(UNITY_ORFS) do-gds

# the whole ECO on the recovered block
.PHONY: unity_gain
unity_gain: unity_gain_synth
	$(MAKE) --no-print-directory unity_gain_cones
	$(MAKE) --no-print-directory unity_gain_edit
	$(MAKE) --no-print-directory unity_gain_route
	$(MAKE) --no-print-directory unity_gain_baseline
	$(MAKE) --no-print-directory unity_gain_timing
	$(MAKE) --no-print-directory unity_gain_finish

# Vt shares and TT leakage of the recovered block and of the ECO'd block
UNITY_VT = $(UNITY_WORK)/vt_report
UNITY_SIGNOFF = $(CURDIR)/build/signoff/$(GRADE_NAME)_unity_gain
UNITY_VT_REPORT ?= runs/vt-report-unity-gain$(subst _,-,$(GRADE_SUFFIX)).rst

.PHONY: unity_gain_vt_report
unity_gain_vt_report:
	rm -rf $(UNITY_VT) && mkdir -p $(UNITY_VT)
	$(UNITY_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_vt_shares.py RUN_LOG_NAME_STEM=8_vt_before \
	  VT_ODB=$(UNITY_START) VT_REPORT=$(UNITY_VT)/before.json MIN_RVT=
	$(UNITY_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_vt_shares.py RUN_LOG_NAME_STEM=8_vt_after \
	  VT_ODB=$(UNITY_WORK)/6_final.odb VT_REPORT=$(UNITY_VT)/after.json MIN_RVT=
	python3 flow/vt_report.py --change unity_gain --before-run '$(VT_BEFORE_RUN)' --after-run '$(VT_AFTER_RUN)' \
	  --before-shares $(UNITY_VT)/before.json --after-shares $(UNITY_VT)/after.json \
	  --before-signoff $(VT_AFTER_SIGNOFF) --after-signoff $(UNITY_SIGNOFF) --output $(UNITY_VT_REPORT)
