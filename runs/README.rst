Runs
====

One row for each run that decided something. Setup is the worst slack at SS,
hold the worst at FF, both in ``func`` after extraction unless the stage says
otherwise. Overflow is global-route overflow in tracks; DRC counts the
router's and the deck's markers outside the rules that stock blocks break.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - tile
     - synthesis
     - +18 (estimate)
     - 0
     - 
     - 
     - 
     - 1,649
     - r01_tile_lanes.rst
   * - R02-P
     - tile
     - detailed placement
     - +40.8
     - 0
     - +1.3 (ideal clock)
     - 
     - 
     - 2,044
     - r02_tile_route.rst
   * - R02-A
     - tile
     - sign-off
     - +29.8
     - 0
     - +12.4
     - not read
     - 0
     - 2,290
     - r02_tile_route.rst
   * - R02-C
     - tile
     - sign-off, SIGNOFF PASS
     - +15.1
     - 0
     - +13.2
     - 294 (over adjusted capacity)
     - 0
     - 2,185
     - r02_tile_route.rst
   * - R02-T
     - tile, 53.1 x 69.7 um
     - sign-off, SIGNOFF PASS
     - +29.0
     - 0
     - +11.1
     - not read
     - 0
     - 2,183
     - r02_tile_route.rst
   * - R03
     - top
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - r03_top_function.rst
   * - R04-A
     - top
     - global route
     - -404
     - 
     - 
     - 1,568
     - not run
     - 
     - r04_top_place.rst
   * - R04-C
     - top
     - global route
     - -603
     - 
     - 
     - 220,574
     - not run
     - 
     - r04_top_place.rst
   * - R04-D
     - top
     - global route
     - -522
     - -847,232
     - 
     - 15,218
     - not run
     - 80,487 (placed, flat)
     - r04_top_place.rst
   * - R04-E
     - top
     - global route
     - -396 (placed -177)
     - -435,049
     - 
     - 14,072
     - not run
     - 
     - r04_top_place.rst
   * - R04-F
     - top (clean build)
     - placement
     - -246 (placed)
     - -57,618
     - +31.8 (placed)
     - 
     - not run
     - 
     - r04_top_place.rst
   * - R05-G
     - top, scan inserted
     - placement
     - -160 (placed)
     - -26,435
     - +52.6 (placed)
     - 
     - not run
     - 
     - r05_top_closure.rst
   * - R05-H
     - top
     - global route, repaired
     - -270 (placed -24)
     - -158,855 (placed -409)
     - -59.8 (SS)
     - 42,560
     - not run
     - 83,775 (flat, with tiles)
     - r05_top_closure.rst
   * - R05-I
     - top
     - global route, repaired
     - -322 (placed -14)
     - -173,480 (placed -33)
     - -2.3 (SS)
     - 39,881
     - not run
     - 
     - r05_top_closure.rst
   * - R06
     - top
     - sign-off, SIGNOFF FAIL
     - -227
     - -37,800
     - -9.1
     - 39,881
     - 2,945 (router)
     - 11,642 (top cells)
     - r06_top_route_signoff.rst
   * - R07
     - top
     - global route, repaired
     - -184.9 (placed +27.3)
     - not read
     - 8,315 hold buffers
     - 23,274
     - not run
     - 
     - r07_top_floorplan_rows.rst
   * - R08-A
     - top
     - global route, repaired
     - -80.6
     - not read
     - -196 (a clock net round the congestion)
     - 6,775
     - not run
     - 
     - r08_top_route.rst
   * - R08-B, C, D
     - top
     - global route (D stopped at placement)
     - 
     - 
     - 
     - 12,165 and 41,180
     - not run
     - 
     - r08_top_route.rst
   * - R08-E
     - top
     - global route, repaired
     - -71.1
     - -5,754
     - met
     - 4,846
     - not run
     - 
     - r08_top_route.rst
   * - R08-F, G, H, I
     - top
     - global route
     - 
     - 
     - 
     - 4,364, 5,438, 9,371 and 11,216
     - not run
     - 
     - r08_top_route.rst
   * - R08-J
     - top
     - sign-off, SIGNOFF FAIL
     - -48.3
     - -571
     - -20.2
     - 7,566
     - 0
     - 11,827
     - r08_top_route.rst
   * - R08-K
     - top
     - route and ECO
     - -153.5 after the ECO (-24.2 before)
     - 
     - +2.5 after the ECO (-21.8 before)
     - 2,832
     - 0
     - 
     - r08_top_route.rst
   * - R08-K2
     - top
     - sign-off, SIGNOFF FAIL (ECO taken back)
     - -11.5
     - -76.6
     - -19.2
     - 2,832
     - 0
     - 12,890 (top cells and taps)
     - r08_top_route.rst
   * - R09-L
     - top
     - ECO by threshold-voltage swaps, sign-off, SIGNOFF FAIL
     - 0.0
     - 0
     - -6.9
     - 2,832
     - 0
     - 12,395
     - r09_top_eco.rst
   * - R09-M
     - top
     - ECO with a hold margin of 7 ps, sign-off, SIGNOFF FAIL (slew pins)
     - 0.0
     - 0
     - +3.1
     - 2,832
     - 0
     - 12,395
     - r09_top_eco.rst
   * - R09-N
     - top
     - new routes for the slew nets and ECO, not signed off in its own run
     - 0.0 (ECO timing)
     - 0
     - -6.8 against the 7 ps margin (ECO timing)
     - 2,832
     - 0
     - 
     - r09_top_eco.rst
   * - R10-N
     - both (clean build of R09-N)
     - sign-off, SIGNOFF PASS at both levels; flat timing fails
     - 0.0
     - 0
     - +3.1 (flat -4.6)
     - 2,832
     - 0
     - 12,395.0
     - r10_release.rst
   * - R10-P
     - top
     - hold buffers, sign-off, SIGNOFF FAIL (levels, a copied tile)
     - 0.0
     - 0
     - +4.5 (flat +2.9)
     - 2,832
     - 0
     - 12,402.9
     - r10_release.rst
   * - R10 (release 1.0)
     - both, clean clone of df6a8e6
     - ``make signoff``, ``make handoff``, ``signoff run --release``: SIGNOFF PASS at both levels
     - 0.0
     - 0
     - +4.5 (flat +2.9)
     - 2,832
     - 0
     - 12,402.9
     - r10_release.rst
   * - R11-C
     - tile
     - sign-off, SIGNOFF PASS; delay cells for hold, margin 9 ps (833 hold buffers)
     - +17.5
     - 0
     - +7.9
     - 
     - 0
     - 2,142.3
     - r11_hold_measured.rst
   * - R11-N
     - tile
     - sign-off, record fails; chains by clock leaf, scan_en free of hold (569 hold buffers)
     - +46.3
     - 0
     - +4.8
     - 
     - 0
     - 2,123.9
     - r11_hold_measured.rst
   * - R12-E
     - tile
     - sign-off, goals and record fail; chains by clock leaf (546 hold buffers)
     - +23.9
     - 0
     - +7.7
     - 
     - 0
     - 2,127.0
     - r11_hold_measured.rst
   * - R12-A
     - top
     - global route; designed trunk, stopped (5,554 hold buffers)
     - -42.7 (placement estimate)
     - 
     - 
     - 
     - 
     - 
     - r12_top_clock.rst
   * - R12-D
     - top (release tile)
     - routed with ECO steps; chains by clock leaf, delay cells (4,319 hold buffers)
     - -23.5 (ECO timing)
     - -41.3
     - -20.5 (ECO timing)
     - 2,667
     - 0
     - 
     - r12_top_clock.rst
   * - R12-I
     - top (tile of R12-E)
     - routed with ECO steps, release 1.0's top flow (9,501 hold buffers at global route)
     - -38.3 (ECO timing)
     - -781.2
     - +1.0 (ECO timing)
     - 10,533
     - 0
     - 
     - r12_top_clock.rst
   * - R13-B
     - top
     - tree stage; placement without timing-driven repair (18,461 buffers on the pass-through)
     - -1.7 (placement estimate)
     - -1.7
     - 
     - 
     - 
     - 
     - r13_top_power.rst
   * - R13-C
     - top
     - global route; pass-through repeaters repaired again after the tree (19,037 buffers on the bus), stopped
     - 
     - 
     - 
     - 3,683
     - 
     - 
     - r13_top_power.rst
   * - R13-C2
     - top
     - global route; repeaters kept, ``BUFx2`` between the stages (6,768 hold buffers at global route)
     - -75.2 (global-route estimate)
     - -4,626.5
     - 
     - 3,053
     - 
     - 
     - r13_top_power.rst
   * - R13-E, R13-F2
     - top
     - global route; one delay cell per hold endpoint at the tree stage, stopped (180,155 buffers, setup -966 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - r13_top_power.rst
   * - R13-F1
     - top
     - global route; repeaters kept, ``BUFx4f`` and ``BUFx6f``
     - -76.7 (global-route estimate)
     - -3,869.4
     - 
     - 14,592
     - 
     - 
     - r13_top_power.rst
   * - R13-G
     - top
     - tree stage; stage 1's leaf buffers on their parent's input (4,500 hold buffers against 4,176)
     - +13.9 (placement estimate)
     - 
     - +7.3 (placement estimate)
     - 
     - 
     - 
     - r13_top_power.rst
   * - R13
     - top (release tile)
     - sign-off, SIGNOFF FAIL on the record before the ``--record`` run, goals open (236.72 mW)
     - +3.4
     - 0
     - +4.4
     - 14,592
     - 0
     - 11,449
     - r13_top_power.rst
   * - R13-H
     - top
     - tree stage; the segment from ``pass_in`` planned too (5,514 hold buffers against 4,181, 76.5 mW estimated against 72.8), stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - r13_top_power.rst
   * - R13-I
     - top
     - global route; ``BUFx4f`` towards ``pass_out`` too (73.9 mW estimated against 74.2, 4,504 hold buffers)
     - -113.9 (global-route estimate)
     - -4,062.7
     - 
     - 13,913
     - 
     - 
     - r13_top_power.rst
   * - R13-M
     - both
     - clean ``make signoff`` of commit f33fb2a, SIGNOFF OPEN at both levels on the goals alone (65.0 minutes)
     - tile +18.7, top +3.4
     - 0
     - tile +12.2, top +4.4
     - 14,592
     - 0
     - tile 2,171, top 11,449
     - r13_top_power.rst
   * - R14-A
     - both
     - ``make handoff`` (19 views) and ``signoff run --release`` on the clean build of R13-M: SIGNOFF FAIL at both levels on the goals alone (and the top's ``levels``)
     - tile +18.7, top +3.4
     - 0
     - tile +12.2, top +4.4
     - 14,592
     - 0
     - tile 2,171, top 11,449
     - r14_release11.rst
   * - R14-B
     - both
     - ``signoff run --record`` on the same clone: SIGNOFF OPEN at both levels on the goals alone, ``runs/signoff.csv`` unchanged
     - tile +18.7, top +3.4
     - 0
     - tile +12.2, top +4.4
     - 14,592
     - 0
     - tile 2,171, top 11,449
     - r14_release11.rst
   * - R14-C
     - top
     - global route; ``clk`` on the north edge: tree stage 253 to 489 ps, mean 497 ps (596 ps for release 1.1 by the same measure), 3,100 hold buffers; the global route's design repair put 56,084 buffers on long wires and the hold repair 23,435, stopped
     - -535.8 (global-route estimate)
     - -212,557.7
     - 
     - 100,320
     - 
     - 
     - r14_release11.rst
   * - R14-D
     - top
     - ECO steps; ``clk`` on the north edge and the global route's timing repair alone (commit b28ed2e): tree stage as R14-C, no router violation, setup missed on tile s0's range into the reduction chain, pass-through hops routed at up to 261 um; not kept
     - -129.1 (ECO timing)
     - -1,918.2
     - -3.9 (ECO timing)
     - 1,886 before repair
     - 0
     - 
     - r14_release11.rst
   * - R15-A
     - tile
     - sign-off; the layout tool's placement settings for power (clock strips and six more): 9.069 mW at TT against 9.174, the views moved by up to 27 ps; not kept
     - +43.5
     - 0
     - +6.3
     - 
     - 0
     - 2,158
     - r15_crosstalk_power.rst
   * - R15-B
     - top (tile of R15-A)
     - global route; release 1.1's top flow: the crosstalk cures buffered 17,931 long wires (51,363 buffers) and the hold repair added 15,429; stopped
     - 
     - 
     - 
     - 2,514 before repair
     - 
     - 
     - r15_crosstalk_power.rst
   * - R15-C
     - top (tile of R15-A)
     - ECO steps; crosstalk cures off on the global routes: 8,584 hold buffers, setup missed on tile s0's range into the reduction chain; not kept
     - -34.6 (ECO timing)
     - -151.9
     - +0.5 (ECO timing)
     - 2,514 before repair
     - 
     - 
     - r15_crosstalk_power.rst
   * - R15-D
     - top (release tile)
     - sign-off of the routed top, all checks passed but its GDS, whose copied layer file lost the cells' LEFs, and ``record``; crosstalk cures off on the global routes (4 buffers there, 1,056 hold buffers against 1,649): 5,235 hold buffers, 236.00 mW
     - +5.5
     - 0
     - +6.5
     - 14,592
     - 
     - 
     - r15_crosstalk_power.rst
   * - R15-E
     - top (release tile)
     - ECO steps; as R15-D, with registers drawn together by clock from global placement on: tree 320 to 553 ps, 11,002 hold buffers; not kept
     - -24.0 (ECO timing)
     - -33.3
     - -1.2 (ECO timing)
     - 7,546 before repair
     - 
     - 
     - r15_crosstalk_power.rst
   * - R15-F
     - both, clean clone of e42c9aa
     - clean ``make signoff THREADS=8`` (42.6 minutes): tile SIGNOFF OPEN on its goal, top SIGNOFF FAIL on ``record`` alone (cell area 5.6% under the recorded figure) and open on the goals; every own check passes but the two hold buffer counts (top 5,235)
     - tile +18.7, top +5.5
     - 0
     - tile +12.2, top +6.5
     - 14,592
     - 0
     - tile 2,171, top 10,806
     - r15_crosstalk_power.rst
   * - R15-G
     - top, the same clone
     - ``signoff run --record`` on R15-F's build: SIGNOFF OPEN on the goals and ``levels`` alone, the top's rows of ``runs/signoff.csv`` rewritten
     - top +5.5
     - 0
     - top +6.5
     - 14,592
     - 0
     - top 10,806
     - r15_crosstalk_power.rst
   * - h1
     - top (release tile)
     - ECO steps on R15-F's tree stage without hold repair on the global routes: the ECO swaps mend the routed layout's hold, no hold buffer added, 4,179 hold buffers in all
     - +5.1 (ECO timing)
     - 0
     - +0.1 (ECO timing, past 7 ps)
     - 14,592
     - 
     - 
     - r15_crosstalk_power.rst
   * - h4
     - top (tile of R15-A)
     - ECO steps; as h1 on R15-A's tile: routed hold -79.0 ps, after the ECO steps setup -27.8 ps and hold -48.4 ps; not kept
     - -27.8 (ECO timing)
     - -117.2
     - -48.4 (ECO timing)
     - 
     - 
     - 
     - r15_crosstalk_power.rst
   * - R15-J
     - both, clean clone of 948e668
     - clean ``make signoff THREADS=8`` (56.3 minutes, beside other runs): SIGNOFF OPEN at both levels on the goals alone, ``record`` passed; top 235.87 mW, 4,179 hold buffers; every own check passes but the two hold buffer counts
     - tile +18.7, top +9.8
     - 0
     - tile +12.2, top +4.8
     - 14,592
     - 0
     - tile 2,171, top 10,720
     - r15_crosstalk_power.rst
   * - R16-B
     - tile (from R15-J's tree stage)
     - data inputs with a minimum of 40 ps, no hold repair on the global routes: 653 hold buffers, 8.924 mW at sign-off
     - +23.7
     - 0
     - +10.5
     - 
     - 
     - 
     - r16_tile_budgets.rst
   * - R16-F
     - tile (from R15-J's placement)
     - as R16-B, with scan chains reordered by clock leaf and 600 ps for the range outputs: 25 hold buffers, 8.872 mW at sign-off
     - +22.1
     - 0
     - +13.5
     - 
     - 
     - 
     - r16_tile_budgets.rst
   * - R16-G
     - top (tile of R16-B)
     - ECO steps from R15-J's placement: 2,147 buffers at the tree stage for setup from the tile's ranges, hold -19.7 ps past the ECO's margin after its steps; not kept
     - +1.9 (ECO timing)
     - 0
     - -12.7 (ECO timing)
     - 
     - 
     - 
     - r16_tile_budgets.rst
   * - R16-I
     - top (tile of R16-F)
     - ECO steps from R15-J's placement: routed hold -22.0 ps, three rounds of hold buffers (351) close it
     - +15.2 (ECO timing)
     - 0
     - +7.0 (ECO timing)
     - 
     - 
     - 
     - r16_tile_budgets.rst
   * - R16-J
     - both, clean clone of c04b79d
     - clean ``make signoff THREADS=8``: tile SIGNOFF FAIL on ``record`` alone (8.869 mW, 86 hold buffers), then SIGNOFF PASS with ``--record``; the top's detailed route left 86 violations and the run stopped at extraction
     - tile +39.8
     - 0
     - tile +5.1
     - 10,529
     - 86 (top)
     - tile 2,063
     - r16_tile_budgets.rst
   * - R16-K
     - both, clean clone of 2cedb87
     - clean ``make signoff THREADS=8`` with the route repair: 86 router violations to none in one round, then 127 pass-through hops over the slew limit and 2,900 router violations in the slew ECO step, where the run stopped
     - 
     - 
     - 
     - 10,529
     - 2,900 (slew step)
     - tile 2,063
     - r16_tile_budgets.rst
   * - R16-L
     - both, clean clone of c99522d
     - clean ``make signoff THREADS=8`` (41.6 minutes) with the tile back to release 1.1's flow and the top's route repair and hold ECO rounds: R15-J's figures again, SIGNOFF OPEN at both levels on the goals alone, ``record`` passed; every own check passes but the two hold buffer counts
     - tile +18.7, top +9.8
     - 0
     - tile +12.2, top +4.8
     - 14,592
     - 0
     - tile 2,171, top 10,720
     - r16_tile_budgets.rst
   * - R16-M
     - top (R15-J's netlist, tile views of R16-J)
     - floorplan and placement only, to separate the views from the netlist: global placement wire 2.12 m (R15-J 2.00 m, R16-J 2.22 m), 9,333 buffers from the placement repair (6,413 and 8,365)
     - 
     - 
     - 
     - 
     - 
     - 
     - r16_tile_budgets.rst
   * - R16-N
     - tile (from R15-J's placement)
     - the hold changes of R16-C with the ranges at 250 ps: 22 hold buffers, 9.007 mW (estimate); the slow view's data outputs moved by -16 to +70 ps and its ranges by -7 to +30 ps against R15-J's
     - 
     - 
     - 
     - 
     - 
     - 
     - r16_tile_budgets.rst
   * - R17-A
     - top (first repair of the RTL, release 1.1's tile)
     - whole top flow, sign-off's slack and electrical checks only: setup and hold met, ``mem_rsp_valid`` without a port buffer after the global route's repair
     - +7.9 (sign-off)
     -
     - +1.9 (sign-off)
     - 9,785
     - 0
     -
     - r17_repair.rst
   * - R17-B
     - top (repaired RTL)
     - whole top flow: the first reduction stage of tiles s0 and s1 placed 170 um away
     - -112.6 (ECO steps)
     -
     - +0.1 (ECO steps)
     - 9,092
     - 0
     -
     - r17_repair.rst
   * - R17-C
     - top
     - whole top flow with the first reduction stage in sites beside its tile pairs; sign-off's slack and electrical checks
     - -23.3 (sign-off)
     - -165
     - +5.0 (sign-off)
     - 7,244
     - 0
     -
     - r17_repair.rst
   * - R17-D
     - top
     - detailed route with one clock gate for each pair: still 276 violations, stopped
     - -141.6 (global route)
     -
     -
     - 11,146
     - 276
     -
     - r17_repair.rst
   * - R17-E
     - top
     - R17-C again (same figures) and a sizing step on the routed top, not kept
     - -23.3 (ECO steps)
     - -404
     - 
     - 7,244
     - 0
     -
     - r17_repair.rst
   * - R17-F
     - top
     - whole top flow, global placement by wire and routing demand alone: placed wire 1.68 m
     - -19.3 (ECO steps)
     - -34
     - +0.2 (ECO steps)
     - 8,350
     - 0
     -
     - r17_repair.rst
   * - R17-G
     - top
     - R17-F's settings with one clock gate for each pair, sign-off's slack and electrical checks
     - -30.9 (sign-off)
     - -81
     - -11.3 (sign-off, shift)
     - 7,082
     - 0
     -
     - r17_repair.rst
   * - R17-H
     - top
     - R17-F with the ECO steps reading their constraints again, sign-off's slack and electrical checks
     - -10.2 (sign-off)
     - -22
     - +2.6 (sign-off)
     - 8,350
     - 0
     -
     - r17_repair.rst
   * - R17-I
     - both, clean clone of 5939939
     - clean ``make signoff THREADS=8`` (53.9 minutes) of the repaired RTL: tile SIGNOFF OPEN on its goal with its record passing; top SIGNOFF FAIL on setup and on ``record``, which a ``--record`` run renewed, and OPEN with the setup and flat-timing rows pending; own checks pass but flat timing and the two hold buffer counts
     - tile +18.7, top -10.2
     - -22
     - tile +12.2, top +2.6
     - 8,350
     - 0
     - tile 2,171, top 10,873
     - r17_repair.rst
   * - R18-A
     - top (per-pair stage 1 gates, R17-I's flow otherwise)
     - whole top flow: the return buffer's clock gates and three pass_in paths short
     - -29.7 (ECO steps)
     - -86
     - +0.0 (ECO steps)
     - 7,082
     - 0
     -
     - r18_top_closure.rst
   * - R18-B
     - top
     - the return buffer's write side at its port, the input segment of the pass-through planned; mean arrival 553.3 ps
     - +0.5 (ECO steps)
     - 0
     - -1.7 with the 7 ps margin (ECO steps)
     - 6,715
     - 0
     -
     - r18_top_closure.rst
   * - R18-C
     - top
     - R18-B with hold repaired by delay cells alone at the tree stage: 3,000 hold buffers
     - +0.2 (ECO steps)
     - 0
     - +0.3 with the margin (ECO steps)
     - 5,491
     - 0
     -
     - r18_top_closure.rst
   * - R18-D
     - top
     - R18-B with the tree of L buffers: mean arrival 439.1 ps, 3,514 hold buffers
     - +8.7 (ECO steps)
     - 0
     - +0.0 with the margin (ECO steps)
     - 6,469
     - 0
     -
     - r18_top_closure.rst
   * - R18-E
     - top
     - R18-B with both: 2,711 hold buffers, the top's own power 0.89 mW over R17-I's
     - +5.1 (ECO steps)
     - 0
     - +0.2 with the margin (ECO steps)
     - 7,073
     - 0
     -
     - r18_top_closure.rst
   * - R18-F
     - top
     - R18-E with one BUFx4f on each input segment: the setup repair rebuffered them (5.07 mW)
     - +11.5 (ECO steps)
     - 0
     - +0.0 with the margin (ECO steps)
     - 6,285
     - 0
     -
     - r18_top_closure.rst
   * - R18-G
     - top
     - R18-F with the input segments held through the setup repair: 5,443 hold buffers
     - +0.5 (ECO steps)
     - 0
     - +0.2 with the margin (ECO steps)
     - 6,772
     - 0
     -
     - r18_top_closure.rst
   * - R18-H
     - top
     - R18-G with one BUFx2 on each input segment: 1,904 hold buffers, mean arrival 434.5 ps, 1.41 mW under R17-I's
     - +9.8 (ECO steps)
     - 0
     - +0.1 with the margin (ECO steps)
     - 6,206
     - 0
     -
     - r18_top_closure.rst
   * - R18-I
     - both, clean clone of c6e0529
     - clean ``make signoff THREADS=8`` (54.4 minutes): tile SIGNOFF OPEN on its goal with its record passing; top SIGNOFF FAIL only on pending rows with nothing under them and on ``record``, which a ``--record`` run renewed, then OPEN on ``levels`` alone; own checks pass but the tile's hold buffer count; ``make handoff`` passed
     - tile +18.7, top +16.5
     - 0
     - tile +12.2, top +5.9
     - 6,206
     - 0
     - tile 2,171, top 10,567
     - r18_top_closure.rst
