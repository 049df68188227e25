# tbm_slice in OpenROAD-flow-scripts

export TBM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TBM_FLOW := $(TBM_ROOT)/flow

export DESIGN_NAME = tbm_slice
export PLATFORM = asap7

# sources, in the order of the design description
export VERILOG_FILES = $(addprefix $(TBM_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(TBM_ROOT)/designs/tbm_slice.json))
export SDC_FILE = $(TBM_ROOT)/constraints/tbm_slice_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# bank macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners: synthesis at SS, repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(TBM_FLOW)/common/wire_rc.tcl

# synthesis
# LVT comes first, so flops and clock buffers are LVT. The stock adder map
# (FAx1, HAxp5) and ABC's fast pass are too slow for 909 ps at SS.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# floorplan
# The flow's metric reports take half a minute a stage, and the placed
# timing report replaces them.
export SKIP_REPORT_METRICS = 1
export CORE_TARGET_UTILIZATION = 48
export CORE_ASPECT_RATIO = 1.5
export PRE_FLOORPLAN_TCL = $(TBM_FLOW)/tbm_slice/outline.tcl
# The footprint hook runs once the rows and tracks exist. Pins placed there
# are fixed, so the placement stage's pin placer leaves them where they are.
export FOOTPRINT_TCL = $(TBM_FLOW)/tbm_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(TBM_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TBM_FLOW)/tbm_slice/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TBM_FLOW)/tbm_slice/pdn.tcl
# Trims the bank grid vias' M4 pads to an odd multiple of the minimum width
export POST_PDN_TCL = $(TBM_FLOW)/tbm_slice/after_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan: swapped after the floorplan, stitched after global placement
export SCAN_CHAINS = 12
export SCAN_CHAIN_START = port:scan_in
export SCAN_CHAIN_END = scan_out
export SCAN_SYNC_FIRST_STAGES = *stage1*

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TBM_FLOW)/tbm_slice/after_global_place.tcl

# clock tree
# Our hooks take the banks off the tree and give them their own leaves, read
# the constraints again against the built tree and repair timing, so the
# flow's own repair after the tree is skipped.
export PRE_CTS_TCL = $(TBM_FLOW)/tbm_slice/before_cts.tcl
export POST_CTS_TCL = $(TBM_FLOW)/tbm_slice/after_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TBM_FLOW_SDC = $(TBM_ROOT)/constraints/tbm_slice_flow.sdc
# Hold inside the slice reads a few ps worse in flat timing at the top than
# alone, so repair leaves that much to spare. With the leaf buffers centred
# on their registers, margins of 10 and 20 ps left setup -0.5 ps and hold
# -3.2 ps after routing (run slice_route4, second trial), so repair keeps
# 15 and 25.
export HOLD_SLACK_MARGIN = 15
export TBM_SETUP_MARGIN = 25

# routing
# Repair on global-route parasitics runs in our hook, so that hold repair
# can use the delay cells there too.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TBM_FLOW)/tbm_slice/after_global_route.tcl
# Slew and capacitance margin of that repair, in percent. At 20 the write
# crossbar's selects came out of extraction at 0.343 ns, 7% over the limit.
export TBM_SLEW_MARGIN = 30

# eco
# Sizing on the extracted routed slice (eco.tcl). The clock slew bound is at
# SS, where slews are larger than at sign-off's TT corner.
export TBM_ECO_CLOCK_SLEW = 60
export TBM_ECO_SLEW_MARGIN = 10
export TBM_ECO_SETUP_MARGIN = 5
export TBM_ECO_REROUTE = all
