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

![Placed top level with its four slices](runs/img/top_place.png)

**Status: not signed off.** Both levels are placed at full size within the
placement-phase timing target. The slice has been routed to GDS twice; its
second full sign-off passed 24 checks and failed three (setup -6.6 ps, data
and clock slew in the write crossbar), with IR at 0.504%. The top has a first
clock tree, which misses timing, and its global route ends on 3 overflows. No level has a SIGNOFF PASS. Open items stand in
the table below.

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
| top placed timing, func, SS | as above | +37.5 ps (ideal clocks) | runs/top_place.rst, 5cce6fb |
| top after its first clock tree, SS setup and FF hold | 0 at sign-off | -96.3 ps and -98.6 ps; global route 3 overflows | runs/top_cts_first.rst |
| SLVT share of cells | at most 32% | slice 28.3%, top 27.8% (placed) | runs/slice_place.rst, runs/top_place.rst |
| scan chains | 12, at most 2,400 flops, balanced within 2% | longest 2,288, spread 0.2% | runs/top_place.rst, 5cce6fb |
| slice cells | planned 27,000 | 35,009 synthesized (30% over, not padded) | runs/slice_place_bl4.rst |
| top cells | planned 15,000 | 22,448 placed (50% over, not padded) | runs/top_place.rst |
| hold buffers | under 10% of cell area | slice 5.71% (routed); top not measured | runs/slice_route.rst |
| shift arrival windows | at least 300 ps apart, SS and FF | top's first tree: u_slice3 to top 76 ps at SS, -57 ps at FF (miss) | runs/top_cts_first.rst |
| static IR drop | 1.8% top, 0.6% slice, at workload and shift power | slice 0.504% at workload power; shift 0.103%; top not run | runs/slice_route.rst |
| sign-off, both levels, both modes | SIGNOFF PASS | slice: second full run, 24 passed, 3 failed (setup -6.6 ps, data slew, clock slew); top: not run. Open items in signoff/pending | runs/slice_route.rst |

The slice and top cell counts are above the plan's estimates, and the
outlines follow them: the slice is 90.8 x 136.1 um and the top 456 x 228 um
instead of 82 x 124 and 420 x 210. The top's flops were cut from 7,139 to
5,719 so that the chains fit; the plan's budget for the top is 5,300.

## Known limits

- Several slices storing at once share the AXI write channel at 0.62 to 0.73
  beats a cycle, not one: a beat that waits in the single-port staging SRAMs
  costs two accesses. One slice alone resolves at the full two pixels a
  cycle.
- Four mutants of the top survive the bench: a delay cell of the shift
  clock line, a reset synchronizer stage whose change the specification
  allows, a load buffer address bit that only a one-or-two-cycle window could
  show, and a bank read enable whose extra reads are never used. Each was
  examined, and the verification page lists it with its reason; none is
  visible at the ports in function.
- The top has not yet run gate-level simulation, equivalence, crossings,
  timing with a clock tree, IR drop, DRC or LVS. The slice ran them once
  (runs/slice_signoff_first.rst).

## RTL freeze

The RTL is frozen from the commit that states it in runs/rtl_freeze.rst. The
last change before the freeze set the shift delay line's step
(`STEP_CELLS` in `tbm_clock_ctrl`) to 22 cells, from the shift windows that
the top's clock tree gave with the routed slice's views. From then on an RTL
change needs a reason from a report, a review or a failing test, and its
commit message names it.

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
| `make checks`, `make checks-bad` | flat timing of the chip, shift windows, port registers, cell shares and scan chains, and each of them on its bad input (doc/own_checks.rst) |
| `make shift-sim`, `make reset-sim` | the 12-chain shift simulation on the netlists and the four-state reset simulation, with `-bad` targets (doc/gate_simulation.rst) |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |

A stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder; it is never committed. Hand-off views are written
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
