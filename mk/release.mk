# Every level from a clean checkout to GDS, its sign-off runs in both modes, and our own checks

.PHONY: signoff signoff-slice signoff-top signoff-own

SIGNOFF_THREADS := 8
# --record appends each level's figures to runs/signoff.csv (make signoff SIGNOFF_RECORD=--record)
SIGNOFF_RECORD ?=
comma := ,
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt

# Each step runs even when an earlier one failed, so that one run gives the
# whole picture; the target fails if any step did.
signoff_step = { $(2) > $(BUILD)/signoff/$(1).log 2>&1; status=$$?; \
  printf '%-22s %s\n' $(1) "$$( [ $$status -eq 0 ] && echo passed || echo FAILED ) $$(tail -n 1 $(BUILD)/signoff/$(1).log)" \
  >> $(SIGNOFF_SUMMARY); }

signoff:
	mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory slice-abstract slice-routed-image
	$(MAKE) --no-print-directory top-final TOP_SLICE_VIEWS=$(CURDIR)/$(BUILD)/flow/tbm_slice/abstract
	# The top's power check takes each slice's power from the slice's sign-off report, and a run
	# empties its folder first, so the slice's run ends before the top's begins, also under -j.
	-$(MAKE) --no-print-directory signoff-slice
	-$(MAKE) --no-print-directory signoff-top signoff-own
	cat $(SIGNOFF_SUMMARY)
	! grep -q FAILED $(SIGNOFF_SUMMARY)

signoff-slice:
	mkdir -p $(BUILD)/signoff
	$(call signoff_step,slice-func,signoff run signoff/tbm_slice.toml --out $(BUILD)/signoff/tbm_slice -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD))
	$(call signoff_step,slice-shift-power,signoff run signoff/tbm_slice.toml -D power=shift --only power$(comma)ir \
	  --out $(BUILD)/signoff/tbm_slice-shift -j $(SIGNOFF_THREADS))

signoff-top:
	mkdir -p $(BUILD)/signoff
	$(call signoff_step,top-func,signoff run signoff/igloo_tbm.toml --out $(BUILD)/signoff/igloo_tbm -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD))
	$(call signoff_step,top-shift-power,signoff run signoff/igloo_tbm.toml -D power=shift --only power$(comma)ir \
	  --out $(BUILD)/signoff/igloo_tbm-shift -j $(SIGNOFF_THREADS))

signoff-own:
	mkdir -p $(BUILD)/signoff
	$(call signoff_step,checks,$(MAKE) --no-print-directory -k checks)
	$(call signoff_step,checks-bad,$(MAKE) --no-print-directory checks-bad)
	$(call signoff_step,shift-sim,$(MAKE) --no-print-directory shift-sim)
	$(call signoff_step,shift-sim-SS,$(MAKE) --no-print-directory shift-sim SHIFT_SIM_CORNER=SS)
	# The bad inputs run at SS, where the good simulation passes at the present strobe.
	$(call signoff_step,shift-sim-bad,$(MAKE) --no-print-directory shift-sim-bad SHIFT_SIM_CORNER=SS)
	$(call signoff_step,reset-sim,$(MAKE) --no-print-directory reset-sim)
	$(call signoff_step,reset-sim-bad,$(MAKE) --no-print-directory reset-sim-bad)
	$(call signoff_step,crossing-probe,$(MAKE) --no-print-directory crossing-probe)
	$(call signoff_step,crossing-probe-bad,$(MAKE) --no-print-directory crossing-probe-bad)
