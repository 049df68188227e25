Top level, trial to global route: the core clock's root buffer at its pin
==========================================================================

A trial on a side branch from commit ba39030 (the top's slew limit and the
hold chains' cost of 30 ps a buffer, as in the release run of run
top_slewchains), ``make top-grt`` from the kept placement, with two changes
in ``flow/igloo_tbm``:

- ``after_cts.tcl``: the tree builder's buffers ahead of the clock muxes on
  ``core_clk`` are replaced by one ``BUFx24`` at the pin (``root_at_pin``);
- ``hold_fix.tcl``: the hold chains skip held cells. The first global route
  of this trial stopped with RSZ-3017 when a chain was to go ahead of
  ``scan_lockup_8/D``, a lockup latch that the flow holds as ``DLLx1``.

Cause
-----

A timing session on the global routes of run top_slewlimit (chain cost
30 ps) read each port path's clock side in full. The tree builder had put
the root buffer of ``core_clk`` at x = 120.6 um, although its six sinks (the
core clock mux, the four slice clock muxes and one of its own load cells)
lie in the west band within 30 um of the pin's edge. The port's ``BUFx2``
driving cell then drove 40.2 fF of wire: 174.0 to 195.5 ps at SS and 106.4
to 120.0 ps at FF, and the clock ran 316.8 ps at SS from the pin to the core
clock mux. The port budgets count from a register's clock arrival
(``at_mean_arrival``), and OpenSTA gives an input delay's reference pin no
credit for the clock path it shares with the capture register, so the 5%
derate acts on the whole latency twice on every port path: the axi_wready
path into ``u_stage/w_data[23]`` missed hold by 48.5 ps at SS with about
103 ps of that from the derate, and ``quad0_data[84]`` missed setup by
40.8 ps with its capture register 158 ps ahead of its reference.

.. image:: img/top_clockroot_grt.png

.. list-table::
   :header-rows: 1

   * - figure
     - top_slewlimit, chain cost 30
     - this trial
   * - balance target, SS / FF (first pass)
     - 901.8 / 633.6 ps
     - 738.8 / 543.1 ps
   * - top register mean arrival at global route, SS / FF
     - 1,006.5 / 639.3 ps
     - 751.7 / 490.9 ps
   * - setup / hold after the tree (repaired)
     - -73.6 / -52.4 ps
     - -73.6 / -24.3 ps
   * - global route: worst setup before the first and second repair round
     - -55.0 / +5.2 ps
     - -38.9 / -16.0 ps
   * - hold chains
     - 1,705 buffers on 754 of 1,720 short end points (budget spent)
     - 1,760 buffers on 807 of 1,229 short end points (budget spent)
   * - setup / hold at global route, after the hold chains
     - -39.2 ps (TNS -1.39 ns) / -49.8 ps
     - -34.6 ps (TNS -0.18 ns) / -44.0 ps, no overflow

The worst setup path at global route is now inside the top
(``u_stage/r_beat`` to ``u_core_regs/error_count[7]``, with one of the
resizer's ``HB4xp67`` hold cells, 147.7 ps at SS, on it). At FF the port
registers' clock arrivals (2,652 registers, all those that a path from an
input reaches) lie from -64.2 to +62.7 ps about the mean of all the top's
registers:

- ``u_axi_master/aw_valid`` and ``b_seen`` are the latest (+62.7 ps at FF,
  +67.2 ps at SS; hold -38.3 ps at FF on ``axi_awready``). Their leaf is
  reached through two of the tree builder's wire repeaters (81.1 and
  52.5 ps at FF on the global routes), to which the balance pass added
  three buffers on the placement estimates.
- The control registers of ``g_ingress[1]`` to ``g_ingress[3]``
  (``quad_ready``, ``quad_seen``, ``entry_hold``, ``write_ptr``) are the
  earliest, -43.7 to -64.2 ps at FF and down to -78.7 ps at SS. They hang
  on leaves that also drive clock gate copies, so they run a gate's delay
  ahead of the gated registers beside them; the balance pass padded only
  whole branches. A second trial (``flow/igloo_tbm/balance_clock.tcl``)
  gives such registers a chain of their own.

The root buffer and the skip of held cells are adopted in the flow. The
release run that was then under way (run top_slewchains) was built
without them, and no top has been routed with them yet.
