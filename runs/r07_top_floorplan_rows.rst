R07: SRAM rows at different x, tile-middle supply pairs, west-edge port buffers
==============================================================================

Record R06 left the top with 39,881 tracks of global-route overflow, 20,892 of
them on M6 over the 4 x 2 SRAM block, a static drop of 4.97% at every tile,
and setup misses on the memory return and metadata ports. This run changed the
floorplan, the power grid, the tile's pins and grid, the RTL at the west edge
and the tree's slew aim together, and went through global route with repair
(``make top-place top-grt``, 8 threads, commits a57c66b, bfcc2a0 and ca4a5bd
with ``-max_slew 45`` in the tree's arguments). It was not routed in detail.

Changes
-------

- Floorplan: one SRAM row in each tile row, the coefficient SRAMs after north
  column 3 and the select SRAMs after south column 1, each SRAM with its own
  10 um pin channel. No x-range is covered in both rows, so M2 and M4 keep at
  least 24 um of spine everywhere. Die 594.2 x 187.9 um (111,655 um2, goal at
  most 113,500).
- Power: sign-off draws each tile's current at the middle height of its M5
  supply pins, and R06's M6 pairs crossed the tiles 11 um above and below it,
  so 0.72 mA per strap ran through 11 um of 0.12 um M5 (about 30 mV of the
  34.8). The M6 pairs now cross every tile at its middle (pitch 21.62 um from
  the rows' middles), the M7 straps stand at 10.8 um, and the tile's M5 straps
  are 0.216 um wide.
- Tile: ``out_pop`` on the outer edge in the middle of ``out_data``; the top's
  ready pins stand at x 303.1 (north) and 354.6 um (south).
- RTL: two-entry return buffer and metadata output buffer at the west edge
  (specification, "RTL freeze").

Results
-------

Cut table of ``make top-cuts`` on the placed top (before: the same table on
R06's placement)::

    cut u_queue.u_sram_c1.u_ram middle   R06: 3042 nets  3621 tracks  16% spare
    cut u_queue.u_sram_c0.u_ram middle   R07: 3102 nets  4218 tracks  26% spare
    channel sram_c0+sram_c1              R06:  534 nets   553 tracks   3% spare
    channel (each SRAM)                  R07:  267 nets   553 tracks  52% spare
    cuts: every cut and channel keeps 15% of its tracks spare

.. list-table::
   :header-rows: 1

   * - figure
     - R05-I / R06
     - R07
   * - setup at SS after placement (ideal clock)
     - -13.9 ps
     - +27.3 ps
   * - global-route overflow, all layers
     - 39,881
     - 23,274
   * - overflow on M6
     - 20,892
     - 8,165
   * - setup at SS after repair on the global routes
     - -322 ps
     - -184.9 ps
   * - hold buffers (tree stage, global-route stage)
     - 1,531 and 1,104 endpoints
     - 5,402 and 2,913
   * - tile sign-off
     - SIGNOFF PASS (R02)
     - SIGNOFF PASS, 28 checks, setup +18.7 ps, hold +12.2 ps

The tightest gcells are now at (166, 113) and (231, 113) um, the spine-facing
edge of tiles n2 and n3 where the select SRAM row narrows the spine to 24 um
and about 540 tile pins each drop into it (145% of what detailed routing can
fill). The overflow did not reach zero, so the layout did not go on to
detailed routing.

Hold buffers rose. Of the 5,404 buffered endpoints at the tree stage, 1,026
are pass-through stage 1, 507 the new return buffer, 536 the broadcast and 173
the reduction unit. The port registers are clocked up to 50 ps after the mean
arrival against which the port delays are written, and their minimum input
delay is 0, so every late one needs about 50 ps of added delay at FF. The tree
ran with a slew aim of 45 ps for the first time, which changed its depth, so
the rise is not yet split between the aim and the floorplan.

Not run: detailed route, the top's sign-off and IR drop (the grid change is
judged only by the reasoning above until a routed run), flat timing.

Next
----

- Widen the spine opposite the SRAM rows or move the tile pins of n2, n3 and
  s2, s3 that face them, and add a third broadcast copy for s2 and s3 (review
  rows D19 and D20).
- Clock the port registers at or before the mean arrival (a tree of their own
  level), and run the tree once without the slew aim to separate its effect.
