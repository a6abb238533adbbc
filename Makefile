FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
LUMA_BINS ?= 6

# speed grade: 1100 (core_clk 909 ps, release 1.0) or 1200 (833 ps)
GRADE ?= 1100
ifeq ($(GRADE),1100)
GRADE_NAME = refiner
GRADE_SUFFIX =
else ifeq ($(GRADE),1200)
GRADE_NAME = refiner_1200
GRADE_SUFFIX = _1200
else
$(error GRADE is 1100 or 1200, not $(GRADE))
endif
FLOW_CONFIG = $(CURDIR)/flow/config$(GRADE_SUFFIX).mk

FLOW_WORK ?= $(CURDIR)/build/flow$(GRADE_SUFFIX)
RESULTS = $(FLOW_WORK)/results/asap7/refiner/base
LOGS = $(FLOW_WORK)/logs/asap7/refiner/base

# the platform overwrites DONT_USE_CELLS unless it comes from the command line.
# DFFHQx4 has no scan twin, so synthesis must not map to it.
# RVT stays for the port drivers and leakage recovery, and SLVT is kept out of synthesis for repair.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS_SETTINGS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) LUMA_BINS=$(LUMA_BINS)
ORFS = $(ORFS_SETTINGS) DONT_USE_CELLS='$(DONT_USE)'

SIGNOFF_CONFIG = signoff/$(GRADE_NAME).toml
RECOVERED_CONFIG = signoff/$(GRADE_NAME)_recovered.toml
CI_WORK = $(CURDIR)/build/ci

include model/model.mk

# the README's test command: each step runs, and the last line counts them
.PHONY: ci
# The 1.2 GHz grade's synthesis and the unity gain ECO's bench run beside the first steps.
CI_SYNTH_1200 = $(CI_WORK)/synth_1200
CI_UNITY_GAIN = $(CI_WORK)/unity_gain
ci:
	@rm -rf $(CI_WORK) && mkdir -p $(CI_WORK)
	@( $(MAKE) --no-print-directory GRADE=1200 synth > $(CI_SYNTH_1200).log 2>&1; echo $$? > $(CI_SYNTH_1200).status ) &
	@( $(MAKE) --no-print-directory eco_model_test > $(CI_UNITY_GAIN).log 2>&1 && \
	   signoff run signoff/refiner_unity_gain.toml --only lock,design,bench --out $(CI_UNITY_GAIN) >> $(CI_UNITY_GAIN).log 2>&1; \
	   echo $$? > $(CI_UNITY_GAIN).status ) &
	@tests/ci_steps.sh $(CI_WORK) \
	  "model unit tests=$(MAKE) --no-print-directory model-test" \
	  "bench vectors reproduce=$(MAKE) --no-print-directory cases_unchanged" \
	  "sign-off lock, design, bench, coverage, mutants=signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_WORK)/function" \
	  "flow through placement with its checks=$(MAKE) --no-print-directory place" \
	  "floorplan check rejects a bad input=$(MAKE) --no-print-directory test_check_floorplan" \
	  "sign-off early on the placed database=signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(CI_WORK)/early" \
	  "1.2 GHz grade synthesized=tests/wait_for.sh $(CI_SYNTH_1200).status $(CI_SYNTH_1200).log 1800" \
	  "1.2 GHz grade sign-off early on its netlist=signoff run signoff/refiner_1200.toml --early $(CURDIR)/build/flow_1200/results/asap7/refiner/base/1_2_yosys.v --out $(CI_WORK)/early_1200" \
	  "unity gain ECO: patched model tests, sign-off lock, design and bench=tests/wait_for.sh $(CI_UNITY_GAIN).status $(CI_UNITY_GAIN).log 1800"

.PHONY: synth floorplan place cts route final check_floorplan test_check_floorplan start_utilization test_start_utilization
.PHONY: vt_shares test_vt_shares picture picture_routed power_sources clean_flow

# A source edited during a run leaves the stages before this one to be redone, and
# ORFS would then redo them with this stage's settings, so the run stops instead.
STAGES_KEPT = $(STAGES) fresh $(FLOW_WORK)
STAGES = GRADE=$(GRADE) LUMA_BINS=$(LUMA_BINS) DONT_USE='$(DONT_USE)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' flow/stages.sh

synth:
	$(STAGES) prepare $(FLOW_WORK)
	$(ORFS_SETTINGS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	$(STAGES) save $(FLOW_WORK) 1

floorplan: synth
	$(STAGES) prepare $(FLOW_WORK)
	$(STAGES_KEPT) 1
	$(ORFS) floorplan
	$(STAGES) save $(FLOW_WORK) 2

place: floorplan
	$(STAGES) prepare $(FLOW_WORK)
	$(STAGES_KEPT) 2
	$(ORFS) place
	$(MAKE) check_floorplan
	$(STAGES) save $(FLOW_WORK) 3

check_floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_floorplan.py RUN_LOG_NAME_STEM=3_check_floorplan

# the check must reject a rotated macro and a pin on the wrong edge
test_check_floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/bad_floorplan.py RUN_LOG_NAME_STEM=3_bad_floorplan BAD_ODB=$(FLOW_WORK)/tests/bad_place.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_floorplan.py RUN_LOG_NAME_STEM=3_check_bad_floorplan PLACED_ODB=$(FLOW_WORK)/tests/bad_place.odb

# outline and starting utilization, before repair adds cells
# The 1.2 GHz grade keeps the 1.1 GHz grade's die, and its netlist may fill it to 55%.
start_utilization test_start_utilization: ODB = $(RESULTS)/2_floorplan.odb
ifeq ($(GRADE),1200)
START_UTILIZATION = START_UTILIZATION_LOW=53 START_UTILIZATION_HIGH=55 PINNED_DIE='136.08 272.16'
endif
start_utilization:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_start_utilization.py RUN_LOG_NAME_STEM=2_start_utilization FLOORPLAN_ODB=$(abspath $(ODB)) $(START_UTILIZATION)

# the check must reject a die and core widened by a tenth, on both utilization and outline
test_start_utilization:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/bad_start_utilization.py RUN_LOG_NAME_STEM=2_bad_start_utilization FLOORPLAN_ODB=$(abspath $(ODB)) BAD_ODB=$(FLOW_WORK)/tests/bad_floorplan.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_start_utilization.py RUN_LOG_NAME_STEM=2_check_bad_start_utilization FLOORPLAN_ODB=$(FLOW_WORK)/tests/bad_floorplan.odb $(START_UTILIZATION)
	grep '^FAIL starting utilization' $(LOGS)/2_check_bad_start_utilization.log
	grep '^FAIL die height over width' $(LOGS)/2_check_bad_start_utilization.log
	$(if $(filter 1200,$(GRADE)),grep '^FAIL die is .* not the pinned' $(LOGS)/2_check_bad_start_utilization.log)

picture:
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PNG=$(CURDIR)/doc/images/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl

# the routed block with its clock tree
ROUTED_ODB ?= $(RESULTS)/6_final.odb
picture_routed:
	PICTURE_ODB=$(ROUTED_ODB) PICTURE_PNG=$(CURDIR)/doc/images/routed.png PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl

# bump points for the drop analysis, written into the sign-off configuration
power_sources:
	SOURCES_ODB=$(RESULTS)/3_place.odb SOURCES_TOML=$(CURDIR)/signoff/refiner.power.toml \
	  openroad -exit -no_init flow/power_sources.tcl

cts: place
	$(STAGES) prepare $(FLOW_WORK)
	$(STAGES_KEPT) 3
	$(ORFS) cts
	$(STAGES) save $(FLOW_WORK) 4

route: cts
	$(STAGES) prepare $(FLOW_WORK)
	$(STAGES_KEPT) 4
	$(ORFS) route
	$(STAGES) save $(FLOW_WORK) 5

# the stock finish always merges the GDS again, which a sign-off reading it must not meet
final: route
	if ! $(STAGES) fresh $(FLOW_WORK) 6; then \
	  $(STAGES) prepare $(FLOW_WORK) && $(ORFS) finish && $(STAGES) save $(FLOW_WORK) 6; \
	fi

# Vt mix; give MIN_RVT=30 on a database after leakage recovery
MIN_RVT ?=
vt_shares test_vt_shares: ODB = $(RESULTS)/6_final.odb
vt_shares:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_vt_shares.py RUN_LOG_NAME_STEM=6_vt_shares VT_ODB=$(abspath $(ODB)) MIN_RVT=$(MIN_RVT)

# the check must reject SLVT at 40% and, with MIN_RVT, RVT at none
test_vt_shares:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/bad_vt_shares.py RUN_LOG_NAME_STEM=6_bad_vt_shares VT_ODB=$(abspath $(ODB)) BAD_ODB=$(FLOW_WORK)/tests/bad_vt.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_vt_shares.py RUN_LOG_NAME_STEM=6_check_bad_vt_shares VT_ODB=$(FLOW_WORK)/tests/bad_vt.odb VT_REPORT=$(FLOW_WORK)/tests/bad_vt_shares.json MIN_RVT=30
	grep '^FAIL SLVT' $(LOGS)/6_check_bad_vt_shares.log
	grep '^FAIL RVT' $(LOGS)/6_check_bad_vt_shares.log

# one flow target by name, such as orfs-do-3_3_place_gp, to restart from a saved stage
orfs-%:
	$(ORFS) $*

clean_flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(FLOW_WORK)/tests

# gate-level checks on the routed database, or on another one given as ODB=
ODB ?= $(RESULTS)/6_final.odb
GATE_WORK ?= $(CURDIR)/build/gate$(GRADE_SUFFIX)
GATE_PYTHON = FLOW_HOME=$(FLOW_HOME) python3

.PHONY: scan_flush four_state test_scan_flush test_four_state

scan_flush:
	$(GATE_PYTHON) tests/scan_flush.py --odb $(ODB) --work $(GATE_WORK)/scan_flush

four_state:
	$(GATE_PYTHON) tests/four_state.py --odb $(ODB) --work $(GATE_WORK)/four_state

# each check must find the fault put into a copy of the netlist, which is
# exit status 1, since 2 means the check could not run
test_scan_flush:
	$(GATE_PYTHON) tests/bad_netlist.py --odb $(ODB) --fault scan_link_swap --work $(GATE_WORK)/bad_scan_link --output $(GATE_WORK)/bad_scan_link/bad.v
	$(GATE_PYTHON) tests/scan_flush.py --netlist $(GATE_WORK)/bad_scan_link/bad.v --work $(GATE_WORK)/bad_scan_link/run; test $$? -eq 1
	$(GATE_PYTHON) tests/bad_netlist.py --odb $(ODB) --fault scan_enable_low --work $(GATE_WORK)/bad_scan_enable --output $(GATE_WORK)/bad_scan_enable/bad.v
	$(GATE_PYTHON) tests/scan_flush.py --netlist $(GATE_WORK)/bad_scan_enable/bad.v --work $(GATE_WORK)/bad_scan_enable/run; test $$? -eq 1

test_four_state:
	$(GATE_PYTHON) tests/bad_netlist.py --odb $(ODB) --fault hold_output --work $(GATE_WORK)/bad_hold --output $(GATE_WORK)/bad_hold/bad.v
	$(GATE_PYTHON) tests/four_state.py --netlist $(GATE_WORK)/bad_hold/bad.v --work $(GATE_WORK)/bad_hold/run; test $$? -eq 1

# ECO on the routed block: scan enable tree, chain head and reset delays, as the variant eco
ECO_WORK = $(FLOW_WORK)/results/asap7/refiner/eco
# free sites beside each ECO cell; the 1.1 GHz grade's ECO stays as released
ECO_PADDING = $(if $(filter 1200,$(GRADE)),1,0)
ECO_PIN_ACCESS = $(if $(filter 1200,$(GRADE)),1,0)
ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/refiner/eco

.PHONY: eco
eco: final
	rm -rf $(ECO_WORK) $(ECO_OBJECTS) && mkdir -p $(ECO_WORK) $(ECO_OBJECTS)
	cp -a $(FLOW_WORK)/objects/asap7/refiner/base/. $(ECO_OBJECTS)/
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_WORK)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco ECO_PADDING=$(ECO_PADDING) ECO_PIN_ACCESS=$(ECO_PIN_ACCESS)
	cp $(ECO_WORK)/5_route_eco.odb $(ECO_WORK)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds

# the whole block from the committed files to GDS, its sign-off and the project's own checks, then
# the leakage recovery from the signed-off block, its sign-off and views, and the unity gain ECO on
# the recovered block, its sign-off, checks and the hand-off views
SIGNOFF_WORK = $(CURDIR)/build/signoff_steps$(GRADE_SUFFIX)

.PHONY: signoff
signoff: eco
	@rm -rf $(SIGNOFF_WORK) && mkdir -p $(SIGNOFF_WORK)
	@tests/ci_steps.sh $(SIGNOFF_WORK) \
	  "sign-off, every check in both modes at every corner=signoff run $(SIGNOFF_CONFIG) -D variant=eco --out $(CURDIR)/build/signoff/$(GRADE_NAME)" \
	  "floorplan and scan targets on the placed block=$(MAKE) --no-print-directory check_floorplan" \
	  "starting utilization and outline=$(MAKE) --no-print-directory start_utilization" \
	  "starting utilization check rejects a bad input=$(MAKE) --no-print-directory test_start_utilization" \
	  "Vt shares=$(MAKE) --no-print-directory vt_shares ODB=$(ECO_WORK)/6_final.odb" \
	  "Vt share check rejects a bad input=$(MAKE) --no-print-directory test_vt_shares ODB=$(ECO_WORK)/6_final.odb" \
	  "scan flush through every chain=$(MAKE) --no-print-directory scan_flush ODB=$(ECO_WORK)/6_final.odb" \
	  "scan flush rejects a bad input=$(MAKE) --no-print-directory test_scan_flush ODB=$(ECO_WORK)/6_final.odb" \
	  "four-state simulation after reset=$(MAKE) --no-print-directory four_state ODB=$(ECO_WORK)/6_final.odb" \
	  "four-state simulation rejects a bad input=$(MAKE) --no-print-directory test_four_state ODB=$(ECO_WORK)/6_final.odb" \
	  "clock tree insertion delay and skew=$(MAKE) --no-print-directory clock_tree ODB=$(ECO_WORK)/6_final.odb" \
	  "clock tree measurement rejects a bad input=$(MAKE) --no-print-directory test_clock_tree ODB=$(ECO_WORK)/6_final.odb" \
	  "a clock edge at every register in both modes=$(MAKE) --no-print-directory shift_clocks ODB=$(ECO_WORK)/6_final.odb" \
	  "register clock check rejects a bad input=$(MAKE) --no-print-directory test_shift_clocks ODB=$(ECO_WORK)/6_final.odb" \
	  "leakage recovery on the closed block=$(MAKE) --no-print-directory recover" \
	  "sign-off of the recovered block, with its frozen and leakage checks=signoff run $(RECOVERED_CONFIG) --out $(CURDIR)/build/signoff/$(GRADE_NAME)_recovered" \
	  "Vt shares after recovery=$(MAKE) --no-print-directory vt_shares ODB=$(RECOVER_WORK)/6_final.odb MIN_RVT=30" \
	  "scan flush through every chain after recovery=$(MAKE) --no-print-directory scan_flush ODB=$(RECOVER_WORK)/6_final.odb GATE_WORK=$(CURDIR)/build/gate$(GRADE_SUFFIX)_recovered" \
	  "four-state simulation after recovery=$(MAKE) --no-print-directory four_state ODB=$(RECOVER_WORK)/6_final.odb GATE_WORK=$(CURDIR)/build/gate$(GRADE_SUFFIX)_recovered" \
	  "clock tree insertion delay and skew after recovery=$(MAKE) --no-print-directory clock_tree ODB=$(RECOVER_WORK)/6_final.odb" \
	  "a clock edge at every register in both modes after recovery=$(MAKE) --no-print-directory shift_clocks ODB=$(RECOVER_WORK)/6_final.odb" \
	  "Vt report of the closed and the recovered block=$(MAKE) --no-print-directory vt_report VT_BEFORE_RUN=closed VT_AFTER_RUN=recovered VT_REPORT_OUTPUT=$(FLOW_WORK)/vt-report.rst" \
	  "hand-off views from the recovered block, read back=$(MAKE) --no-print-directory views VT_REPORT=$(FLOW_WORK)/vt-report.rst" \
	  "unity gain ECO on the recovered block=$(MAKE) --no-print-directory unity_gain" \
	  "sign-off of the ECO'd block, with its frozen and leakage checks=$(MAKE) --no-print-directory eco_cases && signoff run signoff/$(GRADE_NAME)_unity_gain.toml --out $(UNITY_SIGNOFF)" \
	  "Vt shares after the ECO=$(MAKE) --no-print-directory vt_shares ODB=$(UNITY_WORK)/6_final.odb MIN_RVT=30" \
	  "scan flush through every chain after the ECO=$(MAKE) --no-print-directory scan_flush ODB=$(UNITY_WORK)/6_final.odb GATE_WORK=$(CURDIR)/build/gate$(GRADE_SUFFIX)_unity_gain" \
	  "four-state simulation after the ECO=$(MAKE) --no-print-directory four_state ODB=$(UNITY_WORK)/6_final.odb GATE_WORK=$(CURDIR)/build/gate$(GRADE_SUFFIX)_unity_gain" \
	  "clock tree insertion delay and skew after the ECO=$(MAKE) --no-print-directory clock_tree ODB=$(UNITY_WORK)/6_final.odb" \
	  "a clock edge at every register in both modes after the ECO=$(MAKE) --no-print-directory shift_clocks ODB=$(UNITY_WORK)/6_final.odb" \
	  "Vt report of the recovered and the ECO'd block=$(MAKE) --no-print-directory unity_gain_vt_report VT_BEFORE_RUN=recovered VT_AFTER_RUN=unity_gain UNITY_VT_REPORT=$(FLOW_WORK)/vt-report-unity-gain.rst" \
	  "hand-off views from the ECO'd block, read back=$(MAKE) --no-print-directory views VIEWS_FROM=unity_gain VIEWS_DIR=$(FLOW_WORK)/views_unity_gain VT_REPORT=$(FLOW_WORK)/vt-report-unity-gain.rst"

# leakage recovery on the signed-off database, and the hand-off views
-include flow/recover.mk
-include flow/views.mk
-include flow/clock_tree.mk
-include flow/clocks.mk
include eco/eco.mk
include eco/unity_gain.mk
