Top level, eighth build: slew limit on every pin, hold chain cost from measurement
==================================================================================

``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit
ba39030 into an empty build folder, both levels from synthesis, in one
uninterrupted run with no other build on the machine during the top's
detailed routing. The top differs from run top_holdchains in two ways:

- the top's func and shift constraints set the library's 320 ps slew limit
  on every pin, the slices' input pins included (run top_slewlimit);
- the hold chains count 30 ps of setup at SS for each buffer, as measured
  on run top_slewlimit's global routes (18 ps before).

Its global route came out as the trial's (run top_slewlimit with the chain
cost of 30 ps): setup -39.2 ps (TNS -1.39 ns), hold -49.8 ps, no overflow;
1,705 chain buffers on 754 of 1,720 short end points, with the budget
spent. The slice signed off again: SIGNOFF PASS, 27 passed.

Detailed routing: no violation after 2 h 38 min at 8 threads. Its peak was
48.8 GB (resident, as ``/usr/bin/time`` gives it), above the machine's
47 GiB of memory: a 16 GiB swap file had been added to the machine before
the run, and about 1 GiB of it was in use during the router's stubborn
tiles passes. Without it the kernel would most likely have stopped the
route, as it did in the release run of run top_holdchains at 46.0 GB.

.. image:: img/top_slewchains_final.png

.. list-table::
   :header-rows: 1

   * - check
     - top_holdchains
     - this run
   * - sign-off
     - SIGNOFF FAIL, 25 passed; drc failed only on its stale pending row
     - SIGNOFF FAIL, 25 passed; crossings failed (below); slack, clocks and
       electrical open under their pending rows
   * - setup, func SS
     - -53.3 ps, ``quad0_data[151]`` into an ingress entry register;
       129 end points, -2.06 ns
     - -72.8 ps, ``u_slice1/ctl_ready`` to ``u_cmd/cmd_waiting``; 155 end
       points, -2.78 ns
   * - hold, func SS / TT / FF
     - -45.4 / -42.9 / -46.5 ps
     - -35.7 / -39.4 / -47.1 ps (``axi_rdata[92]`` to
       ``u_stage/r_seen_data[92]`` at SS, ``axi_wready`` to
       ``u_stage/w_skid_data[70]`` at TT and FF; 410 end points at FF,
       -7.19 ns)
   * - hold, shift SS / TT / FF
     - -25.0 / - / -24.9 ps
     - -72.1 / -32.1 / -30.9 ps (``u_core_regs/core_read_data[1]`` to
       ``u_ring_head/answer[9]`` at SS, ``u_core_regs/address[2]`` to
       ``core_read_data[0]`` at TT and FF)
   * - port register skew, core_clk, SS / TT / FF
     - 63.0 / 52.9 / 48.5 ps
     - 67.5 ps (94 of 2,583 over, ``u_cmd/payload[4]`` early) / 50.2 /
       47.2 ps (4 over, ``g_ingress[2]/entry_hold[1]`` early); at most
       45.45
   * - clock slew at TT
     - 74.1 ps, 9 pins over 60
     - 56.9 ps (pass)
   * - data slew
     - 6 pins at SS, worst ``u_cmd/_470_/Y`` 0.387 ns
     - 17 pins at SS and 11 at FF, worst ``u_distributor/_2840_/A2``
       0.327 ns (at most 0.32, now on the slices' input pins too)
   * - crossings
     - pass
     - fail: segment 4 of the top ends on a ring flop,
       ``u_ring_head.write_data[1]``, ahead of ``scan_lockup_4`` on the core
       clock, which the check takes for a crossing from ``ring_clk`` to
       ``core_clk`` in func
   * - IR drop, func
     - 1.777%
     - 1.776% (at most 1.8)
   * - power, func
     - 416.1 mW
     - 415.9 mW
   * - top cell area
     - 4,804.6 um2
     - 4,836.2 um2
   * - DRC, LVS
     - pass
     - pass
   * - own check flat timing
     - FAIL: func SS setup -177.0 ps, hold -56.3 ps; FF hold -44.5 ps;
       shift hold -25.0 ps SS, -22.7 ps FF
     - FAIL: func SS setup -72.1 ps (TNS -1.97 ns), hold -67.0 ps; FF hold
       -60.0 ps (TNS -15.66 ns, ``axi_wready`` to
       ``u_stage/w_skid_data[70]``); shift hold -72.1 ps SS, -30.9 ps FF;
       three of the 51 end points behind the slices' ``scan_out`` are
       outputs of repeaters that drive nothing, left by the scan reorder
       (fixed in the flow since: ``flow/common/scan_reorder.tcl``)
   * - own check port registers, func
     - FAIL: -48.6, -53.3, -31.2, +41.6 ps at SS
     - FAIL: ``u_slice0`` to ``u_slice3`` -54.1, -54.7, -43.3, -50.6 ps at
       SS; -39.5, -35.4, -6.7, -9.7 ps at FF (at most 30)
   * - own check port registers, shift
     - FAIL: ``scan_in[10]`` +33.5 ps SS, +36.2 ps FF
     - FAIL: ``scan_in[10]``'s first flop +33.5 ps SS, +36.1 ps FF
   * - own checks shift windows, cell shares, scan chains
     - PASS
     - PASS (smallest gap at FF 383.9 ps, ``u_slice2`` to ``u_slice3``;
       top hold buffers 9.49%, SLVT 26.9%; chip hold buffers 7.85%; chains
       of 2,283 to 2,288 flops, 12 ``DLLx1`` lockups at each level)

Shift simulation of all 12 chains on the final netlists: all pass at SS and
FF, ``scan_out`` 10.008 ns (SS) and 5.976 ns (FF) after its edge. The
four-state reset simulation passes (no control output unknown). Every own
check failed on its bad input (``make checks-bad``), and so did both
simulations on theirs. The whole ``make signoff`` took 5 h 49 min 40 s of
wall time and ended with status 2, since sign-off and the own checks
failed; its summary is in ``excerpts/top_slewchains_summary.txt``.

The scan stitch orders each segment by place and clock group, so which
flop ends a segment follows the placement; segment 4 ended on a ring flop
in runs top_grid and top_shifthold too. The flow now moves such a flop
away from the end of its segment (``flow/common/scan_reorder.tcl``); in
the next trial (run top_hb4chains) segment 4 ends on
``u_core_regs/quad_count[11]``. The setup miss moved from
the quad inputs, which the slew limit's buffers and the chain cost
relieved, to ``ctl_ready`` of ``u_slice1`` into the command port's wait
flag, whose register clocks early at SS; the hold misses remain on the
AXI inputs, and shift hold got worse between the core registers and the
ring head.
