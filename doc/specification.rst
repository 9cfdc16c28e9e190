ZEBU-DDC specification
======================

ZEBU-DDC decompresses the depth planes of one depth backend of a desktop GPU.
The GPU has eight depth backends and one block for each. A pass walks the
metadata of a depth surface in Morton order, one 32-bit entry for each depth
tile of 8x8 pixels and four samples a pixel. Raw tiles are skipped. A cleared
tile becomes one flat plane, and a compressed tile holds up to four planes with
a 2-bit plane select for each sample. Sixteen evaluation tiles compute the
depth of 64 samples a cycle, round it to FP32 and send depth and stencil to two
raw-write ports. A reduction unit then writes each tile's new depth range and
the range of its 2x2 group, and marks the tile raw. A 1,200-bit bus of the color
backend passes through the block with two register stages.

The block is built on ASAP7 at 1.125 GHz in two levels: the top ``zebu_ddc``
and 16 copies of the hardened evaluation tile ``ddc_tile``. Ports, registers
and ordering rules are in the interface document (Interface of ZEBU-DDC).

Arithmetic
----------

A plane has an unsigned depth ``z0`` in 0.36 fixed point, signed 36-bit
gradients ``dzdx`` and ``dzdy`` with 36 fraction bits per pixel, and an 8-bit
stencil. A sample at pixel (x, y), 0 <= x, y <= 7, with sample offset (ox, oy)
lies at sx = 16x + ox, sy = 16y + oy in sixteenths of a pixel (7 bits each).
The four sample offsets of the 4x pattern are:

.. list-table::
   :header-rows: 1

   * - sample s
     - 0
     - 1
     - 2
     - 3
   * - (ox, oy)
     - (6, 2)
     - (14, 6)
     - (2, 10)
     - (10, 14)

The exact depth in units of 2^-40 is

    v = 16 z0 + dzdx sx + dzdy sy,

a signed number of 46 bits. It is clamped to [0, 2^40] and converted to FP32
with round to nearest, ties to even:

- v <= 0 gives +0.0 (0x00000000);
- v >= 2^40 gives 1.0 (0x3F800000);
- otherwise, with p the position of the leading one of v (0 <= p <= 39), the
  exponent field is p + 87 and the fraction is the 23 bits below the leading
  one, rounded on the bits below them. A carry out of the fraction raises
  the exponent. Every such value is a normal number and at most 1.0.

A sample's 40-bit raw value is {stencil, FP32}.

Depth range
-----------

A tile's range record is {max16, min16}, 32 bits: min16 is the upper 16 bits
of the smallest FP32 depth of the tile's 256 samples (truncated), and max16
the upper 16 bits of the largest, plus 1 when its lower 16 bits are not zero
(rounded up). Depths are not negative, so their FP32 codes order as integers.
A 2x2 record has the same form, with min16 the smallest and max16 the largest
of the four level-0 records of tiles 4g to 4g+3 (group g).

Memory formats
--------------

Tile i is the i-th entry of the metadata, in Morton order. Line L holds tiles
16L to 16L+15.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - surface
     - address of tile i
     - content
   * - metadata
     - META_BASE + 4i
     - entry: bits 1:0 kind (0 raw, 1 cleared, 2 compressed, 3 reserved); bits
       31:2 are kept as they are
   * - level-0 ranges
     - RANGE_BASE + 4i
     - range record of tile i
   * - 2x2 ranges
     - GROUP_BASE + 4(i / 4)
     - range record of group i / 4
   * - compressed data
     - COMP_BASE + 128i
     - coefficient line at +0, select line at +64
   * - raw data
     - RAW_BASE + 1280i
     - sample n at bits 40n+39:40n

Samples are numbered in raster order: pixel (x, y), sample s is n = 4(8y + x) + s.

In the coefficient line, plane k (0 to 3) fills bits 128k+127:128k:

.. list-table::
   :header-rows: 1

   * - bits of the plane
     - field
   * - 35:0
     - z0
   * - 71:36
     - dzdx (two's complement)
   * - 107:72
     - dzdy (two's complement)
   * - 115:108
     - stencil
   * - 127:116
     - ignored

In the select line, sample n's plane select is bits 2n+1:2n. A cleared tile is
plane 0 with z0 and stencil from ``CLEAR_Z0``, ``CLEAR_HI``, zero gradients
and every select 0. A reserved entry is skipped like a raw one and counted as
an error. When a pass rewrites a tile, its entry becomes {bits 31:2, 2'b00}.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - unit
     - level
     - job
   * - ``apb_regs``
     - top
     - APB register file, start, status and counter snapshots (APB domain)
   * - ``meta_walker``
     - top
     - reads metadata lines, classifies entries, reserves queue slots, issues
       plane reads and flat fills in tile order
   * - ``mem_read_if``
     - top
     - request arbiter, 32-entry in-order tag queue, two-entry return
       buffer at the west edge, return router
   * - ``tile_queue``
     - top
     - 256-slot ring over eight SRAMs, two-entry fill buffer, evaluation read
   * - ``bcast``
     - top
     - capture registers at the SRAMs, broadcast registers to the tiles
   * - ``lane``
     - tile
     - one sample a cycle: plane select, products, sum, clamp, normalize,
       round
   * - ``tile_out``
     - tile
     - output stage of the 160-bit slice, and the tile's partial range
   * - ``reduce``
     - top
     - registered chain over the 16 partial ranges, line buffers, commits,
       two-entry metadata output buffer at the west edge
   * - ``row_ctrl``
     - top
     - ``raw_*_valid`` and ``raw_*_addr`` from a shadow of its row's output
       stages
   * - ``pass_stage``
     - top
     - two 1,200-bit register stages

The walker reads metadata line L, then classifies its 16 entries in order. A
compressed tile reserves a queue slot and requests its coefficient and select
lines. A cleared tile reserves a slot and places a flat fill in the tag queue,
which fills the slot when it reaches the head of the queue without a memory
transfer. Fills therefore complete in tile order. The tile index travels with
the slot in the coefficient bits that the memory format leaves unused (bits
127:116 of the planes). The slot of a line's first evaluated tile also
carries a flag and the line's mask of evaluated tiles there, for the
reduction unit.

Besides the memory port's 32 tags and its look-ahead of metadata lines, the
walker waits only for a free queue slot and for room in the queue's line
tracker, which keeps the current line and two more until their fills are
written. Fills do not wait for the raw-write ports, so with those ports
stalled the walker goes on until every slot is reserved, whatever the number
of lines that the queued tiles span.

All eight SRAMs are read together, once for each depth tile, so three cycles
in four are free for fills. A fill writes a coefficient line to the four
coefficient SRAMs, a select line to the four select SRAMs, or a flat plane to
all eight. Select SRAM k holds the 64 samples of beat k (pixel rows 2k and
2k+1).

Evaluation tile t of the north row computes pixel (t, 2k) in beat k and tile t
of the south row pixel (t, 2k+1), one sample per lane. Each tile holds its 32
select bits and the four planes for the depth tile.

The reduction unit combines the 16 partial ranges of a depth tile in a
registered chain of four stages, one merge level each (16 to 8, 4, 2 and 1).
It learns each line with work when the queue reads the line's first
evaluated tile. For each such line it reads the metadata line and then the
level-0 range line again into one of two line buffers, so that the words it
writes carry the values of the raw neighbours. Its reads win over the
walker's at the memory port. Records merge into their line's buffer as they
arrive, before or after its reads return, and the returned range line fills
only the entries that no record has written. Each raw port's accepted tiles
are counted in order, and the line buffer that commits next compares that
count with its number of evaluated tiles. A line commits once both of its
reads have returned and every evaluated tile of the line has been accepted on
both raw ports.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - queue read of all eight SRAMs
   * - 1
     - capture registers beside the SRAMs
   * - 2
     - broadcast registers
   * - 3
     - tile input register
   * - 4
     - plane select, sample offsets
   * - 5
     - dzdx sx and dzdy sy as partial products
   * - 6
     - three-operand sum to 46 bits
   * - 7
     - clamp and leading-zero count
   * - 8
     - normalize
   * - 9
     - round and pack with stencil
   * - 10
     - output stage drives the raw-write port

The first beat of a depth tile reaches the ports 10 cycles after its queue
read, against a bound of 13. An assertion in ``zebu_ddc`` checks the bound.
Beat k follows beat k-1 by one cycle, so a depth tile takes four cycles.

The stages from the queue read to the output stage advance together on a
registered hold signal. Hold is set when either row's output stages or the
reduction unit's record buffer could overflow. The queue read sees hold one
cycle before the later stages, so a read that was issued is always captured.
``raw_*_ready`` moves only the output stages of its own row.

Hold and buffer depths
~~~~~~~~~~~~~~~~~~~~~~

A hold decided at edge t stops pushes into the output stages from edge t+3
on, so the decision looks three advancing edges ahead. Each row controller
keeps a shadow of its row's output stages: a delay line d4..d9 that marks
each depth tile's load into the tiles, i advancing edges after the load, and
the occupancy of the 4-entry stage. The beats that can still be
pushed within three edges are P3 = d4 + d9 + 2(d5 + d8) + 3(d6 + d7), and hold
is set for the next cycle when either row has occupancy + P3 > 4, or when the
reduction unit's 16 record slots are all allocated. A pop in the same edge is
never counted. With both ports ready the occupancy stays at 1 and P3 is at
most 3, so hold never rises and the interval stays at four cycles.

The reduction unit allocates a record slot at each queue read and frees it
when the record has been merged into a line buffer. At most five depth tiles
are between the queue read and their record, so a full record buffer cannot
stop the tiles that free it. Lines wait for a line buffer in a 16-entry fifo.
A waiting line's first tile holds an allocated record slot, so the fifo never
holds more lines than the 16 slots and cannot overflow. The two line buffers
are assigned to lines in order, and a record waits for its line's buffer.
Records merge in tile order, so a record that waits follows every tile of the
two buffered lines. Those lines then need only the raw ports and their reads
to commit, and a hold that a full record buffer raises cannot stop them. Where
lines hold few evaluated tiles, the commits and the reads into the two line
buffers can bound the rate, and the record buffer then holds the pipeline
until a line buffer is free.

Performance
-----------

With both raw ports and the metadata port ready, and a memory that takes a
request every cycle and returns each line 20 cycles after its request, the
block evaluates one depth tile every four cycles on lines of compressed
tiles. Such a line takes 35 requests in its 64 cycles (two line reads for each
tile, its metadata line and the reduction unit's two reads). A request holds
one of the 32 tags for its return latency and three cycles more (one from its
grant to the port, one in the return buffer and one for the registered room
flag), and 32 tags serve 35 requests in 64 cycles while each is held at most
58 cycles (32 x 64 / 35 = 58.5), so the interval stays at four cycles for
return latencies up to 55 cycles. On lines with fewer evaluated tiles the
walker, which classifies one entry a cycle, and the commits of the two line
buffers set the rate. The testbench's workload prints:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - measurement at the ports
   * - ``tile_interval_cycles``
     - cycles between the first north beats of the first and last compressed
       tile of a run of 64, divided by 63
   * - ``first_beat_latency_cycles``
     - in a pass that starts empty, cycles from the acceptance of the first
       tile's select line to its first north beat, less the three cycles of
       the return buffer and the fill write (the queue reads a slot three
       cycles after its last line is accepted when the pipeline is idle)
   * - ``pass_latency_cycles``
     - cycles from a change on ``pass_in`` to the same change on ``pass_out``

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 888.89 ps in ``func``, 10 ns in ``shift``
   * - APB clock ``apb_pclk``
     - 5 ns in ``func``, 10 ns in ``shift``
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - corners
     - setup at SS (0.63 V, 100 C); hold at SS and FF
   * - port delays
     - read ports 400 ps; raw-write and metadata 356 ps; pass-through 489 ps
       in, 400 ps out; APB 2.0 ns; others 489 ps
   * - utilization
     - tile 58%, top 52% (flat), both from the placed cells and taps after
       detailed placement; channels at most 12 um
   * - outline
     - die at most 3,840 um2 (tile) and 113,500 um2 (top)
   * - layers
     - tile M1 to M5, top M1 to M7
   * - SLVT
     - at most 25% of the cells of each level
   * - static IR drop
     - 0.5% in the tile and 2.5% at the top (3% per rail in all)
   * - size
     - planned at 11,233 synthesized cells per tile and 25,951 of the top's
       own, the counts measured at ``LANES = 4`` at RTL freeze; the first
       estimates were 22,000 and 15,000. The design is neither padded nor cut
       to the estimates, and the locked cell bars (44,000 and 30,000) stand.

Clocks, resets and crossings
----------------------------

``clk`` and ``apb_pclk`` are asynchronous. Single bits cross through
``ddc_sync`` (two flip-flops). The start command and the counter snapshot use
toggle handshakes, and the configuration is quasi-static: it is copied into the
core domain when the start toggle has been synchronized, and the APB side does
not change it while ``BUSY`` is 1. Each domain's reset also reaches the other
domain through a reset synchronizer ``ddc_reset_sync``, which clears that
side's end of every handshake. The end of a pass and a start are each taken
by one flop that this copy of the other domain's reset clears, because that
reset clears the other side's state (the error flag, the configuration) at
the other clock's next edge. ``DONE`` and ``ERROR`` are set from their flop a
cycle later, and a pass begins from its flop a cycle after the configuration
copy. The reset rules and minimum lengths are in the interface document,
section "Resets".

Flip-flops have synchronous resets, except the reset synchronizers, because
no ASAP7 scan flip-flop has an asynchronous reset. Clock gates are ``ICGx*``
cells behind ``ddc_clock_gate``, whose test enable is ``scan_en``.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge at the spine (x = 0, y = 95.3 um) and must
reach 16 tile clock pins, the middles of the tiles' spine-facing edges at
x = 43.6 to 558.5 um, and the top's registers, clock gates and eight SRAM
clock pins. Each tile has a tree of its own with an insertion delay of
202 ps at SS, which its timing views carry, and the top's registers that
exchange data with the tiles must be clocked with the tiles' registers. The
mean arrival over the top's registers is therefore the tree's delay from the
pin to the tile pins plus the tile's 202 ps. Port budgets count from that
mean arrival, and the 5% derates act on all of it, so each input budget and
each hold at an input port loses about a tenth of it.

The top's tree is built by the tree builder over the whole clock with a skew
bound of 40 ps, balanced against the tiles' insertion delay from their
views, of the L buffers ``BUFx4`` to ``BUFx24``, which took the mean
arrival at SS in the ECO steps from 553.3 ps with the R buffers to 439.1 ps
(record R18); sign-off reads 0.443 ns at SS (run R18-I). A
port register must lie within the port skew window (5% of the period,
44.4 ps) of the mean arrival at every corner. Clock gates whose registers
spread over the die would put a deep branch under the gate, to which the
tree builder balances every register: the reduction's first stage has one
gate for each tile pair, beside the pair's registers. After routing, a
timing ECO moves the cells of branches whose registers all arrive after the
mean to the faster flavour of the same outline (record R09), and paths that
stay short of hold get a buffer at their first load beside the launching
side (record R10), in up to three rounds (record R16).

Hold repair
~~~~~~~~~~~

The tile mends hold at the tree stage with the delay cells (``HB*``), which
the platform bars with the other weak cells, and aims 15 ps past its
constraints: the fast corner's correlation with sign-off and the 4 to 6 ps
that hold inside a block loses in the top's flat timing. Its hold buffers
stand mostly on its scan chains and at its input registers, which are
clocked behind their clock gate (record R11).

The top's tree stage mends hold with the delay cells alone, one for most
endpoints where the smallest buffers would stand two or three in a chain,
and aims 0 ps; its routed ECO step aims 7 ps (record R10). Most of its hold
cells stand at the return buffer's data inputs, whose port may change at the
mean arrival (minimum input delay 0) while their registers are clocked with
the late derate, between the broadcast's capture and copy registers, which
sit under two different clock gates, and on the scan chains (record R18).
The pass-through's first stage needs little: its input segment is one
``BUFx2`` at the port, whose wire to the register gives most of the delay
that hold asks at FF.

The design repair on the top's global routes mends slew, capacitance and
fanout only. The layout tool's cures of nets that switching neighbours could
disturb are turned off before the global route, since sign-off does not judge
crosstalk and over the tiles they buffer every long wire of the buses
(record R15). The global route's repair mends no hold either: its estimate
of the clock nets puts the mean arrival later at SS than placement and
extraction do, and it padded paths that meet hold once routed. Hold is kept
by the tree stage's repair and by the ECO steps after routing.

Scan
----

Scan is full. Each evaluation tile has two chains of 1,432 flip-flops. Top
chain k runs from ``scan_in[k]`` through tile chain k mod 2 of tile k / 2
(tiles 0 to 7 are ``u_tile_n0`` to ``u_tile_n7``, 8 to 15 are ``u_tile_s0`` to
``u_tile_s7``) and then through a segment of top registers that ends in the
west strip. A chain that changes clock or crosses a level boundary gets a
lockup latch (``DLLx1``, transparent while its clock is low). No chain ends on
the first stage of a synchronizer.

The layout builds each top segment in three parts. The top's core-clock
registers east of the west strip are cut into 32 slices of equal count from
west to east, and the four slices of tile column c go to the chains of tiles c
and 8 + c. The west strip's core-clock registers and the APB registers are
shared out by height, matched to the heights of the ``scan_out`` pins. A chain
is then: its tile chain, a lockup latch on ``clk`` beside the tile, its slice,
its share of the west strip, a second lockup latch on ``clk`` and its share of
the APB registers. The ten flip-flops of the reset synchronizers have an
asynchronous clear and stay out of the chains; in test their outputs are
bypassed from the reset pins by ``scan_mode``. The routed top has 32 chains
of 1,841 to 1,844 flip-flops with two latches each (record R10).

Tile port budgets
-----------------

The tile is timed alone against budgets taken from the top's paths. Every
port has a minimum of 0, because the top's fastest clock-to-output (about
40 ps at FF) covers the clock skew between the levels. Drivers are
``BUFx4_ASAP7_75t_R`` and loads 5 fF, as at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - ports
     - max (ps)
     - made up of
   * - ``in_load``, ``in_planes``, ``in_sel``, ``hold``, ``rst_n``,
       ``scan_en``, ``scan_in``
     - 350
     - top register clock-to-output at SS (about 100), up to 150 um of
       buffered wire fanning out to eight tiles (about 190), 60 of skew
       between the levels
   * - ``tile_row``, ``tile_col``
     - 20
     - tie cells beside each instance
   * - ``out_pop``
     - 650
     - the top's raw ready input (356), an AND gate (25), the buffer tree
       along the row of eight tiles (270)
   * - ``out_data``
     - 400 out
     - the top's raw-write output budget (356) and up to 40 um of wire with
       one buffer (44)
   * - ``range_*``, ``scan_out``
     - 250 out
     - about 150 um of wire (160), top register setup (30), skew (60)
   * - every port in ``shift``
     - 2,500
     - as at the top

Floorplan
---------

The top is 594.2 x 190.6 um (core 592.0 x 188.5 um, 3.14:1). Two rows of
eight tiles stand around a spine of top logic, the north row ``u_tile_n0`` to
``u_tile_n7`` west to east in R0 and the south row mirrored about the x axis
(MX). The eight SRAMs keep legal orientations (R0, R180, MX, MY), because
their transistors must run the same way as the rest of the die. Each row holds
one row of four SRAMs: the coefficient SRAMs after north tile column 3 (MY),
the select SRAMs after south tile column 1 (R180). Every SRAM has its pin edge
to the east, facing a 10 um channel of its own. No x-range is covered by
macros in both rows, so M2 and M4 run east-west through at least 26.7 um of
spine everywhere, and the gaps after tile columns 1 and 4 line up in both rows.

This floorplan departs from the one in the requirements, where the two tile
rows stand around a spine of top logic and SRAMs. The tile rows, the mirrored
south row and the port edges are kept, but the SRAMs stand in the tile rows
and the spine holds top logic only. The SRAMs first stood together as a 4 x 2
block across the spine between tile columns 3 and 4, since a single row along
the spine would have needed them turned by 90 degrees (Design review, row
D13). The block left only a 10 um gap for M2 and M4 over 94 um of the die's
length, and each of its shared channels took the pins of two SRAMs, 534
signals against 553 vertical M3 and M5 tracks (3% spare). Its global route
overflowed by 39,881 tracks, 20,892 of them on M6 over the block, and the
router stopped with 2,945 violations and two open nets in the middle of the
spine, at x = 250 to 330 um (record R06). With one SRAM row in each tile row,
the global route's overflow fell to 23,274 tracks (8,165 on M6), each SRAM's
own channel kept 52% of its tracks spare, and the cut through the middle of a
coefficient SRAM kept 26% (3,102 nets against 4,218 tracks) where it had kept
16% (3,042 against 3,621, record R07). The same run also changed the power
grid, the tile's pins and the tree's slew aim, so only its route and cut
figures are credited to the floorplan. The cost is a narrower spine where an
SRAM row faces a tile row (24 um in record R07, 26.7 um as built), which the
cut table below follows. The top routed without a router violation from
record R08 to record R15. In run R16-J a new placement left 86 router
violations, most of them shorts on M6 at the edges of SRAMs ``u_sram_s1`` to
``u_sram_s3``, where the nets that cross the SRAM row meet the pins' vias. The detailed route is therefore followed by a
repair that tells the global router that the area around each marker is
full and routes the markers' signal nets anew (record R16).

.. list-table::
   :header-rows: 1

   * - region
     - size
     - content
   * - tile
     - 53.1 x 69.7 um
     - one evaluation tile
   * - tile gaps, tile to SRAM
     - 4 um
     - repeaters
   * - gaps after tile columns 1 and 4
     - 8 um
     - pass-through stage 1 and stage 2, each bit in the row nearest its port
   * - SRAM row
     - 4 x (16.72 + 10) um wide, 84 um high
     - four SRAMs, each followed by its pin channel
   * - spine
     - 41.1 um high between the tile rows, 26.7 um where an SRAM row faces
       a tile row
     - walker, queue control, capture and broadcast registers, reduction
       chain
   * - west strip
     - 16 um
     - return buffer, metadata output buffer, memory and APB interface
       registers
   * - east strip
     - 8 um
     - ``pass_out`` buffers
   * - north and south strips
     - 4 um
     - port buffers, ``row_ctrl``, the ``out_pop`` buffer trees

The cut table below is written by ``make top-cuts`` from the placed top: it
counts the nets whose pins span each cut, against the horizontal tracks left
after the supply straps and under the macros' obstructions, and the signal
nets of each SRAM against the vertical tracks of its channel.
Every cut and channel keeps at least 15% of its tracks spare. On the
placement of the release build (record R10):

.. list-table::
   :header-rows: 1

   * - cut or channel
     - x (um)
     - nets
     - tracks
     - spare
   * - east edge of tile column 1
     - 126.4
     - 2,953
     - 4,994
     - 41%
   * - middle of select SRAM 1
     - 170.5
     - 2,950
     - 4,377
     - 33%
   * - middle of coefficient SRAM 0
     - 258.0
     - 2,946
     - 4,377
     - 33%
   * - middle of coefficient SRAM 3
     - 338.1
     - 2,520
     - 4,377
     - 42%
   * - east edge of tile column 4
     - 408.7
     - 2,054
     - 4,994
     - 59%
   * - pin channel of each SRAM (M3 and M5)
     - 
     - 267
     - 468 to 475
     - 43% to 44%

The whole cuts keep a third of their tracks, but the spine alone does not:
where an SRAM row narrows it to 26.7 um, the spine carries about 1,900 nets
(the broadcast's 464 planes, the fill and read data of the SRAMs, the select
bits and the reduction chain) against about 1,700 horizontal tracks on M2, M4
and M6 before the cells' own pins take their share. The rest must climb to M6
over the tile rows, which already carries 600 pass-through bits in each row.
The global route therefore keeps some overflow against its adjusted capacity
there (record R08).

The outline follows from the measured areas. The macro row (eight tiles, the
SRAM row and their gaps) sets the width, and an SRAM row, a tile row and the
least spine set the height. The spine is as wide as the outline goal allows
(26.5 um at least, 113,259 um2 of die against at most 113,500). Utilization is quoted for both levels
from the placed cells and taps after detailed placement: the tile's core holds
its cells at 58%, and the top's flat figure counts the cells of the top and of
16 tiles and the SRAMs over the top's core. At RTL freeze this was 53.5% on
the first outline of 585.1 x 188.5 um (11,624 um2 of top cells and taps,
16 x 2,205 um2 of tiles, 11,236 um2 of SRAM), and the outline goal of the
specification's targets follows from these areas at 52%.

Tile pins are on M5: the spine ports on the spine-facing edge with ``clk`` in
the middle, ``out_data`` on the outer edge in bit order with ``out_pop`` in its
middle. At the top, slice t of ``raw_n_data`` lies over tile n<t> and slice t
of ``raw_s_data`` under tile s<t>. ``raw_*_valid`` and ``raw_*_ready`` stand
in the gap nearest the middle of their row's ``out_pop`` pins, and
``raw_*_addr`` over the row's SRAMs. The ready reaches the eight tiles' pins
through a buffer tree along the row's outer edge, at most about 300 um, within
the tile's 650 ps input budget for ``out_pop`` (356 ps at the port, 25 ps for
the AND with the valid, 270 ps for the tree). The AND and the ready's input
buffer are placed at the port after global placement, which would else pull
the AND into the spine towards the valid's logic. Every other port but
``pass_out`` is on the west edge, with ``clk`` at the spine.

The tile's grid uses M1 to M5 with its supply pins on M5; the top's M6 and M7
straps run over the whole die with macro grids to the tiles and SRAMs. The
top's own M5 straps stand at 10.8 um, twice the platform's pitch: they serve
only the top's cells, and each one stacks vias from the M2 rails that block
the spine's horizontal tracks.

The pass-through stages stand where the bus's 594 um splits into parts that
fit their time: stage 1 about 126 um from the west edge, since the input
budget leaves 373 ps, and stage 2 about 180 um from the east edge, since the
output budget leaves 462 ps after uncertainty; a whole period lies between
them. Each bit stays at the height of its port, so the bus crosses the tile
rows and the SRAM rows on M6. Bits 0 to 599 stand beside the south tile row
and bits 600 to 1199 beside the north row, none beside the spine, since the
spine's horizontal tracks are taken by the broadcast, the fill data and the
SRAM read data where an SRAM row narrows it (record R08).

The bus switches about half its bits every cycle in the sustained workload,
so its repeaters are planned for power rather than left to the timing
repair, which put one in every gap between macros, about every 55 um, and
left a median slack of 150 to 280 ps (record R13). After the placement's repair,
each segment from a stage register gets one repeater beside the register and
one in a gap between macros at most every 115 um along the bit's row, with
``BUFx4f`` between the stages and ``BUFx6f`` towards ``pass_out``. The
repeaters and their nets are kept from later repair. The span and the cells
come from global-route estimates at SS, which read 32 to 42 fF on a 115 um
hop and left 60 to 70 ps less slack on the bus than sign-off's extraction.
The input segment, at most about 126 um, is the port's buffer alone, a
``BUFx2`` moved to the port: its wire's delay covers most of the hold that
the port's minimum delay asks, and its net is kept from the tree stage's
setup repair but not from its hold repair (record R18).

The reduction's first stage merges the ranges of tile pairs (n0 and n1, n2
and n3, and so on). A tile's range output leaves 414 ps after its clock pin
at SS and the 16-bit comparison takes about 270 ps, so each pair's 32
registers are placed in the rows beside the pair's range pins before global
placement, each pair under a clock gate of its own, with the rest of the
chain placed by the tool (records R17, R18). The return buffer's write side
(its two entries' clock gates, the ready flop, the write pointer and the
count) is placed at ``mem_rsp_valid`` before global placement: the gates'
enables come from that port within its 400 ps budget, and the gates are
clocked about 180 ps before their registers (record R18).
Global placement goes by wire length and routing demand alone. Its timing
passes grew the cells by about 60% with a trial repair, mostly buffers on the
pass-through bus that the planned repeaters replace, and they moved the
whole placement by 8% between netlists a few cells apart.

RTL freeze
----------

The RTL is frozen at commit dc40a0b: the files in ``rtl/`` as of that commit
are the design that the layouts, the sign-off runs and the checks of the
layout judge. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, and the run record that gives it. The testbenches
and their runs can grow after the freeze.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - two-entry return buffer at the west edge ahead of the fill and line
       buffers, with a registered ``mem_rsp_ready``
     - setup at SS in the top's first whole sign-off, record R06: the paths
       from ``mem_rsp_valid`` and ``mem_rsp_data`` crossed 300 um of the spine
       within the 400 ps port budget (-227 ps)
   * - two-entry metadata output buffer at the west edge
     - the same run: ``meta_valid`` missed its output budget by 31.8 ps
   * - the end of a pass taken in the APB domain by one flop that the core
       reset clears, with ``DONE`` and ``ERROR`` set from it a cycle later
       (``apb_regs``)
     - bench run ``corereset``, record R17: a core reset between the done
       synchronizer's last edge and the edge that took it left ``DONE``
       without ``ERROR`` (design review D50, D57)
   * - the start taken in the core domain by one flop that the APB reset
       clears, a cycle after the configuration copy (``core_ctrl``)
     - the same pattern found in the other direction of the crossings,
       record R17 (design review D52, D57)
   * - the reduction unit learns each line with work from the queue read of
       its first evaluated tile, whose slot carries the line's mask, through
       a 16-entry line fifo; the walker no longer waits for the reduction
       unit (``tile_queue``, ``bcast``, ``reduce``, ``zebu_ddc``)
     - bench run ``queuefill``, record R17: with the raw ports stalled the
       queue took 32, 64 or 4 tiles instead of 256 (design review D51)
   * - a declaration in ``reduce`` moved above its first use
     - a reader that follows IEEE 1800 strictly stopped on it (design
       review D53)
   * - one clock gate for each tile pair's first reduction stage, in place
       of one gate for the whole stage (``reduce``)
     - layout, record R18: the stage stands beside its eight tile pairs, and
       the single gate's branches across the die raised the mean clock
       arrival, from which the port budgets count, by about 24 ps
