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

Detailed routing started from these global routes.
