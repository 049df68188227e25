# Four-state reset simulation of the RTL and shift simulation of the scan chains on the netlists

.PHONY: reset-sim reset-sim-bad shift-sim shift-sim-bad

SIM_BUILD := $(CURDIR)/$(BUILD)/sim

# reset

reset-sim:
	bash tb/reset/run_reset_sim.sh $(SIM_BUILD)/reset $(SIM_BUILD)/reset_sim.txt

# The bad input leaves the entry valid flags of quad port 2 unknown through
# the reset. Only a miss on quad2_ready alone counts as the expected failure.
RESET_SIM_BAD := tests/cases/reset_sim_ingress_unreset.sv

reset-sim-bad:
	@mkdir -p $(SIM_BUILD)
	@rm -f $(SIM_BUILD)/reset_sim_bad.txt
	@if bash tb/reset/run_reset_sim.sh $(SIM_BUILD)/reset_bad $(SIM_BUILD)/reset_bad/result.txt $(RESET_SIM_BAD); then \
	  echo "reset-sim-bad: FAIL, the check passed on $(RESET_SIM_BAD)"; \
	elif ! grep -q '^reset-sim: FAIL, [0-9]* unknown' $(SIM_BUILD)/reset_bad/result.txt; then \
	  echo "reset-sim-bad: FAIL, the check did not run to a verdict: $$(head -n 1 $(SIM_BUILD)/reset_bad/result.txt)"; \
	elif ! awk -F ' [|] ' '$$2 == "control" && $$5 > 0 { print $$1 }' $(SIM_BUILD)/reset_bad/result.txt | grep -qx quad2_ready || \
	  [ "$$(awk -F ' [|] ' '$$2 == "control" && $$5 > 0' $(SIM_BUILD)/reset_bad/result.txt | wc -l)" -ne 1 ]; then \
	  echo "reset-sim-bad: FAIL, the check failed on other outputs than quad2_ready"; \
	else \
	  echo "reset-sim-bad: PASS, the check failed on $(RESET_SIM_BAD) with quad2_ready unknown"; \
	fi > $(SIM_BUILD)/reset_sim_bad.txt
	@cat $(SIM_BUILD)/reset_sim_bad.txt
	@grep -q '^reset-sim-bad: PASS' $(SIM_BUILD)/reset_sim_bad.txt

# shift

# Stage of the top's netlist and of the slice's (6_final, 5_route, 4_cts,
# 3_place), and the corner of flat timing whose delays are annotated
SHIFT_SIM_STAGE ?= 6_final
SHIFT_SIM_SLICE_STAGE ?= $(SHIFT_SIM_STAGE)
SHIFT_SIM_CORNER ?= FF

# The flat views (netlists and the chip's SPEF) are the checks' own, built
# by a second make at the simulation's stages. The SDF of a corner is shared
# by the good and the bad inputs.
SHIFT_SIM_SDF = $(SIM_BUILD)/sdf_$(SHIFT_SIM_SLICE_STAGE)_$(SHIFT_SIM_STAGE)_$(SHIFT_SIM_CORNER)
SHIFT_SIM_ENV = SHIFT_SIM_STAGE=$(SHIFT_SIM_STAGE) SHIFT_SIM_SLICE_STAGE=$(SHIFT_SIM_SLICE_STAGE) \
  SHIFT_SIM_CORNER=$(SHIFT_SIM_CORNER) SHIFT_SIM_SDF=$(SHIFT_SIM_SDF) $(CHECK_FLAT_ENV)
shift_sim_make = $(MAKE) --no-print-directory CHECK_SLICE_STAGE=$(SHIFT_SIM_SLICE_STAGE) CHECK_TOP_STAGE=$(SHIFT_SIM_STAGE)

# (1) target, (2) result file
define shift_sim_views
@mkdir -p $(SIM_BUILD)
@$(shift_sim_make) shift-sim-views || { \
  echo "shift-sim: FAIL, no flat views of the slice at $(SHIFT_SIM_SLICE_STAGE) and the top at $(SHIFT_SIM_STAGE)" > $(2); \
  cat $(2); exit 1; }
@$(shift_sim_make) $(1)
endef

.PHONY: shift-sim-views shift-sim-run

shift-sim-views: $(CHECK_FLAT_VIEWS)

shift-sim:
	$(call shift_sim_views,shift-sim-run,$(SIM_BUILD)/shift_sim_$(SHIFT_SIM_CORNER).txt)

shift-sim-run:
	$(SHIFT_SIM_ENV) bash tb/gate/run_shift_sim.sh $(SIM_BUILD)/shift_$(SHIFT_SIM_STAGE)_$(SHIFT_SIM_SLICE_STAGE)_$(SHIFT_SIM_CORNER) \
	  $(SIM_BUILD)/shift_sim_$(SHIFT_SIM_CORNER).txt

# Two bad inputs in the slice's database: a lockup latch of the wrong phase,
# which only the staggered clocks show, and two swapped scan inputs.
.PHONY: shift-sim-bad-lockup shift-sim-bad-swap shift-sim-bad-lockup-run shift-sim-bad-swap-run

shift-sim-bad: shift-sim-bad-lockup shift-sim-bad-swap
	@cat $(SIM_BUILD)/shift_sim_bad_lockup.txt $(SIM_BUILD)/shift_sim_bad_swap.txt > $(SIM_BUILD)/shift_sim_bad.txt
	@grep -q '^shift-sim-bad: PASS' $(SIM_BUILD)/shift_sim_bad_lockup.txt
	@grep -q '^shift-sim-bad: PASS' $(SIM_BUILD)/shift_sim_bad_swap.txt

shift-sim-bad-lockup:
	$(call shift_sim_views,shift-sim-bad-lockup-run,$(SIM_BUILD)/shift_sim_bad_lockup.txt)

shift-sim-bad-swap:
	$(call shift_sim_views,shift-sim-bad-swap-run,$(SIM_BUILD)/shift_sim_bad_swap.txt)

shift-sim-bad-lockup-run:
	$(SHIFT_SIM_ENV) bash tb/gate/run_shift_sim_bad.sh $(SIM_BUILD)/shift_bad_lockup $(SIM_BUILD)/shift_sim_bad_lockup.txt \
	  tests/cases/shift_sim_lockup_open_high.tcl slice 3

shift-sim-bad-swap-run:
	$(SHIFT_SIM_ENV) bash tb/gate/run_shift_sim_bad.sh $(SIM_BUILD)/shift_bad_swap $(SIM_BUILD)/shift_sim_bad_swap.txt \
	  tests/cases/shift_sim_swap_scan_inputs.tcl slice 5
