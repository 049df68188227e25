Top level, sixth build: a shallower clock tree, gates driving their registers
=============================================================================

Built with ``make top-grt`` and ``make top-final`` from synthesis, on the
slice views of run slice_vias with the abstract's LEF written again. It
differs from run top_wenable (runs/top_wenable.rst) in three ways:

- The tree builder runs with ``-no_insertion_delay``. In run top_wenable it
  had put about ten delay buffers at the root of its register tree to meet
  the insertion delay that it counts for its macro sinks, the balance pass
  padded the rest to match, and the registers came out at 936 ps at SS on
  the global routes.
- After the tree, each of the 259 clock gate copies drives its 16 to 24
  registers itself as an ``ICGx3``; the 946 tree buffers below the copies
  are removed, so that the balance pass moves a gate's clock pin, not its
  registers, later. In run top_wenable a copy's clock pin ran 92 ps at SS
  ahead of its registers.
- The slice's abstract joins to each pin the whole wire that leaves it on
  its layer (``flow/tbm_slice/lef_clear_pins.py``), where it had cut that
  wire at a 0.6 um window and left the rest an abutting obstruction, the
  cause of the end-of-line markers at the slices' ``scan_out`` pins. 582
  wire shapes are joined to the 517 signal pins, the longest pin wire is
  10.2 um, and the LEF grew from 2.4 to 3.6 MB. The first try of this build
  stopped in global routing: the top's antenna checker crashed (signal 6 in
  ``ant::findNodesWithIntersection``) on pin rectangles of no width, which a
  float error at a window's edge had cut from the shapes next to it. The
  windows now lie on the LEF's grid and such slivers are dropped; the LEF
  has none, and the second try passed the antenna step.

A trial tree on run top_wenable's placement, before the LEF change, had
given a balance target of 812.2 ps at SS and setup after repair of -6.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top_wenable
     - this run
   * - balance target, SS / FF (second pass)
     - 999.3 / 690.2 ps
     - 847.6 / 563.9 ps
   * - top register mean after the tree, SS / FF
     - 936.5 / 617.0 ps (global routes)
     - 873.0 / 559.7 ps
   * - setup / hold after the tree (repaired, placement estimates)
     - -104.1 ps (TNS -5.85 ns) / -64.5 ps
     - -14.3 ps (TNS -0.65 ns) / -36.3 ps
   * - shift hold after its repair, FF / SS
     - +20.4 / +19.0 ps
     - +20.1 / +11.3 ps
   * - setup / hold at global route (after repair)
     - -85.4 ps (TNS -12.96 ns) / -90.1 ps
     - -69.2 ps (TNS -4.00 ns) / -53.7 ps, no overflow
   * - slice chains before global routing (buffers)
     - 11, 9, 11, 11
     - 11, 9, 6, 4

The worst paths on these global routes, timed on placement estimates in a
session of their own:

- setup, -31.2 ps at SS: ``axi_wready`` to the W skid data registers, which
  now load through enables. The path takes 243 ps through a rebuffered
  enable net, and the skid registers clock at 726.7 ps (early) against the
  reference register's 864.1 ps (late): about 58 ps of skew and 80 ps of
  derate.
- hold, -44.9 ps at FF: ``axi_rdata`` to ``u_stage/r_seen_data``. Those
  registers clock late (581.4 ps) against the reference's early 501.5 ps,
  and hold repair stopped after two buffers, since the same paths are
  short of setup at SS.

Both come from the spread of the top's register arrivals at FF (mostly 540
to 610 ps on the tree's estimates, with the gated registers at the late end
and free-running ones, such as those in ``u_stage``, on either side), which
the balance pass, which only adds delay branch by branch, does not close.

A hold repair run again on these global routes in a session of its own
(``repair_timing -hold -hold_margin 10``, placement estimates) found 914
end points short and inserted no buffer, with or without the kit's delay
cells: it resized 22 cells and left hold at -33.3 ps (RSZ-0064). The
repair adds a hold buffer only where setup keeps its slack. On the trial
tree, ``axi_rdata[84]`` to ``u_stage/r_seen_data[84]`` had 111.7 ps of setup
slack at SS and missed hold by 51.7 ps at FF, and the kit's cells take 2.5
(``BUFx2``) to 2.9 (``HB4xp67``) times as long at SS as at FF, so a delay
that mends hold costs about 130 to 150 ps of setup. That this holds for
each of the 914 end points was not traced.

Routed and signed off
---------------------

``make top-final`` continued from these global routes. Detailed routing
took 1 h 47 min at 10 threads and ended with **no violation**; its peak
memory was 46.9 GB of the machine's 47, against 35.7 GB in run top_wenable,
so the top now routes at 8 threads. No end-of-line marker is left at the
slices' ``scan_out`` pins.

.. image:: img/top_shallow_final.png

``signoff run signoff/igloo_tbm.toml -j 8 --record``: **SIGNOFF FAIL**, 24
passed; failed: routing; open: drc, slack, clocks, electrical. Routing
failed only on its pending row, which no longer had a miss under it; the
row is removed, and ``signoff run --only routing`` then passed (1 of 1).

.. list-table::
   :header-rows: 1

   * - item
     - top_wenable
     - this run
   * - setup, func SS
     - -134.6 ps (546 end points, -13.59 ns)
     - -124.3 ps (522 end points, -21.5 ns); ``u_slice3/ld_ready`` to a
       ``u_stage/u_ld_gate`` copy's enable
   * - hold, func SS / TT / FF
     - -65.5 / -58.8 / -69.0 ps (842 at FF)
     - -53.5 / -43.4 / -45.8 ps (684 at FF), ``axi_rid[0]`` to
       ``u_stage/r_beat_slot[0]``
   * - hold, shift SS / TT / FF
     - -77.1 / -34.1 / -45.6 ps
     - -69.4 / -33.6 / -26.2 ps
   * - port register skew, func SS / TT / FF (at most 45.45)
     - 60.4 / 50.1 / 53.9 ps
     - 86.3 / 66.5 / 55.2 ps (17 of 2,583 over at SS;
       ``u_stage/w_skid_data[27]`` early)
   * - clock slew, TT (at most 60)
     - 84.0 ps, 1 pin (``scan_lockup_7``)
     - 66.7 ps, 26 register pins behind ``ICGx3`` gate copies
   * - data slew, SS (at most 0.32 ns)
     - 8 pins, worst 0.371 ns
     - 8 pins, worst ``u_cmd/_334_/Y`` 0.392 ns
   * - routing
     - 14 ``Lef58EolKeepOut``
     - none
   * - drc (212 of 1,058 windows)
     - 16 V7.AUX.1
     - 16 V7.AUX.1, the same vias
   * - crossings, levels
     - failed (stale entry, old slice report)
     - pass
   * - IR, func (at most 1.8%)
     - 1.165% / 1.773%
     - 1.165% / 1.771%
   * - power, func
     - 419.4 mW
     - 416.0 mW
   * - top cell area
     - 5,051.6 um2
     - 4,704.5 um2

bench, coverage, mutants, gatesim, lvs, equiv, power and IR pass. In the
shift variant (``-D power=shift --only power,ir``, 374.9 mW) IR is 1.164% on
VDD and 1.744% on VSS.

The worst setup path, read from sign-off's SS report: ``u_slice3``'s clock
pin arrives at 654.7 ps, its ``ld_ready`` leaves 541.4 ps later, and 425 ps
of ``u_stage`` logic and wire buffers bring it to the enable of a
``u_ld_gate`` copy, whose clock pin arrives at 644.8 ps (early) against a
register mean of 739.5 ps. The slice's clock comes late by its chain, which
the port register check shows too (``u_slice3`` +114.5 ps at SS), and the
gate's clock pin leads its registers. ``u_slice3``'s clock mux (``AO22x2``)
drives its long wire itself, 136.8 ps at 151.7 ps of slew, as the core mux
did before it got a ``BUFx24``.

Own checks (``make -k checks``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - FAIL: setup -109.7 ps at SS (TNS -39.56 ns), hold -33.5 ps at SS,
       -52.0 ps at FF; setup at FF +113.9 ps
   * - flat timing, shift
     - FAIL: hold -69.4 ps at SS, -21.9 ps at FF
   * - port registers, func
     - FAIL: the slices' port registers +58.1, +74.3, +76.1 and +114.5 ps
       after the top's next to them at SS, +16.6 to +65.3 ps at FF. The top's
       port registers came out at 733 to 744 ps at SS against about 873 ps on
       the estimates before global routing: the offsets fell by 148.5 to
       198.5 ps at SS and 95.7 to 124.4 ps at FF, twice the allowance.
   * - port registers, shift
     - FAIL: ``scan_in[10]``'s first flop +33.5 ps at SS, +36.2 ps at FF
   * - shift windows
     - PASS: smallest gap 402.2 ps at FF (u_slice2 to u_slice3), u_slice3 to
       the top 448.1 ps at FF, 981.4 ps at SS
   * - cell shares
     - PASS: top 29,843 cells, 9.4% utilization, SLVT 23.7%, hold buffers
       7.34%; chip SLVT 24.8%, hold buffers 7.45%
   * - scan chains
     - PASS

Shift simulation of all 12 chains on the final netlists: all pass at SS and
FF, ``scan_out`` 10.008 ns (SS) and 5.976 ns (FF) after its edge.

What follows from this run, in the flow since (not yet built): an
allowance per slice for the chains, measured here; ``ICGx4`` gate copies for
the clock slew; removal of the sliver V7 vias; and hold chains after global
routing.
