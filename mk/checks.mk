# The project's own timing and chip checks, on the built databases of both levels

.PHONY: checks check-flat-timing check-shift-windows check-scan-out check-port-registers check-cell-shares \
  check-scan-chains checks-bad

FLOW_HOME ?= /opt/orfs/flow
CHECKS := $(CURDIR)/$(BUILD)/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Three threads in every session, whatever NUM_CORES says
CHECK_THREADS := 3

# Stage of each level's database; 6_final uses the flow's netlist and
# extraction, an earlier stage its own netlist and placement estimates
CHECK_STAGE ?= 6_final
CHECK_SLICE_STAGE ?= $(CHECK_STAGE)
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECK_SLICE_RESULTS ?= $(CURDIR)/$(BUILD)/flow/tbm_slice/results/asap7/tbm_slice/base
CHECK_TOP_RESULTS ?= $(CURDIR)/$(BUILD)/flow/igloo_tbm/results/asap7/igloo_tbm/base
CHECK_SLICE_DB := $(CHECK_SLICE_RESULTS)/$(CHECK_SLICE_STAGE).odb
CHECK_TOP_DB := $(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE).odb

check_view = $(if $(filter 6_final,$(2)),$(3)/6_final.$(4),$(CHECKS)/views/$(1)_$(2).$(4))
CHECK_SLICE_NETLIST := $(call check_view,tbm_slice,$(CHECK_SLICE_STAGE),$(CHECK_SLICE_RESULTS),v)
CHECK_SLICE_SPEF := $(call check_view,tbm_slice,$(CHECK_SLICE_STAGE),$(CHECK_SLICE_RESULTS),spef)
CHECK_TOP_NETLIST := $(call check_view,igloo_tbm,$(CHECK_TOP_STAGE),$(CHECK_TOP_RESULTS),v)
CHECK_TOP_SPEF := $(call check_view,igloo_tbm,$(CHECK_TOP_STAGE),$(CHECK_TOP_RESULTS),spef)
check_parasitics = $(if $(filter 6_final,$(1)),extracted,placement estimate)
CHECK_SOURCE := slice $(CHECK_SLICE_STAGE) ($(call check_parasitics,$(CHECK_SLICE_STAGE))), \
  top $(CHECK_TOP_STAGE) ($(call check_parasitics,$(CHECK_TOP_STAGE)))

# netlist and estimated parasitics of a stage before extraction
$(CHECKS)/views/tbm_slice_%.v $(CHECKS)/views/tbm_slice_%.spef: $(CHECK_SLICE_RESULTS)/%.odb
	mkdir -p $(CHECKS)/views $(CHECKS)/logs
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_ROOT=$(CURDIR) VIEW_DB=$< \
	  VIEW_NETLIST=$(CHECKS)/views/tbm_slice_$*.v VIEW_SPEF=$(CHECKS)/views/tbm_slice_$*.spef \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/write_views.tcl \
	  > $(CHECKS)/logs/views_tbm_slice_$*.log 2>&1

$(CHECKS)/views/igloo_tbm_%.v $(CHECKS)/views/igloo_tbm_%.spef: $(CHECK_TOP_RESULTS)/%.odb
	mkdir -p $(CHECKS)/views $(CHECKS)/logs
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_ROOT=$(CURDIR) VIEW_DB=$< \
	  VIEW_NETLIST=$(CHECKS)/views/igloo_tbm_$*.v VIEW_SPEF=$(CHECKS)/views/igloo_tbm_$*.spef \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/write_views.tcl \
	  > $(CHECKS)/logs/views_igloo_tbm_$*.log 2>&1

# Parasitics of the whole chip in one file, each boundary net joined, and
# the nets on the top's ports alone
CHECK_FLAT_SPEF := $(CHECKS)/views/chip_$(CHECK_SLICE_STAGE)_$(CHECK_TOP_STAGE).spef
CHECK_PORT_SPEF := $(CHECKS)/views/ports_$(CHECK_SLICE_STAGE)_$(CHECK_TOP_STAGE).spef
$(CHECK_FLAT_SPEF) $(CHECK_PORT_SPEF) &: $(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF) scripts/flat_spef.py
	mkdir -p $(CHECKS)/views
	python3 scripts/flat_spef.py $(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF) $(CHECK_FLAT_SPEF) $(CHECK_PORT_SPEF)

CHECK_FLAT_VIEWS := $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_FLAT_SPEF) $(CHECK_PORT_SPEF)
CHECK_FLAT_ENV = PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_ROOT=$(CURDIR) \
  CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  CHECK_FLAT_SPEF=$(CHECK_FLAT_SPEF) CHECK_PORT_SPEF=$(CHECK_PORT_SPEF)
CHECK_DB_ENV = CHECK_SLICE_DB=$(CHECK_SLICE_DB) CHECK_TOP_DB=$(CHECK_TOP_DB)

# One flat session of CHECK (1) in a mode (2) at a corner (3), with an edit
# script (4) and the report (5). Its exit status is not used: the summary
# reads the verdict line, and a session that stopped early leaves none.
check_flat_session = $(CHECK_FLAT_ENV) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_EDIT=$(4) CHECK_REPORT=$(5) \
  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/check_$(1).tcl > $(basename $(5)).log 2>&1 || true

checks: check-flat-timing check-shift-windows check-scan-out check-port-registers check-cell-shares check-scan-chains

# setup and hold of the whole chip, both modes, SS and FF
check-flat-timing: $(CHECK_FLAT_VIEWS)
	rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	for mode in func shift; do for corner in SS FF; do \
	  $(call check_flat_session,flat_timing,$$mode,$$corner,,$(CHECKS)/flat_timing/$${mode}_$$corner.txt); \
	done; done
	python3 scripts/check_summary.py flat_timing $(CHECKS)/flat_timing.txt --source "$(CHECK_SOURCE)" \
	  $(foreach part,func_SS func_FF shift_SS shift_FF,$(CHECKS)/flat_timing/$(part).txt)

# shift clock windows of the five groups, SS and FF
check-shift-windows: $(CHECK_FLAT_VIEWS)
	rm -rf $(CHECKS)/shift_windows && mkdir -p $(CHECKS)/shift_windows
	for corner in SS FF; do \
	  $(call check_flat_session,shift_windows,shift,$$corner,,$(CHECKS)/shift_windows/$$corner.txt); \
	done
	python3 scripts/check_summary.py shift_windows $(CHECKS)/shift_windows.txt --source "$(CHECK_SOURCE)" \
	  $(CHECKS)/shift_windows/SS.txt $(CHECKS)/shift_windows/FF.txt

# when scan_out changes after its test_clk edge, SS and FF, and the strobe
# window that both corners leave
check-scan-out: $(CHECK_FLAT_VIEWS)
	rm -rf $(CHECKS)/scan_out && mkdir -p $(CHECKS)/scan_out
	for corner in SS FF; do \
	  $(call check_flat_session,scan_out,shift,$$corner,,$(CHECKS)/scan_out/$$corner.txt); \
	done
	python3 scripts/check_summary.py scan_out $(CHECKS)/scan_out.txt --source "$(CHECK_SOURCE)" \
	  --strobe-window SS,FF $(CHECKS)/scan_out/SS.txt $(CHECKS)/scan_out/FF.txt

# scan_in's flops in u_slice0, and the slice boundary in func, SS and FF
check-port-registers: $(CHECK_FLAT_VIEWS)
	rm -rf $(CHECKS)/port_registers && mkdir -p $(CHECKS)/port_registers
	for mode in func shift; do for corner in SS FF; do \
	  $(call check_flat_session,port_registers,$$mode,$$corner,,$(CHECKS)/port_registers/$${mode}_$$corner.txt); \
	done; done
	python3 scripts/check_summary.py port_registers $(CHECKS)/port_registers.txt --source "$(CHECK_SOURCE)" \
	  $(foreach part,func_SS func_FF shift_SS shift_FF,$(CHECKS)/port_registers/$(part).txt)

check-cell-shares:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/cell_shares.txt
	$(CHECK_DB_ENV) CHECK_REPORT=$(CHECKS)/cell_shares.txt \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_cell_shares.tcl \
	  > $(CHECKS)/cell_shares.log 2>&1 || true
	python3 scripts/check_summary.py cell_shares $(CHECKS)/cell_shares.txt \
	  --source "slice $(CHECK_SLICE_STAGE), top $(CHECK_TOP_STAGE)" $(CHECKS)/cell_shares.txt

CHECK_CHAIN_ENV = CHECK_SLICE_CONFIG=$(CURDIR)/flow/tbm_slice/config.mk CHECK_TOP_CONFIG=$(CURDIR)/flow/igloo_tbm/config.mk \
  CHECK_SLICE_ORDER=$(CHECK_SLICE_RESULTS)/scan_chains.txt CHECK_TOP_ORDER=$(CHECK_TOP_RESULTS)/scan_chains.txt

check-scan-chains:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/scan_chains.txt
	$(CHECK_DB_ENV) $(CHECK_CHAIN_ENV) CHECK_REPORT=$(CHECKS)/scan_chains.txt \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_scan_chains.tcl \
	  > $(CHECKS)/scan_chains.log 2>&1 || true
	python3 scripts/check_summary.py scan_chains $(CHECKS)/scan_chains.txt \
	  --source "slice $(CHECK_SLICE_STAGE), top $(CHECK_TOP_STAGE)" $(CHECKS)/scan_chains.txt

# Every check on its bad input (tests/cases/*_bad.tcl, applied in memory). A
# check passes here only if it ran to its verdict and that verdict is FAIL.
CHECK_BAD := $(CHECKS)/bad
check_expect_fail = tail -n 1 $(CHECK_BAD)/$(1).txt | grep '^FAIL $(1)' || { echo "$(1) did not fail on its bad input"; exit 1; }

checks-bad: $(CHECK_FLAT_VIEWS)
	rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD)
	$(call check_flat_session,flat_timing,func,SS,$(CURDIR)/tests/cases/flat_timing_bad.tcl,$(CHECK_BAD)/flat_timing.txt)
	$(call check_expect_fail,flat_timing)
	$(call check_flat_session,flat_timing,func,SS,$(CURDIR)/tests/cases/flat_timing_scan_bound_bad.tcl,$(CHECK_BAD)/flat_timing_scan_bound.txt)
	tail -n 1 $(CHECK_BAD)/flat_timing_scan_bound.txt | grep '^FAIL flat_timing' \
	  && grep -q 'scan_out.*not shown' $(CHECK_BAD)/flat_timing_scan_bound.txt \
	  || { echo "flat_timing did not fail on the free scan_en"; exit 1; }
	$(call check_flat_session,shift_windows,shift,FF,$(CURDIR)/tests/cases/shift_windows_bad.tcl,$(CHECK_BAD)/shift_windows.txt)
	$(call check_expect_fail,shift_windows)
	$(call check_flat_session,shift_windows,shift,FF,$(CURDIR)/tests/cases/shift_windows_fold_bad.tcl,$(CHECK_BAD)/shift_windows_fold.txt)
	tail -n 1 $(CHECK_BAD)/shift_windows_fold.txt | grep '^FAIL shift_windows' \
	  && grep -q '^FF *gap u_slice0 *top .*below' $(CHECK_BAD)/shift_windows_fold.txt \
	  || { echo "shift_windows did not fail on the top folded onto u_slice0"; exit 1; }
	mkdir -p $(CHECK_BAD)/scan_out
	for corner in SS FF; do \
	  $(call check_flat_session,scan_out,shift,$$corner,$(CURDIR)/tests/cases/scan_out_bad.tcl,$(CHECK_BAD)/scan_out/$$corner.txt); \
	done
	python3 scripts/check_summary.py scan_out $(CHECK_BAD)/scan_out.txt --strobe-window SS,FF \
	  $(CHECK_BAD)/scan_out/SS.txt $(CHECK_BAD)/scan_out/FF.txt > /dev/null || true
	tail -n 1 $(CHECK_BAD)/scan_out.txt | grep '^FAIL scan_out' \
	  && grep -q '^fault: strobe 2000.0 ps outside the window' $(CHECK_BAD)/scan_out.txt \
	  && grep -q '^fault: .*FAIL scan_out SS$$' $(CHECK_BAD)/scan_out.txt \
	  && grep -q '^fault: .*FAIL scan_out FF$$' $(CHECK_BAD)/scan_out.txt \
	  || { echo "scan_out did not fail on its bad strobe at both corners"; exit 1; }
	$(call check_flat_session,port_registers,shift,FF,$(CURDIR)/tests/cases/port_registers_bad.tcl,$(CHECK_BAD)/port_registers.txt)
	$(call check_expect_fail,port_registers)
	$(CHECK_DB_ENV) CHECK_EDIT=$(CURDIR)/tests/cases/cell_shares_bad.tcl CHECK_REPORT=$(CHECK_BAD)/cell_shares.txt \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_cell_shares.tcl \
	  > $(CHECK_BAD)/cell_shares.log 2>&1 || true
	$(call check_expect_fail,cell_shares)
	$(CHECK_DB_ENV) $(CHECK_CHAIN_ENV) CHECK_EDIT=$(CURDIR)/tests/cases/scan_chains_bad.tcl \
	  CHECK_REPORT=$(CHECK_BAD)/scan_chains.txt \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_scan_chains.tcl \
	  > $(CHECK_BAD)/scan_chains.log 2>&1 || true
	$(call check_expect_fail,scan_chains)
	@echo "checks-bad: every check failed on its bad input"
