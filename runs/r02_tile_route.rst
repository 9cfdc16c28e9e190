R02: tile clock tree, routing and sign-off
==========================================

The evaluation tile was taken from detailed placement to GDS with
``make tile-cts tile-route tile-final tile-views`` and signed off with
``signoff run signoff/ddc_tile.toml``. The tree is built at the slow and fast
corners together, the constraints are read again once it stands, and setup and
hold are then repaired against the tree's mean arrival. The whole flow from the
floorplan to the views takes about 80 s on 8 threads, and a whole sign-off run
about 3 minutes.

Runs
----

Three layouts were built. Only the first and the last went through a whole
sign-off run. Flow figures are from the routed, extracted tile at SS (setup)
and FF (hold) in functional mode. Sign-off figures are from its own extraction.

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - cell area (um2)
     - hold cells
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
     - sign-off verdict
   * - A: buffers for hold, no setup margin
     - 14,948
     - 2,290.0
     - 2,593
     - +37.2 / +13.8
     - +29.8 / +12.4
     - fail (electrical, record)
   * - B: delay cells for hold, scan_out buffered
     - 14,042
     - 2,188.5
     - not counted
     - -0.4 / +12.0
     - not run
     - not run
   * - C: as B, setup margin 10 ps
     - 13,988
     - 2,185.3
     - 1,658
     - +8.6 / +13.6
     - +15.1 / +13.2
     - fail (record only)

Cause and fix
-------------

Layout A failed ``electrical``::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The scan stitching replaced the tie cells on ``scan_out`` with the last flop of
each chain, so that flop drove the port across the core. Each chain now ends
in a buffer placed at its pin, as ``scan_in`` begins with one.

Hold took 2,593 buffers in layout A, 9% of the cell area. Before repair the
worst hold path ran from a flop's QN straight to the next SI at -32.8 ps, and
1,097 endpoints missed the margin. The hook of the tree step frees the HB
delay cells, which the platform bars among the weak cells, for its repair.
That step then needed 1,156 cells instead of 2,045, and the cell area fell by
105 um2.

In layout B hold repair had put a buffer on the input ``out_pop``, which
feeds the read pointers of the output stage and arrives 650 ps into the
period. Setup at SS on that path came out at -0.4 ps after extraction. A setup margin of 10 ps in both repairs gave layout C, which
passes with 15.1 ps.

Layout C
--------

Sign-off figures of the whole run on layout C (``build/signoff_tile_full2``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +15.1
     - +40.7
   * - func
     - TT
     - +74.9
     - +25.5
   * - func
     - FF
     - +104.4
     - +13.2
   * - shift
     - SS
     - +6,701.9
     - +40.7
   * - shift
     - FF
     - +7,075.1
     - +13.2

TNS is 0 everywhere. Hold at FF keeps 13 ps, more than the 4 to 6 ps that
hold inside a block loses at the top. The tree has 121 buffers in 6 levels,
latency 204 ps at SS, skew 14 ps, port skew 7.8 ps and clock slew 34.5 ps at
TT. The core is 58.752 x 58.86 um and 63.7% used, wire length is 81,037 um and
the router left no violation. Static IR drop is 0.23% on VDD and 0.26% on VSS
(the flow's own analysis gave 0.26% and 0.25%), against 1.0% allowed. Power is
9.22 mW at TT on the stream workload.

Global routing overflows the adjusted capacity but never the tracks::

    GRT-9011 Tightest area (35.3, 6.8) (37.6, 9.1) um: 112% of what detailed routing can fill; 7.2% of the die is above 100%.
    GRT-9010 241 gcell edges exceed the adjusted capacity by 294 tracks; all have free tracks.

The hot spot sits just east of the middle of the south edge, where the spine
control inputs fan out, and most of the overflow is on M4 (231 of 320). Detailed
routing converged to 0 violations in its fifth pass, so the spot was left as
it is.

The DRC deck ran on 36 of the 49 windows in the whole run, and on two other
draws (``--seed 2`` and ``--seed 3``), with no marker outside the rules that
stock blocks break. Density fill was not run, because the platform has no fill
rules and sign-off does not check density for this kit.

Open
----

The ``record`` check fails because ``runs/signoff.csv`` has no row for the
tile yet. The timing views were checked only by reading them. The
clock-to-output of ``out_data[0]`` at the smallest load is 326 ps at SS and
171 ps at FF, and no top has been timed with them yet.

Recorded run
------------

The same layout C was run again whole with ``--record`` at commit d67f86e,
which wrote ``runs/signoff.csv`` and gave ``SIGNOFF PASS ddc_tile``. The
report's lines were kept in ``runs/signoff_ddc_tile.txt``, which now holds
the release run of record R10.

Taller tile
-----------

The tile's core was then made 1.32 times as high as wide (die 53.1 x 69.7 um)
so that the top reaches its flat utilization at 3:1 (record R04). The whole
sign-off run at commit b77d735 gave ``SIGNOFF PASS ddc_tile: 27 passed``, with
setup +29.0 ps at SS, hold +11.1 ps at FF, 2,183.1 um2 of cells and every
recorded figure within 2% of ``runs/signoff.csv``.
