# OpenROAD-flow-scripts settings of igloo_tbm from the clock tree on. The earlier stages read
# config.mk alone, so that these settings leave the placed database standing.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The flow's metric reports time paths from every input, and those through the clock muxes'
# select do not finish.
export SKIP_REPORT_METRICS = 1

# Clock tree
# Our hooks take the staging SRAMs off the tree and give them leaves of the register tree, read the
# constraints again against the built tree and repair timing, so the flow's own repair is skipped.
export PRE_CTS_TCL = $(TOP_FLOW)/before_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/after_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Smaller leaf clusters than the default cut the latency spread of the top's registers a little and
# its hold misses by a quarter (trial trees at 10/25, 16/40 and 30/60 sinks and um).
# The tree builder delayed the register tree behind about ten buffers (some 230 ps at SS) to meet
# the insertion delay of its macro sinks, and our own balance and the slices' chains then padded
# the rest to match: the registers came out at 936 ps at SS on the global routes of run top_wenable,
# and 5% of derate on each side of that costs the port paths about 95 ps. With -no_insertion_delay
# the tree builder leaves that to our balance (balance_clock.tcl) and chains (slice_chains.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
  -no_insertion_delay
export TOP_FLOW_SDC = $(TOP_ROOT)/constraints/igloo_tbm_flow.sdc
export TOP_SETUP_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
# Setup slack, in ps, that the hold chains after global routing leave each end point (hold_fix.tcl)
export TOP_HOLD_FIX_SETUP_MARGIN = 10
# Slew and load margin of the repairs after the tree and global routing, in percent, as the slice's
export TOP_SLEW_MARGIN = 30
# Hold repair in shift (shift_hold.tcl) keeps more in hand than in func, since its misses grew from
# the tree to extraction.
export TOP_SHIFT_SDC = $(TOP_ROOT)/constraints/igloo_tbm_shift.sdc
export TOP_SHIFT_HOLD_MARGIN = 20
# Buffers between the last tap of the shift delay line and the top's two muxes (BUFx2). Eight were
# meant to add about 88 ps to the 258.6 ps left at FF after routing (run top_ingress), but the gap
# from u_slice3 to the top came out at 271.2 ps on the routed top of run top_shifthold (375.9 ps on
# the tree's estimates: the whole top window moved 127 to 143 ps earlier with extraction). On that
# extraction the eight buffers take 89 ps at FF (early rising arrival), so sixteen more add about
# 180 ps.
export TOP_SHIFT_TRIM_BUFFERS = 24

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/before_grt.tcl

# Routing and layout
# The staging SRAMs have no layout. The slice's GDS comes from its own build when there is one.
export GDS_ALLOW_EMPTY = fake.*
SLICE_GDS ?= $(TOP_ROOT)/build/flow/tbm_slice/results/asap7/tbm_slice/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))

# Repair on global-route parasitics runs in our hook, so that hold repair can use the delay cells
# there too, and the flow's own is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/after_global_route.tcl
