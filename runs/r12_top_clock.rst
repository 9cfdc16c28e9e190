R12: the top's clock distribution and hold repair
=================================================

Release 1.0's top clock came from the tree builder over the whole clock
(13 levels, 892 buffers, latency 352 to 579 ps at the tree stage, mean
arrival 542 ps at SS), and its hold repair added 5,336 buffers, 3,922 of them
at the pass-through's first stage and the return buffer (record R11). Two
approaches were tried: a designed trunk with the tree builder on its taps
alone (trials on the release placement and run R12-A, commit d3dd0d3), and
the balanced tree kept with hold mended at its causes (run R12-B).

Designed trunk
--------------

The trunk script (``flow/zebu_ddc/clock_trunk.tcl`` of commit d3dd0d3) puts a
``BUFx24_ASAP7_75t_R`` beside the pin, feeds the middle of the tile-pin span
over 301 um with a repeater every 150 um, and splits into equal branches of
147, 73.5 and 36.75 um to eight taps at x = 43.6 + 73.6 k um on the spine.
Every sink goes to the tap nearest in x, and the tree builder builds the leaf
trees with the tap nets as ``-clk_nets``. The trials ran the tree stage
alone on release 1.0's placement and tile views, and were read with
placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - trial
     - change
     - taps at SS (ps)
     - mean at SS (ps)
     - hold buffers
   * - stock
     - release 1.0's tree
     -
     - 554.5
     - 4,679
   * - t1
     - trunk, taps alone as ``-clk_nets``
     - 
     - gated nets without a tree (fanout 512, slew 14 ns)
     -
   * - t2, t4
     - gated nets listed too
     -
     - 621; copies 846 against stage 1 473
     - 18,129
   * - t3
     - no ``-clk_nets``: the builder rebuilds over the trunk
     -
     - latency 424 to 673
     - 5,841
   * - t5, t7
     - ``repair_clock_tree`` after t4
     - no change
     -
     -
   * - t6, t8
     - stock with ``-clone_clock_gates``, ``-useful_skew 35``
     - no change
     - 554.5
     - 4,679
   * - t11
     - every gate copied per 20 um square, at most 12 registers
       (992 ``ICGx3``); a buffer at the middle node
     - 357 to 364
     - 548.5
     - 2,837
   * - t12
     - a driver for each branch at the node
     - 367 to 373
     - 556.2
     - 3,528
   * - t13
     - four taps, 200 um between repeaters
     - 339 to 346
     - 569.5
     - 3,322
   * - t14
     - gate copies with the stock tree, no trunk
     -
     - 667.0
     - 3,844
   * - t15
     - as t11, port registers on a ninth tap on tap 0's feed
     - 362 to 369
     - 549.5; stage 1 65 ps ahead
     - 2,005
   * - t18
     - ninth tap behind a ``BUFx2``
     -
     - 554.3; stage 1 41 ps, return buffer up to 51 ps ahead
     - 2,262
   * - t20
     - copies of ``ICGx5`` per 16 um square (1,039)
     -
     - 568.9
     - 2,128
   * - t24
     - feed cells of the ninth tap chosen by timing, earliest register
       35.3 ps ahead
     -
     -
     - 3,052

With placement parasitics and the default activity at TT, the tree stage's
clock network drew 6.97 mW with the stock tree, 10.2 mW with t20's copies
of ``ICGx5`` and 12.5 mW with 1,173 copies of ``ICGx2``.

The trunk balances its taps within 7 ps, but it is no faster than the stock
tree: six stages of about 40 ps of cell delay and 20 to 30 ps of wire each
bring the taps to 340 to 364 ps at SS, and the top's registers, which the
builder balances against the tiles' 202 ps, to 549 to 569 ps. The tree
builder does not balance separate tap nets against each other or against
gated nets, so every gate had to be copied into local groups (992 to 1,259
copies), and the copies cost about 3.2 mW of clock power. Two reviews of the
changed plan (review rows D31 to D37) found the ports' tap outside the port
skew window and the 450 ps target out of reach from a pin at x = 0.

Run R12-A built the trunk through global routing on the tile of run R11-L
(commit d3dd0d3). Its tree stage added 2,211 hold buffers (1,259 gate copies,
1,337 port clocks on their own tap), but global routing moved the trunk: the
middle node's arrival rose from 177 to 217 ps and the taps to 399 to 414 ps,
the mean arrival to 613 ps at SS, setup to -42.7 ps, and the global route's
repair added 3,343 hold buffers (5,554 in all; port registers 2,972, scan
1,585, top to top 472). The run was stopped there, and the trunk withdrawn.

Hold at its causes
------------------

The next runs keep the balanced tree and change the top's hold repair as the
tile's runs of record R11 did: scan chains reordered by clock leaf after the
tree is built (``flow/common/scan_order.tcl``), one ``HB3`` or ``HB4`` for
each endpoint at the tree stage instead of chains of the smallest buffers,
and no hold from ``scan_en`` and ``scan_mode`` in the flow's own run, since
both sign-off modes hold them constant. Hold buffers are counted by
``checks/hold_buffers.tcl`` (tree stage and global route from the logs):

.. list-table::
   :header-rows: 1
   :widths: 9 33 14 14 30

   * - run
     - tile and top
     - tree stage
     - global route
     - result
   * - R10
     - release 1.0
     - 4,679
     - 548
     - 5,336 with the ECO step's 109; SIGNOFF PASS
   * - R12-B
     - tile of run R11-N, top changed
     - 2,063
     - 5,396
     - 7,457 at global route (1,690 on ``raw_*_data`` outputs); the
       routed ECO step stopped on 55 shorts
   * - R12-C
     - tile of run R11-N, top of release 1.0
     - 7,455
     -
     - stopped: the tile's views carried 221 ps of insertion (record R11),
       and the tree's latency rose from 352-579 to 382-637 ps
   * - R12-D
     - tile of release 1.0, top changed
     - 2,760
     - 1,546
     - 4,319 in the final layout; routed setup -54.3 ps and hold -54.1 ps
       in the ECO's timing, -23.5 and -20.5 ps after the ECO steps
       (release 1.0: 0.0 and above 0); mean arrival 511.4 ps at SS;
       overflow 2,667
   * - R12-F
     - tile of run R12-E, top changed
     - 2,129
     -
     - stopped for run R12-G
   * - R12-G, R12-I
     - tile of run R12-E, top of release 1.0 (10 and 8 threads, the same
       result)
     - 4,570
     - 4,931
     - 9,501 at global route (port registers 5,507 at 3.46 an endpoint);
       routed setup -65.3 ps, -38.3 ps after the ECO steps; latency 329 to
       573 ps against 352 to 579 ps
   * - R12-J
     - release 1.0's flow at both levels with the new checks (commit
       b700713)
     - 4,679
     - 548
     - 5,335; ``make signoff THREADS=8`` in 71.6 minutes: SIGNOFF OPEN at
       both levels, open only on the release 1.1 goals (and the top's
       ``levels`` on the tile's goal); every own check passes but the two
       hold buffer counts

In run R12-D, the port class fell from 3,922 to 2,130 buffers and the scan
class from 680 to 368, but the top-to-top data class rose from 169 to 1,440
(3.75 cells an endpoint, ``u_reduce`` and ``u_queue`` inputs), and the routed
layout was left with 54 ps of setup and of hold to mend, against 24 ps of
setup in release 1.0, which its ECO steps closed. The changed top hold repair
is therefore not kept.

The tile of run R12-E (546 hold buffers, tile views with the same 200.5 ps of
insertion as release 1.0) did not carry over to the top either. Built on it,
release 1.0's top flow placed the tile pins earlier (tree latency from 329 ps
instead of 352 ps), and its global route's repair added 4,931 hold buffers
where release 1.0's added 548. The same run at 8 threads gave the same
figures, so this is not a matter of the thread count. The cause is not
settled: the tile's views differ from release 1.0's in their hold and
clock-to-output arcs, to which the top's tree and repair react, and no run
was left to separate them. The tile flow was therefore put back to release
1.0's as well (commit b700713), and run R12-J builds that commit with ``make
signoff``.

What stays open
---------------

- The top's hold buffers (goal 2,668) and the tile's (goal 764) together: a
  tile that meets its count must be built with a top that closes on it.
- The mean arrival of 450 ps at SS, which needs the ``clk`` pin nearer the
  middle of the tile columns (specification, section "Clock distribution").
- The power goals of both levels.

Run R12-J gave release 1.0's figures again: tile 9.1742 mW, setup +18.7 ps,
hold +12.2 ps; top 242.89 mW, setup 0.0 ps, hold +4.5 ps, mean arrival
0.542 ns at SS. The report's lines::

    SIGNOFF OPEN ddc_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN zebu_ddc (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults
    fail power_mw: 242.89 (at most 235.6)
    fail clock_arrival_clk_func_SS_ns: 0.54208 (at most 0.45)
    clock clk all: registers 58749, arrival min/mean/max 533.4/564.5/610.6 ps, skew 77.1 ps
    FAIL 5335 hold buffers, over the limit of 2668
