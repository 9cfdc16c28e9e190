R08: the top routed, and its first sign-off without router faults
===================================================================

Record R07 left the top with 23,274 tracks of global-route overflow, most of
it in the spine where an SRAM row narrows it to 24 um, and no detailed route.
This record covers the floorplan runs that followed (A to J, each through
global route with repair, ``make top-place top-grt`` at 8 threads), the
detailed route of run J and its whole sign-off (``signoff run
signoff/zebu_ddc.toml -j 12``, commit 73d1ca3 with the layout of run J).

Diagnosis
---------

Nets were counted across vertical cuts of R07's placement with their pins'
extent. At x = 200 um about 1,860 nets crossed the spine band: the west
broadcast copy to eight tiles (448), pass-through bits whose pins and stage
flops stood beside the spine (270), the SRAM read data to the capture
registers (143), the fill data and the reduction unit's line buffer (about
300), and repair buffers of all of these. The spine there has about 1,700
horizontal tracks on M2, M4 and M6 before the cells' own pins take theirs.
The overflow map also showed columns of horizontal overflow at every M5
strap of the spine: each strap stacks vias from the M2 rails at every row.

Changes and runs
----------------

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before
     - overflow (tracks)
     - M6
     - result
   * - R07
     - 
     - 23,274
     - 8,165
     - 
   * - A
     - pass-through bits 0-599 beside the south tile row and 600-1199 beside
       the north row, none beside the spine; spine at least 26.5 um
       (die 594.2 x 190.6 um, 113,259 um2)
     - 6,775
     - 2,226
     - setup -80.6 ps and hold -196 ps after repair on the global routes;
       the hold miss was a gated broadcast clock net routed round the
       congestion (186 ps of wire)
   * - B
     - A with pass gaps of 11.8 um, SRAM channels of 8 um, and the port
       registers of ``pass_in`` and ``mem_rsp_*`` clocked 30 ps before the
       mean arrival (23 of 25 clock cells moved up the tree)
     - 12,165
     - 4,958
     - hold buffers 4,487 against 4,263 in A: no gain, see below
   * - C
     - B's gaps with 10 um channels, east strip 4 um, spine 25.5 um, M5
       straps at 10.8 um
     - 41,180
     - 19,677
     - timing-driven placement ended at -33 ns of TNS against -2.2 ns in A
   * - D
     - C at a placement density of 0.40
     - stopped
     - 
     - placement TNS -400 ns
   * - E
     - A with the M5 straps at 10.8 um
     - 4,846
     - 1,712
     - setup -71.1 ps after repair, worst at ``raw_n_ready`` to
       ``u_tile_n6/out_pop``; hold met
   * - F
     - A with 80 congestion passes in place of 30
     - 4,364
     - 
     - 
   * - G
     - E with the SRAMs against the core's edge (spine 30.8 um at the SRAM
       rows) and 80 passes
     - 5,438
     - 2,452
     - 
   * - H
     - G with soft blockages over the SRAM channels
     - 9,371
     - 
     - the spine logic moved into the middle of the spine instead
   * - I
     - E with 80 passes, the ready gates at their ports and the south
       ready at the middle between the first and last tile
     - 11,216
     - 4,379
     - placement TNS -11.4 ns
   * - J
     - E with 80 passes and the ready gates at their ports
     - 7,566
     - 2,933
     - setup +20.9 ps after the tree; -111 ps and hold -24.5 ps after repair
       on the global routes; detailed route: 0 violations

Runs with one change apart moved the overflow by up to a factor of two,
because the timing-driven placement answered small changes of pins and
gaps with different spreads (TNS at the end of global placement from -2.2 ns
to -40 ns). Three lines of change that each had a counted cause (the
pass-through's pins, the M5 straps' via columns, the spine's width at the
SRAM rows) brought the overflow from 23,274 to between 4,364 and 7,566
tracks, but none reached zero. Every remaining overflow is against the
adjusted capacity: the router reported no gcell edge short of free tracks.
Run J was therefore routed in detail with the overflow standing, and the
router finished in under two minutes with no violation.

The port registers' hold buffers have a second cause beside their clock
arrival. Every input delay counts from a reference register's early arrival,
and the capture register's late arrival follows it by a tenth of the tree's
insertion delay under the 5% derates (about 33 ps at FF for 330 ps). Run B
clocked the ``pass_in`` and ``mem_rsp_*`` registers 30 ps before the mean,
which the port skew window of 44.4 ps allows, and the hold buffers did not
fall; the change was taken back. The insertion delay (589 ps at SS, of which
the tiles' own tree is about 205 ps) is the lever left.

The ``out_pop`` paths missed by 71 to 150 ps at the tree stage because
timing-driven placement pulled the AND of each row's ready and valid into the
spine, so the ready crossed the tile row twice (run H: input buffer at y = 1
um, AND at y = 82 um). Placing the input buffer and the AND at the port after
global placement (``ready_gates.tcl``) took those paths out of the worst
list (run J: placed setup +31.4 ps, +20.9 ps after the tree).

Sign-off of run J
-----------------

::

    FAIL  crossings    10 of 11 items passed
            fail synchroniser/u_apb.snap_req_tgl: ... stage 1 of 2 (u_ctrl.u_sync_snap.stage1)
            must feed one flip-flop of its own clock and nothing else, and feeds
            scan_lockup_apb_31, u_ctrl.u_sync_snap.q
    OPEN  slack        38 of 45 items passed
            fail setup/func/SS: -0.048292 ns, u_tile_s0/range_max[0] to
            u_reduce.stage1[145]$_DFF_P_/D; 42 of 35441 endpoints miss
            fail hold/func/FF: -0.020194 ns, pass_in[1176] to u_pass.stage1[1176]$_DFF_P_/D;
            204 of 35405 endpoints miss
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.4471 % (at most 2.5), 24.1 mV at rebuffer12563 (133.974, 140.13)
    SIGNOFF FAIL zebu_ddc (not signed off): 20 passed

Routing, DRC (0 markers outside the stock rules), LVS, parasitics, electrical
and clocks passed; each failed only on its pending row, which the run asks to
remove. Clock slew 38.8 ps at TT, port skew 43.9 ps, latency 589 ps at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - R06 (old floorplan, routed with overflow)
     - J
   * - router violations
     - 2,945
     - 0
   * - DRC markers outside stock rules
     - 216 M4.S.2, 73 M6.S.2 and others
     - 0
   * - LVS shorts and opens
     - 557 and 2
     - 0
   * - setup at SS
     - -227 ps
     - -48.3 ps (42 endpoints)
   * - hold at FF
     - -9.1 ps
     - -20.2 ps (204 endpoints)
   * - static IR drop
     - 4.97% at every tile
     - 3.45% in the pass-through gap; tiles at most 0.97%

The IR drop in the tiles fell from 34.8 to 6.8 mV with the M6 pair across
every tile's middle. The worst drop moved to the pass-through gaps after tile
columns 1 and 4, where 600 stage flops and their hold buffers draw their
current through the one 0.12 um M5 strap in each 8 um gap: along x = 134 um
the drop is 7 mV at the M6 pairs and 24 mV midway between them, so 17 mV lie
in that strap.

The setup miss runs from a tile's ``range_max`` pin (442 ps from the tile's
clock pin at SS) through six cascaded comparator gates near the tile to
``u_reduce.stage1``, which placement put at x = 334 um, 230 um east of its
logic. The hold misses are the pass-through's first stage, which the repair
on the global routes left because it estimated too little setup slack; the
extracted layout gives those paths 157 ps of setup slack.

Run K and its sign-off
----------------------

Run K rebuilt the top from placement with three fixes: the core clock's part
of each scan chain no longer ends on a synchronizer's first stage
(``scan_stitch.tcl``), the top's M5 straps are 0.312 um wide, and an ECO ran
after detailed routing. Global placement was the same as run E's, and the
global route overflowed by 2,832 tracks (setup -55.2 ps and hold -36.7 ps
after its repair); the detailed route finished with no violation.

The ECO extracted the routed layout (setup -24.2 ps, hold -21.8 ps), padded
the hold misses with buffers, legalized the new cells with every other cell
locked, and routed their 6,071 nets again to no violation. Hold then met, but
setup fell to -153.5 ps: the first stage of the pass-through fills its 8 um
gap, so the new buffers were legalized up to tens of microns away and drove
long wires (``hold420915``, 26 fF, 115 ps of slew). Two earlier versions had
failed the same way: delay cells at the driver's end of a long net (400 ps of
slew, -254 ps), and ``repair_design`` after the hold repair, which resized
27,809 cells so that the router did not converge. The ECO was taken back, and
the route stage was run again without it (run K2, the same layout as run K
before its ECO; a rebuild from the floorplan at 2 threads gave the same
global route and wire length).

Sign-off of run K2 (``signoff run signoff/zebu_ddc.toml --record -j 7``,
commit 26fa6d5)::

    PASS  crossings    11 of 11 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 10 pins over; worst rebuffer26531/A 0.3685 ns (at most 0.32)
    OPEN  slack        40 of 45 items passed
            fail setup/func/SS: -0.011502 ns (at least 0), u_tile_n0/range_max[1] to
            u_reduce.stage1[22]$_DFF_P_/D; 16 of 35441 endpoints miss
            fail hold/func/FF: -0.019154 ns (at least 0), pass_in[1098] to
            u_pass.stage1[1098]$_DFF_P_/D; 319 of 35405 endpoints miss
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row zebu_ddc:ir: remove the row
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/clk: 0.051483 ns (at most 0.044444),
            u_pass.stage1[633]$_DFF_P_/CLK at 0.6059, mean 0.5544; 35 of 3725 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - J
     - K2
   * - router violations
     - 0
     - 0
   * - setup at SS
     - -48.3 ps (42 endpoints)
     - -11.5 ps (16 endpoints)
   * - hold at FF
     - -20.2 ps (204 endpoints)
     - -19.2 ps (319 endpoints)
   * - static IR drop
     - 3.45% (pass-through gap)
     - passes 2.5%
   * - port skew at SS
     - 43.9 ps
     - 51.5 ps (35 registers over 44.4)
   * - pins over the slew limit at SS
     - 0
     - 10
   * - scan link into a lockup latch from a synchronizer's first stage
     - 1
     - 0

The port skew and the slew misses are new in K2 and rest on the same
placement as run E; the hold misses are the pass-through's first stage again.
Both point at that column: its registers sit late in the tree and in a gap
that is full, so neither hold buffers nor an earlier clock fit there today.

The run ended ``SIGNOFF FAIL zebu_ddc (not signed off): 25 passed; failed:
ir, clocks, electrical; open: slack``, where ir failed only on its pending
row; DRC passed with no marker outside the stock rules, and the run wrote
``runs/signoff.csv`` anew. On the same layout the project's flat timing of
the top with its 16 tiles, from the flow's own SPEF, reads setup -22.6 ps at
SS and hold -26.0 ps at FF (``make flat-timing``), and the floorplan check of
the routed top passes (``make top-final-check``: utilization 53.1%, spine
26.67 um, widest channel 10.09 um, 13,131 scan flops on chains).

Not run on this layout: the top's scan shift simulation and bit-slice figure,
and ``make handoff``.
