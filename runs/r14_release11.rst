R14: release 1.1
================

Release 1.1 is commit f33fb2a: release 1.0's design and flow with the
pass-through's repeaters planned for power (record R13). It does not sign
off. Each of its targets that was missed (power at both levels, the top's
mean clock arrival, the hold buffer counts of both levels) has had three
different attempts, each in a record, and stands in ``signoff/pending`` with
its best figure and cause, so the release goes on from the best routed
layout and is recorded as release 1.0 was.

The release build
-----------------

A clean clone of commit f33fb2a, with ``build/`` an empty folder, ran ``make
signoff THREADS=8`` in 65.0 minutes (run R13-M). It exited 1, because the
two hold buffer counts fail, as the pending list expects. On the same clone
``make handoff THREADS=4`` exited 0 in 52 seconds with all 19 views written
and read back, and ``signoff run signoff/NAME.toml --release -j 8`` ran on
each level (run R14-A). From ``make signoff``::

    SIGNOFF OPEN ddc_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN zebu_ddc (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults
    scan shift: PASS, 2 of 2 chains pass, 2864 scan flops, longest chain 1432, 0 flops outside, 1 s
    scan shift: PASS, 32 of 32 chains pass, 58955 scan flops, longest chain 1844, 0 flops outside, 7 s
    flat timing of zebu_ddc with its ddc_tile instances, mode func, slow corner (SS), propagated clocks
    setup WNS 0.3 ps, TNS 0.0 ps
    flat timing of zebu_ddc with its ddc_tile instances, mode func, fast corner (FF), propagated clocks
    hold WNS 4.6 ps, TNS 0.0 ps
    flat timing of zebu_ddc with its ddc_tile instances, mode shift, fast corner (FF), propagated clocks
    hold WNS 4.6 ps, TNS 0.0 ps
    slice figure: 1699 of 1716 registers (99.0%) within two rows (0.54 um) of their sites, farthest 0.75 um, 0 missing
    slice figure: 2400 of 2400 registers (100.0%) within two rows (0.54 um) of their sites, farthest 0.00 um, 0 missing
    RESET X PASS
    PASS utilization 52.2% of 111568.7 um2 core (top cells and taps 11944.2 um2, SRAMs 11235.8 um2, 16 tiles x 2192.6 um2; target 52%)
    PASS slvt_share 0.0% (0 of 74606 cells)
    FAIL 1528 hold buffers, over the limit of 764
    FAIL 5830 hold buffers, over the limit of 2668

The release runs (the checks' lines are in ``runs/signoff_ddc_tile_r14.txt``
and ``runs/signoff_zebu_ddc_r14.txt``)::

    fail power_mw: 9.1742 (at most 8.9) [open: listed in signoff/pending]
    SIGNOFF FAIL ddc_tile (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    fail ddc_tile: build/signoff/ddc_tile/report.json says FAIL
    fail power_mw: 236.72 (at most 235.6) [open: listed in signoff/pending]
    fail clock_arrival_clk_func_SS_ns: 0.53801 (at most 0.45) [open: listed in signoff/pending]
    SIGNOFF FAIL zebu_ddc (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

With the release bars nothing may stay open, so the goals that ``make
signoff`` left open fail there, and so does the top's ``levels`` check,
which reads the tile's release verdict. Nothing else fails: the tile ran in
4.1 minutes and the top in 36.0 minutes. The release runs'
figures equal those of ``make signoff`` and those in ``runs/signoff.csv``:
the top's rows were written by the ``--record`` run of record R13 on a layout
of commit 34abe1b, whose flow is the same, and the tile's by release 1.0's,
whose tile flow is the same. Two further whole runs with
``--record`` on the same clone (run R14-B, 3.9 and 33.1 minutes) gave
``SIGNOFF OPEN`` at both levels on the goals alone and wrote the same
figures, so ``runs/signoff.csv`` is unchanged by them.

Where the top's power goes
--------------------------

The top's power goal is missed by 1.1 mW. The table splits the per-instance
report of the top's sign-off power run (the ``--record`` run of record R13,
whose figures equal the release build's) by the net group that each buffer
drives. A buffer is followed through other buffers to the first cell or port
that is not one, on the release build's final database, and the hold buffers
are counted apart. The query that did this was run once and is not part of
the flow.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - power (mW)
   * - 16 tiles and eight SRAMs (macros)
     - 24
     - 184.37
   * - pass-through, ``pass_in`` to stage 1
     - 3,357 buffers
     - 6.85 (4.56 of it switching)
   * - pass-through, stage 1 to stage 2
     - 3,600 repeaters
     - 12.92 (10.93 of it switching)
   * - pass-through, stage 2 to ``pass_out``
     - 4,072 repeaters and buffers
     - 9.54 (6.85 of it switching)
   * - pass-through registers
     - 2,400
     - 5.77
   * - hold buffers
     - 5,830
     - 1.56: 0.60 on ``pass_in``, 0.65 on ``mem_rsp_data``, 0.23 on the
       ``raw_*_data`` outputs
   * - ``mem_rsp_data`` to the return buffer
     - 984 buffers
     - 1.00
   * - everything else of the top
     -
     - 14.71
   * - total
     -
     - 236.72

Between the stages and towards ``pass_out`` the repeaters draw most of their
power in switching the wires that they drive, whose length the die sets. The
segment from ``pass_in`` keeps the repair's buffers, because its window
between setup and hold is narrow: in release 1.0's layout its median setup
slack was 82 ps at SS (record R13), while the stage 1 registers are clocked
44 to 70 ps after the mean arrival from which its minimum input delay of 0
counts, and planned repeaters there brought more hold buffers (run R13-H).
Even all the hold buffers on the raw-write outputs, which only the global
route's repair adds, come to 0.23 mW. No group outside the bus holds the
1.1 mW.

The clock pin on the north edge (trial R14-C)
---------------------------------------------

The specification's clock section estimated that ``clk`` entering in the
middle of the north edge would bring the mean arrival to about 440 ps at SS.
Trial R14-C moved the pin there, to x = 298.1 um over the 10 um channel
between coefficient SRAMs c1 and c2, and built release 1.1's top from the
floorplan with the same tree settings (``make top-final THREADS=8`` in the
working tree, stopped at global routing). The tree stage, read with
placement parasitics at SS and the late derate:

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - release 1.1
     - R14-C
   * - tree latency
     - 351 to 589 ps
     - 253 to 489 ps
   * - tile clock pins
     - 370 to 398 ps
     - 267 to 287 ps
   * - mean arrival over the top's registers
     - 596 ps (538 ps at sign-off)
     - 497 ps
   * - clock buffers, clock wire
     - 857, 38.5 mm
     - 894, 42.6 mm
   * - hold buffers of the tree stage's repair
     - 4,179
     - 3,100
   * - global route before repair, overflow
     - 14,592 tracks
     - 1,886 tracks

Five buffer levels lead from the pin to a tile pin: the root net drops 95 um
through the channel unbuffered (96 ps at the spine), then 154, 229 and 280 ps
towards tile n0. Scaled as release 1.1's figure fell from the tree stage to
sign-off, the mean would come to 439 to 449 ps, within the goal by 1 to
11 ps.

The global route's repair then spoiled the run. Its design repair found
19,451 wires over its length limit and put 56,084 buffers in 48,657 nets,
after which 11,205 endpoints missed setup, and its hold repair stopped at its
buffer limit after 23,435 hold buffers (the log's lines are in
``tools/logs/r14c_global_route.txt``). Setup stood at -1,594.8 ps before the timing repair and -535.8 ps after it,
and the overflow rose to 100,320 tracks, so the run was stopped before
detailed routing. In release 1.1's build the same design repair found no
room in the rows for its cells and was taken back whole, which left the global
route at 14,592 tracks. With 1,079 fewer hold buffers from the tree stage
the repair found room, as it did with the delay cells of runs R13-E and
R13-F2 (record R13). The top therefore closes only while the global route's
design repair cannot place its long-wire buffers, and every change that frees
room at the tree stage (fewer hold buffers, a shorter tree) sets it off. A
next attempt at the clock arrival or the top's hold count must first bound
that repair. The pin move was not kept, and its review rows are D38 to D42.

The global route's timing repair alone (trial R14-D)
----------------------------------------------------

Trial R14-D (commit b28ed2e) kept the pin of R14-C and left the stock design
repair out of the global route stage: the stage's own timing repair ran
instead from a hook after the global route, with the same settings, followed
by an incremental global route and detailed placement. The tree stage was
R14-C's again, figure for figure. Before repair the global route kept 1,886
tracks of overflow, against 14,592 in release 1.1, but its timing repair
left setup at -154.5 ps on 663 endpoints and added 3,748 hold buffers. After
detailed routing (no router violation) and the ECO steps::

    eco: late registers' inputs setup   -156.5 ps (tns   -6918.6)  hold    -10.3 ps (tns    -323.7)  slew slack  -112.4 ps
    eco: slew                   setup   -129.1 ps (tns   -1918.2)  hold     -3.9 ps (tns     -15.5)  slew slack  -112.4 ps

The worst paths run from the range outputs of ``u_tile_s0`` at the west end
to ``u_reduce.stage1``, through ten ``BUFx12f`` repeaters along the spine
(tile pin at 278.6 ps, data at 1,434.2 ps, stage 1's clock at 1,308.5 ps
behind its clock gate), and the pass-through's repeater hops, planned at 115
um, were routed at up to 261 um, which gives the slew slack of -112.4 ps. A
shorter tree and a bounded global route repair are thus not enough on their
own: the placement that goes with them must be closed again, which this
release does not do. The same hook on release 1.1's tree stage (a control at
seven threads) left setup at -35.3 ps as release 1.1 did, but added 2,656
hold buffers against 1,649, so it gains nothing there either.

R14-D's routed layout is also the only routed figure of the moved pin's mean
arrival. The ECO step's own timing read it at 452.2 ps at SS, where release
1.1's ECO step read 526.2 ps against 538.0 ps at its sign-off. By that
offset the moved pin would sign off at about 464 ps, 14 ps over the goal, so
the estimate of 439 to 449 ps above from the tree stage was too low, as
review row D38 feared. The ECO log's lines::

    eco: slow mean arrival 452.2 ps, registers from -27.5 to +67.5 ps of it, pass-through stages up to +66.4 ps
    eco: slow mean arrival 526.2 ps, registers from -25.3 to +30.4 ps of it, pass-through stages up to +3.9 ps   (release 1.1)

The pin move alone therefore does not reach the goal. It would need a
shorter way from the tile pins to the tiles' registers as well (the tile's
tree has five buffer levels and a clock gate, 211 to 221 ps at its tree
stage) or a faster trunk than the tree builder's.

The first ECO run of R14-D stopped with an error when a threshold-voltage
swap reached a pass-through repeater, which is ``dont_touch``. The swap step
now leaves such cells alone. Release 1.1's ECO step never reached one, since
it ran to its end, so the change does not alter its result.

Attempts at each target
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 48 16

   * - target
     - release 1.1
     - attempts (record)
     - best
   * - tile power, at most 8.90 mW
     - 9.17 mW
     - fewer hold cells (R11-N); clock gates copied per square (R11-E,
       R11-J, R11-K); power recovery on setup slack (R11-I), all in R11
     - 9.09 mW, run R11-N
   * - top power, at most 235.6 mW
     - 236.7 mW
     - repeaters planned between the stages and towards ``pass_out``
       (kept); the ``pass_in`` segment planned too (R13-H); ``BUFx4f``
       towards ``pass_out`` (R13-I), all in R13
     - 236.7 mW, release 1.1
   * - mean clock arrival at SS, at most 0.450 ns
     - 0.538 ns
     - designed trunk (trials t1 to t24, R12-A); stock tree with gate
       copies, cloned gates or useful skew (trials t6, t8, t14); hold
       repaired at its causes (R12-D), all in R12; ``clk`` on the north
       edge (R14-C, R14-D)
     - 0.511 ns, run R12-D (timing missed); 0.497 ns at the tree stage,
       trials R14-C and R14-D (setup missed)
   * - tile hold buffers, at most 764
     - 1,528
     - derived margin with delay cells (R11-C); clock gate copies (R11-E,
       R11-J, R11-K); chains reordered by clock leaf (R12-E), in R11 and R12
     - 546, run R12-E (the top did not close on it)
   * - top hold buffers, at most 2,668
     - 5,830
     - hold repaired at its causes (R12-B, R12-D); delay cells alone at the
       tree stage (R13-E, R13-F2); stage 1 clocked from a higher tree level
       (R13-G), in R12 and R13; a shorter tree from ``clk`` on the north
       edge (R14-C, 3,100 at the tree stage)
     - 4,319, run R12-D (timing missed)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R10 (release 1.0)
     - R14 (release 1.1)
   * - tile sign-off, with the release bars
     - SIGNOFF PASS, PASS
     - SIGNOFF OPEN on the power goal, FAIL on it
   * - top sign-off, with the release bars
     - SIGNOFF PASS, PASS
     - SIGNOFF OPEN on the goals, FAIL on them
   * - top power at TT
     - 242.89 mW
     - 236.72 mW
   * - tile power at TT
     - 9.174 mW
     - 9.174 mW
   * - mean clock arrival at SS, TT, FF
     - 542, 396, 311 ps
     - 538, 396, 314 ps
   * - top setup at SS, hold at FF
     - 0.0 ps, +4.5 ps
     - +3.4 ps, +4.4 ps
   * - flat timing, setup at SS, hold at FF
     - 0.0 ps, +2.9 ps
     - +0.3 ps, +4.6 ps
   * - hold buffers, tile and top
     - 1,528 and 5,335
     - 1,528 and 5,830
   * - top cell area, wire length
     - 12,403 um2, 2,377,315 um
     - 11,449 um2, 2,331,396 um
   * - top port skew, clock slew at TT
     - 35.3 ps, 41.7 ps
     - 25.4 ps, 42.9 ps
   * - top static IR drop
     - 1.95%
     - 2.07%
   * - global-route overflow
     - 2,832 tracks
     - 14,592 tracks
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - ``make signoff`` at 8 threads
     - 70.5 minutes, exit 0
     - 65.0 minutes, exit 1 on the hold buffer counts

What stays open: the five targets above, each in ``signoff/pending``; the
global route's design repair, which sets the top off whenever it finds room
(trials R14-C and R14-D); the global route's overflow, which sign-off does
not judge;
and every figure
that rests on the SRAM's typical-only abstract model. Release 1.0 (commit
df6a8e6) stays the signed-off design.
