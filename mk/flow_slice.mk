# Slice flow in OpenROAD-flow-scripts, from synthesis to GDS, the abstract and sign-off

FLOW_HOME ?= /opt/orfs/flow
SLICE_WORK := $(CURDIR)/$(BUILD)/flow/tbm_slice
SLICE_CONFIG := $(CURDIR)/flow/tbm_slice/config.mk
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/tbm_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/tbm_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps

# The thread count is pinned, so that placement and repair repeat exactly
# whatever NUM_CORES the caller passes.
SLICE_THREADS := 8

# The platform sets DONT_USE_CELLS after the design's configuration, so this
# list goes on the command line. DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)'

# Each stage is stamped with a digest of what it reads: the stamp of the
# stage before, its scripts, and its part of the configuration. The build
# folder outlives the checkout, so file dates would rerun everything.
slice_digest = $(shell { $(1); } 2>&1 | sha256sum | cut -c1-16)
slice_config = awk -v part='$(1)' '/^\# (synthesis|floorplan|placement|clock tree|routing|eco|finishing)$$/ \
  { section = substr($$0, 3) } section == part' flow/tbm_slice/config.mk
slice_rtl := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/tbm_slice.json)

slice_synth_hash := $(call slice_digest, openroad -version; yosys -V; echo '$(SLICE_DONT_USE) $(slice_rtl)'; \
  cat $(slice_rtl) constraints/tbm_slice_flow.sdc /opt/signoff/sdc.tcl \
  flow/common/wire_rc.tcl; \
  $(call slice_config,); $(call slice_config,synthesis))
slice_floorplan_hash := $(call slice_digest, echo $(slice_synth_hash); $(call slice_config,floorplan); \
  cat flow/tbm_slice/outline.tcl flow/tbm_slice/pins.tcl flow/common/scan_cells.tcl flow/common/scan_swap.tcl)
slice_macros_hash := $(call slice_digest, echo $(slice_floorplan_hash); cat flow/tbm_slice/macros.tcl)
slice_pdn_hash := $(call slice_digest, echo $(slice_macros_hash); cat flow/tbm_slice/pdn.tcl flow/tbm_slice/after_pdn.tcl)
slice_global_hash := $(call slice_digest, echo $(slice_pdn_hash); $(call slice_config,placement); \
  cat flow/tbm_slice/after_global_place.tcl flow/common/scan_stitch.tcl flow/common/flow_checks.tcl)
slice_place_hash := $(call slice_digest, echo $(slice_global_hash))
slice_report_hash := $(call slice_digest, echo $(slice_place_hash); \
  cat flow/tbm_slice/report_placed.tcl constraints/tbm_slice_func.sdc constraints/tbm_slice_shift.sdc)
slice_cts_hash := $(call slice_digest, echo $(slice_place_hash); $(call slice_config,clock tree); \
  cat flow/tbm_slice/before_cts.tcl flow/tbm_slice/after_cts.tcl flow/tbm_slice/bank_clock.tcl flow/common/clock_outliers.tcl)
slice_grt_hash := $(call slice_digest, echo $(slice_cts_hash); $(call slice_config,routing); \
  cat flow/tbm_slice/after_global_route.tcl)
slice_route_hash := $(call slice_digest, echo $(slice_grt_hash))
# The ECO routes the whole slice again (two hours at 4 threads). Its first
# run cured both slew misses, but its routing broke M2, M3 and V1 rules and
# the clock repeaters put four port registers 52 ps after the mean, so it
# is off by default.
SLICE_ECO ?= 0
slice_eco_hash := $(call slice_digest, echo $(slice_route_hash) $(SLICE_ECO); $(call slice_config,eco); \
  cat flow/tbm_slice/eco.tcl)
slice_final_hash := $(call slice_digest, echo $(slice_eco_hash); $(call slice_config,finishing))
slice_abstract_hash := $(call slice_digest, echo $(slice_final_hash); \
  cat flow/tbm_slice/abstract.tcl flow/tbm_slice/lef_clear_pins.py constraints/tbm_slice_flow.sdc)

# The stages form a chain, and the placed report hangs off it.
slice_stages := synth floorplan macros pdn global place cts grt route eco final abstract
slice_side_stages := report
$(foreach stage,$(slice_stages) $(slice_side_stages),$(eval slice_$(stage)_stamp := $(SLICE_STAMPS)/$(stage).$(slice_$(stage)_hash)))

# A stage that runs clears its own stamp and those of the stages after it
# in the chain.
slice_clear = mkdir -p $(SLICE_STAMPS) && cd $(SLICE_STAMPS) && \
  rm -f $(foreach stage,$(wordlist $(1),99,$(slice_stages)),$(stage).*)
slice_done = touch $@

# Slack per corner, cell shares and the bank clock lead of a stage's
# database, in stages/NAME.txt
slice_stage_report = mkdir -p $(SLICE_WORK)/stages && \
  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/report_stage.tcl RUN_LOG_NAME_STEM=report_$(1) \
  TBM_STAGE=$(2) TBM_PARASITICS=$(3) TBM_REPORT=$(SLICE_WORK)/stages/$(1).txt

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-ci slice-abstract \
  slice-image check-floorplan slice-cts slice-grt slice-route slice-final slice-stage-reports \
  slice-routed-image slice-signoff slice-abstract-placed slice-eco

slice-synth: $(slice_synth_stamp)
slice-floorplan: $(slice_pdn_stamp)
slice-global-place: $(slice_global_stamp)
slice-place: $(slice_report_stamp)
slice-cts: $(slice_cts_stamp)
slice-grt: $(slice_grt_stamp)
slice-route: $(slice_route_stamp)
slice-eco: $(slice_eco_stamp)
slice-final: $(slice_final_stamp)
slice-abstract: $(slice_abstract_stamp)

# synthesis; the SDC is first read into the design here, and a name in it
# that matches nothing stops the flow
$(slice_synth_stamp):
	$(call slice_clear,1)
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@if grep -E "^\[WARNING STA-[0-9]+\] .*'[^']*' not found" $(SLICE_LOGS)/1_synth.log; then \
	  echo "constraints name objects that do not exist"; exit 1; fi
	$(slice_done)

$(slice_floorplan_stamp): $(slice_synth_stamp)
	$(call slice_clear,2)
	$(SLICE_ORFS) do-2_1_floorplan
	$(slice_done)

$(slice_macros_stamp): $(slice_floorplan_stamp)
	$(call slice_clear,3)
	$(SLICE_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	$(slice_done)

$(slice_pdn_stamp): $(slice_macros_stamp)
	$(call slice_clear,4)
	$(SLICE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(slice_done)

# Global placement, scan stitching and the flow checks. The floorplan fixes
# every pin, so the flow's two pin placement steps would change nothing;
# the floorplan database stands in for their result.
$(slice_global_stamp): $(slice_pdn_stamp)
	$(call slice_clear,5)
	cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/3_2_place_iop.odb
	$(SLICE_ORFS) do-3_3_place_gp
	$(slice_done)

$(slice_place_stamp): $(slice_global_stamp)
	$(call slice_clear,6)
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(slice_done)

# placed timing in both sign-off modes, and the cell counts
$(slice_report_stamp): $(slice_place_stamp)
	mkdir -p $(SLICE_STAMPS) && rm -f $(SLICE_STAMPS)/report.*
	rm -f $(SLICE_WORK)/placed_func.txt $(SLICE_WORK)/placed_shift.txt
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/report_placed.tcl RUN_LOG_NAME_STEM=placed_func \
	  TBM_MODE=func TBM_REPORT=$(SLICE_WORK)/placed_func.txt
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/report_placed.tcl RUN_LOG_NAME_STEM=placed_shift \
	  TBM_MODE=shift TBM_REPORT=$(SLICE_WORK)/placed_shift.txt
	test -s $(SLICE_WORK)/placed_func.txt
	test -s $(SLICE_WORK)/placed_shift.txt
	$(slice_done)

# Clock tree, with the banks on their own leaves and repair against the
# built tree (after_cts.tcl)
$(slice_cts_stamp): $(slice_place_stamp)
	$(call slice_clear,7)
	$(SLICE_ORFS) do-4_1_cts do-4_cts
	$(call slice_stage_report,cts,4_cts,placement)
	$(slice_done)

# global routing and repair on its parasitics
$(slice_grt_stamp): $(slice_cts_stamp)
	$(call slice_clear,8)
	$(SLICE_ORFS) do-5_1_grt
	$(call slice_stage_report,grt,5_1_grt,global_routing)
	$(slice_done)

# Detailed routing and antenna repair. Its database is kept aside, so that
# the ECO can start again from it.
$(slice_route_stamp): $(slice_grt_stamp)
	$(call slice_clear,9)
	$(SLICE_ORFS) do-5_2_route
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_drt.odb
	$(slice_done)

# ECO against the extracted wires (eco.tcl) when SLICE_ECO is 1, then fill cells
$(slice_eco_stamp): $(slice_route_stamp)
	$(call slice_clear,10)
	if [ "$(SLICE_ECO)" = 1 ]; then \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/eco.tcl RUN_LOG_NAME_STEM=5_2_eco; \
	else \
	  cp $(SLICE_RESULTS)/5_2_route_drt.odb $(SLICE_RESULTS)/5_2_route.odb; \
	fi
	$(SLICE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(slice_done)

# final database, netlist and extraction, then the GDS
$(slice_final_stamp): $(slice_eco_stamp)
	$(call slice_clear,11)
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SLICE_ORFS) do-gds
	$(call slice_stage_report,final,6_final,$(SLICE_RESULTS)/6_final.spef)
	$(slice_done)

# Abstract of the routed slice for the top: LEF, and a Liberty view for each
# corner, each in a session with that corner alone
$(slice_abstract_stamp): $(slice_final_stamp)
	$(call slice_clear,12)
	rm -rf $(SLICE_WORK)/abstract && mkdir -p $(SLICE_WORK)/abstract
	$(SLICE_ORFS) run CORNERS= CORNER=WC TBM_CORNER=slow TBM_ABSTRACT=$(SLICE_WORK)/abstract \
	  RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow
	$(SLICE_ORFS) run CORNERS= CORNER=TC TBM_CORNER=typical TBM_ABSTRACT=$(SLICE_WORK)/abstract \
	  RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical
	$(SLICE_ORFS) run CORNERS= CORNER=BC TBM_CORNER=fast TBM_ABSTRACT=$(SLICE_WORK)/abstract \
	  RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast
	test -s $(SLICE_WORK)/abstract/tbm_slice.lef
	test -s $(SLICE_WORK)/abstract/tbm_slice_slow.lib
	test -s $(SLICE_WORK)/abstract/tbm_slice_typical.lib
	test -s $(SLICE_WORK)/abstract/tbm_slice_fast.lib
	test -s $(SLICE_WORK)/abstract/tbm_slice_slow.insertion
	test -s $(SLICE_WORK)/abstract/tbm_slice_fast.insertion
	$(slice_done)

# Early views of the placed slice, for the top before the slice is routed
slice-abstract-placed: $(slice_place_stamp)
	rm -rf $(SLICE_WORK)/abstract_placed && mkdir -p $(SLICE_WORK)/abstract_placed
	$(SLICE_ORFS) run CORNERS= CORNER=WC TBM_CORNER=slow TBM_ABSTRACT=$(SLICE_WORK)/abstract_placed \
	  TBM_ABSTRACT_STAGE=3_place RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_placed_slow
	$(SLICE_ORFS) run CORNERS= CORNER=TC TBM_CORNER=typical TBM_ABSTRACT=$(SLICE_WORK)/abstract_placed \
	  TBM_ABSTRACT_STAGE=3_place RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_placed_typical
	$(SLICE_ORFS) run CORNERS= CORNER=BC TBM_CORNER=fast TBM_ABSTRACT=$(SLICE_WORK)/abstract_placed \
	  TBM_ABSTRACT_STAGE=3_place RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_placed_fast
	test -s $(SLICE_WORK)/abstract_placed/tbm_slice_fast.lib

# the stage summaries again, for databases already built
slice-stage-reports:
	$(call slice_stage_report,cts,4_cts,placement)
	$(call slice_stage_report,grt,5_1_grt,global_routing)
	$(call slice_stage_report,final,6_final,$(SLICE_RESULTS)/6_final.spef)

# CI takes the slice through global placement
slice-ci: $(slice_global_stamp)
	mkdir -p $(SLICE_WORK)/ci
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_WORK)/ci/placed.odb
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_WORK)/ci/scan_chains.txt

# floorplan and scan targets of the placed slice; SLICE_CHECK_EDIT names a
# script that alters the database before the check
SLICE_CHECKED ?= $(SLICE_WORK)/ci/placed.odb
SLICE_CHECK_EDIT ?=
check-floorplan: slice-ci
	TBM_ROOT=$(CURDIR) TBM_DB=$(SLICE_CHECKED) TBM_CONFIG=$(SLICE_CONFIG) TBM_EDIT=$(SLICE_CHECK_EDIT) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# pictures of the placed and the routed slice
slice-image: $(slice_place_stamp)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/image.tcl RUN_LOG_NAME_STEM=image \
	  TBM_IMAGE_STAGE=3_place TBM_IMAGE=$(SLICE_WORK)/tbm_slice_placed.png

slice-routed-image: $(slice_final_stamp)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tbm_slice/image.tcl RUN_LOG_NAME_STEM=image_routed \
	  TBM_IMAGE_STAGE=6_final TBM_IMAGE=$(SLICE_WORK)/tbm_slice_routed.png \
	  TBM_IMAGE_WIRES=M4:40a040,M5:3060e0,M6:e04020

# Full sign-off of the routed slice, then power and IR again with the shift
# run's activity and bank power, the only checks that the variant changes
slice-signoff: $(slice_final_stamp)
	signoff run signoff/tbm_slice.toml --out $(BUILD)/signoff/tbm_slice -j $(SLICE_THREADS)
	signoff run signoff/tbm_slice.toml -D power=shift --only power,ir \
	  --out $(BUILD)/signoff/tbm_slice-shift -j $(SLICE_THREADS)
