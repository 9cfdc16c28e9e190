R04: first placements of the top
================================

The top was synthesized with the tiles as views and the SRAMs as macros, then
floorplanned, placed and globally routed with ``make top-place top-grt``
(8 threads, about 3.5 minutes). Setup is at SS in ``func``: placed with ideal
clocks and placement parasitics, and after the tree and global route with
propagated clocks. Overflow is the global router's final figure in tracks.

.. list-table::
   :header-rows: 1

   * - run
     - tile
     - pass-through stages
     - die (um)
     - flat util.
     - placed WNS (ps)
     - global-route WNS (ps)
     - overflow
   * - A (commit 7cffd3f RTL)
     - 60.9 x 61.0
     - west and east strips
     - 639.4 x 188.5
     - 48.1%
     - -767
     - -404
     - 1,568
   * - C (commit 349e79e RTL)
     - 53.1 x 69.7
     - columns in the spine at 1/4 and 3/4
     - 577.2 x 188.5
     - 52.8%
     - -1,026
     - -603
     - 220,574
   * - D (commit 349e79e RTL)
     - 53.1 x 69.7
     - west and east strips
     - 577.2 x 188.5
     - 52.8%
     - -623
     - -522
     - 15,218 (46 edges short)
   * - E (commit 470e999)
     - 53.1 x 69.7
     - 8 um gaps after tile columns 1 and 4, each bit at its own height
     - 585.1 x 188.5
     - 51.4%
     - -177
     - -396
     - 14,072 (22 edges short)
   * - F (clean build, commit 39fa654)
     - 53.1 x 69.7
     - as E
     - 585.1 x 188.5
     - 51.5%
     - -246
     - not run
     - not run

Run A. The square tile left a 56 um spine, because the SRAM block's two 84 um
rows set the die's height; the flat utilization was 48% against 52%. The worst
placed paths were the pass-through from stage 1 in the west strip to stage 2
in the east strip (-767 ps, 610 um in one cycle), the reduction chain's second
stage (-679 ps, two merge levels and a long wire in one cycle), the tiles'
reset input (-575 ps, one net from the core's synchronizer to all 16 tiles),
the row controllers' beat address (-458 ps) and the broadcast into the tile
input pins (-338 ps). The tree gave the top's 11,031 sinks 397 to 657 ps of
latency against 426 ps at the tile clock pins.

Fixes between A and D: one merge level per reduction stage, staged row
addresses, registered room and count decisions in the queue and read
interface, and two register levels on the tiles' reset (RTL); a tile 1.32
times as high as wide, so that the die narrows to 577 um at the same height
and reaches 52.8% at 3.06:1 (layout).

Run C tried the pass-through stages as columns in the spine, placed to split
the 577 um in proportion to the time of each part. The bus then funnelled into
the 39 um spine together with the broadcast, and global routing overflowed by
220,574 tracks; the tiles' broadcast inputs fell to -1,026 ps. The columns went
back to the strips for run D.

Run D. Its worst placed paths::

    -622.93 u_pass.stage2_n[401]$_DFF_P_/D
    -539.92 u_queue.g_fill[0].entry[311]$_DFF_P_/D
    -536.76 u_tile_s0/in_planes[270]

The pass-through still crossed the die in one cycle between the strips.

Run E keeps each bit at its own height and puts the two stages in the gaps
after tile columns 1 and 4, widened to 8 um, so that no bit enters the spine
and the bus is cut into parts of about 126, 270 and 190 um. The pass-through
left the list of failing paths, and placed setup went from -623 to -177 ps
(TNS from -472 ns to -34 ns). Its worst placed paths::

    -176.93 u_tile_n7/out_pop
    -160.75 u_row_n.offset_q[23]$_DFFE_PP_/D
    -132.29 u_queue.fill_ready$_DFF_P_/D
    -132.02 u_mem.can_take$_DFF_P_/D

``out_pop`` is the raw-port ready input fanned out along the row in the same
cycle; the row controller's offset and base registers and the two ready
decisions come next. After the tree and global route the worst slack is
-396 ps, most of it the skew between the top's registers and the tiles. The fill-buffer path from the ``mem_rsp_data`` pins and the
broadcast into the tiles need the top's clock tree balanced against the
tiles' insertion delay, since about 390 ps of the miss was skew in run A.

Run F is the build that continuous integration makes from a clean checkout
of commit 39fa654 with 8 threads, after the top began to tie its constant
sample bits itself. Its worst placed paths::

    -246.19 u_row_s.offset_q[22]$_DFFE_PP_/D
    -223.07 u_reduce.meta_data_n[57]$_DFFE_PP_/D

Synthesis reports that it misses one path by far, from ``apb_presetn``
through the APB reset synchronizer's test bypass, and relaxes every other
path to match, which leaves the row controllers' offset and the reduction
unit's commit adders as slow ripple adders. That path is held off in ``func``
by ``scan_mode``; the next run gives synthesis the case analysis it needs.

Not run: detailed routing, sign-off of the top, IR drop.
