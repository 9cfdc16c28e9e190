R11: hold buffers, clock arrival and power of release 1.0, and the tile's hold repair
=====================================================================================

The release 1.0 build of record R10 (commit df6a8e6) was measured with three
new own scripts: ``checks/hold_buffers.tcl`` counts the hold buffers of a
final layout by path class, ``checks/power_units.py`` splits a sign-off power
run by group and by unit, and the flat timing script now reports the clock
arrival over the registers of the top and of each tile at SS, TT and FF in
both modes (commit 4711931). The tile's hold repair was then changed and built
again (runs R11-A to R11-N, and R12-E of record R12).

Hold buffers of release 1.0
---------------------------

``make hold-buffers-tile`` and ``hold-buffers-top`` on the release layouts
(tile 1,528, top 5,335; the top's logs add up to 5,336, but one buffer of the
tree stage is gone from the global-route database)::

    class                                       buffers    ECO  endpoints  mean per end  max per end
    scan shift within the tile (Q/QN to SI)         730      0        671          1.09            2
    tile input port to register                     795      0        500          1.59            3
    top input port to top register                 3922    104       1953          3.01            7
    tile output to top register                     178      0         74          6.12           14
    top to top (D)                                  169      0        194          1.17            7
    top to top (scan SI)                            680      5        475          1.45            8
    SRAM inputs                                     373      0        234          1.62            3

What calls for each class, from the routed layouts at FF in ``func`` (hold
slack without the buffers is the slack less their delay):

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - class
     - cause
     - without the buffers
   * - tile scan shift
     - QN straight to SI; clock-to-Q of 36 to 49 ps against 17 to 22 ps of
       skew, padded to the flow's 15 ps margin
     - +1 to +21 ps, so margin only
   * - tile input ports
     - minimum input delay 0 against the mean arrival (99.5 ps); the
       ``planes`` and ``selects`` registers are clocked 15 to 20 ps later,
       behind their clock gate, and the derates act on the whole tree
     - -12 to -17 ps
   * - top port registers and pass-through
     - minimum input delay 0 against the mean arrival (278.7 ps early at FF);
       ``u_pass.stage1`` and ``u_mem.u_returns`` are clocked 44 to 70 ps
       later with the late derate, on a tree of 13 levels
     - -4 to -50 ps
   * - SRAM inputs
     - the model's 50 ps hold time and about 48 ps of skew from the fill
       buffer
     - -13 to +13 ps
   * - top to top
     - skew between branches of the stock tree; some chains far past need
       (``u_reduce.pair_word[2]``: 8 buffers, +99 ps left)
     - -32 to +12 ps
   * - tile to top
     - added by the global route's repair alone; the same paths meet hold by
       54 to 65 ps at the tree stage
     - +40 to +52 ps

Power of release 1.0
--------------------

From the sign-off power runs at TT with the bench's activity (mW):

.. list-table::
   :header-rows: 1

   * - group or unit
     - tile
     - top
   * - clock network
     - 1.243
     - 4.696
   * - sequential
     - 4.594
     - 10.798
   * - combinational
     - 3.337
     - 43.020
   * - macros (16 tiles at 9.174, SRAMs 25.6 and 8 x 1.5)
     -
     - 184.374
   * - hold buffers
     - 0.259
     - 2.160 (port and pass-through 2.105)
   * - pass-through (registers and the bus's repeaters)
     -
     - 40.0 (32.8 in repeaters)
   * - lanes (each)
     - 1.39 to 1.55
     -
   * - total
     - 9.174
     - 242.887

Cells without a unit name are counted with the unit whose registers they feed.

Clock arrival of release 1.0
----------------------------

Flat timing of the release layouts, late arrival at each register clock pin
(the lines are the same in ``func`` and ``shift``)::

    SS  clock clk top: registers 12925, arrival min/mean/max 545.3/571.3/610.6 ps, skew 65.3 ps
    SS  clock clk u_tile_n0: registers 2864, arrival min/mean/max 533.4/545.6/555.3 ps, skew 21.9 ps
    SS  clock clk all: registers 58749, arrival min/mean/max 533.4/564.5/610.6 ps, skew 77.1 ps
    TT  clock clk all: registers 58749, arrival min/mean/max 389.7/409.6/453.7 ps, skew 63.9 ps
    FF  clock clk all: registers 58749, arrival min/mean/max 302.8/320.7/364.4 ps, skew 61.6 ps

The tiles' means lie 545.6 to 586.8 ps at SS (``u_tile_s2`` and ``u_tile_s3``
latest, beside the select SRAMs) and 313.1 to 332.0 ps at FF, within 12 ps of
the top's mean at FF.

Unconstrained endpoints
-----------------------

The 34 of the ``func`` runs are ``apb_paddr[1:0]``, which the register file
does not decode, so their ports load nothing, and the first scan input of both
chains of every tile (``planes[46]`` and ``planes[272]`` SI), whose only fan-in
is ``scan_in``, false in ``func`` by the constraints' crossing of the test
ports. ``shift`` has only the two address bits. None needs a constraint.

The tile's hold repair
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 12 16

   * - run
     - change against release 1.0
     - hold buffers
     - power (mW)
     - sign-off
   * - R10
     - release 1.0: margin 15 ps, HB cells at the tree stage
     - 1,528
     - 9.174
     - PASS
   * - R11-A
     - margin 9 ps, minimum input delay 27 ps on inputs from top registers
     - 634
     -
     - not run
   * - R11-B
     - margin 9 ps, minimum input delay 37 ps
     - 352
     - 8.963
     - FAIL, sdc: the locked port budget allows no minimum above 0
   * - R11-C/L
     - margin 9 ps; hold repair at the tree stage with the delay cells HB3
       and HB4 alone, one per endpoint
     - 833
     - 9.161
     - PASS, hold +7.9 ps, setup +17.5 ps
   * - R11-E/G
     - as C, with every clock gate copied per 10 um square, at most 12
       registers (283 copies of ``ICGx5``)
     - 677
     - 9.884
     - FAIL, record only (power and endpoints moved)
   * - R11-J
     - as C, copies per 20 um square, at most 32 registers (105 of ``ICGx2``)
     - 756
     - 9.514
     - FAIL, record only
   * - R11-K
     - as C, only the input registers' gate copied (17 copies)
     - 1,884
     - 9.632
     - FAIL, record only
   * - R11-I
     - as C, with power recovery on setup slack at the tree stage
     - 843
     - 9.222
     - PASS, setup +8.1 ps
   * - R11-N
     - as C, scan chains reordered by clock leaf, and no hold from
       ``scan_en`` in the flow's own run
     - 569
     - 9.090
     - FAIL, record only; the views' insertion delay rose from 200 to
       221 ps at SS
   * - R11-V5 (R12-E)
     - as C, scan chains reordered by clock leaf
     - 546
     - 9.168
     - FAIL, goals (power) and record (cell area -2%); hold +7.7 ps, setup
       +23.9 ps

The margin of 9 ps is 3 ps for the flow's estimate against sign-off's
extraction at FF (15 ps aimed, 12.2 ps signed off in record R10) and 6 ps that
hold inside a block loses in the top's flat timing. The input class stays
near one delay cell for each of its 500 endpoints, because the minimum input
delay of 0 is locked in the tile's limits and the input registers stay later
than the mean. Copying the clock gates brings them to the mean and meets the
count, but every copy adds a clock gate's internal power at every edge: 0.34
to 0.71 mW of clock network power for 73 to 156 hold buffers saved.

Reordering each scan chain by clock leaf after the tree is built
(``flow/common/scan_order.tcl``) took the scan-shift class from 318 to 35
buffers. Taking ``scan_en`` out of the flow's hold repair also changed the
placement and the tree, and the tile's views then carried 221 ps of insertion
delay at SS instead of 200 ps; the top's tree, balanced against them, added
7,455 hold buffers at its tree stage (run R12-C of record R12). Built one
change at a time in a separate checkout, the views kept 200.4 to 200.5 ps
with the margin, the delay cells and the reordering, and rose to 221.3 ps
only with the ``scan_en`` change, which was taken out again. The kept tile is
run R12-E: 546 hold buffers.

The tile's power goal of 8.90 mW is missed at 9.168 mW. Even without any hold
buffer, release 1.0's tile would draw 8.915 mW, so the goal needs savings
outside hold repair (clock network 1.24 mW, combinational 3.34 mW); none was
found in these runs: fewer hold cells saved 0.01 to 0.21 mW, gate copies cost
more, and power recovery on setup slack saved nothing.
