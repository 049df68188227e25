Top level clock tree and routing
================================

The top's core clock enters on the west edge and the tree builder first
fans it out to the five clock muxes of ``tbm_clock_ctrl``: one for each
slice and one for the top's own flops. Behind ``u_mux_core`` it builds two
trees, one for the clock gates, which it treats like macros, and one for
the 1,185 free-running flops. Each gate then gets a small tree of its own.
Before the tree is built, each gate is cloned so that every copy clocks at
most 24 registers within 40 um (the registers split at the median of their
longer side), and each copy sits at the centre of its registers. With a gate
of 257 registers and a tree of two or three levels below it, the gate's
clock pin ran some 230 ps ahead of its registers at SS, and the enable,
which comes from a quad port with 410 ps of its budget gone, missed the
gate's setup by 101 ps (run top_final). With 262 copies of the 32 gates the
worst enable missed by 65.8 ps after repair (run top_route). On the global
routes of run top_chains the gates' clock pins still ran about 234 ps ahead
of the mean register arrival at SS, and the enables of the W output and
skid registers, which depend on ``axi_wready``, missed by 82 ps. Those two
registers now load through enables instead of gates, so the top has 30
gates.

On the global routes of run top_wenable each gate copy's clock pin still
ran 92 ps at SS ahead of its registers, since the tree builder gave every
copy a tree of two ``BUFx24`` levels of its own, and the quad valid inputs
missed the entry gates' enables by 46.7 ps. The whole tree was late as
well: the tree builder had put about ten delay buffers at the root of its
register tree to meet the insertion delay that it counts for its macro
sinks, the balance pass below padded the rest to match, and the registers
came out at 936 ps at SS. With 5% of derate on each side, each port path
pays about a tenth of that. The tree is now built with
``-no_insertion_delay`` (``CTS_ARGS``), and after it each gate copy drives
its 16 to 24 registers itself as an ``ICGx3`` (``ICGx4`` since run top_shallow
put 26 register clock pins over the 60 ps clock slew limit at TT, up to
66.7 ps), its tree buffers removed, so
that the balance pass moves the gate's clock pin, not its registers,
later. On the tree's estimates the balance target fell from 999.3 to
812.2 ps at SS (690.2 to 549.8 ps at FF), and the worst setup slack after
repair from -104.1 to -6.3 ps, in a trial from run top_wenable's placement.
Run top_shallow, on its own placement, gave a target of 847.6 ps at SS and
563.9 ps at FF and setup of -14.3 ps after repair.

The core and ring clock muxes are ``AO22x2`` cells, and the tree builder
starts each tree at the centre of its sinks, so the muxes drove a long wire
themselves: 321 ps of slew and 160 ps of delay at SS on the core clock, and
the first buffer on that wire took another 110 ps (run top_final). A
``BUFx24`` beside each of the two muxes drives that wire after the tree is
built, ahead of every other clock edit. The four slice muxes drove their
wires themselves too: ``u_mux_slice3`` took 136.8 ps at 151.7 ps of slew at
SS in run top_shallow's sign-off, and in run top_holdchains ``u_slice3``'s
chain came out empty and its clock pin still 75 ps later than its
allowance asked. A trial that gave them the same ``BUFx24`` (run
top_slicedrive) brought ``u_slice3``'s pin 17 ps nearer its allowance but
took setup at global route from -52.7 to -122.2 ps and hold from -50.9 to
-71.0 ps, and was reverted.

Ahead of the muxes, the tree builder put the root buffer of ``core_clk``
120 um east of the pin, although all its sinks lie in the west band: the
port's ``BUFx2`` driving cell drove 40 fF of wire (174 to 196 ps at SS),
and the clock took 316.8 ps at SS from the pin to the core clock mux on
run top_slewlimit's global routes. Every register, slice and SRAM is
clocked through that path, and on a port path sign-off's 5% derate acts on
all of it twice, since the port budgets count from a register's clock
arrival and OpenSTA gives the reference register no credit for the path it
shares with the capture register. ``root_at_pin`` in
``flow/igloo_tbm/after_cts.tcl`` replaces those buffers by one ``BUFx24``
at the pin. In trial run top_clockroot the balance target fell from 901.8
to 738.8 ps at SS, and at global route setup went from -39.2 ps (TNS
-1.39 ns) to -34.6 ps (TNS -0.18 ns) and hold from -49.8 to -44.0 ps. No
top has been routed with it yet.

The tree builder clusters the registers behind one gate by its own
topology, and it left single registers and gates on a leaf 40 to 130 um
away. ``flow/common/clock_outliers.tcl`` moves every clock pin more than
40 um from its leaf buffer to the nearest leaf of the same root, when that
leaf is at most half as far. It does not compare the two leaves'
arrivals, so a pin can land on an earlier net, such as one in the middle of
the tree builder's delay chains, and the balance pass below then pads that
branch.

The tree builder does not balance these trees against each other. On the
first placement the free-running flops came out late and wide (787 to
946 ps at SS) against the gated ones (about 790 to 860 ps). We therefore
run a balance pass after the tree (``flow/igloo_tbm/balance_clock.tcl``).
It measures every register's arrival at SS and FF, walks the tree down from
``u_mux_core`` and puts ``BUFx2`` buffers ahead of every branch whose latest
register is early against the 99.5th percentile of all arrivals. The number
of buffers is set by the corner that needs fewer, so that no branch ends up
late at either corner. Two passes are run, because the buffer delay (22 ps
at SS, 11 ps at FF) is only estimated.
Registers that hang on a net beside other branches (clock gate copies or
buffers) get a chain of their own ahead of them when their latest arrival
is early: the tree builder puts free-running registers and gate copies on
one leaf, and without such a chain the ingress control registers ran a
gate's delay ahead of the gated registers beside them (down to -78.7 ps
from the mean at SS in trial run top_clockroot). In trial run
top_directbalance the port registers then lay from -26.7 to +43.5 ps about
the mean at FF (-64.2 to +62.7 before), and hold at global route went from
-44.0 to -29.0 ps.

Sign-off wants every port register within 30 ps of the mean arrival of the
top's registers at each corner. The constraints place each port budget
against a register near that mean, so the flow reads its constraints again
only after every clock edit. Read before the balance pass, they referenced
a register 40 ps ahead of the final mean at FF, and hold repair padded
every input path.

Other leaves
------------

The staging SRAMs are taken off the tree before it is built, and each
facing pair gets a ``BUFx12`` leaf in its pin channel. The leaf is hung
from the tap of the register tree that brings the SRAM clock 40 ps ahead of
the registers that launch into the SRAMs, at FF where hold binds. This
keeps the SRAMs' 50 ps input hold requirement from being met by buffers.

Each slice's ``clk`` is a bare net behind its clock mux. A chain of
``BUFx24`` buffers along the north strip is sized so that the pin leads
the top's registers next to that slice by the slice's own insertion delay:
the mean clock arrival at the slice's port registers from its clock pin,
which the slice's abstract writes for each corner. The chain length is the
one with the smallest miss over SS and FF. Its buffers are spread along the
wire, so its delay is not linear in its length, and the lengths are tried
one by one from none upwards. The chains are laid after the tree, again
after repair, and once more before global routing, there for offsets 84 ps
(SS) and 75 ps (FF) above the insertion delays, since placement estimates
time the top's clock nets slow: the offsets fell by that much from the
tree's estimates to extraction in runs top_chains and top_grid. That
allowance comes from the deeper tree of those runs and has not been
measured on the present one.

Shift clocks
------------

In ``shift`` the five groups take taps of one delay line of
inverting cells (an ``HB4xp67`` and an ``INVx1``), ``STEP_CELLS`` cells
apart, so that rising and falling edges pass alike. A step must cover the
300 ps gap, the width of the earlier group's window and the difference of
the two groups' insertion delays, all at FF, where delays are shortest.
OCV widens each later tap by 5% early and late, so a later pair gains less
from a longer step than an earlier one. The ring flops take the same tap as
the top's core flops, but their tree is small, so a chain of ``BUFx4``
buffers behind ``u_mux_ring`` brings their mean insertion up to that of the
core flops. Those buffers sit together, so the chain's delay grows evenly
with its length, and the length is predicted from trials of none and four.
``make top-shift-windows`` measures the windows. It lets ``test_mode`` go
and holds the mux selects instead, because OpenSTA passes no clock through
a clock gate whose SE pin is held at 1.

The gap between ``u_slice3`` and the top was 330.8 ps at FF on the tree's
estimates but 258.6 ps after routing (run top_ingress). The top's two
muxes therefore take the last tap through a trim chain of
``TOP_SHIFT_TRIM_BUFFERS`` ``BUFx2`` cells. There are 24, which on the
extracted chip of run top_shortresets take 242 to 273 ps at FF and 443 to
505 ps at SS (rising edge, early to late with the 5% derates). The chain lies
on the shift path alone. It also moves ``scan_out`` later by the same amount,
which widens the spread between the corners (see the specification, section
Scan).

The flow times the top on its functional clocks, on which ``core_clk`` and
``ring_clk`` are unrelated, so chain links between core and ring flops got
no hold repair and missed hold in shift by up to 146.1 ps at SS after
routing (run top_ingress). After the tree, ``flow/igloo_tbm/shift_hold.tcl``
loads the tree's database with the shift constraints alone, repairs hold
with a 20 ps margin and writes the database back, once at FF and once at
SS, each corner in a session of its own. With both corners loaded, the FF
analysis took SS delays for the capture side of the generated shift clocks
and showed misses of 5 to 6.4 ns. As in the shift windows script,
``test_mode`` is let go and the mux selects are held instead. Only links
between groups are repaired there: links within one group share the tree
below the mux with func, where they are repaired, and a trial repair of
every link at FF padded 3,864 end points with 3,901 buffers, which we take
for the delay line's derate without reconvergence credit.

Every lockup latch of the top hangs on the free-running core clock
(``SCAN_LOCKUP_CLOCK``), so ``scan_out`` lies in the top's core group. On
the clock of its segment's last flop, a latch behind a clock gate had no
rising clock edge in shift, since OpenSTA passes only the falling edge
through a gate whose SE pin is held at 1, and sign-off measured
``scan_lockup_7`` 2.08 ns from its group's mean at SS (run top_ingress).

Test controls
-------------

``test_mode`` and ``scan_en`` are constants under case analysis in
sign-off, and ``test_mode`` is one in the flow's constraints too. Before the
tree, each gets a tree of its own by location: its pins are split at the
median of the longer side until a group has at most 12 pins and spans at
most 60 um, each group gets a ``BUFx4f`` at its centre, the upper levels use
``BUFx12f``, and a root buffer sits at the pin. The upper levels have no
span limit, and with no slew repair after the tree their nets reached
1.78 ns of slew after routing (run top_ingress). Repair of slew and load
now runs after the tree and again after global routing, with a 30% margin
and with the case on ``test_mode`` lifted for that step.

Placement regions
-----------------

``flow/igloo_tbm/post_floorplan.tcl`` gives the placer fenced regions: the
west band for the command port, the ring head, the core registers, the
clock control and the ring's reset synchronizer; a band 10 um deep over each
slice's quad pins for that slice's distributor output register; and, from
run top_ingress on, a band 12 um deep under each quad port's pins for its
ingress buffer, ending 6 um short of the north edge so that the port
buffers and the input ports' hold buffers have that strip. Without the
ingress bands the placer drew all four ingress buffers, whose port
registers should sit at their edge, and the distributor's select logic
into one patch in the middle of the north strip (ingress 0, whose pins lie
at x 33 to 114 um, had its cells' mean at x 234 um). After the clock tree
stage added 4,792 hold buffers, 2,080 of them in that patch, its 5 um bins
were up to 95% full, and the first detailed pass of run top_route took
1 h 40 min and left 15,920 violations. The distributor's select logic stays
free between the ingress and output bands.

Power grid
----------

VDD bumps lie on a 50 um grid from (25, 25) um and VSS bumps on the same
grid 25 um further in x and y. The M8 and M9 straps of each net repeat
every 10 um, the two nets 5 um apart, so every bump sits on a crossing of
its own net's straps. pdngen centres each layer's first VSS strap at the
given offset from the core origin. Run top_ingress took the offset to the
strap's edge, which put every strap 4.2 um off its bumps, and sign-off's
IR check found no M9 wire under the feed points. ``flow/igloo_tbm/after_pdn.tcl``
now stops the flow when a bump misses an M8 or M9 strap of its net; on the
old grid it reported all 162 bump and layer pairs.

Where a slice grid's M7 strap ends a few nm inside an M8 strap, pdngen
makes a via of one cut row with metal only as tall as the overlap. In run
top_wenable the slices' M7 straps ended at 187.928 um, 24 nm into an M8
strap from 187.904 um, and the via's 32 nm cuts reached 8 nm below the M8:
16 V7.AUX.1 markers on the sampled windows. ``flow/igloo_tbm/pdn_vias.tcl``
now removes every supply via whose cuts leave its metal on either layer; on
run top_wenable's floorplan that was one via definition and 56 vias. The
straps keep their other crossings. No top has been built with it yet.

With the feed points on the straps, a probe of run top_shifthold computed
the top's static drop for the first time: 5.87% on VDD and 7.05% on VSS at
workload power, against 1.8%, worst in the middle of ``u_slice1`` and
``u_slice2``. The slice alone drops 0.509%, so the grid between the bumps
and the slices' M6 straps must carry several times more current than it
does now.

Routing
-------

Repair of slew, load, setup and hold on global-route parasitics runs in
``flow/igloo_tbm/after_global_route.tcl``, as in the slice. Without it, setup
at SS went from -56.2 ps on the tree's estimates to -110.0 ps at sign-off
(run top_ingress).

On run top_shallow's global routes the resizer's hold repair stopped with
914 end points short and inserted no buffer there, with or without the
kit's delay cells (RSZ-0064). Most are input port paths, whose budgets count
from a register near the mean arrival while the capture clock carries 5%
of late derate on about 560 ps of insertion at FF: ``axi_rdata[84]`` to
``u_stage/r_seen_data[84]`` had 111.7 ps of setup slack at SS and missed hold
by 51.7 ps at FF. The delay cells take 2.9 times as long at SS as at FF
(``HB4xp67``: 104 and 35.5 ps on one input path), a ``BUFx2`` in SLVT about
twice (two of them on ``r_seen_data[91]``: +17 ps of hold, -34 ps of setup).
``flow/igloo_tbm/hold_fix.tcl`` therefore follows the resizer's repair at the
end of that hook: every end point still short of the hold margin gets a
chain of SLVT ``BUFx2`` cells at its pin, as many as its shortfall needs
(8 ps each at FF) and its setup slack less 10 ps allows (18 ps each at SS).
In a session of its own on run top_shallow's global routes (placement
estimates) it put 2,086 buffers on 878 of 880 short end points and took the
worst hold slack from -45.9 to -11.5 ps, with setup unchanged at -31.2 ps;
25 end points lacked the setup slack for all they needed. Those 2,086
buffers would have taken the top's hold buffers from 7.3% to about 10.8%
of its cell area, over the specification's 10%, so the chains stop where
hold buffers would reach 9.5%, the worst end points first. With a 9.0%
budget the same trial placed 1,178 buffers on the worst 301 end points,
with the worst hold slack again -11.5 ps and 599 end points still short.
No top has been routed with it yet.

The ECO stage (``flow/igloo_tbm/eco.tcl``, ``make top-final TOP_ECO=1``,
off by default) works on the detailed routes, kept aside as
``5_2_route_drt.odb``. It extracts them with the flow's rules, reads the
constraints after the extraction (read before it, the input budgets
counted from unloaded clock nets and hold at the AXI inputs read 98.8 ps
short on run top_shallow's routes, against 45.8 ps at sign-off; read after
it, 49.7 ps), repairs slew, setup and hold there with the delay cells and
the hold chains, legalises only the new and changed cells and routes the
top again. On a copy of run top_shallow's routes its repairs left no slew
miss and hold at -22.3 ps before the new cells had wires, and setup at
-122.5 ps. Detailed routing of the touched nets alone took up every net
from its guide over the old wires (637,381 violations a third of the way
through the first pass, where it was stopped), so every signal net now
loses its wires and the whole top is routed again, which needs the
routing stage's time and memory and has not yet run.

A second ECO, ``flow/igloo_tbm/eco_vias.tcl``, is a trial outside the flow.
The slice's abstract carries no cut layers, so the top's router cannot see
the vias that the slice puts on its own pins, and in run top_shortresets it
reached eight slice pins with a V4 24 nm from the slice's own (the deck
wants 33 nm). The script lists the slice's cuts near its pins from the
slice's GDS (``flow/igloo_tbm/slice_pin_cuts.py``), finds the top's nets
with a cut too near one of them, and routes those nets again in place. It
found the eight nets in under 20 s. The routing stage leaves every net's
guide in the database, and detailed routing assigns tracks to every net
that has one; with the other nets' guides cleared it assigned them to the
eight nets only. Either way its first pass over the routed database read
back counted thousands of violations (9,800 at its end in one trial, nearly
all metal spacing on M1 and M2) where the routing stage had ended with
none (run record top_ecovias_trial). The routed database read back and
routed for one pass with no change at all gives the same violations, each
on a clock net, and the clock nets carry the tree builder's non-default
rules of double spacing. With those rules cleared first, the same pass
finds no violation. The script now clears them before its detailed
routing; one trial of it left 14 violations around the eight nets after its
first pass, and its later passes were not seen, so it is not in the flow
yet. eco.tcl does not clear them.

The top routes on M2 to M7. Over each slice, M1 to M5 are blocked
0.5 um inside its outline, so that the top's nets do not thread through
the slice's own wiring and the pins on all four edges stay reachable. The
strip between the staging SRAMs and the slices is 7.7 um tall and carries
the staging logic's wiring from slice to slice, so the horizontal layers
are derated by 15% instead of the platform's 25%.

The slice's LEF is written twice: with the writer's merged obstructions,
and with every shape exact (``-bloat_factor 0``). The merged obstructions
overlap or abut the pins, because the wire that leaves a pin on its own
layer is an obstruction too, and the top's pin access found no access point
on ``u_slice0/scan_in[2]`` (DRT-0073, run top_final); written exact, with the
pins' wires still as obstructions, it found none on ``ld_data[0]``. The exact
LEF holds 1.3 million shapes (54 MB). ``flow/tbm_slice/lef_clear_pins.py``
therefore keeps the merged obstructions, cuts a window of 0.6 um around each
signal pin out of their metal and cut layers, puts the exact shapes back
inside the windows, and joins to each pin the exact shapes that touch it on
its layer: metal that overlaps or abuts a pin is the pin's net. A pin-access
trial on the top with that LEF got through every pin.

Open problems
-------------

The detailed router's first pass takes about 1 h 30 min at 8 threads and
leaves about 15,000 violations, most on M2, with or without the ingress
bands (runs top_route and top_ingress). About 1,300 horizontal global-route
guides cross the 40 um north strip at x = 260 um, the distributor's
crossbar; a global route with M2 derated by half over that strip alone
overflowed. The strip needs more room, or the crossbar's long wires have to
use the M6 bands over the slices, which carry only 10 to 20 guides at each
cut.

The top's hold buffers were 10.58% of its cell area in run top_ingress
(limit under 10%). About 2,900 of the 5,249 sat on scan connections, one a
chain, between flops that hang on different clock gate copies, because the
chains were ordered by place alone. ``flow/common/scan_reorder.tcl`` now
orders each top segment again by clock group before the tree, once the
gates are cloned; each segment keeps its flops, so the chains stay equal
within one flop. It walks each chain in the database from ``u_slice3`` to
its lockup latch. A first version read the order file instead, which it
also writes, so a second run of the stage cut 11 of the 12 chains off their
source. The tree of run top_shifthold has 3,239 hold buffers (6.75%). The
trial tree of run top_scanorder had lost setup with the new order (-107.1
ps at SS, the SRAM clock target 74 ps earlier at FF); run top_shifthold did
not repeat that (SRAM target 550.1 ps against 556.6 ps), and the trial's
cause was not traced.

Every input port register misses hold at FF after the tree, by up to about
125 ps before repair. A port's minimum input delay of 0 counts from the
early arrival at its reference register, while the capture register's late
arrival carries 5% OCV on its whole clock path of about 600 ps, and the
timer gives no reconvergence credit between the two. On the first
placement, repair closed most of it with 5,520 hold buffers, which added 1%
to the design area, roughly 15% of the top's own cell area against a budget
of 10%. That share was read from the repair log, not measured by a script.
A shorter core tree would cut the OCV share.
