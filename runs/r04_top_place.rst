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

Run D is the state of this record. Its worst placed paths::

    -622.93 u_pass.stage2_n[401]$_DFF_P_/D
    -539.92 u_queue.g_fill[0].entry[311]$_DFF_P_/D
    -536.76 u_tile_s0/in_planes[270]

The pass-through still crosses the die in one cycle between the strips. The
next step keeps each bit at its own height and puts the two stages in widened
tile gaps near one quarter and three quarters of the width, so that no bit
enters the spine. The fill-buffer path from the ``mem_rsp_data`` pins and the
broadcast into the tiles need the top's clock tree balanced against the
tiles' insertion delay, since about 390 ps of the miss was skew in run A.

Not run: detailed routing, sign-off of the top, IR drop.
