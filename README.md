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

![Placed top level with its four slices](runs/img/top_place_final.png)

**Status: the slice is signed off; the top is not.** The slice's sixth
route (run slice_vias, with the bank grid's M4 via pads trimmed for the
top's DRC) gave **SIGNOFF PASS, 27 passed**, with setup +5.1 ps at SS, hold
+7.8 ps at FF, register clock slew at most 52.6 ps and static IR 0.509%.
The top's last sign-off is that of its eighth build (run top_slewchains:
the library's slew limit on every pin of the top, the slices' inputs
included, and hold chains costed as measured), made by `make signoff` from
a clean checkout of commit ba39030 into an empty build folder, both levels
from synthesis, in one uninterrupted run (its top's detailed route peaked
at 48.8 GB, above the machine's 47 GiB, and finished only on a swap file
added to the machine; see Known limits). SIGNOFF FAIL with 25 passed:
detailed routing left no violation, and DRC, LVS, IR (1.776%), power,
equivalence, levels and the gate simulation pass, as does clock slew now
(56.9 ps at TT). Crossings failed on one scan connection from a ring flop
into the top's lockup latch on the core clock. Slack (setup -72.8 ps at SS
from `u_slice1/ctl_ready`, hold -47.1 ps at FF on AXI inputs, shift hold
-72.1 ps at SS), clocks (port register skew 67.5 ps at SS) and electrical
(17 pins up to 0.327 ns against 0.32) stay open under signoff/pending, and
the own checks fail on flat timing (setup -72.1 ps at SS, hold -60.0 ps at
FF) and on port registers (the slices 43 to 55 ps early at SS). Three
trials to global route since (runs top_clockroot, top_directbalance and
top_hb4chains) moved the core clock's root buffer to its pin, balanced
early registers beside clock gate copies and tried delay cells for the
hold chains; the first two are in the flow, as are two mends of the scan
reorder (no segment ends on a ring flop, no repeater left without a load).
With all of them the top reached global route at setup -23.2 ps and hold
-22.1 ps (run top_mends); no top has been routed with them yet. The 12-chain shift simulation passes at SS and FF. The RTL is frozen, with two changes since, listed in
runs/rtl_freeze.rst.

## Targets and results

| target | bar | measured | run, commit |
|---|---|---|---|
| unblended fill | at least 15,900 samples a kcycle | 16,000 | bench `fill`, 5cce6fb |
| blended fill per blend lane | at least 3,975 samples a kcycle | 4,000 (8,000 with 2 lanes) | bench `workload`, 5cce6fb |
| resolve of one slice | at least 1,980 pixels a kcycle | 2,000 | bench `resolve`, 5cce6fb |
| mutants caught, top (general, control) | 26 of 30, 14 of 20 | 26, 19 | CI, 5cce6fb |
| mutants caught, slice (general, control) | 26 of 30, 14 of 20 | 28, 19 | CI, 5cce6fb |
| coverage, lines and branches | 90% | top 100%, 99.7%; slice 100%, 100% | CI, 5cce6fb |
| slice placed timing, func, SS | WNS no worse than -45 ps now, 0 at sign-off | +18.5 ps (ideal clocks) | runs/slice_place.rst, 8934c25 |
| slice routed timing, func | 0 at sign-off | setup +5.1 ps at SS, hold +7.8 ps at FF (run slice_vias) | runs/slice_vias.rst |
| top placed timing, func, SS | as above | -2.07 ps (ideal clocks, routed slice views) | runs/top_final.rst |
| top after its clock tree, SS setup and FF hold | 0 at sign-off | -65.1 ps and -65.6 ps after repair (placement parasitics); at global route after repair -50.6 ps and -81.6 ps, no overflow | runs/top_shifthold.rst |
| top routed, sign-off slack | 0 | run top_slewchains: setup -72.8 ps at SS, hold -47.1 ps func FF, -72.1 ps shift SS; no routing violation | runs/top_slewchains.rst |
| SLVT share of cells | at most 32% | slice 25.0%, top 26.9%, chip 25.4% (routed, run top_slewchains) | own check cell shares |
| scan chains | 12, at most 2,400 flops, balanced within 2% | longest 2,288, spread 0.22%, 12 DLLx1 lockups at each level, chains traced through both levels | own check scan chains (slice 6_final, top tree of run top_shifthold) |
| slice cells | planned 27,000 | 35,001 synthesized, 37,546 routed (not padded) | runs/slice_route3.rst |
| top cells | planned 15,000 | 23,075 placed (not padded) | runs/top_final.rst |
| hold buffers | under 10% of cell area | slice 7.47% (run slice_vias); top 9.49% (run top_slewchains, 4,984 cells); chip 7.85% | own check cell shares |
| shift arrival windows | at least 300 ps apart, SS and FF | routed top of run top_slewchains: smallest gap 383.9 ps at FF (u_slice2 to u_slice3), u_slice3 to top 518.6 ps at FF (pass) | own check shift windows, runs/top_slewchains.rst |
| port registers | within 30 ps of their mean | routed top of run top_slewchains: slice boundary -54.1, -54.7, -43.3, -50.6 ps at SS, -39.5 to -6.7 ps at FF; scan_in[10] +33.5 ps SS, +36.1 ps FF (miss) | own check port registers |
| flat timing, chip | 0 at sign-off | routed top of run top_slewchains, extracted: func SS setup -72.1 ps, hold -67.0 ps; func FF hold -60.0 ps; shift hold -72.1 ps SS, -30.9 ps FF (miss) | own check flat timing |
| 12-chain shift simulation | every chain passes | final netlists of run top_slewchains with slice_vias, 10.4 ns strobe: all 12 pass at SS and FF (scan_out 10.008 and 5.976 ns after its edge; the clock trees get no delay in the simulation) | doc/gate_simulation.rst, runs/top_slewchains.rst |
| four-state reset simulation | no control output unknown after reset | 13 of 13 known from the third core edge | doc/gate_simulation.rst |
| static IR drop | 1.8% top, 0.6% slice, at workload and shift power | slice 0.509% at workload power (89.9 mW), 0.104% at shift power (run slice_vias); top 1.165% VDD, 1.776% VSS at workload power (415.9 mW), 1.750% in the shift variant (375.0 mW) (run top_slewchains) | runs/slice_vias.rst, runs/top_slewchains.rst |
| sign-off, both levels, both modes | SIGNOFF PASS | slice: SIGNOFF PASS, 27 passed (run slice_vias, made again by the release run of run top_slewchains); top (run top_slewchains): SIGNOFF FAIL, 25 passed, failed crossings (a scan connection from a ring flop into a core-clock lockup latch), open slack, clocks, electrical | runs/slice_vias.rst, runs/top_slewchains.rst |

The slice and top cell counts are above the plan's estimates, and the
outlines follow them: the slice is 90.8 x 136.1 um and the top 456 x 228 um
instead of 82 x 124 and 420 x 210. The top's flops were cut from 7,139 to
5,719 so that the chains fit; the plan's budget for the top is 5,300.

## Known limits

- Several slices storing at once share the AXI write channel at 0.62 to 0.73
  beats a cycle, not one: a beat that waits in the single-port staging SRAMs
  costs two accesses. One slice alone resolves at the full two pixels a
  cycle.
- Three mutants of the top survive the bench: a reset synchronizer stage
  whose change the specification allows, a load buffer address bit that only
  a one-or-two-cycle window could show, and a bank read enable whose extra
  reads are never used. The shift test now catches an inverted delay cell of
  the shift clock line, since the readies may then change away from a
  `test_clk` rise. Each was
  examined, and the verification page lists it with its reason; none is
  visible at the ports in function.
- The top's detailed route takes most of a session: its first pass took
  1 h 40 min (run top_route) and, with the ingress buffers fenced under
  their pins, 1 h 30 min (run top_ingress), both at 8 threads and 22 GB,
  and left about 15,000 violations, most on M2. At 12 threads the passes
  of run top_ingress took 1 h 11 min and 1 h 36 min, then 34, 20 and
  10 min, and reached 16 violations after 15 passes (about 5 h, 25.9 GB). About 1,300
  horizontal global-route guides cross the 40 um north strip at its busiest
  cut, the distributor's crossbar; derating M2 there by half overflowed.
  The strip needs more room or the crossbar's long wires must go over the
  slices on M6.
- The top's hold buffers were 10.58% of its cell area in run top_ingress
  (limit under 10%), about 2,900 of them on scan connections between flops
  on different clock gate copies. With the segments ordered by clock group
  the tree of run top_shifthold has 3,239 (6.75%). The trial tree of run
  top_scanorder had lost setup with that order (-107.1 ps at SS, with the
  SRAM clock target 74 ps earlier); run top_shifthold did not repeat it
  (SRAM target 550.1 ps at FF against 556.6 ps), and the trial's cause
  was not traced.
- In func, the slices' `scan_out` connections (half-cycle paths from a
  lockup latch into the next segment's `SI`, -96.2 ps at SS on the tree of
  run top_ingress) get only a bound from `constraints/igloo_tbm_func_scan.sdc`.
  The flat timing check shows in each func session that all 48 end points
  are `SI` pins with `SE` at a constant 0, and fails otherwise.
- On the top's input port paths, setup and hold overlap after the tree:
  the hold pass alone met hold with 271 buffers only by taking setup to
  -222 ps. The port registers' placement or clocking has to change.
- `make signoff` ran from a clean checkout of commit ba39030 into an empty
  build folder, uninterrupted, in 5 h 50 min on this
  machine (run top_slewchains), and rebuilt both levels from synthesis. The
  top's detailed routing took 2 h 38 min at 8 threads and peaked at 48.8 GB
  resident, above the machine's 47 GiB: it finished only because a 16 GiB
  swap file had been added to the machine before the run (about 1 GiB of it
  was used during the router's stubborn-tiles passes). The release run of
  run top_holdchains, without swap, was stopped by the kernel at 46.0 GB.
  The router's memory rose from 29 to 46 GB in those passes alone; we have
  not found a setting that bounds it. A machine for `make signoff` needs
  about 50 GB of memory and swap together.
- The top's first sign-off run (run top_ingress) failed structure,
  electrical, slack, crossings and routing, and its IR check stopped on
  feed points that miss the M9 grid (signoff/pending). The `[[allow]]`
  and `[[crossing]]` entries are now written from the RTL and that run's
  lists, but no sign-off run has checked them.
- The slice's ECO stage (`SLICE_ECO=1`) is not usable yet. Its one full run
  (runs/slice_eco.rst) cured both slew misses, but its routing broke M2, M3
  and V1 rules, lost 12 shapes from the GDS and left four port registers
  52 ps from their mean. The `scan_en` slew miss is now cured in the flow.
  Two write crossbar flops keep 63.5 ps of clock slew at TT in run
  slice_route4. The flow now centres far leaf buffers on their registers
  with wider repair margins; that trial (run slice_centre) left every
  register clock pin under 52.6 ps, no routing violation, setup +6.9 ps
  and hold +7.8 ps, but 7.47% hold buffers, and has not been signed off.
  The top of run top_shifthold uses slice_route4's views.
- With the inverting delay line, `scan_out` changes 10.01 ns after its
  `test_clk` edge at SS and 5.98 ns at FF in the shift simulation of run
  top_chains (netlist after the clock tree), so the 10.4 ns strobe of the
  integration notes sits 0.39 ns after the latest change and 0.58 ns before
  the next edge's earliest. All 12 chains pass at both corners. The
  simulation gives the clock trees and the trim buffers of the top's shift
  tap (about 90 ps at FF and 180 ps at SS) no delay.
- The shift delay line's falling edge ran slower than its rising edge, so
  sign-off found the lockup latches, which open on that edge, 2.17 ns from
  their group's mean at SS (run top_grid). Each delay cell now inverts (an
  `HB4xp67` and an `INVx1`), so both edges pass alike, and a step is 18
  cells, which keeps the step at FF within 11 ps of the 22 buffer cells
  before. This RTL change came after the freeze, with that report as its
  reason (runs/rtl_freeze.rst). The tester's strobe has to be derived again
  from the shift simulation of the rebuilt top.
- The top's grid was sized with trials on copies of run top_shifthold
  (runs/top_grid_trials.rst) against the sign-off IR check, which puts each
  slice's whole current on the centre of each of its M6 supply pins. Run
  top_grid meets the limit with no margin (VSS 1.79%), and its M7 straps
  (1.0 um, and 0.8 um over the slices) break M7.W.2 (at most 0.64 um).
  The committed grid keeps M7 at 0.64 um with the slices' pairs every
  1.8 um (trial g2 on a copy of run top_grid: 1.16% / 1.77%); no top has
  been built with it, so `make signoff` rebuilds the top from its
  floorplan.
- The top's 1,030 M4.W.3 DRC markers (run top_shifthold) all lie over the
  bank macros inside `u_slice0`. The one read in the slice's GDS is the M4
  landing pad (0.312 x 0.096 um, four times M4's minimum width) of a
  `VIA45` stack that the slice's bank grid drops onto a bank's M4 supply
  rail. The slice's own sign-off takes the banks, which have no layout, as
  their LEF pins, and those break M4.W.3 themselves, so there the rule is
  one that stock blocks break and is not judged; at the top the banks'
  cells in the slice's GDS are empty, the pads stand alone, and the rule is
  judged. Run slice_vias trims those pads to 72 nm (an odd multiple of the
  24 nm minimum) after the grid is built; the top's next sign-off will show
  whether the markers are gone.
- The slices' port registers came out after the top's registers next to
  them at SS: by 36 to 64 ps in run top_grid and by 47.4 to 75.7 ps in run
  top_wenable (own check port registers; at FF +6.0 to +28.1 ps, which
  passes). The cause is the top's clock estimates: placement and
  global-route parasitics time the top's clock nets slower than extraction,
  so chains sized on them leave the slices late. The sign-off figure of the
  slice's mean arrival (290.9 ps at SS) includes the port's driving cell;
  without it the slice's port registers average 226.0 ps at SS and
  149.7 ps at FF. The chains are sized before global routing with an
  allowance of 84 ps at SS and 75 ps at FF, but in run top_wenable the
  offsets fell by about 133 ps at SS and 80 to 100 ps at FF from those
  estimates to extraction, and in run top_shallow, with its shallower tree,
  by 148.5 to 198.5 ps at SS and 95.7 to 124.4 ps at FF, which left the
  slices 58 to 115 ps late at SS and 17 to 65 ps at FF. The flow now takes
  an allowance per slice from run top_shallow; an allowance from one run
  may not carry to the next, and sizing the chains on the routed database,
  by a scripted ECO on extracted parasitics, has not been written.
- The end-of-line markers at the slices' `scan_out` pins (18 in run
  top_grid, 14 in run top_wenable) came from the abstract: it joined to
  each pin only the part of the slice's own M4 wire inside a 0.6 um window
  and left the rest of that wire an obstruction abutting the pin's end.
  The abstract now joins the whole wire, and run top_shallow routed with no
  violation.
- The top's clock gates clocked ahead of the registers' mean, from which
  the input budgets count: the W skid gates' clock pins by 234 ps on run
  top_chains' global routes, the quad ingress gates by about 250 ps in run
  top_wenable, whose sign-off setup miss (-134.6 ps) is `u_slice3/ld_ready`
  at a `u_ld_gate` copy's enable. The tree builder had put a tree of two
  levels below each gate copy and delayed its register tree by about ten
  buffers to meet its macro sinks' insertion delay. Run top_shallow builds
  the tree with `-no_insertion_delay` and lets each copy drive its
  registers as an `ICGx3`; its setup after the tree went from -104.1 to
  -14.3 ps, and -69.2 ps at global route.
- The worst setup path of run top_shallow's sign-off runs from
  `u_slice3`'s `ld_ready` (541 ps after the slice's clock pin) through
  425 ps of `u_stage` logic to the enable of a `u_ld_gate` copy, whose
  clock pin leads the register mean by about 95 ps at SS, with the slice's
  clock 114.5 ps late. The per-slice chain allowance addresses the late
  slice clock, though `u_slice3`'s chain comes out empty and its pin still
  75 ps later than its allowance (run top_holdchains); a driver beside the
  slice clock muxes made global-route timing worse (run top_slicedrive)
  and was reverted. The gate's lead and the logic depth have not been
  worked on.
- The top's ECO stage (`make top-final TOP_ECO=1`, flow/igloo_tbm/eco.tcl)
  is off by default and has not finished a run. On a copy of run
  top_shallow's detailed routes its repairs on the flow's own extraction
  (which read setup -122.5 ps and hold -49.7 ps, against sign-off's -124.3
  and -45.8 ps) left no slew miss and hold at -22.3 ps (hold buffers
  9.03% of cell area), as timed before the new cells had wires, but left
  setup at -122.5 ps, since the
  `u_ld_gate` enable path has nothing left to size. Detailed routing of the
  touched nets alone then took up every net from its guide over the old
  wires (637,381 violations a third of the way through its first pass), so
  the stage now routes the whole top again (about two hours and up to
  46 GB), which has not yet run.
- The slice's abstract Liberty gives its input pins no slew limit, so the
  top's constraints set the library's 320 ps for every pin of the top
  (since commit ba39030): on run top_holdchains' global routes 234 slice
  input pins had been over it, up to 1.43 ns at `u_slice2/ctl_data[0]`.
  In run top_slewchains flat setup went from -177.0 to -72.1 ps at SS, and
  sign-off's electrical check now judges those pins: 17 at SS are just
  over the limit, up to 0.327 ns at `u_distributor/_2840_/A2`.
- A trial that delayed the whole core tree by five buffers (run
  top_rootdelay) brought every slice within 11 ps of its allowance at SS
  before global routing, `u_slice3` included, but lost setup (-104.4 ps)
  and hold (-79.7 ps) at global route and is not in the flow. Its worst
  setup path, and run top_holdchains', is a `u_cmd` register into
  `u_slice2/ctl_data` through an `INVx6` that drives about 68 fF of wire
  alone (1.4 ns of slew at SS on the global routes); repair left that net
  unbuffered because the slice's input pins carried no slew limit (above).
- The flat timing check requires every end point behind the slices'
  `scan_out` pins to be an `SI` pin with `SE` held at 0. With the slew
  limit, repair put repeaters on some of those wires in run
  top_slewchains, and the check reported 51 end points, three of them the
  repeaters' outputs (`wire10209/Y`, `wire10211/Y`, `wire10213/Y`), so it
  fails on that item as well as on slack. Those repeaters drive nothing:
  placement put them between a slice's `scan_out` and the first flop of a
  top segment, and the scan reorder before the tree then connected the new
  first flop to the slice pin's own net, not to the end of that chain, and
  left the chain without a load (four such buffers in the routed top). The
  reorder now starts each segment from the net that fed its first flop and
  removes buffers left without loads; on the placement of trial run
  top_hb4chains that took the dead outputs after the reorder from four to
  none (six buffers removed). No top has been built with it yet.
- Hold chains of SLVT `HB4xp67` delay cells in place of `BUFx2` (run
  top_hb4chains) did not help: in situ a cell took about 38 ps at FF for
  90 ps at SS, most short end points lack that much setup slack, and with
  mixed steps the global route came out within a picosecond of `BUFx2`
  chains. Of the top's 458.7 um2 of hold cells on those global routes,
  317.4 um2 are the resizer's own `HB4xp67` from its hold repair after the
  tree and at global route, and 126.7 um2 the chains.
- Hold chains after global routing are bound by the specification's
  hold-buffer share: in run top_holdchains 1,465 buffers brought the top's
  hold buffers to 9.5% of its cell area and covered 372 of 1,383 short end
  points, and the worst hold slack stayed at -50.9 ps.
- The top's registers still spread over about 70 ps at FF on the tree's
  estimates of run top_shallow (gated registers late, free-running ones on
  both sides of them), and input paths then meet hold and setup only
  narrowly: on its global routes `axi_rdata` to `u_stage/r_seen_data`
  misses hold by 44.9 ps at FF while the same paths are short of setup at
  SS, and `axi_wready` to the W skid registers, which clock 58 ps early,
  misses setup by 31.2 ps. The balance pass only adds delay, and cannot
  pull late registers in. Since run top_directbalance it gives registers
  that share a leaf with clock gate copies a chain of their own, which
  brought the port registers from -64.2..+62.7 to -26.7..+43.5 ps about
  the mean at FF on the global routes; no top has been routed with it.
- In run top_grid the port register `u_cmd/cmd_ready` arrived 85 ps late
  at FF because CTS placed its leaf buffer 17 to 20 um west of its sinks,
  beside a dummy load, at the end of a 115 um wire from the tree's centre.
- Every input port register of the top misses hold at FF after the tree,
  because its input delay counts from an early reference arrival while the
  capture clock carries its full OCV (run top_route: reference 571.0 ps,
  capture 672.0 ps at FF).
- Placement repair sized 10 of the top's 12 lockup latches up to DLLx2 or
  DLLx3, where the specification asks for DLLx1 (run top_ingress and the
  routed top). The flow now sets them back before the tree and after every
  repair step (12 `DLLx1` in the tree of run top_shifthold).
- The flow repairs shift hold only on links between groups. Links within
  one group are repaired in func on the same tree below the mux; repaired
  in shift too, they took 3,901 buffers at FF, which we take for the delay
  line's derate without reconvergence credit. This was not traced, and
  sign-off's shift timing is what judges those links.
- OpenROAD with both corners loaded took SS delays for the capture side of
  the generated shift clocks at FF (misses of 5 to 6.4 ns); the flow's
  shift steps load one corner a session.
- The shift gap between `u_slice3` and the top is 375.9 ps at FF on the
  tree's estimates of run top_shifthold. Routing took 72 ps off that gap in
  run top_ingress, so the routed margin over 300 ps may be small.
- A core reset shorter than about seven core cycles during a ring read can
  let the ring head take `core_read_data` while the core registers reload
  it for the same request (`rtl/tbm_core_regs.sv`, `rtl/tbm_ring_head.sv`),
  so the answer could mix bits from before and after the reset. The
  interface gives no minimum reset width. This was found by reading the RTL
  while writing the crossing entries; no test covers it.
- The early slice views of `make slice-abstract-placed` time the unbuffered
  clock net and are of no use to the top.

## RTL freeze

The RTL is frozen from the commit that states it in runs/rtl_freeze.rst. The
last change before the freeze set the shift delay line's step
(`STEP_CELLS` in `tbm_clock_ctrl`) to 22 cells, from the shift windows that
the top's clock tree gave with the routed slice's views. From then on an RTL
change needs a reason from a report, a review or a failing test, and its
commit message names it. Two changes have been made since: inverting delay
cells and a step of 18, for the lockup latch offset that sign-off reported
in run top_grid, and the W output and skid registers of `tbm_stage` loading
through enables instead of clock gates, for the `axi_wready` setup miss at
those gates' enables on run top_chains' global routes.

## Using the repository

The project needs these installed tools: the machine's `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`) and its `sta`, Yosys with `read_slang`, Verilator, Icarus
Verilog, and the Debian package `rumur` for the Murphi models. CI installs
what is missing. Only a `SIGNOFF PASS` from `signoff` counts as signed off;
the project's own checks below cover what the command does not measure.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants at both levels, the slice flow through global placement, early sign-off of both levels and the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels in func (full run) and the shift power variant, then every own check and simulation and their bad inputs; the summary is in build/signoff/summary.txt |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of ordering and of the slice pipeline (outside CI) |
| `make slice-place`, `make slice-abstract` | the slice flow through placement, and through GDS to its views for the top |
| `make slice-eco SLICE_ECO=1` | the ECO on the routed slice (off by default, see Known limits) |
| `make top-place`, `make top-final` | the top-level flow through placement, and through GDS |
| `make top-final TOP_ECO=1` | the same with the ECO on the routed top (off by default, see Known limits) |
| `make checks`, `make checks-bad` | flat timing of the chip, shift windows, port registers, cell shares and scan chains, and each of them on its bad input (doc/own_checks.rst) |
| `make shift-sim`, `make reset-sim` | the 12-chain shift simulation on the netlists and the four-state reset simulation, with `-bad` targets (doc/gate_simulation.rst) |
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
| `scripts/`, `tests/` | the project's own checks and their test inputs |
