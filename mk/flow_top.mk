# Top level (igloo_tbm) flow: synthesis, floorplan and placement in OpenROAD-flow-scripts

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-shift-windows top-stage-picture top-early top-picture top-clean

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK := $(CURDIR)/$(BUILD)/flow/igloo_tbm
TOP_RESULTS := $(TOP_WORK)/results/asap7/igloo_tbm/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_STAGE := flow/igloo_tbm/stage.sh

TOP_DESIGN ?= designs/igloo_tbm.json
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
# Constraints hashed into each stage's stamp. The flow reads the flow constraints, which source the
# func ones, the func scan bound and the budget procedures; the shift constraints are hashed as well.
TOP_SDC := constraints/igloo_tbm_flow.sdc constraints/igloo_tbm_func.sdc constraints/igloo_tbm_func_scan.sdc \
  constraints/igloo_tbm_shift.sdc /opt/signoff/sdc.tcl
TOP_HOOKS := flow/igloo_tbm/config.mk $(addprefix flow/igloo_tbm/,floorplan.tcl post_floorplan.tcl pdn.tcl after_pdn.tcl pdn_vias.tcl after_global_place.tcl) \
  $(sort $(wildcard flow/common/*.tcl))
TOP_SLICE_VIEWS ?= $(CURDIR)/$(BUILD)/flow/tbm_slice/abstract
TOP_VIEWS := $(sort $(wildcard $(TOP_SLICE_VIEWS)/tbm_slice*.lef $(TOP_SLICE_VIEWS)/tbm_slice*.lib \
  $(TOP_SLICE_VIEWS)/tbm_slice*.insertion))

# Yosys would map flops to DFFHQx4, which has no scan twin. The platform sets this list, so it goes
# on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The thread count is pinned, so that placement and repair repeat exactly whatever NUM_CORES the
# caller passes.
TOP_THREADS := 8
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/igloo_tbm/config.mk WORK_HOME=$(TOP_WORK) TOP_DESIGN=$(abspath $(TOP_DESIGN)) \
  SLICE_VIEWS=$(TOP_SLICE_VIEWS) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

top-synth:
	$(TOP_STAGE) $(TOP_STAMPS)/synth.hash $(TOP_RESULTS)/1_2_yosys.v \
	  $(TOP_DESIGN) $(TOP_RTL) flow/igloo_tbm/config.mk flow/igloo_tbm/synth_keep.tcl -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_STAMPS)/floorplan.hash $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_STAMPS)/synth.hash $(TOP_SDC) $(TOP_HOOKS) $(TOP_VIEWS) -- \
	  bash -c 'cp constraints/igloo_tbm_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_ORFS) do-1_synth do-floorplan'

top-place: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/place.hash $(TOP_RESULTS)/3_place.odb \
	  $(TOP_STAMPS)/floorplan.hash $(TOP_SDC) $(TOP_HOOKS) $(TOP_VIEWS) -- \
	  $(TOP_ORFS) do-place

# Clock tree, routing and layout
# These stages read backend.mk, which adds their settings to config.mk.
TOP_BACKEND_HOOKS := flow/igloo_tbm/backend.mk $(addprefix flow/igloo_tbm/,before_cts.tcl after_cts.tcl \
  clock_offsets.tcl slice_chains.tcl balance_clock.tcl shift_hold.tcl lockups.tcl)
TOP_ORFS_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/igloo_tbm/backend.mk WORK_HOME=$(TOP_WORK) TOP_DESIGN=$(abspath $(TOP_DESIGN)) \
  SLICE_VIEWS=$(TOP_SLICE_VIEWS) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"
# Pin access and detailed routing take most of the top's time and scale with threads, so these
# stages run at a fixed thread count, whatever NUM_CORES the caller passes (a run repeats exactly
# only at one thread count). Detailed routing of the top peaked at 25.9 GB at 12 threads, and at
# 46.4 GiB of the machine's 47 at 14 threads in run top_grid. At 10 threads it peaked at 35.7 GB in
# run top_wenable and at 46.9 GB in run top_shallow, and at 8 threads at 46.0 GB in the release run of
# run top_holdchains, where the kernel stopped it with 3 GB taken by another session: the peak, in
# the stubborn-tile passes, does not follow the thread count, and the top's detailed routing needs
# the machine to itself. It stays at 8 threads.
TOP_ROUTE_THREADS := 8
TOP_ORFS_ROUTE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/igloo_tbm/backend.mk WORK_HOME=$(TOP_WORK) TOP_DESIGN=$(abspath $(TOP_DESIGN)) \
  SLICE_VIEWS=$(TOP_SLICE_VIEWS) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

top-cts: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/cts.hash $(TOP_RESULTS)/4_cts.odb \
	  $(TOP_STAMPS)/place.hash $(TOP_SDC) $(TOP_HOOKS) $(TOP_BACKEND_HOOKS) $(TOP_VIEWS) -- \
	  bash -c '$(TOP_ORFS_BACKEND) do-cts && \
	    $(TOP_ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/igloo_tbm/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold_fast \
	      TOP_SHIFT_CORNER=fast && \
	    $(TOP_ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/igloo_tbm/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold_slow \
	      TOP_SHIFT_CORNER=slow'

top-grt: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/grt.hash $(TOP_RESULTS)/5_1_grt.odb \
	  $(TOP_STAMPS)/cts.hash flow/igloo_tbm/backend.mk flow/igloo_tbm/before_grt.tcl \
	  flow/igloo_tbm/after_global_route.tcl flow/igloo_tbm/hold_fix.tcl flow/igloo_tbm/lockups.tcl -- \
	  $(TOP_ORFS_ROUTE) do-grt

top-route: top-grt
	$(TOP_STAGE) $(TOP_STAMPS)/route.hash $(TOP_RESULTS)/5_route.odb \
	  $(TOP_STAMPS)/grt.hash flow/igloo_tbm/backend.mk -- \
	  $(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed top (eco.tcl) when TOP_ECO is 1: repair on its extracted wires and a second
# detailed route of the whole top, then the flow's fill cells. The detailed routes are kept aside as
# 5_2_route_drt.odb when they are new (their stage's stamp differs from the one kept with the copy),
# so that a changed ECO starts again from them. With TOP_ECO=0 (the default) the stage passes the
# detailed routes on unchanged: the ECO has not yet finished a run (see the README's known limits).
TOP_ECO ?= 0
TOP_ORFS_ECO = $(subst /flow/igloo_tbm/backend.mk,/flow/igloo_tbm/eco.mk,$(TOP_ORFS_ROUTE))
top-eco: top-route
	$(TOP_STAGE) $(TOP_STAMPS)/eco.hash $(TOP_RESULTS)/5_route.odb \
	  $(TOP_STAMPS)/route.hash flow/igloo_tbm/eco.mk flow/igloo_tbm/eco.tcl flow/igloo_tbm/hold_fix.tcl \
	  flow/igloo_tbm/lockups.tcl flow/igloo_tbm/clock_offsets.tcl $(TOP_SDC) $(TOP_VIEWS) -- \
	  bash -c 'echo TOP_ECO=$(TOP_ECO) && \
	    if ! cmp -s $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/eco_source.hash; then \
	      cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_drt.odb && \
	      cp $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/eco_source.hash; fi && \
	    if [ "$(TOP_ECO)" = 1 ]; then \
	      $(TOP_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/igloo_tbm/eco.tcl RUN_LOG_NAME_STEM=5_2_eco; \
	    else cp $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_RESULTS)/5_2_route.odb; fi && \
	    $(TOP_ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc'

TOP_ORFS_FINAL = $(subst /flow/igloo_tbm/backend.mk,/flow/igloo_tbm/final.mk,$(TOP_ORFS_ROUTE))
# The slice's GDS, copied with renamed via cells for the merge (flow/igloo_tbm/slice_gds.py)
TOP_SLICE_GDS := $(CURDIR)/$(BUILD)/flow/tbm_slice/results/asap7/tbm_slice/base/6_final.gds
top-final: top-eco
	$(TOP_STAGE) $(TOP_STAMPS)/final.hash $(TOP_RESULTS)/6_final.gds \
	  $(TOP_STAMPS)/eco.hash flow/igloo_tbm/backend.mk flow/igloo_tbm/final.mk \
	  flow/igloo_tbm/final_report.tcl flow/igloo_tbm/slice_gds.py $(TOP_SLICE_GDS) -- \
	  bash -c 'mkdir -p $(TOP_WORK)/slice_gds && \
	    klayout -zz -rd in_gds=$(TOP_SLICE_GDS) -rd out_gds=$(TOP_WORK)/slice_gds/tbm_slice.gds \
	      -r $(CURDIR)/flow/igloo_tbm/slice_gds.py && \
	    $(TOP_ORFS_FINAL) do-finish do-gds'

# Shift clock windows of the five scan groups at SS and FF, on TOP_WINDOWS_STAGE with placement
# parasitics
TOP_WINDOWS_STAGE ?= 4_cts
top-shift-windows:
	for corner in SS FF; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_ROOT=$(CURDIR) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	    SHIFT_ODB=$(TOP_RESULTS)/$(TOP_WINDOWS_STAGE).odb SHIFT_CORNER=$$corner \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/igloo_tbm/shift_windows.tcl \
	    > $(TOP_WORK)/shift_windows_$(TOP_WINDOWS_STAGE)_$$corner.log || exit 1; \
	  grep -A 20 '^shift windows' $(TOP_WORK)/shift_windows_$(TOP_WINDOWS_STAGE)_$$corner.log; \
	done

# Picture of a later stage (TOP_PICTURE_STAGE=5_1_grt, for example)
TOP_PICTURE_STAGE ?= 6_final
top-stage-picture:
	IMAGE_ODB=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb IMAGE_PNG=$(TOP_WORK)/igloo_tbm_$(TOP_PICTURE_STAGE).png \
	  openroad -exit -no_init flow/igloo_tbm/picture.tcl

# Constraints and taps before routing, on the synthesized netlist unless TOP_EARLY names a database
TOP_EARLY ?= $(TOP_RESULTS)/1_2_yosys.v

# The slice stands as its RTL's ports unless TOP_EARLY_VIEWS=abstract
TOP_EARLY_VIEWS ?= rtl

top-early: top-synth
	signoff run signoff/igloo_tbm.toml -D views=$(TOP_EARLY_VIEWS) --early $(TOP_EARLY) --out $(BUILD)/signoff/early_igloo_tbm

# Placement picture, macros in grey and standard cells coloured by unit
top-picture: top-place
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(TOP_WORK)/igloo_tbm_place.png \
	  openroad -exit -no_init flow/igloo_tbm/picture.tcl

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_STAMPS)
