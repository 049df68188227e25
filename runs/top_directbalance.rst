Top level, trial to global route: early registers beside other tree branches
=============================================================================

Run top_clockroot with one more change on the side branch:
``balance_core_tree`` in ``flow/igloo_tbm/balance_clock.tcl`` now also pads
the registers that hang on a net with other branches of the tree (clock
gate copies or buffers), with a chain of ``BUFx2`` ahead of those registers
alone, when their latest arrival is early against the target at both
corners. In run top_clockroot the ingress control registers of
``g_ingress[1]`` to ``g_ingress[3]`` ran a gate's delay ahead of the gated
registers on the same leaves, down to -78.7 ps from the mean at SS, since
the balance pass padded only whole branches. ``make top-grt`` from the kept
placement.

.. image:: img/top_directbalance_grt.png

.. list-table::
   :header-rows: 1

   * - figure
     - top_clockroot
     - this trial
   * - balance buffers, first / second pass
     - 372 / 128
     - 430 (58 of them ahead of registers beside other branches) / 125
   * - balance target, SS / FF (second pass)
     - 715.4 / 492.2 ps
     - 715.1 / 489.3 ps
   * - setup / hold after the tree (repaired)
     - -73.6 / -24.3 ps
     - -41.2 / -31.7 ps
   * - global route: worst setup before the first and second repair round
     - -38.9 / -16.0 ps
     - -61.6 / +8.1 ps
   * - hold chains
     - 1,760 buffers on 807 of 1,229 short end points (budget spent)
     - 1,733 buffers on 874 of 1,142 short end points (budget spent)
   * - setup / hold at global route, after the hold chains
     - -34.6 ps (TNS -0.18 ns) / -44.0 ps
     - -30.6 ps (TNS -0.34 ns) / -29.0 ps, no overflow
   * - port registers' clock arrival about the mean of the top's registers
       (2,652 registers that a path from an input reaches), FF
     - -64.2 to +62.7 ps
     - -26.7 to +43.5 ps
   * - the same at SS
     - -78.7 to +67.2 ps
     - about -60 to +50 ps (47 registers below -40 ps)

The worst setup path at global route is ``cmd_valid`` into
``u_cmd/cmd_waiting`` (-36.5 ps in a timing session on the global routes),
through one of the resizer's ``HB4xp67`` hold cells (104.3 ps at SS) and two
chain buffers, into a register that clocks about 80 ps ahead of the mean at
SS while it is late at FF: the balance pass sets each branch's buffer count
by the corner that needs fewer, and this branch's registers lie on
opposite sides of the mean at the two corners. The worst hold paths are
``u_core_regs/command_count`` (-26.9 ps at FF, between two of the top's
own registers) and the ingress valid and ready registers of
``g_ingress[0]`` (-26.8 ps at FF).

Adopted in the flow after run top_slewchains' release run; no top has been
routed with it yet.
