# OpenROAD-flow-scripts settings of igloo_tbm for the final stage. The routing stage's stamp hashes
# backend.mk, so a setting that only the final stage reads stands here and leaves the routed
# database standing.

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# The slice's GDS enters the merge as a copy whose via cells are renamed (slice_gds.py, run by the
# top-final target before this stage), so that a via cell of the top's grid with the same name
# cannot change the slice's shapes.
export ADDITIONAL_GDS = $(if $(wildcard $(SLICE_GDS)),$(WORK_HOME)/slice_gds/tbm_slice.gds)
