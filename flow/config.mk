export DESIGN_NAME = refiner
export DESIGN_NICKNAME = refiner
export PLATFORM = asap7

export REFINER_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/..)
export REFINER_FLOW = $(REFINER_ROOT)/flow
export REFINER_SDC = $(REFINER_ROOT)/constraints/refiner_func.sdc
export REFINER_FLOW_SDC = $(REFINER_ROOT)/constraints/refiner_flow.sdc
export REFINER_SHIFT_SDC = $(REFINER_ROOT)/constraints/refiner_shift.sdc

# sources
export VERILOG_FILES = $(sort $(wildcard $(REFINER_ROOT)/rtl/*.v))
export SDC_FILE = $(REFINER_FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang
export LUMA_BINS ?= 6
export VERILOG_TOP_PARAMS = LUMA_BINS $(LUMA_BINS)

# macros
MACROS = fakeram_256x128 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# libraries: LVT first for flops and clock buffers, SLVT for repair, RVT for the port drivers and later recovery
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the stock adder map and ABC's generic pass gave slow datapaths on this kit at this size
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909

# floorplan: outline from the synthesized area
export REFINER_UTILIZATION = 53
export PRE_FLOORPLAN_TCL = $(REFINER_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(REFINER_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(REFINER_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(REFINER_FLOW)/macros.tcl
export TAPCELL_TCL = $(REFINER_FLOW)/taps.tcl
export PDN_TCL = $(REFINER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(REFINER_FLOW)/check_supplies.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# repair
# Repair judges slew from estimated wires, and extraction put a few high-fanout
# placement buffers 22% over the limit (run 006), so repair keeps a fifth in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(REFINER_FLOW)/check_place.tcl
export POST_DETAIL_PLACE_TCL = $(REFINER_FLOW)/report_place.tcl

# clock tree
export PRE_CTS_TCL = $(REFINER_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REFINER_FLOW)/post_cts.tcl

# routing and final
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# the kit has no antenna rules or diode cell, and each antenna pass after routing took 20 minutes on one thread
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FINAL_REPORT_TCL = $(REFINER_FLOW)/layer_rc.tcl
