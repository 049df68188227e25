Top level, trial to global route: a slew limit on every pin
===========================================================

Run top_holdchains with one change (on a side branch; adopted with the
chain cost below at commit ba39030): the
top's func and shift constraints set the library's slew limit for every pin
of the design (``set_max_transition 320 [current_design]``, in ps). The
slice's abstract Liberty gives its input pins no slew limit, so the flow's
repair had left the buses into the slices unbuffered: a timing session on
run top_holdchains' global routes found 234 slice input pins over 320 ps at
SS once the limit was set, up to 1.43 ns at ``u_slice2/ctl_data[0]``, behind
an ``INVx6`` that drives 257 um of wire alone. Sign-off's electrical check
judges Liberty's and the constraints' limits, so it did not see them either.

``make top-grt`` from run top_holdchains' synthesis (kept); the changed
constraints rerun the floorplan and every stage after it.

.. list-table::
   :header-rows: 1

   * - figure
     - top_holdchains
     - this run
   * - setup / hold after the tree (repaired)
     - -14.4 / -42.0 ps
     - -73.6 / -52.4 ps
   * - global route: worst setup before the first and second repair round
     - -53.4 / -52.7 ps
     - -55.0 / +5.2 ps
   * - hold chains
     - 1,465 buffers on 372 of 1,383 short end points
     - 1,705 buffers on 358 of 1,720
   * - setup / hold at global route, after the hold chains
     - -52.7 / -50.9 ps (TNS -0.44 ns)
     - -68.2 / -68.5 ps (TNS -2.99 ns), no overflow
   * - the same with the chain cost at 30 ps a buffer
     - (not run)
     - -39.2 / -49.8 ps (TNS -1.39 ns)

Setup at global route met before the hold chains (+5.2 ps, where run
top_holdchains stood at -52.7 ps), and the chains then took it to
-68.2 ps. The worst path after them is ``quad0_data[125]`` into an ingress
entry register, through two of the resizer's ``HB4xp67`` delay cells and
three chain buffers, which took 38.7, 27.1 and 23.7 ps at SS against the
18 ps each that ``flow/igloo_tbm/hold_fix.tcl`` allows for; since a chain
of three needs at least 64 ps of setup slack by that estimate, the path
also lost about 46 ps elsewhere after legalisation and routing, which was
not traced. Its capture register clocks 92 ps ahead of the top's mean
arrival at SS (a gated entry register). The worst hold path is
``u_core_regs/core_read_data[0]`` at SS (-68.4 ps).

Two attempts to shorten the chains afterwards where they left setup below
zero stopped the global router (signal 11 in
``GlobalRouter::removeNet``, from ``remove_buffers``), both inside
incremental global routing and outside it; they are not in the flow. With
the chain cost taken from this run instead (30 ps a buffer at SS, in
``hold_fix.tcl`` on the side branch), a third global route of the same tree
put 1,705 buffers on 754 of 1,720 short end points and ended at setup
-39.2 ps (TNS -1.39 ns) and hold -49.8 ps, against -52.7 ps (TNS -0.44 ns)
and -50.9 ps in run top_holdchains. Its paths were not read. The change to the constraints was held back at
first, since the top's slack at global route came out worse with it, and
adopted with the chain cost of 30 ps at commit ba39030, since without it
nothing holds the slices' input slews; the release run of run
top_slewchains routed it.
