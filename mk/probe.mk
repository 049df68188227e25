# Crossing probe of the ring handshake: the testbench built with TBM_CROSSING_PROBE, which looks
# inside u_core_regs and u_ring_head, and its bad input

.PHONY: crossing-probe crossing-probe-bad

PROBE_BUILD := $(CURDIR)/$(BUILD)/sim
PROBE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PROBE_SOURCES = $(PROBE_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(PROBE_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(PROBE_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v macros/fakeram7_256x32.v macros/fakeregfile_128x64.v \
  $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/igloo_tbm.json)
PROBE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -Wno-MULTITOP -j 3 -DTBM_CROSSING_PROBE -Imodel -Itb -o bench

crossing-probe:
	@rm -rf $(PROBE_BUILD)/crossing_probe && mkdir -p $(PROBE_BUILD)/crossing_probe
	$(PROBE_VERILATOR) --top-module igloo_tbm_tb --Mdir $(PROBE_BUILD)/crossing_probe $(PROBE_SOURCES) \
	  > $(PROBE_BUILD)/crossing_probe/build.log 2>&1
	$(PROBE_BUILD)/crossing_probe/bench +test=core_reset > $(PROBE_BUILD)/crossing_probe/run.log 2>&1; \
	  grep '^crossing probe:' $(PROBE_BUILD)/crossing_probe/run.log; \
	  grep -qx 'BENCH PASS' $(PROBE_BUILD)/crossing_probe/run.log

# The bad input forces u_core_regs.answered to 0, so the core side loads a request's data again
# after a core reset. The probe must fail on core_read_data.
crossing-probe-bad:
	@rm -rf $(PROBE_BUILD)/crossing_probe_bad && mkdir -p $(PROBE_BUILD)/crossing_probe_bad
	$(PROBE_VERILATOR) --Mdir $(PROBE_BUILD)/crossing_probe_bad $(PROBE_SOURCES) tests/cases/crossing_probe_reload.sv \
	  > $(PROBE_BUILD)/crossing_probe_bad/build.log 2>&1
	$(PROBE_BUILD)/crossing_probe_bad/bench +test=core_reset > $(PROBE_BUILD)/crossing_probe_bad/run.log 2>&1; \
	  grep -qx 'BENCH FAIL' $(PROBE_BUILD)/crossing_probe_bad/run.log && \
	  grep -q 'core_read_data changed' $(PROBE_BUILD)/crossing_probe_bad/run.log && \
	  echo "crossing-probe-bad: PASS, the probe failed on tests/cases/crossing_probe_reload.sv"
