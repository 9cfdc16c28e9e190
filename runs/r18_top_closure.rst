R18: the repaired top closed, with a faster clock tree
=======================================================

The repaired RTL of record R17 missed setup at the top by 10.2 ps (run
R17-I) on three ``pass_in`` paths, with a mean clock arrival of 0.566 ns at
SS, 6,043 hold buffers and 236.61 mW at TT, where release 1.1's RTL had met
setup by 9.8 ps with 0.539 ns, 4,179 hold buffers and 235.87 mW (run R16-L).

Each trial below is a top flow on the tile of run R17-I, which did not
change. R18-A and R18-B ran whole at 8 threads. R18-C to R18-E started from
R18-B's placement, R18-F and R18-H from its global placement and R18-G from
R18-F's placement; R18-C and R18-D ran at 7 threads, the rest at 8. Setup and hold are the ECO steps' own
figures at SS and FF after the hold step, the mean arrival theirs at SS,
hold buffers the own check's count on the final database. Power is
``signoff run --only power`` on the trial's build, in which each tile counts
by its Liberty alone; a whole sign-off adds the tile's own 9.174 mW for each
of the 16, 146.78 mW in all, which puts run R17-I at 89.83 mW by this
measure.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 10 12

   * - trial
     - change, each on the one before unless stated
     - setup (ps)
     - mean arrival (ps)
     - hold buffers
     - power (mW)
     - global-route overflow
   * - R17-I
     - (run R17-I, for reference; its sign-off figures)
     - -10.2
     - 566
     - 6,043
     - 89.83
     - 8,350
   * - R18-A
     - one clock gate for each tile pair's first reduction stage
     - -29.7
     - 536.5
     - 6,104
     - 90.73
     - 7,082
   * - R18-B
     - the return buffer's write side at ``mem_rsp_valid``; the
       pass-through's input segment planned with ``BUFx4f`` repeaters
     - +0.5
     - 553.3
     - 4,426
     - 91.63
     - 6,715
   * - R18-C
     - R18-B with hold repaired by the delay cells alone at the tree stage
     - +0.2
     - 556.2
     - 3,000
     - 90.69
     - 5,491
   * - R18-D
     - R18-B with the tree built of L buffers
     - +8.7
     - 439.1
     - 3,514
     - 91.28
     - 6,469
   * - R18-E
     - R18-B with both
     - +5.1
     - 438.2
     - 2,711
     - 90.72
     - 7,073
   * - R18-F
     - R18-E with the input segment one ``BUFx4f`` at the port, without
       repeaters
     - +11.5
     - 430.5
     - 3,899
     - 88.93
     - 6,285
   * - R18-G
     - R18-F with the input segment's nets held through the tree stage's
       setup repair
     - +0.5
     - 429.7
     - 5,443
     - 88.83
     - 6,772
   * - R18-H
     - R18-G with the port's buffer a ``BUFx2``
     - +9.8
     - 434.5
     - 1,904
     - 88.42
     - 6,206

R18-A. The single clock gate of the reduction's first stage fed 256
registers placed beside eight tile pairs across the die, and the tree
builder balanced every register of the top to the five levels under it.
One gate for each pair (in ``reduce.sv``) took the mean arrival from 560.1
to 536.5 ps in the ECO steps' measure. The ``pass_in`` paths still missed
(-12.9 ps on ``pass_in[634]``), and the return buffer's clock gates missed
by 29.7 ps: their enables come from ``mem_rsp_valid`` with its 400 ps
budget, the gates are clocked about 180 ps before their 512 registers each,
and global placement had put the ready flop, the write pointer and the count
that form the enable 130 um from the port (100 um further than in run
R17-I).

.. code-block:: text

   mem_rsp_valid (in)                         7.6  997.4
   input875, remap66846, rebuffer45806,
     load_slew34099, _29744_, _29747_,
     rebuffer66775                          199.8 1197.2
   u_mem.u_returns...g_entry[1].u_cg.u_icg/ENA     1197.2
   clock at the gate (clkbuf_leaf_10_clk)         1234.2
   library setup time                      -67.1
   slack                                          -57.1  (tree stage)

The ``pass_in[634]`` path read +58.1 ps at the tree stage and -12.9 ps
routed: its chain of ``BUFx2`` cells loaded 6.6 fF at the tree stage's
estimate and 12.0 and 14.9 fF once routed, and its input buffer had been
turned into an ``HB1xp67``. Hold at FF on that path still had 56 ps.

R18-B. ``flow/zebu_ddc/columns.tcl`` places the return buffer's write side
at the port before global placement, and ``pass_repeaters.tcl`` planned the
input segment like the other two. Setup met after the ECO steps, but the
mean arrival rose to 553.3 ps with the changed placement, which the tree
builder balances to the farthest tile pin.

R18-C and R18-D. The top's registers are clocked with the tiles'
registers, 202 ps below the tile pins, so the mean arrival is the tree's
delay to the farthest tile pin (558 um from ``clk``) plus 202 ps, and the
tree was of R buffers. Built of L buffers (``-buf_list`` in ``CTS_ARGS``),
the mean arrival fell by 114 ps to 439.1 ps at SS, and by 51 ps to 271.0 ps
at FF. The 5% derates act on the whole arrival, so each input port's budget
gained about 11 ps at SS and each hold at an input port about 5 ps at FF,
and the tree stage's hold buffers fell from 4,500 to 3,514. The clock network's power
read 4.68 mW against 4.74 mW in run R17-I. Hold repaired with the delay
cells (``HB1`` to ``HB4``) alone at the tree stage, where the smallest
buffers stood two or three in a chain, took the count from 4,426 to 3,000
and 0.94 mW off the top.

R18-E to R18-H. With both, the top had 2,711 hold buffers but drew 0.89 mW
more than run R17-I. Of the top's own power, the pass-through's repeaters
took 25.20 mW against 22.50, and the repair's buffers 6.57 mW against 2.88:
the tree stage's setup repair sizes and buffers the whole top together
(15,000 to 31,000 cells), and it rebuffered the input segments for slack
they did not need. With one ``BUFx4f`` at each port and no repeater (R18-F),
that repair still put 2,570 buffers on the input segments (5.07 mW); with
those nets held through it (R18-G), the segment's delay at FF fell short of
hold on all 1,200 bits. One ``BUFx2`` at each port (R18-H) gives the
segment enough delay for most of its hold and still leaves 37 ps of setup
at SS on the worst bit; the global route's repair then buffers the longest
of these wires for slew (8.11 mW in such buffers against 2.26 in run R17-I),
and the top draws 1.41 mW less than run R17-I's.

.. list-table::
   :header-rows: 1

   * - top's own power by cell kind (mW)
     - run R17-I
     - R18-E
     - R18-F
     - R18-H
   * - pass-through repeaters
     - 22.50
     - 25.20
     - 22.01
     - 22.10
   * - pass-through registers
     - 5.63
     - 5.55
     - 5.57
     - 5.54
   * - repair's buffers (rebuffer, max_length, load_slew)
     - 10.07
     - 10.64
     - 11.80
     - 11.78
   * - port buffers
     - 2.28
     - 1.42
     - 1.52
     - 1.45
   * - hold buffers
     - 1.70
     - 0.24
     - 0.46
     - 0.20
   * - clock network (buffers and gates)
     - 4.74
     - 4.67
     - 4.54
     - 4.32

R18-H's flow is commit c6e0529.

R18-I
-----

A clean clone of commit c6e0529 ran ``make signoff THREADS=8`` in 54.4
minutes. The tile, whose RTL and flow did not change, gave run R17-I's
figures again: ``SIGNOFF OPEN`` on its power goal alone (9.174 mW, setup
+18.7 ps, hold +12.2 ps), with its record passing. The top's layout is trial
R18-H's, figure for figure in the ECO steps (setup +9.8 ps, mean arrival
434.5 ps), and its sign-off gave:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 433 s
         fail pending/setup/func/SS: nothing fails under the pending row zebu_ddc:slack:setup/func/SS: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
         fail ddc_tile: build/signoff/ddc_tile/report.json says OPEN [open: listed at the block's level]
   FAIL  goals        7 of 8 items passed, 0 s
         fail pending/*: nothing fails under the pending row zebu_ddc:goals: remove the row
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 10567, recorded as 10873 (within 217)
         fail setup_slack_ns: 0.016539, recorded as -0.010239 (within 0.0178)
   figures: synth_cells=28467 cell_area_um2=10567 power_mw=235.2 setup_slack_ns=0.016539 hold_slack_ns=0.005946 ...
   SIGNOFF FAIL zebu_ddc (not signed off): 26 passed; failed: slack, goals, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

``slack`` and ``goals`` failed only because their pending rows had nothing
left under them, and ``record`` on the cell area (10,567 against 10,873
um2) and the setup slack, which the layout moves. With those rows removed,
a ``--record`` run on the same build renewed the top's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 461 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail ddc_tile: build/signoff/ddc_tile/report.json says OPEN [open: listed at the block's level]
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zebu_ddc (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top met both of its goals: 235.2 mW at TT against at most 235.6 mW,
and a mean clock arrival of 0.443 ns at SS against at most 0.450 ns (0.336
ns at TT, 0.276 ns at FF). Every own check passed but the tile's hold buffer count (1,528, listed):
flat timing met setup by 9.8 ps at SS and hold by 7.1 ps at FF in both
modes, the top held 1,904 hold buffers against its limit of 2,668, the 32
scan chains shifted end to end, the bit-slice figures kept 99.0% and 100% of
the registers at their sites, and the four-state reset and floorplan checks
passed. ``make handoff THREADS=4`` then wrote and read back all 19 views in
1.5 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run R17-I
     - run R18-I
   * - top setup at SS, hold at FF (sign-off)
     - -10.2 ps, +2.6 ps
     - +16.5 ps, +5.9 ps
   * - flat timing, setup at SS, hold at FF
     - -8.0 ps, +5.0 ps
     - +9.8 ps, +7.1 ps
   * - top power at TT
     - 236.61 mW
     - 235.2 mW
   * - mean clock arrival at SS
     - 0.566 ns
     - 0.443 ns
   * - top hold buffers
     - 6,043
     - 1,904
   * - synthesized top cells, cell area
     - 28,527, 10,873 um2
     - 28,467, 10,567 um2
   * - global route wire, overflow
     - 2.68 m, 8,350
     - 2.65 m, 6,206
   * - static IR drop
     - 2.16%
     - 2.07%
   * - port skew and clock slew at TT
     - 18.3 ps, 41.7 ps
     - 14.4 ps, 39.7 ps (port skew 25.4 ps at SS)
   * - flat utilization
     - 51.7%
     - 51.4%

Not run on this build: ``signoff run --release``, whose bars let nothing
stay open while the tile's power goal is.
