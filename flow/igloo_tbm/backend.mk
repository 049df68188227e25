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
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 10 -sink_clustering_max_diameter 25
export TOP_FLOW_SDC = $(TOP_ROOT)/constraints/igloo_tbm_flow.sdc
export TOP_SETUP_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/before_grt.tcl

# Routing and layout
# The staging SRAMs have no layout. The slice's GDS comes from its own build when there is one.
export GDS_ALLOW_EMPTY = fake.*
SLICE_GDS ?= $(TOP_ROOT)/build/flow/tbm_slice/results/asap7/tbm_slice/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))

# The flow's repair after global routing is skipped for now to keep a routing run short. Timing at
# global route is judged from its parasitics instead.
export SKIP_INCREMENTAL_REPAIR = 1
