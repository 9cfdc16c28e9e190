R15: repair on the global routes, and the tile placed for power
===============================================================

The layout tool has settings of its own beyond OpenROAD's variables, and
none had been tried. This record covers two of them: its repair of nets that
switching neighbours could disturb, which lies behind the global route's
long-wire repair that stopped trials R13-E, R13-F2 and R14-C, and its
placement settings for power at the tile. It also covers the hold repair on
the global routes, whose clock estimate was found 100 ps late. The trials were made in separate
clones of commit cb1591a (run f1 of commit e42c9aa) with build folders of
their own. A tile run took
under two minutes at four threads, and a top from synthesis to its ECO steps
about ten at seven threads. The tool's commands for each setting are in
``tools/README.rst``, and its log lines in ``tools/logs/r15_global_route.txt``.

The global route's long wires
-----------------------------

The global route stage runs the stock design repair on the global routes.
Besides slew, capacitance and fanout, the layout tool's repair also cures
nets that switching neighbours could disturb, and over the tiles that is
every long wire of the buses. In release 1.1 the repair found no room in the
rows and was taken back whole. In trials R13-E, R13-F2 and R14-C, and here
in run R15-B, it found room and buffered them all: 17,931 long wires with
51,363 buffers in R15-B, followed by 15,429 hold buffers.

Sign-off does not judge crosstalk, so these cures serve no check of the
project. Run R15-D turns them off before the global route of release 1.1's
flow, on release 1.1's tile, and changes nothing else. The design repair
then mends two slew misses with four buffers, the timing repair adds 1,056
hold buffers instead of 1,649, and the ECO steps close as in release 1.1::

    R15-D  eco: slew                   setup      3.1 ps (tns       0.0)  hold      0.4 ps (tns       0.0)  slew slack    41.6 ps
    R13-M  eco: slew                   setup      3.0 ps (tns       0.0)  hold     -0.8 ps (tns      -0.8)  slew slack     6.7 ps

The routed top then went through sign-off (run R15-D) against release 1.1
(run R13-M):

.. list-table::
   :header-rows: 1

   * - figure
     - R13-M (release 1.1)
     - R15-D
   * - top power at TT
     - 236.72 mW
     - 236.00 mW
   * - setup at SS, hold at FF
     - +3.4 ps, +4.4 ps
     - +5.5 ps, +6.5 ps
   * - mean clock arrival at SS
     - 0.538 ns
     - 0.538 ns
   * - hold buffers (own count)
     - 5,830
     - 5,235
   * - top cell area
     - 11,449 um2
     - 10,806 um2
   * - static IR drop
     - 2.07%
     - 2.10%

Every check passed but three. ``drc`` and ``lvs`` found the GDS unlike the
database, because the trial's build folder was copied from release 1.1's and
its layer file kept LEF paths that count from the old folder, so the merge
took every standard cell as an empty macro. ``record`` failed on the cell
area, 5.6% under release 1.1's. The clean build below settles the GDS.

Allowing the delay cells in the tree stage's hold repair on top of this (run
d1), which stopped trials R13-E and R13-F2 through the global route's design
repair, no longer set that repair off: it added seven buffers. But the tree
stage's 3,101 hold cells (against 4,179) were followed by 4,134 more from the
global route's hold repair, on 747 endpoints, and the run was stopped. With
the delay cells also free in the global route's hold repair (run d2), that
repair added 6,736 on 766 endpoints, and the routed top, whose ECO steps
closed timing at -0.0 ps of setup and +0.9 ps of hold, held 9,837 hold
buffers (1,891 at ports, against 2,620, but 2,129 between the top's own
registers and 4,290 at clock gates' test enables and the raw-write data
outputs). A tree aimed at 55 ps of slew at SS instead of 45 ps (run f1), for the clock
network's power, took the tree's wire from 38.5 to 36.5 mm but the tree
stage's hold buffers from 4,179 to 6,885, and was stopped too.

Clean build of commit e42c9aa
-----------------------------

Commit e42c9aa makes the setting a hook of the top's global route
(``tools/top_global_route.tcl``), kept in the database for the later stages,
so the repair on the global routes is bounded by design and no longer by a
lack of room in the rows. A clean clone of it ran
``make signoff THREADS=8`` in 42.6 minutes (run R15-F). Its layout is R15-D's
figure for figure (the same four buffers and 1,056 hold buffers on the global
routes, the same ECO timing), and its sign-off gave R15-D's figures with the
GDS merged properly::

    SIGNOFF OPEN ddc_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    fail power_mw: 236 (at most 235.6)
    fail clock_arrival_clk_func_SS_ns: 0.53844 (at most 0.45)
    fail cell_area_um2: 10806, recorded as 11449 (within 229)
    SIGNOFF FAIL zebu_ddc (not signed off): 27 passed; failed: record; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

The own checks passed but the two hold buffer counts (tile 1,528, top 5,235):
scan shift through all 32 chains, flat timing in both modes (setup +5.2 ps
at SS, hold +5.4 ps at FF), the bit-slice figures (tile 99.0%, top 100%),
the four-state reset run and the floorplan checks. A whole ``--record`` run
on the same build (run R15-G, 31.4 minutes) then gave ``SIGNOFF OPEN`` at the
top, open on the goals and on ``levels`` (the tile's goal) alone, and
rewrote the top's rows of ``runs/signoff.csv``. The top's power goal was
then 0.4 mW short.

Hold on the global routes
-------------------------

The global route's hold repair added 1,056 buffers in R15-F, and 548 to
6,736 in earlier runs, to a tree stage whose own repair had met hold. The
cause is the global route's estimate of the clock nets. Over the top's
registers of R15-F the mean clock arrival reads:

.. list-table::
   :header-rows: 1

   * - corner
     - tree stage (placement estimate)
     - global routes (their estimate)
     - sign-off (extraction)
   * - SS
     - 556.3 ps
     - 657.5 ps
     - 538.4 ps
   * - FF
     - 321.1 ps
     - 385.5 ps
     - 313.8 ps

The global routes' estimate is 100 ps later at SS than both the placement
estimate and extraction, and it moves the registers' arrivals against each
other by tens of picoseconds. The reference register of the port budgets,
0.3 ps from the mean at the tree stage, lies 18.2 ps after it at SS and
12.2 ps at FF there, which alone tightens the hold check of every output
port by 12 ps. The hold repair on the global routes therefore pads paths
that meet hold once the layout is routed.

Run h1 left hold out of the repair on the global routes (a hold margin of
-1,000 ps for that stage alone) and run h2 repaired only misses beyond
-30 ps, both on R15-F's tree stage::

    h1  eco: routed                 setup    -24.7 ps (tns     -98.9)  hold    -13.0 ps (tns     -43.6)  slew slack    36.0 ps
    h1  hold buffers: after      setup     5.1 ps (tns      0.0)  hold     0.1 ps (tns      0.0), hold with the margin
    h2  eco: routed                 setup    -38.8 ps (tns    -441.6)  hold    -10.0 ps (tns     -15.1)  slew slack    25.1 ps
    h2  hold buffers: after      setup     1.0 ps (tns      0.0)  hold     0.1 ps (tns      0.0), hold with the margin

In both, the ECO steps' threshold-voltage swaps mended the routed layout's
hold misses, and the ECO hold step added no buffer. h2's repair added 62
hold buffers; h1 kept the tree stage's 4,179 alone, against 5,235 in R15-F.
The 1,056 buffers that h1 saves draw only 0.13 mW, by the sign-off power
runs' cell tables.

The tree stage's repair does not cover every layout, though. Built on R15-A's
tile, which moves the top's synthesis, placement and tree (run h4), the
routed top kept -79.0 ps of hold before its ECO steps and -48.4 ps after
them, with setup at -27.8 ps. Commit 948e668 leaves hold out of the global
route's repair entirely, as h1 did; h2's margin of -30 ps, which still
mends misses of that size there, is the safer setting for the next change
to the tile, and was not built clean.

The stock flow's power recovery on the global routes (run h3, half of the
paths with slack) stopped with an error before it changed a cell, since its
power report names no corner and the session holds two.

Clean build of commit 948e668
-----------------------------

A clean clone of commit 948e668 ran ``make signoff THREADS=8`` in 56.3
minutes, beside other runs (run R15-J). Its top is h1's layout, and its
sign-off passed every check but the goals, the ``record`` check included
(report lines in ``runs/signoff_zebu_ddc_r15.txt``)::

    fail power_mw: 235.87 (at most 235.6)
    fail clock_arrival_clk_func_SS_ns: 0.53935 (at most 0.45)
    SIGNOFF OPEN zebu_ddc (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R13-M (release 1.1)
     - R15-F (commit e42c9aa)
     - R15-J (commit 948e668)
   * - top power at TT
     - 236.72 mW
     - 236.00 mW
     - 235.87 mW
   * - setup at SS, hold at FF
     - +3.4 ps, +4.4 ps
     - +5.5 ps, +6.5 ps
     - +9.8 ps, +4.8 ps
   * - flat timing, setup at SS, hold at FF
     - +0.3 ps, +4.6 ps
     - +5.2 ps, +5.4 ps
     - +4.5 ps, +6.4 ps
   * - mean clock arrival at SS
     - 0.538 ns
     - 0.538 ns
     - 0.539 ns
   * - hold buffers, tile and top
     - 1,528 and 5,830
     - 1,528 and 5,235
     - 1,528 and 4,179
   * - top cell area
     - 11,449 um2
     - 10,806 um2
     - 10,720 um2
   * - static IR drop, port skew
     - 2.07%, 25.4 ps
     - 2.10%, 24.5 ps
     - 2.09%, 19.5 ps
   * - global-route overflow, DRC
     - 14,592, 0
     - 14,592, 0
     - 14,592, 0

Every own check passed but the two hold buffer counts. The top's power goal
stays 0.27 mW short, and its hold count 1,511 over its goal.

The tile placed for power
-------------------------

Power of the routed tile was first estimated by the layout tool from a port
trace of the tile bench's ``stream`` test (1,295 cycles); on release 1.1's
tile it read 9.296 mW, against 9.174 mW at sign-off. Each run below changes
only the tile's flow:

.. list-table::
   :header-rows: 1
   :widths: 10 42 14 12 11 11

   * - run
     - change against release 1.1's tile
     - power (mW, estimate)
     - HB cells
     - setup SS (ps)
     - hold FF (ps)
   * - base
     - none (the release build again)
     - 9.296
     - 1,864
     - +22.2
     - +12.2
   * - pt1
     - placement and repair priced by the test's power (the tool's power
       test)
     - 9.369
     - 1,675
     - +32.9
     - +2.3
   * - pt2
     - as pt1, and power priced at its default weight by hand
     - 9.375
     - 1,822
     - +13.6
     - +14.7
   * - pt3
     - registers drawn together by clock, wires kept off the strips that
       carry a register's clock
     - 9.202
     - 1,898
     - +29.8
     - +4.7
   * - R15-A
     - as pt3, with the tool's six other layout settings (ports without
       buffers, trees evened out on routes, and more)
     - 9.183
     - 1,839
     - +42.6
     - +5.0
   * - pt7
     - as pt3, with trees evened out on routes and more rounds on narrow
       misses
     - 9.216
     - 1,899
     - +37.1
     - +4.4
   * - pt8
     - as R15-A, with the range outputs' budget at 680 ps
     - 9.327
     - 1,844
     - +18.2
     - +12.8

Pricing the test's power made the tile worse. The layout settings gave the
lowest figure, and run R15-A's sign-off read::

    fail power_mw: 9.0688 (at most 8.9)
    figures: ... cell_area_um2=2157.9 ... power_mw=9.0688 ... setup_slack_ns=0.043475 hold_slack_ns=0.006283

That is 0.105 mW under release 1.1, 1.7 mW over the 16 tiles, which would
take the top under its goal of 235.6 mW. Every other check of the tile
passed, and so did the bit-slice figure and the floorplan check. The tile's
goal of 8.90 mW stays out of reach, and its hold margin fell from 12.2 to
6.3 ps, less than the 4 to 6 ps that hold inside a tile loses in flat timing
leaves safe.

The top did not close on that tile. Its views moved by up to 27 ps at SS
(``range_min[0]``), and the top's synthesis, placement and tree all changed
with them:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - tile and top
     - result
   * - R15-B
     - R15-A's tile, release 1.1's top flow
     - the global route's cures buffered 17,931 long wires; stopped
   * - t2, t3
     - R15-A's tile, cures off at every stage of the top (t3 also with
       registers drawn together by clock)
     - global-route overflow 61,262 and 44,152 tracks, setup -94.0 and
       -86.5 ps after the global route's repair; stopped in detailed
       routing
   * - R15-C
     - R15-A's tile, cures off on the global routes (as R15-D)
     - 4,771 hold buffers on the global routes, 8,584 in all; -34.6 ps of
       setup after the ECO steps
   * - pt7 top
     - pt7's tile, as R15-C
     - -29.4 ps of setup, -6.3 ps of hold and -183.3 ps of slew slack
       after the ECO steps
   * - pt8 top
     - pt8's tile, as R15-C
     - 11,569 hold buffers on the global routes; stopped
   * - R15-E
     - release 1.1's tile, registers drawn together by clock from global
       placement on, and cures off on the global routes
     - tree 320 to 553 ps with 3,350 hold buffers (release 1.1: 351 to
       589 ps, 4,179), but 7,717 more on the global routes, 11,002 in all;
       -24.0 ps of setup after the ECO steps

The failing paths of R15-C run from ``u_tile_s0``'s range outputs through
the range merge into ``u_reduce.stage1`` (tile pin at 331.5 ps, range_max[1]
out at 790.3 ps, seven levels of merge logic, stage 1's clock 40 ps ahead of
the mean behind its clock gate), the same family that failed in trial R14-D.
The tile's budget for its range outputs (250 ps out, for a top register 150
um away) does not foresee the merge logic behind the port, so the tile flow
leaves them 440 to 460 ps after the tile's clock pin. Tightening that budget
(pt8) cost the tile more power than the settings saved. The tile's settings
are therefore not kept: the top must first close robustly on tile views that
move by some tens of picoseconds, and the range budget must be derived from
the merge logic, before the tile's power can be recovered this way.

The mean clock arrival
----------------------

The ECO steps' own timing read 507.6 ps at SS in R15-C and 505.2 ps in
R15-E, against 526.2 ps in release 1.1 (about 538 ps at sign-off); neither
closed, and neither is near 450 ps. Trial R14-D's routed layout, the only
routed run with ``clk`` on the north edge, read 452.2 ps by the same measure,
about 464 ps at sign-off (record R14).

Timing views
------------

The sign-off guide's corrected line on partitions was checked against the
flow: each corner's view of the tile is written in a session of its own
(``flow/common/views.tcl``), from constraints without the driving cells.
Release 1.1's fast view gives ``range_valid`` a clock-to-output of 164.0 ps
at the smallest load, against 326.6 ps in the slow view, so the fast view
does not carry the slow delays.

What was not run
----------------

Why the global routes' estimate puts the clock 100 ps late was not traced
inside the router; it was measured only, on R15-F's databases.

Neither R15-A's tile nor R15-C's top went through the flat timing check,
and of the top's trials only R15-D and h1 went through sign-off. The hold margin
of a tile with the layout settings was not raised to recover its 12 ps.
