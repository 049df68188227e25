# OpenROAD-flow-scripts settings of the top level, igloo_tbm

export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(TOP_ROOT)/flow/igloo_tbm

export DESIGN_NAME = igloo_tbm
export DESIGN_NICKNAME = igloo_tbm
export PLATFORM = asap7

# Design sources and views
TOP_DESIGN ?= $(TOP_ROOT)/designs/igloo_tbm.json
TOP_RTL_FILES ?= $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
export VERILOG_FILES = $(TOP_RTL_FILES)
export SDC_FILE = $(TOP_ROOT)/constraints/igloo_tbm_flow.sdc
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/igloo_tbm_func.sdc

SLICE_VIEWS ?= $(TOP_ROOT)/build/flow/tbm_slice/abstract
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE_VIEWS)/tbm_slice.lef
# The slice's sources are read with the top's, so synthesis also needs its bank macro as a black box
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The SRAM has a typical view only, so both corners read it (derated in the SDC)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(SLICE_VIEWS)/tbm_slice_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(SLICE_VIEWS)/tbm_slice_fast.lib)

# Synthesis
export CORNER = WC
# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = tbm_slice
export SYNTH_HIERARCHICAL = 1
# Only the units that synth_keep.tcl marks keep their hierarchy, and the size threshold keeps no other
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export SYNTH_HIER_SEPARATOR = /
export SYNTH_REPEATABLE_BUILD = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909

# Floorplan
# The die follows the slice's outline: four slices and three 12 um channels,
# a 28 um band on each side (the west one holds the command port, ring head,
# clock control and test pins), rounded up to 8 um, and half as tall as wide.
# With a 90.8 um slice that is 456 x 228 um, which leaves a 51.8 um south
# strip and a 40 um north strip around the 136 um slices.
SLICE_WIDTH := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(SLICE_VIEWS)/tbm_slice.lef 2>/dev/null)
TOP_WIDTH := $(shell awk -v w=$(SLICE_WIDTH) 'BEGIN { x = 4 * w + 3 * 12 + 2 * 28; print 8 * int((x + 7.999) / 8) }')
TOP_HEIGHT := $(shell awk -v w=$(TOP_WIDTH) 'BEGIN { print w / 2 }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk -v w=$(TOP_WIDTH) -v h=$(TOP_HEIGHT) 'BEGIN { print w - 1.08, h - 1.08 }')
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/after_pdn.tcl
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/common/wire_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan flops are swapped in after the floorplan and stitched after global placement. Chain k enters
# the top from u_slice3 and leaves at scan_out[k]. The reset synchronizers stay out of the chains.
export SCAN_CHAINS = 12
export SCAN_CHAIN_START = pin:u_slice3/scan_out
export SCAN_CHAIN_END = scan_out
# The chains come in from u_slice3 on the east side and leave by the west pins
export SCAN_DIRECTION = west
export SCAN_EXCLUDE = u_core_reset* u_ring_reset*
export SCAN_SYNC_FIRST_STAGES = *stage1*
# Every lockup latch of the top hangs on the free-running core clock, so scan_out lies in the top's core group.
export SCAN_LOCKUP_CLOCK = u_clock_ctrl/u_mux_core/u_mux/Y

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/after_global_place.tcl
# The detailed placement optimizer moves a few cells across the distributor output regions
export ENABLE_DPO = 0
