# Igloo-TBM

Igloo-TBM is the tile-buffer bank mapper of a tile-based mobile GPU. One block
serves a cluster of four shader cores: each core hands over one 2x2 quad at
one sample index a clock, and four slices each keep a 16x16 tile at 4x MSAA
(RGBA8 color, D24S8 depth and stencil) in eight two-port SRAM banks, where
depth and stencil test and source-over blend run as an ordered
read-modify-write loop. The top level distributes quads to the slices, takes
tile commands, stages loads and stores in eight SRAMs, masters AXI4 towards
the L2 and is the head of the GPU's control ring. It is built in ASAP7 at
1.1 GHz (909 ps) with OpenROAD-flow-scripts as a top level (`igloo_tbm`) and
one hardened slice (`tbm_slice`) placed four times, with 12 scan chains on
staggered shift clocks.

**Status: the slice is signed off; the top is not.** Run top_shortresets
rebuilt both levels from synthesis into an empty build folder on the RTL with
the reset gates of the AXI and ring outputs and the ring handshake kept
across a core reset. The slice came out as before and signed off again:
**SIGNOFF PASS, 28 passed**, with setup +5.1 ps at SS, hold +7.8 ps at FF,
register clock slew at most 52.6 ps and static IR 0.509%. The top routed to
GDS with no detailed-routing violation (4 h 18 min at 8 threads, peak
48.8 GB, which needs the swap file described under Known limits). Its sign-off
on that layout (run top_sdcpin) is SIGNOFF FAIL with 24 passed: LVS, IR
(1.778%), power (415.1 mW), equivalence, gate simulation, crossings and
levels pass. Lock failed there on an `against` key that the configuration no
longer has; a run of lock and sdc on the committed configuration passes lock.
Open under signoff/pending: sdc, where the command counts the
scan ports' budgets from the top's group clock instead of the `test_clk` pin
that the specification and the constraints count from (a `tool:` row, see
Known limits); DRC, with one V4 spacing marker where the top's router put a
via next to a slice's own via on a slice pin; slack (setup -78.5 ps at SS,
hold -25.5 ps at FF), port skew (49.2 ps) and one slew pin (0.3202 ns).
The own checks fail on flat timing, port registers, the shift windows at SS
and the scan_out strobe window, and the shift simulation misses at FF: no
tester strobe serves both SS and FF, and the delay line's windows overlap at
SS once folded onto the test period (Known limits). Shift windows at FF,
cell shares, scan chains, the reset simulation, the crossing probe and every
check's bad input pass.

![Routed top level with its four slices](runs/img/top_shortresets_final.png)

## Targets and results

| target | bar | measured | run, commit |
|---|---|---|---|
| unblended fill | at least 15,900 samples a kcycle | 16,000 | bench `fill`, 5cce6fb |
| blended fill per blend lane | at least 3,975 samples a kcycle | 4,000 (8,000 with 2 lanes) | bench `workload`, 5cce6fb |
| resolve of one slice | at least 1,980 pixels a kcycle | 2,000 | bench `resolve`, 5cce6fb |
| mutants caught, top (general, control) | 26 of 30, 14 of 20 | 28, 19 | `signoff run --only lock,design,bench,coverage,mutants`, d44effa |
| mutants caught, slice (general, control) | 26 of 30, 14 of 20 | 28, 19 | CI, 5cce6fb |
| coverage, lines and branches | 90% | top 100%, 99.7%; slice 100%, 100% | CI, 5cce6fb |
| slice placed timing, func, SS | WNS no worse than -45 ps now, 0 at sign-off | +18.5 ps (ideal clocks) | runs/slice_place.rst, 8934c25 |
| slice routed timing, func | 0 at sign-off | setup +5.1 ps at SS, hold +7.8 ps at FF (run slice_vias) | runs/slice_vias.rst |
| top placed timing, func, SS | as above | -2.07 ps (ideal clocks, routed slice views) | runs/top_final.rst |
| top after its clock tree, SS setup and FF hold | 0 at sign-off | -65.1 ps and -65.6 ps after repair (placement parasitics); at global route after repair -50.6 ps and -81.6 ps, no overflow | runs/top_shifthold.rst |
| top routed, sign-off slack | 0 | run top_shortresets: setup -78.5 ps at SS, hold -25.5 ps func FF, -63.2 ps shift SS; scan_out against the strobe -306.3 ps SS, -665.7 ps FF; no routing violation | runs/top_shortresets.rst |
| SLVT share of cells | at most 32% | slice 25.0%, top 22.4%, chip 24.6% (routed, run top_shortresets) | own check cell shares |
| scan chains | 12, at most 2,400 flops, balanced within 2% | longest 2,288, spread 0.22%, 12 DLLx1 lockups at each level, chains traced through both levels (routed, run top_shortresets) | own check scan chains |
| slice cells | planned 27,000 | 35,001 synthesized, 37,546 routed (not padded) | runs/slice_route3.rst |
| top cells | planned 15,000 | 23,075 placed (not padded) | runs/top_final.rst |
| hold buffers | under 10% of cell area | slice 7.47%, top 7.06% (3,330 cells), chip 7.40% (routed, run top_shortresets) | own check cell shares |
| shift arrival windows | at least 300 ps apart on one test period, every pair of groups, SS and FF | routed chip of run top_shortresets: FF smallest gap 441 ps (u_slice2, u_slice3, pass); SS u_slice2 and the top overlap by 509 ps (miss) | own check shift windows |
| scan_out strobe window | one strobe inside the window at SS and FF | routed chip of run top_shortresets: window empty, opens 12.34 ns at SS, closes 11.36 ns at FF; strobe 12.03 ns (miss) | own check scan_out window |
| port registers | within 30 ps of their mean | routed chip of run top_shortresets: slice boundary -57.9, -71.8, -97.0, -4.8 ps at SS, -49.5 to +3.1 ps at FF; scan_in[10] +33.5 ps SS, +36.2 ps FF (miss) | own check port registers |
| flat timing, chip | 0 at sign-off | routed chip of run top_shortresets, extracted: func SS setup -78.5 ps, hold -68.6 ps; func FF hold -44.1 ps; shift SS hold -63.2 ps; scan_out against the strobe -306.3 ps SS, -665.7 ps FF (miss) | own check flat timing |
| 12-chain shift simulation | every chain passes | final netlists of run top_shortresets with the delays of flat timing by SDF, 12.03 ns strobe: all 12 pass at SS (scan_out 11.55 to 11.73 ns after its edge); all 12 read each bit one edge early at FF (6.81 to 6.91 ns) (miss) | doc/gate_simulation.rst |
| four-state reset simulation | no control output unknown after reset | pass (run top_shortresets) | doc/gate_simulation.rst |
| static IR drop | 1.8% top, 0.6% slice, at workload and shift power | slice 0.509% at workload power (89.9 mW); top 1.778% at workload power (415.1 mW) (run top_shortresets) | runs/top_shortresets.rst |
| sign-off, both levels, both modes | SIGNOFF PASS | slice: SIGNOFF PASS, 28 passed (run top_shortresets); top: SIGNOFF FAIL, 24 passed, open drc (one V4 spacing marker), sdc (the command's reference for the scan ports, `tool:`), slack, clocks, electrical (run top_sdcpin, layout of run top_shortresets) | runs/top_sdcpin.rst |

The slice and top cell counts are above the plan's estimates, and the
outlines follow them: the slice is 90.8 x 136.1 um and the top 456 x 228 um
instead of 82 x 124 and 420 x 210. The top's flops were cut from 7,139 to
5,719 so that the chains fit; the plan's budget for the top is 5,300.

## Known limits

- No tester strobe serves both corners. On the routed chip of run
  top_shortresets `scan_out` changes 6.37 to 7.13 ns after its `test_clk`
  edge at FF and 10.60 to 12.19 ns at SS (flat timing with the 5% derates),
  so the window for the bit of one edge opens at 12.34 ns at SS and closes
  at 11.36 ns at FF, 0.97 ns before it opens. The constraints put the strobe
  at 12.03 ns, the middle of that gap on the global routes, which misses by
  0.31 ns at SS and 0.67 ns at FF. Sign-off's shift timing fails at both
  corners, and the shift simulation, which takes late delays without
  derates, passes at SS and reads each bit one edge early at FF. The delay
  line, about twice as slow at SS as at FF, sets the spread; a `scan_out`
  launched from a clock near the pin would remove it, which is a change of
  the design.
- The shift windows meet 300 ps at FF (441 ps) but not at SS, where the
  line is longer than the test period and the folded windows of `u_slice2`
  and the top overlap by 509 ps. The five windows at SS are 4.09 ns wide
  together, most of it the derates on the delay line, which leaves 0.91 ns
  for five gaps of 300 ps.
- Several slices storing at once share the AXI write channel at 0.62 to 0.73
  beats a cycle, not one: a beat that waits in the single-port staging SRAMs
  costs two accesses. One slice alone resolves at the full two pixels a
  cycle.
- Three mutants of each level survive the bench; the verification page lists
  them with the reason each cannot be seen at the ports in function.
- The testbench does not offer quads or commands close to a short reset, so
  the rule that a transfer taken after the pin falls never reaches the tile
  is not checked for pulses under three edges. No simulated ring access
  across a core reset was answered with the error. A pulse edge is never
  closer than 25 ps to a rising clock edge.
- The top's detailed route took 4 h 18 min at 8 threads in run
  top_shortresets and peaks near 49 GB, above the machine's 47 GiB: it
  needs a swap file, which the flow does not create (`cat /proc/swaps`).
- `signoff` cannot judge the scan ports' budgets as the specification
  gives them, counted from the `test_clk` pin (pending row `igloo_tbm:sdc`,
  `tool:`). It counts both `scan_in` and `scan_out` from the top's group
  clock `shift_core`, 8.68 ns after the `test_clk` edge at SS by its mean
  and 8.20 ns at its mux output with `against = "pin"`, although
  `scan_in` is captured by `u_slice0` on the first tap; and an `against`
  key outside the locked limits fails its lock check. Two own checks stand
  in: flat timing times `scan_in` from the pin with the constraints'
  delays at SS and FF, and the scan_out window times `scan_out` from the
  pin against the strobe.
- The top's router can put a via on a slice pin next to the slice's own via
  there, since the slice's abstract has no cut layers. Sign-off's DRC saw
  one such V4 pair in the windows it drew; `scripts/probe_slice_cuts.py`
  finds 8 on the whole die of run top_shortresets (pending row
  `igloo_tbm:drc`). `flow/igloo_tbm/eco_vias.tcl` finds the same eight
  nets on the routed database. Routing them again in place counted 9,800
  violations in the first pass, nearly all on clock nets: detailed routing
  holds the read-back clock wires to the tree builder's double-spacing
  rules, and with those rules cleared a pass over the routed database read
  back is clean (runs/top_ecovias_trial.rst). The stage now clears them but
  has not been run to an end since (a trial left 14 violations around the
  eight nets after its first pass), so it is not in the flow yet. The marker needs
  that stage run to a clean route, or cut obstructions in the slice's
  abstract and a new top route.
- The top's hold buffers are bound by the specification's share of cell
  area: the hold chains after global routing stop at 9.5%, and short end
  points are left (signoff/pending, slack).
- On the top's input port paths setup and hold overlap: the input budgets
  count from the registers' mean arrival while each capture clock carries its
  full OCV, and the AXI input registers miss hold at FF while the same paths
  are short of setup at SS.
- The slices' port registers arrive early against the top's registers next
  to them at SS (own check port registers). Their clock chains are sized
  before global routing with a per-slice allowance; sizing them on the
  extracted routed top has not been written.
- The top does not register the slices' handshake outputs (`quad_ready`,
  `ctl_ready`, `sts_busy`, `res_valid`, `ld_ready`) next to their pins:
  they reach the top's control logic first, a longer top-side path than the
  slice's 100 ps output budget assumes. `quad_ready` passes the
  distributor's grant logic into the load enable of its slot's output
  register, the worst path across the slice boundary at SS, -33.7 ps flat
  on the routed chip of run top_shortresets. Only flat timing judges these
  paths. Every slice input and `res_data` are registered next to the pins.
- In func, the slices' `scan_out` connections (half-cycle paths from a
  lockup latch into the next segment's `SI`) get only a bound from
  `constraints/igloo_tbm_func_scan.sdc`. The flat timing check fails unless
  every end point behind those pins is an `SI` pin with `SE` held at 0.
- The flow repairs shift hold only on links between groups, since links
  within one group are repaired in func on the same tree; sign-off's shift
  timing judges both.
- The ECO stages of both levels are off by default and outside CI. The
  top's (`make top-final TOP_ECO=1`, flow/igloo_tbm/eco.tcl) has not
  finished a run; its repair ran at commit 17945e9 on a copy of an earlier
  routed top. The slice's (`make slice-eco SLICE_ECO=1`,
  flow/tbm_slice/eco.tcl) ran to GDS at commit 10f6b1c
  (runs/slice_eco.rst), and its routing broke M2, M3 and V1 rules. The
  present layouts do not use either.
- The early slice views of `make slice-abstract-placed` time the unbuffered
  clock net and are of no use to the top.

## RTL freeze

The RTL is frozen from the commit that states it in runs/rtl_freeze.rst. From
then on an RTL change needs a reason from a report, a review or a failing
test, and its commit message names it. runs/rtl_freeze.rst lists the three
changes made since: inverting delay cells with a step of 18, the W output and
skid registers of `tbm_stage` loading through enables, and the reset gates of
the AXI and ring outputs with the ring handshake kept across a core reset.

## Using the repository

The project needs these installed tools: the machine's `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`) and its `sta`, Yosys with `read_slang`, Verilator, Icarus
Verilog, and the Debian package `rumur` for the Murphi models. CI installs
what is missing. Only a `SIGNOFF PASS` from `signoff` counts as signed off;
the project's own checks below cover what the command does not measure.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants at both levels, the crossing probe and its bad input, the slice flow through global placement, early sign-off of both levels and the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels in func (full run) and the shift power variant, then every own check and simulation and their bad inputs; the summary is in build/signoff/summary.txt |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of ordering and of the slice pipeline (outside CI) |
| `make slice-place`, `make slice-abstract` | the slice flow through placement, and through GDS to its views for the top |
| `make slice-eco SLICE_ECO=1` | the ECO on the routed slice (off by default, see Known limits) |
| `make top-place`, `make top-final` | the top-level flow through placement, and through GDS |
| `make top-final TOP_ECO=1` | the same with the ECO on the routed top (off by default, see Known limits) |
| `make checks`, `make checks-bad` | flat timing of the chip, shift windows, the scan_out strobe window, port registers, cell shares and scan chains, and each of them on its bad input (doc/own_checks.rst) |
| `make shift-sim`, `make reset-sim` | the 12-chain shift simulation on the netlists with the delays of flat timing (`SHIFT_SIM_CORNER=FF` or `SS`) and the four-state reset simulation, with `-bad` targets (doc/gate_simulation.rst) |
| `make crossing-probe`, `make crossing-probe-bad` | the testbench built with the probe of the ring handshake across a core reset, and its bad input (doc/verification.rst) |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |

A stage reruns when the content of its inputs changes; the checkout's own
path is left out of the top's stage stamps, so a build folder kept from a
checkout at another path is reused. `build/` may be a link to a cache
folder; it is never committed. Hand-off views are written
under build/flow: the slice's abstract (LEF and Liberty per corner) and GDS,
the top's GDS, and each level's scan-inserted netlist (`6_final.v`) with its
chain order (`scan_chains.txt`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioral models of the two SRAM macros, written from their LEF pins |
| `model/` | the reference model used by the testbench, and the Murphi models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks by level, and shared scan scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, model checking, design review |
| `runs/` | the table of runs and a record of each deciding run |
| `scripts/`, `tests/` | the project's own checks and their test inputs, and a probe of the vias across the slices' edges (not a check) |
