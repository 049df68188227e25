# OpenROAD-flow-scripts settings of igloo_tbm for the final stage. The routing stage's stamp hashes
# backend.mk, so a setting that only the final stage reads stands here and leaves the routed
# database standing.

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
