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

![Placed slice](runs/img/slice_place.png)

**Status: not signed off.** Both levels are placed at full size; the slice
is being taken through the clock tree and routing. No level has a SIGNOFF
PASS yet. Open items stand in `signoff/pending` and in the table below.

## Targets and results

| target | bar | measured | run, commit |
|---|---|---|---|
| unblended fill | at least 15,900 samples a kcycle | 16,000 | bench `fill`, TABLE_COMMIT |
| blended fill per blend lane | at least 3,975 samples a kcycle | 4,000 (8,000 with 2 lanes) | bench `workload`, TABLE_COMMIT |
| resolve of one slice | at least 1,980 pixels a kcycle | 2,000 | bench `resolve`, TABLE_COMMIT |
| slice placed timing, func, SS | WNS no worse than -45 ps in this phase, 0 at sign-off | +18.5 ps (ideal clocks) | runs/slice_place, 8934c25 |
| top placed timing, func, SS | as above | TOP_WNS | runs/top_place, TOP_COMMIT |
| SLVT share of cells | at most 32% | 28.3% (slice, placed) | runs/slice_place, 8934c25 |
| hold buffers | under 10% of cell area | not measured yet | |
| shift arrival windows | at least 300 ps apart, SS and FF | not measured yet | |
| static IR drop, top and slice | 1.8% and 0.6% at workload power | not measured yet | |
| scan chains | 12, at most 2,400 flops, within 2% | slice segments of 452 or 453 flops | runs/slice_place, 8934c25 |

## Using the repository

The project needs these installed tools: the machine's `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, and the Debian package
`rumur` for the Murphi models. CI installs what is missing.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench and mutants at both levels, the slice flow through global placement, early sign-off of both levels and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of ordering and of the slice pipeline (outside CI) |
| `make slice-place`, `make slice-abstract` | the slice flow through placement, and its views for the top |
| `make top-place` | the top-level flow through placement with the slice's views |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |

A stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder; it is never committed.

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
