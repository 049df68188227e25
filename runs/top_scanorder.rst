Top level, scan segments ordered by clock group (trial tree)
============================================================

A trial clock tree stage of the top, run beside the build in a work folder
of its own from the placed database of run top_ingress (``3_place.odb`` and
its scan order), at 3 threads. Two changes to the flow files of commit
d427108, both carried by the commit that adds this record:

* ``flow/common/scan_reorder.tcl``, sourced by ``flow/igloo_tbm/before_cts.tcl``
  once the clock gates have been cloned, orders each top segment again by
  clock group: the flops on one gate copy's clock form a unit, units follow
  the stitching's snake order by their centres, and flops follow it inside a
  unit. Each segment keeps its flops, its source and its lockup latch; the
  latch moves to the new last flop and takes its clock, and is set back to
  ``DLLx1`` (placement repair had sized 10 of the 12 up).
  ``flow/igloo_tbm/after_cts.tcl`` then keeps repair from sizing the
  latches again.
* The flow constraints read the func scan bound
  (``constraints/igloo_tbm_func_scan.sdc``). The first trial without it
  left the half-cycle connection from ``u_slice3``'s ``scan_out`` into the
  first top flop of a segment as the worst setup path (-115.8 ps), which no
  mode uses.

A first attempt that marked the latches ``dont_touch`` before the tree
stopped the tree builder (ODB-0370, it moves their clock pins), so the mark
is set after the tree.

Why
---

On the tree database of run top_ingress a short script followed every scan
connection of the top and counted the hold buffers on its ``SI``:
connections between flops on different gate copies held 2,766 of them
(3,406 connections), those within one copy 162 (1,132), and those within
one clock leaf none (1,161). The stitching after global placement orders by
place alone, before the gates are cloned.

Figures
-------

Timing from the flow's own report at the end of the tree stage (placement
parasitics, SS setup, FF hold); counts from the database by script.

.. list-table::
   :header-rows: 1

   * - figure
     - run top_ingress
     - this trial
   * - consecutive flops on one gated clock net
     - 1,037
     - 3,716 (of 4,538 connections inside the top's segments)
   * - hold buffers on top ``SI`` pins
     - 2,929
     - 712
   * - top hold buffers, share of top cell area
     - 5,249, 10.58%
     - 3,008, 6.32%
   * - setup at SS, TNS
     - -56.2 ps, -5.78 ns
     - -107.1 ps, -13.05 ns
   * - hold at FF
     - -62.5 ps
     - -10.1 ps
   * - core tree balance target, SS
     - 958.4 ps
     - 980.3 ps
   * - SRAM clock target at FF
     - 556.6 ps (597 taps)
     - 482.8 ps (482 taps)
   * - lockup latches
     - 10 of 12 sized up
     - 12 ``DLLx1``
   * - tree stage time
     - 4,023 s (4 threads)
     - 3,078 s (3 threads; from the placed database)

Reading
-------

Ordering by clock group does what it was meant to: the top's hold buffers
fall under the 10% limit. Setup, however, is worse, and not on scan paths:
its 378 failing end points are ingress registers (186, -5.83 ns), the
staging registers ``u_stage/g_res`` fed by the slices' ``res_data``
(81, -2.49 ns, worst -89.4 ps) and the load SRAMs' address pins (39,
-1.87 ns, worst -77.3 ps). In run top_ingress the stage registers were not
among the failing end points. The core tree's balance target came out
22 ps later and the SRAM clock target 74 ps earlier at FF, and both hold
the register tree's taps; why the order of the ``SI`` connections and the
latches' new clock nets move them was not traced. The change is kept in the
flow for the next full run of the top, with that question open; the routed
top of run top_ingress was built without it.
