R16: the tile's port budgets and scan order, and the top's route repair
=======================================================================

Each tile held 1,528 hold buffers in every build since release 1.0: 795 on
its data inputs and 730 on its scan chains (run R15-J's count). Both classes
come from the tile's own constraints and flow rather than from the design.
The data inputs had a minimum input delay of 0, while the input registers,
clocked behind their gate, need their data about 30 ps after the mean
arrival at FF, so the tile padded almost every one of its 500 data inputs.
At the top the same pins are driven by the broadcast registers across 50 to
150 um of wire. In run R15-J's flat timing at FF the data reached them a
mean of 129 ps after the tile's registers' mean arrival, and the path
through the tile's hold buffers into ``u_tile_n0/planes[15]`` held 256 ps of
slack. The scan chains joined registers of different clock leaves, so
each QN to SI step had to cover the skew between them.

The trials started from run R15-J's databases (commit 948e668): a tile from
its tree stage or its placement, a top from its tree stage on the trial's
tile views. The tile power figures marked as estimates come from the
flow's own power report on the bench's tile activity, which reads about
1.3% above sign-off's.

The tile
--------

.. list-table::
   :header-rows: 1

   * - trial
     - change, each on the one before
     - hold buffers
     - tile power at TT
   * - R15-J
     - release 1.1's tile flow
     - 1,528
     - 9.174 mW
   * - R16-A
     - data inputs (``in_load``, ``in_planes``, ``in_sel``, ``hold``)
       no earlier than 40 ps after the mean
     - 983 (653 at the tree stage, 330 on the global routes)
     - 9.157 mW (estimate)
   * - R16-B
     - no hold repair on the global routes
     - 653
     - 8.924 mW, setup +23.7 ps, hold +10.5 ps
   * - R16-C
     - scan chains reordered by clock leaf after the tree
       (``flow/common/scan_order.tcl``, first tried in record R11)
     - 22
     - 9.007 mW (estimate)
   * - R16-D
     - no buffers on the input ports
     - 526
     - 8.948 mW (estimate)
   * - R16-E
     - as R16-D, with 600 ps for the range outputs, from placement
     - 534
     - 8.941 mW (estimate); electrical check failed
   * - R16-F
     - as R16-C, with 600 ps for the range outputs, from placement
     - 25
     - 8.872 mW, setup +22.1 ps, hold +13.5 ps

The global route's repair added another 317 to 330 hold buffers in every
tile build, and R16-B met hold at sign-off without them (+10.5 ps). Without port
buffers (R16-D, R16-E) the hold repair put a delay cell where each input
buffer had stood, and sign-off's electrical check failed on three ports
that then met logic directly (``hold``, ``in_load``, ``rst_n``), so the port
buffers stay.

The range outputs were first kept at the 250 ps of the specification, which
left out the top's reduction logic behind them. The tile met that budget
with 340 ps to spare, so every change of the tile moved its ranges, and the
top built on R16-B's tile needed 2,147 buffers at its tree stage to mend
setup from the ranges into ``u_reduce.stage1``; the rows beside the
pass-through's first stage were then too full for its hold repair, and the
routed top ended 19.7 ps short of hold after its ECO steps (trial R16-G).
The 600 ps are 888.9 - 27 - 264: the reduction takes about 570 ps at SS
from the tile pin to ``u_reduce.stage1``, whose setup is 33 ps and whose
clock gate puts it up to 40 ps ahead of the mean, which leaves the ranges
219 ps after the mean in flat timing, and the tile timed alone reads about
45 ps more for the same path. With that budget the tile's ranges reached
their pins at 436 ps at SS in R16-F against 462 ps in R15-J.

The top on the changed tile
---------------------------

On R16-F's tile the top from R15-J's placement left 29.0 ps of hold
(with the ECO's 7 ps margin) on the pass-through's inputs after routing.
One round of the ECO's hold buffers left 17.0 ps, and three rounds closed it
with 351 buffers (trial R16-I), so the ECO step now takes up to three
rounds. That trial's build folder had its dates set ahead of the clock, so
its last stages were rebuilt from the routed layout without the ECO's
output, and its partial sign-off (hold -45.3 ps at ``pass_in[701]``)
judged that layout; it is not counted. Trials R16-G and R16-H had their
dates set ahead as well, so only their ECO steps' own figures are used
here. The top's hold repair padded one of the 8,000 tile data pins in R16-I
and none in R16-G and R16-H (R16-H is the top on R16-E's tile, which closed
after its ECO steps).

Run R16-J, a clean ``make signoff THREADS=8`` of commit c04b79d, built the
tile as R16-F did and signed it off but for the record of figures, which
a ``--record`` run then renewed:

::

    SIGNOFF FAIL ddc_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=11245 die_area_um2=3701.5 core_area_um2=3440.9 cell_area_um2=2063.1 wire_length_um=80578 power_mw=8.869 period_ns=0.88889 setup_slack_ns=0.039808 hold_slack_ns=0.005058 timed_endpoints=11846 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top of R16-J did not route. Its synthesis times the tile's ports by the
tile's slow view, so the new tile gave it a different netlist, and the
global placement's wire length rose from 2.00 to 2.22 m (global route 2.61
to 3.04 m). The detailed route stopped after 23 rounds with 86 violations,
49 of them shorts, nearly all on M6 at the edges of SRAMs ``u_sram_s1`` to
``u_sram_s3`` (x = 175 to 216 um), where the nets that cross the SRAM row
meet the pins' vias. Extraction
refused the layout, and the run stopped before sign-off.

Further calls of the router on that layout left 29, 18, 13 and 6
violations, and routing the nets of the last six anew left none, but a loop
of such calls, with the nets of the markers routed anew once 20 or fewer
remained, still left 5 after six rounds (about 27 minutes). What cleared
the layout was telling the global router that the area around each marker,
2 um on each side on the marker's layer, is full before routing the
markers' 105 signal nets anew: one round of about five minutes left no
violation. The top's detailed route is now followed by up to four such
rounds (``flow/zebu_ddc/route_keep.tcl``), which leave clock nets alone.

Run R16-K, a clean ``make signoff THREADS=8`` of commit 2cedb87 with that
repair, built the same tile and the same top netlist as R16-J. The repair
took the 86 router violations to none in one round, but the routed top had
127 pass-through hops over the slew limit, routed at 193 to 311 um where
they are planned at 115 um, and the slew ECO step's new routes for them
left 2,900 router violations, so the run stopped there::

    [INFO FLW-0941] route repair, round 1: 86 router violations, 105 signal nets
    [INFO FLW-0941] route repair, round 2: 0 router violations, 0 signal nets
    slew nets: 127 routed again, 2900 router violations

In run R15-J the same step found no net over the limit. The changed top
netlist placed ``u_queue`` and ``u_reduce`` wider (standard deviation of
their cells in x 64 and 127 um against 47 and 122 um), and the tile's views
differ from R15-J's in more than the intended arcs: data outputs 16 ps
later on average (up to 54 ps), and a clock tree path 18 ps longer, to
which the top's tree and repair react.

Trial R16-M placed R15-J's top netlist with R16-J's tile views, to tell the
two apart. Its global placement's wire came to 2.12 m and its placement
repair inserted 9,333 buffers, against 2.00 m and 6,413 in R15-J and 2.22 m
and 8,365 in R16-J, so the views alone move the top's timing-driven
placement about as far as the new netlist does. Setting the tile's views
of its clock tree and data outputs as budgets, as the range outputs were,
is the step that this leaves for a tile that the top can close on.
Trial R16-N shows why such budgets are needed: built from R15-J's tile
placement with only the hold changes (minimum of 40 ps, chains reordered by
leaf, no hold repair on the global routes, ranges left at 250 ps), the tile
took 22 hold buffers (9.007 mW, estimate), and its slow view still moved
the data outputs' clock-to-output by -16 to +70 ps and the ranges' by -7 to
+30 ps against R15-J's. The tile's flow keeps only its own budgets, so
every path that they leave with slack drifts with any change of the tile.

What was kept
-------------

The tile is put back to release 1.1's budgets and flow (commit 2c54410), as
after records R11, R12 and R15, since a tile that meets its goals must be
built with a top that closes on it. The top's route repair after the
detailed route and its hold ECO in up to three rounds, with each buffer at
its load pin, stay: on release 1.1's tile the route has no violation and
the ECO inserts no buffer, so they change nothing there. Run R16-L, a clean
``make signoff THREADS=8`` of commit c99522d in 41.6 minutes, built that
state and gave R15-J's figures again: ``SIGNOFF OPEN`` at both levels on
the goals alone, ``record`` passed at both, flat timing +4.5 ps of setup at
SS and +6.4 ps of hold at FF, and every own check passed but the two hold
buffer counts::

    [INFO FLW-0941] route repair, round 1: 0 router violations, 0 signal nets
    hold buffers: round 1, 0 to insert, 0 paths left alone
    SIGNOFF OPEN ddc_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN zebu_ddc (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - R10 (release 1.0)
     - R15-J
     - R16-J tile, R16-K top
     - R16-L
   * - tile power at TT
     - at most 8.90 mW
     - 9.17 mW
     - 9.174 mW
     - 8.869 mW
     - 9.174 mW
   * - tile hold buffers
     - at most 764
     - 1,528
     - 1,528
     - 86
     - 1,528
   * - tile setup at SS, hold at FF
     - 0 ps
     - +18.7 ps, +12.2 ps
     - +18.7 ps, +12.2 ps
     - +39.8 ps, +5.1 ps
     - +18.7 ps, +12.2 ps
   * - top power at TT
     - at most 235.6 mW
     - 242.9 mW
     - 235.87 mW
     - not reached
     - 235.87 mW
   * - top hold buffers
     - at most 2,668
     - 5,336
     - 4,179
     - 5,160 at the tree stage
     - 4,179
   * - top setup at SS, hold at FF
     - 0 ps
     - 0.0 ps, +4.5 ps
     - +9.8 ps, +4.8 ps
     - not reached
     - +9.8 ps, +4.8 ps
   * - mean clock arrival at SS
     - at most 0.450 ns
     - 0.542 ns
     - 0.539 ns
     - not reached
     - 0.539 ns
   * - global-route overflow
     - 0
     - 2,832
     - 14,592
     - 10,529 (wire 3.04 m against 2.61 m)
     - 14,592

Not checked: the tile of R16-J was not taken through ``make handoff`` or
``--release``, and no flat timing ran on it, since the top never reached
its final layout.

Record R11 estimated that the tile would draw 8.915 mW even without any
hold buffer. Run R16-J drew 8.869 mW with 86, so that estimate does not
hold; where it went wrong was not traced.

What stays open
---------------

- The tile's goals (8.90 mW, 764 hold buffers), met by R16-J's tile, wait
  for a top that closes on its views. Tighter budgets for the data outputs
  and the clock tree would hold those arcs in place, but the inputs' setup
  arcs improve by about 90 ps without the hold buffers, and the top's
  timing-driven placement reacts to that as well (R16-M). A top placement
  that depends less on the tiles' arcs, for example the broadcast, queue
  and reduction logic held to regions of the floorplan, was not tried.
- The top's goals and hold count, as after record R15.
