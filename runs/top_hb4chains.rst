Top level, trials to global route: hold chains of SLVT delay cells
==================================================================

Run top_directbalance with the hold chains of ``flow/igloo_tbm/hold_fix.tcl``
built of ``HB4xp67_ASAP7_75t_SL`` delay cells in place of SLVT ``BUFx2``
(on the side branch; ``make top-grt`` from the kept placement, then from a
new placement for the second and third trials below).

On run top_directbalance's global routes the hold cells were 9.49% of the
top's cell area: 3,114 of the resizer's ``HB4xp67_ASAP7_75t_R`` (317.8 um2),
1,730 chain ``BUFx2_ASAP7_75t_SL`` (126.1 um2) and 144 ``BUFx4_ASAP7_75t_SL``
(14.7 um2). The chains' budget ran out with 1,142 end points still short.
The library gives ``HB4xp67`` in SLVT 27.4 ps at FF and 45.4 ps at SS
(0.72 fF, 10 ps of input slew) for 0.102 um2, against 11.6 and 19.6 ps for
``BUFx2`` in SLVT (1.44 fF) for 0.073 um2: more hold for each square micron
of the budget at a like ratio of SS to FF delay.

First trial: costs from the library
-----------------------------------

With 25 ps of hold at FF and 50 ps of setup at SS counted for each cell,
the chains put 908 cells on 815 of 1,142 short end points, within the
budget (1,238 cells), and 436 end points lacked the setup slack or budget
for all they needed. Hold at global route went from -29.0 to -25.3 ps, but
setup from -30.6 ps (TNS -0.34 ns) to -89.3 ps (TNS -5.67 ns). In a timing
session on those global routes, two chain cells on ``quad0_data[243]``
took 41.8 and 35.6 ps at FF and 101.1 and 81.9 ps at SS, with 3.2 and
1.8 fF of load and wire and 90.9 ps of slew into the first: twice the
library's figures at SS, so the chains overspent setup by that much.

Second trial: costs as measured, scan segment ends
--------------------------------------------------

``hold_fix.tcl`` counts 35 ps at FF and 95 ps at SS for each cell, and the
scan reorder keeps flops off the lockup latches' clock away from a
segment's end (run top_slewchains). The scan change is an input of the
placement stage, so this trial placed the top again; its tree came out as
run top_directbalance's (balance target 715.1 ps at SS, setup -41.2 ps
and hold -31.7 ps after repair), and segment 4 ends on
``u_core_regs/quad_count[11]``, no longer on a ring flop.

At global route the chains put 249 cells on 249 of 1,141 short end points,
within the budget (1,242 cells), and 919 end points lacked the setup slack
for even one cell. Setup met (0 ps, no end point below zero) and hold fell
to -54.1 ps: most short end points have less than 95 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - chains
     - cells on short end points
     - setup at global route
     - hold at global route
   * - SLVT ``BUFx2``, 8 ps at FF and 30 ps at SS a cell (run top_directbalance)
     - 1,733 on 874 of 1,142 (budget spent)
     - -30.6 ps (TNS -0.34 ns)
     - -29.0 ps
   * - SLVT ``HB4xp67``, 25 and 50 ps a cell (first trial)
     - 908 on 815 of 1,142
     - -89.3 ps (TNS -5.67 ns)
     - -25.3 ps
   * - SLVT ``HB4xp67``, 35 and 95 ps a cell (second trial)
     - 249 on 249 of 1,141
     - 0 ps
     - -54.1 ps

On these short end points hold and setup overlap by more than one delay
cell's step, so the finer ``BUFx2`` steps serve more of them.

Third trial: mixed steps
------------------------

Whole ``HB4xp67`` steps (35 and 95 ps) where the setup slack allows them,
then ``BUFx2`` steps (8 and 30 ps), within one area budget. The chains put
1,727 cells (126.7 of 126.8 um2) on 930 of 1,141 short end points; only 28
of them were ``HB4xp67``. At global route setup was -29.9 ps (TNS
-0.30 ns) and hold -29.0 ps, no overflow: within a picosecond of run
top_directbalance.

The hold cells on these global routes are 9.49% of the top's cell area,
and 317.4 um2 of the 458.7 um2 are the resizer's 3,110
``HB4xp67_ASAP7_75t_R`` from its hold repair after the tree and at global
route; the chains have 126.7 um2. The choice of chain cell moves little;
the resizer's own hold cells take most of the budget. Following each of
those 3,110 cells through any hold cells after it to its first other load
(an odb walk on the third trial's global routes): 952 end at a flop's
``D`` pin (97.2 um2), 928 at an ``SI`` pin of the scan chains (94.7 um2)
and 1,230 at a logic gate ahead of the end point (125.5 um2), such as an
input's buffer.

None of the three is adopted: the flow keeps SLVT ``BUFx2`` chains.
