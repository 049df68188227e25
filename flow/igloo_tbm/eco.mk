# OpenROAD-flow-scripts settings of igloo_tbm for the ECO on the routed top (eco.tcl). The routing
# stage's stamp hashes backend.mk, so the ECO's own settings stand here and leave the detailed
# routes standing.

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Margins of the ECO's repairs on its own extraction: slew and load in percent of the limits, setup
# in ps. Sign-off extracts on its own: in run top_shallow its worst setup slack at SS read 14.6 ps
# below flat timing on the flow's extraction (-124.3 against -109.7 ps).
export TOP_ECO_SLEW_MARGIN = 20
export TOP_ECO_SETUP_MARGIN = 15
