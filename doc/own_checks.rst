Own checks
==========

The sign-off command judges each level on its own. It times the top with the
slice's Liberty view, counts only the top's own registers at the top, and
measures neither the cell shares of the specification nor the scan stagger.
These checks cover that ground on the built databases of both levels together.
They do not repeat anything the command checks.

Each check is one script under ``scripts/`` and one make target. It writes a
short table and a last line ``PASS name`` or ``FAIL name`` into
``build/checks/name.txt`` and exits non-zero on a failure. A missing
database, netlist, parasitics file or chain order file, a crash, a line that
cannot be parsed and a table with no rows all make the check fail.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - limit
     - from
   * - flat timing
     - ``check-flat-timing``
     - no negative setup or hold slack, ``func`` and ``shift``, SS and FF
     - the specification, section Clocks, resets and modes
   * - cell shares
     - ``check-cell-shares``
     - SLVT at most 32% of cells, hold buffers under 10% of cell area, at each
       level and for the chip
     - the specification, sections SLVT cells and Hold buffers
   * - shift windows
     - ``check-shift-windows``
     - windows of every two groups at least 300 ps apart on one test period,
       SS and FF
     - the specification, section Shift stagger
   * - scan_out window
     - ``check-scan-out``
     - the tester's strobe inside the window that SS and FF leave
     - the specification, sections Scan and Top ports
   * - scan chains
     - ``check-scan-chains``
     - 12 chains in the stated order, segments equal within one flop and each
       closed by a lockup latch, no segment ending on a synchronizer's first
       stage, at most 2,400 flops a chain, spread at most 2%
     - the specification, sections Scan and Flops and chains
   * - port registers
     - ``check-port-registers``
     - within 30 ps of the mean arrival, SS and FF
     - the sign-off command's clock rule for port registers on ASAP7, and the
       specification, section Slice boundary

Running them
------------

``make checks`` runs all six on the final databases
(``build/flow/*/results/asap7/*/base/6_final.*``). ``CHECK_STAGE`` picks
another stage for both levels, and ``CHECK_SLICE_STAGE`` and
``CHECK_TOP_STAGE`` pick one for each. At ``6_final`` the timing checks read
the flow's netlist and extracted SPEF. At an earlier stage they first write
the database's netlist and a SPEF of placement estimates into
``build/checks/views/``, so their figures are estimates. Every session uses
three threads. Use ``make -k checks`` to get every table even when one check
fails.

``make checks-bad`` runs each check once on a bad input, a short edit script
in ``tests/cases/`` that is applied to the design in memory after loading. It
passes only when every check runs to its verdict and that verdict is FAIL.

Flat timing
-----------

``scripts/check_flat_timing.tcl`` loads the top's netlist and the slice's
netlist in ``sta``, so that the one ``tbm_slice`` module stands under its four
instances, and reads the kit's Liberty for one corner with the SRAMs' typical
views. The mode's constraints (``constraints/igloo_tbm_func.sdc`` or
``igloo_tbm_shift.sdc``) follow with clocks propagated. Each of the four
sessions (two modes, SS and FF) reports the worst and total negative slack of
setup and hold, and fails on any negative slack or on a loaded net without
parasitics. Drivers with no load (unused inputs, the tree's dummy loads) are
counted and reported.

The parasitics come from one SPEF of the whole chip, which
``scripts/flat_spef.py`` writes from the top's SPEF and the slice's. Reading
the slice's SPEF once per instance with ``read_spef -path u_sliceN`` leaves
every net that crosses a slice's edge in two parts, and OpenSTA then times
each part's driver without the other part's wire. On the placed databases
1,644 drivers were only partly annotated that way, and the slice output
``ctl_ready`` of ``u_slice0`` was timed with 4.0 fF where the top's wire
alone has 12.8 fF. The script therefore joins the slice's net behind each
slice pin into the top's net at that pin, renumbers its nodes and puts the
slice's own names under the instance path. It also scales the slice's values to the
top's units, because the flow's extraction writes ns, pF and ohm and the
placement estimates ps, fF and kohm, and it grounds each coupling capacitor
on the net's own node, as ``sta`` does by default. A second small SPEF holds
only the nets on the top's ports, and is read again after the constraints,
since their port loads would otherwise be timed without the wires.

Note that a net named exactly like an instance cannot be annotated. ``sta``
reads its internal node ``name:6`` as pin ``6`` of that instance, and the
check fails on the net's loads. The top's clock hooks made such nets (the
test-control trees, the slice and ring clock chains and the clock gate
copies), and on the tree of run top_route this check, the shift windows and
the port registers all failed with parasitics missing at 7,012 drivers or
loads. The test for loaded nets without parasitics lives in the loader
(``scripts/flat_design.tcl``), after any bad-input edit, and each of the
three flat checks reports it and fails on it.

The top's netlist is one module whose names hold ``/`` as a plain
character, but the flow's SPEF writer escaped it in some names and not in
others (``u_ingress/g_entry\[0\].u_gate\/u_icg_copy_1``). The script writes
every divider of the top's SPEF plain, as the netlist's other names are.

Two additions are needed to time the chip flat:

* The banks inside the slices take the 10% derate of a typical-only view. The
  slice's own constraints set it, and the top's constraints name only the
  top's SRAMs, so the loader adds it.
* In ``shift``, OpenSTA passes no rising edge through an ``ICG`` whose test
  enable is held at 1, so every gated register would be left untimed. The
  loader holds the gates' ``SE`` at 0 in that mode and disables their
  ``ENA`` checks, which a real test enable of 1 makes irrelevant. The gate's
  clock arcs are the same in both cases.

Note that hold inside a slice reads a few picoseconds worse flat than in the
slice's own run, and that the flow's extraction gives one RC set for both
corners.

The scan bound in ``func``
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice's ``scan_out`` follows the lockup latch at the end of its segments,
which opens while the clock is low, and reaches the ``SI`` pin of the first
flop of the next segment: a half-cycle relation within ``core_clk``. On the
tree of run top_ingress it was the worst setup path of ``func`` at SS
(-96.2 ps), although no ``SI`` pin is read with ``scan_en`` low. Sign-off's
``func`` mode and this check therefore read
``constraints/igloo_tbm_func_scan.sdc`` after the func constraints, which
gives those connections only a bound, as ``scan_in`` and ``scan_out`` have.
The flow does not read it, since it leaves ``scan_en`` free.

The exception rests on a property of the design, which the check shows in
every ``func`` session: from each of the 48 ``scan_out`` pins of the slices
it follows wires and combinational cells (the hold buffers) to the end
points, and each must be an ``SI`` pin whose flop has ``SE`` at a constant 0
under the mode's case analysis. Any other end point, or none, fails the
check. On the same tree the 48 end points were all such pins, and the worst
``func`` setup at SS became -74.6 ps, on a command path from ``u_cmd`` into
``u_slice3``.

Bad inputs: ``tests/cases/flat_timing_bad.tcl`` annotates 300 ps on the clock
net into ``u_slice1`` at SS in ``func``, so paths across that slice's
boundary fail setup and hold. ``tests/cases/flat_timing_scan_bound_bad.tcl``
takes the case analysis off ``scan_en`` in ``func``; the check then reports
all 48 end points with ``SE`` unknown and fails.

Cell shares
-----------

``scripts/check_cell_shares.tcl`` reads both databases in ``openroad``.
Cells are every standard cell except taps, fill and decap. The SLVT share is
the count of ``*_ASAP7_75t_SL`` cells over all cells. Hold buffers are the
cells that ``repair_timing -hold`` inserts, which it names ``holdN``, and
their share is by area. Each such cell must be a buffer or a delay cell
(``BUF*``, ``HB*``), or the share counts as undecided and the check fails.
Utilization is cell area over the core less the macros (the slices and SRAMs
at the top, the banks in a slice). It is reported only, since the CI
floorplan check holds the placed slice to 48%. The chip counts the top once
and the slice four times.

Before the clock tree no hold repair has run, so the hold share is then
reported as not measured, and the verdict line says so.

Bad input: ``tests/cases/cell_shares_bad.tcl`` swaps every LVT and RVT cell
of the slice for its SLVT twin and adds 2,000 ``BUFx24`` cells named like
hold repair.

Shift windows
-------------

``scripts/check_shift_windows.tcl`` runs in ``shift`` on the flat design, at
SS and at FF. It takes the earliest and latest rising clock arrival at every
register of each group (``u_slice0`` to ``u_slice3`` and the top, whose core
and ring flops form one group), counted from the ``test_clk`` edge at the pin.
The SRAMs are left out, as in the flow's own measurement.

A group's window can lie beyond the 5,000 ps test period. At SS the top's tap
comes about 7.5 ns after ``test_clk``, so the top switches while the slices
switch for the next edge, and the windows of consecutive groups in chain order
say nothing about that. The check therefore folds every window modulo the
period onto one cycle and compares every two groups there, with a window
allowed to wrap across 0. A gap is negative where two folded windows
overlap. With the top after global route, for example, the top's window at SS
ran from 8,105 to 9,639 ps. In chain order it starts 1,228 ps after
``u_slice3`` ends, but folded it runs from 3,105 to 4,639 ps and overlaps
``u_slice2`` (3,953 to 4,745 ps) by 685 ps.

The check fails on a gap under 300 ps between any two groups, on a window
wider than 4,700 ps (the period less one gap, which leaves no room on the
cycle), on a register with no shift clock and on a register clocked by
another group's clock. The table gives each group's window as measured and
folded, the gap of every pair and the smallest gap.

The windows below come from the routed slice and the top after global route
(``CHECK_TOP_STAGE=5_1_grt``), so the top's parasitics are placement
estimates. The check fails at SS there. Note that every window takes the 5%
early and late derates over the whole delay line, so a later group's window
is wider (1,534 ps for the top at SS). No credit is taken for the part of the
line that two groups share.

.. list-table::
   :header-rows: 1

   * - group
     - SS, ps
     - SS folded, ps
     - FF, ps
   * - ``u_slice0``
     - 473 to 650
     - 473 to 650
     - 283 to 415
   * - ``u_slice1``
     - 2,232 to 2,716
     - 2,232 to 2,716
     - 1,097 to 1,368
   * - ``u_slice2``
     - 3,953 to 4,745
     - 3,953 to 4,745
     - 1,901 to 2,311
   * - ``u_slice3``
     - 5,767 to 6,876
     - 767 to 1,876
     - 2,754 to 3,308
   * - top
     - 8,105 to 9,639
     - 3,105 to 4,639
     - 3,889 to 4,615
   * - smallest gap
     -
     - -685 (``u_slice2`` and top), 116 (``u_slice0`` and ``u_slice3``)
     - 443 (``u_slice2`` and ``u_slice3``)

Bad inputs: ``tests/cases/shift_windows_bad.tcl`` delays the shift clock of
``u_slice2`` by 500 ps at FF, so its window runs into that of ``u_slice3``.
``tests/cases/shift_windows_fold_bad.tcl`` delays both of the top's shift
clocks by 1,400 ps at FF. The top's window then lies one period after that of
``u_slice0``, where only the folded comparison finds it, and the check must
report the pair ``u_slice0`` and top below 300 ps.

The scan_out window
-------------------

The tester strobes ``scan_out`` at one time after each ``test_clk`` edge at
the pin, the same at every corner. The top's last lockup latch of each chain
passes its bit when the top's shift clock falls, so the bit that edge n
shifts appears half a period after the top's own edge, which comes after the
delay line, the trim chain and the top's tree. ``scripts/check_scan_out.tcl``
runs in ``shift`` on the flat design, at SS and at FF, with the tester's
strobe (``constraints/igloo_tbm_shift_strobe.sdc``) read after the shift
constraints, as sign-off reads them. For each of the 12 ``scan_out`` pins it
takes the timer's earliest and latest arrival, with the constraints' 5%
derates, counted from the ``test_clk`` rise at the pin. Every arrival must
come from ``shift_core``, the clock of the top's lockup latches, and the
table gives the launching edge (the falling one on every bit so far).

The bit of edge n can be strobed from its latest change at either corner plus
the setup margin, until the earliest change at either corner plus one period,
when the bit of edge n + 1 may appear, less the hold margin. The margins are
the clock uncertainties that the constraints give the tester (150 ps for
setup and 8 ps for hold), read from the timer's report for each pin. The
check fails if the window is empty or if the strobe (``set strobe`` in the
strobe constraints) lies outside it, and it gives the strobe's distance from
each edge of the window and the window's centre.

Each corner's session reports its bits and its own window, which contains
the common one, and fails if the strobe lies outside that. It also fails if
the timer's required times at a pin belong to another strobe than the one
set, which would mean that the output delays and the strobe disagree. The
common window is worked out by ``scripts/check_summary.py`` from both
sessions' tables, so a corner that did not run, or left fewer than 12 bits,
fails the check.

With the routed slice and the top after global route (placement estimates
at the top), the window is empty and the check fails:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - earliest change over the 12 bits
     - 10,816 ps
     - 6,517 ps
   * - latest change over the 12 bits
     - 12,409 ps
     - 7,276 ps
   * - window of the corner alone
     - 12,559 to 15,808 ps
     - 7,426 to 11,509 ps
   * - window common to both
     - opens at 12,559 ps and closes at 11,509 ps, empty by 1,050 ps
     -

The change at SS comes 9.6 ns of clock network (the delay line, the trim
chain behind the top's tap and the top's tree) after the falling edge, and
the early and late derates over that network spread each bit across about
1.5 ns. A common window needs
the latest change at SS to come at most 4,842 ps (the period less both
margins) after the earliest change at FF. The strobe of 11,400 ps lies inside
the FF window, 108 ps before it closes, and 1,159 ps before the SS window
opens.

Bad input: ``tests/cases/scan_out_bad.tcl`` moves the strobe to 2,000 ps,
before the top's shift clock can fall, and sets the output delays to match.
Both corners are timed with it. Each corner's session and the summary must
fail on the strobe, so a check that fails only for a missing corner does not
pass this test.

Scan chains
-----------

``scripts/check_scan_chains.tcl`` traces every chain through the
connectivity of both databases, past any buffer, inverter or delay cell that
repair added. In the slice it follows ``scan_in[k]`` from flop to flop (SI
from the QN before) to the lockup latch and on to ``scan_out[k]``. At the
top it follows ``scan_in[k]`` into ``u_slice0``, each slice's ``scan_out[k]``
into the next slice's ``scan_in[k]``, and ``u_slice3``'s ``scan_out[k]``
through the top's segment to the port. A chain's length is four slice
segments and one top segment. The traced order of each level must equal
its ``scan_chains.txt``, which ``flow/common/scan_stitch.tcl`` writes, and
the patterns of synchronizer first stages come from each level's
``SCAN_SYNC_FIRST_STAGES``. The table also gives the inversions along each
chain, for the shift simulation.

The stitch closes each segment with a ``DLLx1``. Placement repair at the top
upsized most of the top's latches to ``DLLx2`` or ``DLLx3``, because each
drives ``scan_out`` and its 10 fF load. These are the same latch, open while
the clock is low, so the check accepts any ``DLLx`` size and lists the sizes
it found.

The slice is traced once in its own database, which stands for all four
copies. The check confirms that all four instances at the top are of
``tbm_slice``.

Bad input: ``tests/cases/scan_chains_bad.tcl`` cuts slice segment 5 after
its tenth flop and moves ``scan_out[3]`` of the top onto its lockup latch's
input.

Port registers
--------------

At the top the sign-off command already holds every register on a top
port path within 30 ps of its clock's mean arrival at each corner. It counts
only the top's own registers, which is every port register in ``func`` and
the lockup latches that drive ``scan_out`` in ``shift``. Those are not checked
again here. What it cannot see is inside the slices:

* In ``shift``, ``scan_in[k]`` is captured by the first flop of segment k in
  ``u_slice0``. The check finds that flop by the fan-out of the port and
  compares its arrival with the mean over all of ``u_slice0``'s registers.
* In ``func``, every slice pin is registered by the top beside the pin, and
  the slice's budgets count no skew between that flop and the slice's own
  port register. For each slice the check takes the top's registers in the
  fan-in and fan-out of the slice's functional pins and the slice's own
  registers behind those pins, and compares the two mean arrivals. The
  widest distance of any of them from their joint mean is reported too.

Both are held to 30 ps, the tighter reading of the command's ASAP7 rule (5%
of the period or 30 ps). The mean arrivals are the insertion delays of those
registers, and they are reported as well.

Bad input: ``tests/cases/port_registers_bad.tcl`` annotates 60 ps on the
clock pin of the flop that captures ``scan_in[4]``, in ``shift`` at FF.
