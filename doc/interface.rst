Interface of ZEBU-DDC
=====================

ZEBU-DDC is seen from outside through five valid/ready interfaces on the core
clock ``clk``, an APB slave on ``apb_pclk``, the 1,200-bit pass-through bus and
the scan pins. The arithmetic and the memory formats are in the
specification, sections "Arithmetic" and "Memory formats".

Transfers
---------

Every interface but APB uses one handshake. A transfer happens in a cycle in
which valid and ready are both 1 at the rising edge of ``clk``. Once the block
raises a valid, it holds valid and the payload until the transfer, unless
``rst_n`` is asserted. The block's ready outputs may fall without a transfer.
The block never makes a valid depend on a ready in the same cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz (888.89 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``mem_req_valid``
     - out
     - 1
     - read request
   * - ``mem_req_ready``
     - in
     - 1
     - memory takes the request
   * - ``mem_req_addr``
     - out
     - 40
     - byte address of a 64-byte line, bits 5:0 zero
   * - ``mem_rsp_valid``
     - in
     - 1
     - read data
   * - ``mem_rsp_ready``
     - out
     - 1
     - block takes the data
   * - ``mem_rsp_data``
     - in
     - 512
     - one line; byte i of the line is bits 8i+7:8i
   * - ``meta_valid``
     - out
     - 1
     - metadata write
   * - ``meta_ready``
     - in
     - 1
     - memory takes the write
   * - ``meta_addr``
     - out
     - 40
     - byte address of a 64-bit word, bits 2:0 zero
   * - ``meta_data``
     - out
     - 64
     - the word; byte i is bits 8i+7:8i
   * - ``raw_n_valid``, ``raw_s_valid``
     - out
     - 1
     - raw write of the north and the south port
   * - ``raw_n_ready``, ``raw_s_ready``
     - in
     - 1
     - memory takes the write
   * - ``raw_n_addr``, ``raw_s_addr``
     - out
     - 40
     - byte address of 160 bytes, a multiple of 160 from the raw base
   * - ``raw_n_data``, ``raw_s_data``
     - out
     - 1,280
     - eight 160-bit pixel slices, slice t in bits 160t+159:160t
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is 1 in the access phase
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB completion and error
   * - ``pass_in``
     - in
     - 1,200
     - color backend L2 write bus, west edge
   * - ``pass_out``
     - out
     - 1,200
     - the same bus two ``clk`` cycles later, east edge
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - scan test mode; 0 in functional use
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs

``clk`` runs at up to 1.125 GHz and ``apb_pclk`` at up to 200 MHz, with the
``apb_pclk`` period at least four ``clk`` periods. ``apb_pclk`` may be stopped
between APB accesses. ``clk`` may be stopped only while ``BUSY`` is 0 and the
pass-through bus is idle, and no ``START`` or counter read is issued while it
is stopped.

Memory read port
----------------

The block reads 64-byte lines only. Returns come back in the order of the
requests, one ``mem_rsp_data`` beat for each request. The block has at most
32 requests outstanding (requested and not yet returned). Returns are taken
into a two-entry return buffer beside the west edge. ``mem_rsp_ready`` comes
from a register and is 1 whenever the block is out of reset, except while the
return buffer holds two lines. It falls in the cycle after the second line is
taken and rises in the cycle after a line has moved on. A return may arrive in
the cycle after its request at the earliest.

The memory side must drop every request that is outstanding when ``rst_n`` is
asserted: no return of a request made before a core reset may reach the block
after it. The testbench's memory model does the same.

The order of the block's requests is the following, and a testbench may check
it. The walker requests the metadata lines in order, and requests metadata
line M only once it has classified every entry of line M-3. It requests the
plane lines of the compressed entries in tile order, the coefficient line
before the select line. A plane line always follows the metadata line of its
tile. The reduction unit requests the metadata line and then the level-0 range
line of each line that holds a cleared or compressed tile, in line order. Its
requests may come between any two of the walker's, but always after the
walker's request of that metadata line.

The block queues up to 256 depth tiles that are cleared or compressed. While
both raw-write ports are stalled from the start of a pass, the block goes on
reading metadata and plane lines until 256 such tiles are queued, and up to
four more that the pipeline takes before it is held, or until the surface has
none left.

Raw-write ports
---------------

Each depth tile that is evaluated (cleared or compressed) gives four beats on
each raw-write port, in order k = 0, 1, 2, 3. With ``B`` the raw base and
``i`` the tile index:

.. list-table::
   :header-rows: 1

   * - port
     - beat k address
     - slice t of the data
   * - north
     - B + 1280 i + 320 k
     - pixel (x = t, y = 2k)
   * - south
     - B + 1280 i + 320 k + 160
     - pixel (x = t, y = 2k + 1)

A slice holds the pixel's four samples, sample s in bits 40s+39:40s, each as
{stencil[7:0], depth FP32[31:0]}. The two ports write the tiles in the same
order, the order of the metadata, and each port's beats are in order. The two
ports are independent: one may run ahead of the other by at most 17 beats,
the four beats of the output stage and the 13 cycles of the pipeline.

Metadata port
-------------

The block writes whole 64-bit words. ``meta_valid``, ``meta_addr`` and
``meta_data`` come from a two-entry output buffer beside the west edge, and
``meta_ready`` reaches only that buffer, so a write is offered in the cycle
after the reduction unit hands it over at the earliest. The writes of one metadata line (16
tiles) are a commit, and a commit happens only after every beat of every
evaluated tile of the line has been accepted on both raw ports. A commit writes,
in this order:

#. the level-0 range words of the line that hold an evaluated tile, in
   address order,
#. the 2x2 range words of the line that hold a group with an evaluated tile,
   in address order,
#. the metadata words of the line that hold an evaluated tile, in address order.

A word that holds an evaluated tile also carries its other tile's value as
read by the reduction unit at the start of the commit. A 2x2 word holds two
groups, and both of its records are computed from the line's level-0 records
after the rewrite, including the group that has no evaluated tile. The 2x2
range surface is never read. Lines commit in order.
No line that holds only raw or reserved entries is written. Within a pass the
block never reads an address after writing it, and writes each word at most
once, so the order between the metadata port and the memory read port is
free.

The order between the metadata port and the raw-write ports is fixed by the
commit rule above. The order between the north and south raw ports is free.

APB registers
-------------

Every register is 32 bits at a word address. Unmapped addresses read 0.
Writes to unmapped addresses and to RO registers are ignored, with
``apb_pslverr`` at 0. ``apb_pready`` is 1 in the first access cycle except in
the cases under "Wait states".

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DDC0100
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``START``: writing 1 starts a pass; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``ERROR``
   * - 0x010, 0x014
     - ``META_BASE``
     - RW
     - metadata base, bits 31:0 and 39:32; bits 5:0 read 0
   * - 0x018, 0x01C
     - ``RANGE_BASE``
     - RW
     - level-0 range base, bits 5:0 read 0
   * - 0x020, 0x024
     - ``GROUP_BASE``
     - RW
     - 2x2 range base, bits 3:0 read 0
   * - 0x028, 0x02C
     - ``COMP_BASE``
     - RW
     - compressed data base, bits 6:0 read 0
   * - 0x030, 0x034
     - ``RAW_BASE``
     - RW
     - raw base, bits 5:0 read 0
   * - 0x038
     - ``TILE_COUNT``
     - RW
     - bits 20:0, tiles in the pass; bits 3:0 read 0
   * - 0x040
     - ``CLEAR_Z0``
     - RW
     - clear depth z0, bits 31:0
   * - 0x044
     - ``CLEAR_HI``
     - RW
     - bits 3:0 z0 bits 35:32, bits 15:8 clear stencil
   * - 0x050
     - ``CNT_CLEARED``
     - RO
     - cleared tiles of the current or last pass
   * - 0x054
     - ``CNT_COMPRESSED``
     - RO
     - compressed tiles
   * - 0x058
     - ``CNT_RAW``
     - RO
     - raw tiles skipped
   * - 0x05C
     - ``CNT_RESERVED``
     - RO
     - reserved entries skipped

The high words of the bases hold address bits 39:32 in bits 7:0. Bits that
the table does not list read 0 and are ignored on write. Every configuration
register resets to 0. ``TILE_COUNT`` is a multiple of 16, at most 2^20, and
larger values are not allowed. A pass of 0 tiles starts and completes without
any transfer.

``BUSY`` is 1 from the write of ``START`` until the end of the pass is seen in
the APB domain, and also while the core reports a pass in progress. ``DONE``
is set at the end of a pass and cleared by ``START``. ``ERROR`` is set with
``DONE`` when the pass met a reserved entry, and cleared by ``START``.
``BUSY`` is 0 once ``DONE`` is set.

A write to ``CTRL`` or to a configuration register while ``BUSY`` is 1 is
ignored and answered with ``apb_pslverr`` at 1. The pass runs on a copy of the
configuration that the core takes when it sees the start, so the configuration
registers can be rewritten once ``BUSY`` is 0.

The counters are cleared when a pass starts and count entries as the walker
classifies them. They belong to the core domain, so an APB reset leaves them
as they are. A read of a counter returns a snapshot of all four, taken in
the core domain after the access begins. A counter read that begins after a
``START`` has completed counts the pass that the ``START`` began.

Wait states
~~~~~~~~~~~

``apb_pready`` is 0 in these cases, and the access completes when the
condition ends:

- a read of a counter, until its snapshot has crossed from the core domain
  (at most 4 ``clk`` cycles plus 4 ``apb_pclk`` cycles);
- a write of ``START`` or a read of a counter while the core domain is in
  reset as seen in the APB domain; the access then proceeds as new once the
  core leaves reset;
- any access that begins while the APB domain's own reset synchronizer still
  holds, at most three ``apb_pclk`` cycles after ``apb_presetn`` rises.

Resets
------

Both resets are active low, are asserted asynchronously and are released
through a two-flop synchronizer in each domain. Each reset must stay low for at
least two ``apb_pclk`` periods and at least 10 ns, with both clocks running,
so that
each domain's own end and the other domain's end of every handshake are
cleared before either domain leaves reset.

While a domain is in reset, its valid and ready outputs are 0: ``mem_req_valid``,
``mem_rsp_ready``, ``meta_valid``, ``raw_n_valid`` and ``raw_s_valid`` for the
core, ``apb_pready`` for APB. ``pass_out`` and ``scan_out`` are not reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_n`` alone
     - Ends any pass at once. Queue, walker, reduction, output stages and the
       core's copy of the configuration are cleared. Writes in progress on
       the raw and metadata ports are abandoned. The four counters are
       cleared. The APB registers keep their values; ``BUSY`` falls and
       ``DONE`` stays 0, so software sees no completion. A reset that meets
       the end of a pass while it crosses to the APB domain leaves either
       ``DONE`` with the pass's ``ERROR``, or neither. A ``START`` written,
       or a counter read begun, during the reset waits (see "Wait states")
       and completes after the reset has ended; a counter read that the
       reset meets while it waits for its snapshot also waits, and then
       reads 0.
   * - ``apb_presetn`` alone
     - Clears every APB register and the APB end of each handshake. A pass
       in progress goes on with its copy of the configuration; ``BUSY``
       reads 1 until it ends, and its completion sets no ``DONE``. A
       ``START`` written less than four ``apb_pclk`` periods before the reset
       is asserted may be dropped; if taken, it runs with the configuration
       written before it.
   * - both
     - The block is idle, with every register at its reset value.

A pass that was cut off by a core reset can be run again from the start. Tiles
whose entry was already marked raw are skipped, and the others are evaluated
again and give the same data.

Pass-through
------------

``pass_out`` equals ``pass_in`` two ``clk`` cycles earlier. The bus has no
valid, enable or reset, and is not affected by either reset.

Scan
----

With ``scan_mode`` and ``scan_en`` at 1, each of the 32 chains shifts one bit
per ``clk`` cycle from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through
chain k mod 2 of evaluation tile k / 2 (tile order n0..n7, s0..s7) and then
through registers of the top, and ends in the west strip. In functional use
``scan_en`` and ``scan_mode`` are 0.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - queue fill and evaluation read of one SRAM in one cycle
     - The evaluation read wins; the fill waits for the next free cycle. A
       slot is read only after its fill completed, and is filled again only
       after it was read.
   * - metadata write and raw writes of the same tile
     - Raw beats of both ports first, then range words, 2x2 words and entry
       words, as under "Metadata port".
   * - metadata write and memory read of one address
     - The reduction unit reads a line before it writes words of it; no
       address is read after it is written within a pass.
   * - APB write of configuration while ``BUSY``
     - Ignored, ``apb_pslverr`` 1.
   * - ``START`` while ``BUSY``
     - Ignored, ``apb_pslverr`` 1.
   * - ``START`` while the core is in reset
     - Waits (``apb_pready`` 0) until the core leaves reset, then starts.
   * - read of a status or counter register while busy
     - Allowed; counters give a snapshot of the running pass.
   * - raw-port ready low on one port only
     - The other port runs on until the output stages and pipeline are full;
       no beat is lost or repeated.
