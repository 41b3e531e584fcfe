# DESIGN
export DESIGN_NAME     = mta
export DESIGN_NICKNAME = mta
export PLATFORM        = asap7

export SDC_FILE            ?= constraints/mta_func.sdc
export SYNTH_NETLIST_FILES ?= build/mta/synth/mta.v
# The flow unsets SDC_FILE after the floorplan; the steps from the clock tree on read the
# functional constraints again under this name, and the shift mode's beside them.
export CONSTRAINTS_FILE       := $(SDC_FILE)
export SHIFT_CONSTRAINTS_FILE ?= constraints/mta_shift.sdc

# LIBRARIES
# LVT comes first, so flops, taps, fillers and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

PLATFORM_FOLDER = $(FLOW_HOME)/platforms/asap7
MACROS          = fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64
MACRO_LIBS      = $(foreach macro,$(MACROS),$(PLATFORM_FOLDER)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_FOLDER)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline follows the synthesized netlist at 66% utilization; see flow/outline.tcl.
export CORE_TARGET_UTILIZATION = 0.66
export CORE_ASPECT             = 1.4
export CORE_MARGIN_UM          = 2.16
export PRE_FLOORPLAN_TCL       = flow/outline.tcl
export FOOTPRINT_TCL           = flow/pins.tcl
export MACRO_PLACEMENT_TCL     = flow/floorplan.tcl
export TAPCELL_TCL             = flow/taps.tcl
export PDN_TCL                 = flow/pdn.tcl
export POST_PDN_TCL            = flow/scan_swap.tcl
export REMOVE_ABC_BUFFERS      = 0

# ROUTING LAYERS
# M8 and M9 carry power only. Pins stand on M4 and M5, as flow/pins.tcl places them.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PLACE_DENSITY                   = 0.70
export GPL_TIMING_DRIVEN               = 1
export GPL_ROUTABILITY_DRIVEN          = 1
export POST_GLOBAL_PLACE_TCL           = flow/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/report_timing.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export DONT_BUFFER_PORTS               = 0

# CLOCK TREE AND REPAIR
# flow/clock_tree.tcl centres the test multiplexers and takes the SRAM clock pins off the network;
# flow/cts_repair.tcl hangs them on the register tree, reads both modes' constraints again
# (flow/modes.tcl) and repairs.
export PRE_CTS_TCL            = flow/clock_tree.tcl
export POST_CTS_TCL           = flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# GLOBAL ROUTING
# flow/global_route.tcl reads both modes for the repair after global routing, as after the tree,
# and sets the share of each layer that global routing leaves to the detailed router.
export PRE_GLOBAL_ROUTE_TCL         = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = flow/route_timing.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTING AND FILL
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = flow/supply_rc.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl

# RUN
export NUM_CORES           = 6
export OR_SEED             = 7
export SKIP_REPORT_METRICS = 1
