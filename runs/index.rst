Runs
====

One row per run that decided something. Slack is the worst setup and hold
slack in func at SS (hold also at FF where routed), in ps; area is standard
cell area. Each run has its record beside this page.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - slice_place_bl4
     - slice
     - detailed placement
     - +80.9
     - 0
     - +17.3
     - not routed
     - not routed
     - 4,841.5
     - Slice, first synthesis and placement with four blend lanes
   * - slice_place
     - slice
     - detailed placement
     - +18.5
     - 0
     - +16.7
     - not routed
     - not routed
     - 4,580.7
     - Slice placement with two blend lanes
   * - top_place_first
     - top
     - detailed placement
     - -92.2
     - -374.8
     - +13.0
     - not routed
     - not routed
     - see record
     - Top level, first placement with the real slice views
   * - top_place
     - top
     - detailed placement
     - +37.5
     - 0
     - +13.2
     - not routed
     - not routed
     - 3,741.0
     - Top level placement
   * - slice_signoff_first
     - slice
     - routed, GDS, full sign-off
     - -2.6
     - -2.6
     - +1.3
     - routed
     - 0 beyond stock
     - 5,101.9
     - Slice, first routed layout and sign-off run
   * - top_cts_first
     - top
     - clock tree, global route with 3 overflows
     - -96.3
     - -1,520
     - -98.6 (FF)
     - 3
     - not routed
     - see record
     - Top level, first clock tree and global route
   * - slice_route
     - slice
     - GDS, full sign-off
     - -6.6
     - -6.6
     - +5.9 (FF)
     - 0
     - 0
     - 5,132.0
     - Slice, second route and full sign-off
   * - slice_route3
     - slice
     - GDS, full sign-off
     - +6.8
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 5,138.0
     - Slice, third route and full sign-off
   * - top_final
     - top
     - clock tree; global route stopped in pin access
     - -101.4
     - -7,676
     - -51.4 (FF)
     - not routed
     - not routed
     - see record
     - Top level, rebuilt on the routed slice's views
   * - slice_eco
     - slice
     - ECO, rerouted, GDS, full sign-off (outside the build)
     - +10.2
     - 0
     - +5.5 (FF)
     - 0
     - 9,431 V1.M2.EN.2 and four more classes
     - see record
     - Slice, first ECO that routes the whole slice again
   * - top_route
     - top
     - clock tree, global route with no overflow; detailed route not finished
     - -70.8
     - -11,829
     - -57.4 (FF)
     - 0
     - 15,920 after the first pass
     - see record
     - Top level, first detailed route
   * - top_ingress
     - top
     - ingress buffers fenced under their pins; routed to GDS (about 5 h at 12 threads, 16 M4 violations); first top sign-off run: setup -110.0 ps at SS, failed structure, electrical, slack, crossings, routing
     - -56.2
     - -5,779
     - -62.5 (FF)
     - 0
     - 15,193 after the first pass
     - see record
     - Top level, quad ingress buffers fenced under their pins
   * - top_scanorder
     - top
     - trial clock tree from the placement of run top_ingress, segments ordered by clock group; hold buffers 6.32% of top cell area
     - -107.1
     - -13,046
     - -10.1 (FF)
     - not run
     - not run
     - see record
     - Top level, scan segments ordered by clock group (trial tree)
   * - slice_route4
     - slice
     - GDS, full sign-off; clock pins moved off far leaves, slew repair after timing repair
     - +6.4
     - 0
     - +5.3 (FF)
     - 0
     - 1 (M4 spacing)
     - 5,170.2
     - Slice, fourth route and full sign-off
   * - top_shifthold
     - top
     - rebuilt on slice_route4; repair at global route, shift hold repair between groups, lockups on the core clock, bumps on their straps; routed to GDS (1 h 28 min), sign-off FAIL, 19 passed
     - -71.2
     - -6,439
     - -67.4 (FF)
     - 0
     - 24 (M4 end of line)
     - see record
     - Top level, second build on the routed slice
   * - slice_centre
     - slice
     - trial from the clock tree on: leaf buffers centred on their registers, repair margins 15/25 ps; routed, extracted, not signed off
     - +6.9
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 5,286.8
     - Slice, leaf buffers centred on their registers
   * - top_grid_trials
     - top
     - power grid trials on copies of the routed top of run top_shifthold, judged by the sign-off IR check: 5.87%/7.05% to 1.17%/1.78% (VDD/VSS)
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - as top_shifthold
     - Top power grid trials
   * - slice_final
     - slice
     - committed flow of slice_centre from the clock tree on; GDS, full sign-off: SIGNOFF PASS, 27 passed
     - +6.9
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 5,286.8
     - Slice, fifth route: SIGNOFF PASS
   * - top_grid
     - top
     - rebuilt on slice_final with the new grid and 24 trim buffers; routed to GDS (1 h 59 min), sign-off OPEN, 24 passed (IR, LVS, crossings pass)
     - -92.5
     - -24,520
     - -87.4 (FF)
     - 0
     - 18 (M4 end of line)
     - 5,000.3
     - Top level, third build: new power grid, routed slice_final views
   * - slice_vias
     - slice
     - rebuilt from the floorplan with the bank grid's M4 via pads trimmed to 72 nm; abstract writes the port registers' mean clock arrival; SIGNOFF PASS, 27 passed
     - +5.1
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 5,286.8
     - Slice, sixth route: bank vias trimmed
   * - top_chains
     - top
     - rebuilt on slice_vias with resized slice clock chains, the inverting delay line and the narrower M7; stopped in detailed routing
     - -103.3 (after the tree)
     - -12,540 (after the tree)
     - -61.7 (after the tree)
     - not yet routed
     - not yet routed
     - not yet
     - Top level, fourth build: slice clock chains, inverting delay line
   * - top_wenable
     - top
     - top_chains with the W registers on enables; routed to GDS and signed off (SIGNOFF FAIL, 22 passed)
     - -134.6 (sign-off)
     - -13,590 (sign-off)
     - -65.5 (SS), -69.0 (FF)
     - 0
     - 14 Lef58EolKeepOut (M4); 16 V7.AUX.1
     - 5,051.6
     - Top level, fifth build: W registers on enables
   * - top_shallow
     - top
     - tree without macro insertion delay, gates driving their registers, slice pins with their whole wires; routed to GDS and signed off (SIGNOFF FAIL, 24 passed, routing failed on a stale pending row)
     - -124.3 (sign-off)
     - -21,500 (sign-off)
     - -53.5 (SS), -45.8 (FF)
     - 0
     - none in routing; 16 V7.AUX.1
     - 4,704.5
     - Top level, sixth build: a shallower clock tree, gates driving their registers
   * - top_holdchains
     - top
     - top_shallow with per-slice chain allowances, ICGx4 gate copies, sliver V7 vias removed and hold chains; routed to GDS and signed off by ``make signoff`` from a clean checkout (SIGNOFF FAIL, 25 passed; drc failed only on a stale pending row)
     - -53.3 (sign-off)
     - -2,062 (sign-off)
     - -45.4 (SS), -46.5 (FF)
     - 0
     - none in routing; none at sign-off
     - 4,804.6
     - Top level, seventh build: slice allowances, hold chains
   * - top_slicedrive
     - top
     - top_holdchains with a BUFx24 beside each slice clock mux; to global route, then reverted
     - -122.2 (global route)
     - -358 (global route)
     - -71.0 (global route)
     - 0
     - not routed
     - not yet
     - Top level, trial to global route: slice clock mux drivers (reverted)
   * - top_rootdelay
     - top
     - top_holdchains with five BUFx2 between the core clock mux and its driver; to global route, not adopted
     - -104.4 (global route)
     - -413 (global route)
     - -79.7 (global route)
     - 0
     - not routed
     - not yet
     - Top level, trial to global route: core clock root delay (not adopted)
   * - top_slewlimit
     - top
     - top_holdchains with the library's slew limit on every pin of the top; to global route, adopted at commit ba39030
     - -68.2 (global route)
     - -2,990 (global route)
     - -68.5 (global route)
     - 0
     - not routed
     - not yet
     - Top level, trial to global route: a slew limit on every pin
   * - top_slewchains
     - top
     - release run from commit ba39030: the top's slew limit on every pin, hold chains costed at 30 ps; to GDS and sign-off
     - -72.8 (sign-off)
     - -2,781 (sign-off)
     - -47.1 (sign-off, FF)
     - 0
     - 0 (sign-off drc passes)
     - 4,836.2
     - Top level, eighth build: slew limit on every pin, hold chain cost from measurement
   * - top_clockroot
     - top
     - commit ba39030 (slew limit, chain cost 30 ps) with the core clock's root buffer at its pin; to global route, adopted in the flow, not yet routed
     - -34.6 (global route)
     - -183 (global route)
     - -44.0 (global route)
     - 0
     - not routed
     - not yet
     - Top level, trial to global route: the core clock's root buffer at its pin
   * - top_directbalance
     - top
     - top_clockroot with a balance chain ahead of early registers that share a net with other tree branches; to global route, adopted in the flow, not yet routed
     - -30.6 (global route)
     - -336 (global route)
     - -29.0 (global route)
     - 0
     - not routed
     - not yet
     - Top level, trial to global route: early registers beside other tree branches
   * - top_hb4chains
     - top
     - top_directbalance with hold chains of SLVT HB4xp67 delay cells (three trials: library costs, measured costs, mixed with BUFx2); to global route, not adopted
     - -29.9 (global route, mixed)
     - -296 (global route, mixed)
     - -29.0 (global route, mixed)
     - 0
     - not routed
     - not yet
     - Top level, trials to global route: hold chains of SLVT delay cells
   * - top_mends
     - top
     - the flow at commit d0c8f07 (clock root at its pin, balance beside other branches, scan reorder mends); to global route
     - -23.2 (global route)
     - -45 (global route)
     - -22.1 (global route)
     - 0
     - not routed
     - not yet
     - Top level, the flow at commit d0c8f07 to global route
   * - top_shortresets
     - both
     - both levels from synthesis with the reset gates of the AXI and ring outputs and the ring handshake kept across a core reset; slice SIGNOFF PASS, 28 passed; top routed, SIGNOFF FAIL, 23 passed
     - -78.5
     - -3,579
     - -6.6 (FF -25.5)
     - 0
     - 1 marker (V4.S.1-2-3)
     - 4,691.6
     - Both levels rebuilt with the reset gates and the ring handshake kept across a core reset
   * - top_sdcpin
     - top
     - sign-off again on the layout of run top_shortresets with the scan ports' budgets as the specification gives them; SIGNOFF FAIL, 24 passed (lock failed on an against key, since removed); sdc open as a fault of the command; DRC marker traced to a via beside a slice's own via
     - -78.5
     - -3,579
     - -6.6 (FF -25.5)
     - 0
     - 1 marker (V4.S.1-2-3)
     - 4,691.6
     - Top sign-off with the scan ports' budgets counted from the test_clk pin
   * - top_ecovias_trial
     - top
     - trials outside the flow on copies of run top_shortresets's detailed routes: the eight nets with a via beside a slice's own via found in under 20 s, but detailed routing of them in place counted thousands of violations in its first pass; no layout changed
     - -78.5
     - -3,579
     - -6.6 (FF -25.5)
     - 0
     - 1 marker (V4.S.1-2-3)
     - 4,691.6
     - Top, trial: routing again the nets with a via beside a slice's own via
