R05: top synthesis, scan insertion and placed timing
====================================================

These runs took the top from -246 ps placed (record R04, run F) to -24 ps,
with scan flops and chains in, and then through the tree and global route.
All ran with ``make top-synth top-place top-grt`` at 8 threads; the figures
are at SS in ``func``.

Synthesis relaxed the core clock
--------------------------------

The synthesis log of run F reported that the clock could not be met and that
every path was built for what was in reach. Its layout estimate named paths
from ``apb_presetn`` and ``rst_n`` and the crossings between the clocks as
missed by about 186 ps, while a timing report of the same netlist gave them
more than 600 ps of slack. The estimate does not apply the maximum delays
that bound these paths. Having judged them unreachable, synthesis built the
row controllers' 34-bit base sum and the reduction unit's comparisons as
ripple structures (-240 ps in its own report)::

    Endpoint u_row_s.base_q[38]$_DFFE_PP_/D, slack -239.8986
    ... 24 stages of OAI22, AOI21 and MAJ ...

Synthesis now reads the constraints in ``func`` and leaves the reset ports
and the crossings to layout, which times them as constrained; it also maps
cells in RVT and LVT (no SLVT) and keeps a late
derate of 1.10, 5% over layout's. Its own estimate then missed the clock by
2.8% instead of relaxing it. One RTL change went with it: the read
interface's tag count now forms both steps from the register, so that
``mem_rsp_valid`` only selects.

A stale netlist in the flow's database
--------------------------------------

The first placement after the synthesis change gave exactly the same slack
and total as the one before it. The stock flow keeps its own database of the
netlist (``1_synth.odb``), and since the project hands it the netlist as an
old file, that database was never rebuilt: both runs placed a netlist from an
earlier synthesis. The make rules now remove it with each new netlist, at
both levels. Local runs before this record may have placed an older netlist
than their commit's; the clean builds of continuous integration (run F) were
not affected.

Scan at the top
---------------

The top's 11,892 flops become scan flops after the floorplan. The 10 flops of
the reset synchronizers keep their asynchronous clear, because no scan flop
has one, and are bypassed from the reset pins in test. After global
placement the chains are stitched: chain k leaves tile k/2's chain k mod 2
through a lockup latch beside the tile, runs through a slice of about 350 top
flops between that tile's column and the west strip, then about 11 flops of
the west strip, and, after a second lockup latch, about 9 APB flops. Each
chain holds 1,802 to 1,805 flops and two latches. The floorplan check reads
all 32 chains from ``scan_in`` to ``scan_out`` and passes, and the scan shift
simulation of the netlist after the tree passes on all 32.

Placement
---------

Setup is repaired at placement on placement parasitics with ideal clocks,
before it is judged.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - placed TNS (ps)
     - hold (ps)
   * - F (record R04)
     - clean build of commit 39fa654
     - -246
     - -57,618
     - +31.8
   * - G
     - scan, repair at placement, old netlist (see above)
     - -160
     - -26,435
     - +52.6
   * - H
     - new synthesis, LVT, netlist database rebuilt
     - -24
     - -409
     - +19.2

Run H's worst placed paths are the raw ready fan-out into the tiles'
``out_pop`` and the row controllers' page registers, which the same ready
selects::

    u_tile_s0/out_pop (ddc_tile)   715.97  739.75  -23.78 (VIOLATED)
    u_row_n.page_up[18]$_DFFE_PP_/D  820.71  840.33  -19.62 (VIOLATED)

Tree and global route
---------------------

The tree builder spends skew on data paths unless it is bounded, which gave a
spread of 260 ps over the top's registers in record R04. With a bound of
40 ps its report reads a skew of 28.5 ps among the top's registers, with the
tile clock pins 210 ps ahead of them, which is the tiles' insertion delay
from their view (203 to 259 ps at SS).

On global-route parasitics the latencies grew by about a quarter (tile pins
469 to 517 ps, top registers 731 to 814 ps), and setup read -509 ps before
any repair. The repair that runs at placement and after the tree had built
chains of small buffers for the placement's estimate of the long nets: the
pass-through path between the stages spent 1,046 ps in 13 buffers over
272 um, where the best buffered wire takes 100 ps. Repair on the global
routes, which the flow had left off, then took setup to -270 ps and added
14,067 hold buffers, most of them on the scan paths between neighbouring
flops.

.. list-table::
   :header-rows: 1

   * - stage (run H)
     - WNS (ps)
     - TNS (ps)
     - hold at SS (ps)
     - overflow
   * - placed, ideal clocks
     - -24
     - -409
     - +19.2
     -
   * - global route, no repair
     - -509
     - -611,701
     - -40.3
     - 42,560
   * - global route, repaired
     - -270
     - -158,855
     - -59.8
     - 42,560

The worst paths after repair start at ports: ``raw_*_ready`` into the tiles'
``out_pop`` (-270 ps), ``mem_rsp_valid`` into the clock-gate enables of the
reduction unit's line buffer (-265 ps) and ``mem_rsp_data`` into the fill
buffer (-260 ps). Their port delays count from the mean arrival of the top's
registers, while the tiles' clock pins are early by the tiles' insertion
delay and the global routes run over a crowded M6 (22,663 of the overflow),
so the port paths lose both.

Scan paths and hold
-------------------

Of the 19,434 hold-buffer stages in run H's final netlist, 7,100 ended at scan
inputs of the reduction unit, the broadcast registers and the queue. The
chains ran through each slice by height alone, so neighbours on the chain sat
behind different clock gates, whose branches the tree balances only coarsely,
and each such join needed buffers in ``shift``. The rest went to the ports
with a minimum input delay of 0 (``pass_in`` into stage 1, ``mem_rsp_data``
into the fill and line buffers). Run I orders each slice by clock gate first.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - global route WNS (ps)
     - global route TNS (ps)
     - hold buffers
     - overflow
   * - H
     - -24
     - -270
     - -158,855
     - 14,067
     - 42,560
   * - I (scan by clock gate)
     - -14
     - -322
     - -173,480
     - 2,614
     - 39,881

Run I's worst paths after repair are the same port paths as run H's. The
placed figure of run I (-13.9 ps, TNS -32.5 ps) is the one that the
placement target reads.

Not run here: detailed routing and sign-off, which follow in record R06.
