Integration of ZEBU-DDC
=======================

ZEBU-DDC is placed in the chip as one hard block, ``zebu_ddc``, of
594.2 x 190.6 um on ASAP7. It holds 16 copies of the hardened evaluation tile
``ddc_tile`` and eight SRAMs of the kit's ``fakeram_256x128`` model. The block
routes on M1 to M7, so the parent's wires over it and its connection to the
block's supply use M8 and above. The behaviour at the ports is
the subject of the interface document (Interface of ZEBU-DDC), and the design
itself of the specification (ZEBU-DDC specification).

Figures marked with a record are measured, and the records are listed under
"Run records". Figures marked as estimates rest on the SRAM model (section
"SRAM model").

Views
-----

``make signoff`` builds both levels from the RTL to GDS, runs the sign-off
command on each level and then the project's own checks of the layout.
``make handoff`` runs after it and collects the views of each level,
``ddc_tile`` and ``zebu_ddc``, in ``build/handoff/<level>/``, together with
a manifest of the files.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - view
     - corners or modes
     - note
   * - GDS
     -
     - the top's GDS contains the tiles' layout, but no SRAM layout
   * - LEF
     -
     - abstract with the pins of section "Pins" and the supply pins of
       section "Supply"
   * - Liberty
     - SS, TT, FF
     - timing model of the routed level
   * - netlist
     -
     - the top's netlist instantiates ``ddc_tile`` and the SRAMs as cells
   * - SPEF
     - SS, FF
     - parasitics of the level's own wires
   * - SDC
     - ``func``, ``shift``
     - the block's constraints for each mode (section "Modes")

Timing across both levels reads the top's netlist and SPEF together with the
netlist and SPEF of each of the 16 tiles, as the project's flat timing check
does (Verification of ZEBU-DDC, section "Checks of the layout").

Release 1.0 signs off at both levels from one clean build (record R10).
The design that this tree builds (run R18-I, record R18) is not signed off:
the tile is open on its power goal, and the top on its tiles alone. Timing
across both levels meets setup and hold at SS and FF in both modes.

Pins
----

Every pin of the top lies on the die boundary. A pin on M4 is
0.192 x 0.024 um, on M5 0.024 x 0.192 um and on M6 0.192 x 0.032 um. Pins are
listed in order from south to north on the west and east edges, and from west
to east on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 16 38 8 8 30

   * - interface
     - pins, in order
     - edge
     - layer
     - place
   * - pass-through
     - ``pass_in[0]`` to ``pass_in[1199]``
     - west
     - M6
     - bits 0 to 599 evenly beside the south tile row (from the core's
       south edge to the row's top), bits 600 to 1199 evenly beside the
       north tile row; none beside the spine
   * - pass-through
     - ``pass_out[0]`` to ``pass_out[1199]``
     - east
     - M6
     - each bit at the height of the same bit of ``pass_in``
   * - core clock
     - ``clk``
     - west
     - M4
     - at the middle of the spine
   * - memory read
     - ``mem_rsp_data[0]`` to ``[511]``, ``mem_rsp_valid``,
       ``mem_rsp_ready``, ``mem_req_valid``, ``mem_req_ready``,
       ``mem_req_addr[0]`` to ``[39]``
     - west
     - M4
     - 0.096 um apart, the group ending 0.5 um below ``clk``
   * - reset, metadata, APB, scan
     - ``rst_n``, ``meta_valid``, ``meta_ready``, ``meta_addr[0]`` to
       ``[39]``, ``meta_data[0]`` to ``[63]``, ``apb_pclk``,
       ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``,
       ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``,
       ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[31]``,
       ``scan_out[0]`` to ``[31]``
     - west
     - M4
     - 0.096 um apart, the group starting 0.5 um above ``clk``
   * - north raw-write data
     - slice t of ``raw_n_data``, bits 160t to 160t+159
     - north
     - M5
     - over tile ``u_tile_n<t>``, each bit straight above the tile's
       ``out_data`` pin of the same bit
   * - north raw-write control
     - ``raw_n_valid``, ``raw_n_ready``; ``raw_n_addr[0]`` to ``[39]``
     - north
     - M5
     - valid and ready at x 303.1 um, the middle of the north row's
       ``out_pop`` pins; the address evenly over the coefficient SRAMs
   * - south raw-write data
     - slice t of ``raw_s_data``, bits 160t to 160t+159
     - south
     - M5
     - under tile ``u_tile_s<t>``, each bit straight below the tile's
       ``out_data`` pin of the same bit
   * - south raw-write control
     - ``raw_s_valid``, ``raw_s_ready``; ``raw_s_addr[0]`` to ``[39]``
     - south
     - M5
     - valid and ready at x 354.6 um, in the gap between tiles s3 and s4
       nearest the middle of the south row's ``out_pop`` pins; the address
       evenly over the select SRAMs

Tile pins
~~~~~~~~~

The tile is 53.1 x 69.7 um. The north row of tiles stands in R0 and the south
row in MX, so the tile's south edge faces the spine in both rows and its north
edge faces the die's edge, while the pin order from west to east is the same in
both. Every tile pin is on M5, on its own track, and the pins of an edge are
spread evenly over the core's width, 0.5 um in from each side.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - tile edge
     - pins, west to east
   * - south (spine)
     - ``scan_in[0]``, ``in_planes[0]`` to ``[231]``, ``in_sel[0]`` to
       ``[15]``, ``range_min[0]`` to ``[15]``, ``range_valid``,
       ``scan_out[0]``, ``in_load``, ``hold``, ``rst_n``, ``clk``,
       ``scan_en``, ``tile_row``, ``tile_col[0]`` to ``[2]``,
       ``scan_in[1]``, ``range_max[0]`` to ``[15]``, ``in_sel[16]`` to
       ``[31]``, ``in_planes[232]`` to ``[463]``, ``scan_out[1]``
   * - north (outer)
     - ``out_data[0]`` to ``[79]``, ``out_pop``, ``out_data[80]`` to
       ``[159]``

The budgets of the tile's ports are in the specification, section "Tile port
budgets".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - clock
     - ``func``
     - ``shift``
     - note
   * - ``clk``
     - 888.89 ps (1.125 GHz)
     - 10 ns
     - core clock
   * - ``apb_pclk``
     - 5 ns
     - 10 ns
     - asynchronous to ``clk`` in ``func``

The ``apb_pclk`` period must be at least four ``clk`` periods, and the
interface document states when either clock may be stopped (section
"Ports").

In ``shift`` the tester must drive both clocks with one waveform, in phase at
the pins, because the chains run from core registers into APB registers and
are timed as one clock. Both clocks have an uncertainty of 27 ps for setup and
8 ps for hold, and the block's cells have a derate of 0.95 early and 1.05
late. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF.

The block's registers see ``clk`` on average 443 ps after the pin at SS,
336 ps at TT and 276 ps at FF, in both modes (sign-off of run R18-I,
record R18). The port budgets count from that mean arrival, so the parent's tree must
take the block's ``clk`` pin as a sink with this insertion delay, so that the
parent's registers at the block's ports are clocked with the block's mean
arrival. The pin stands on the west edge at the spine (y = 95.3 um); the
parent drives it with a transition no slower than a ``BUFx4_ASAP7_75t_R``
into the pin, and ``apb_pclk`` beside it.

Flat timing of run R18-I's layouts gives the late arrival at every
register clock pin of the top and of the 16 tiles, with the 5% late derate,
the same in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - registers
     - SS: min / mean / max (ps)
     - TT
     - FF
   * - top, ``clk`` (13,418)
     - 423.4 / 466.4 / 492.9
     - 322.5 / 351.3 / 378.7
     - 266.2 / 287.0 / 315.6
   * - tiles, ``clk`` (16 x 2,864), range of the tiles' means
     - 453.9 to 499.9
     - 333.1 to 370.6
     - 264.7 to 302.6
   * - all, ``clk`` (59,242)
     - 423.4 / 477.9 / 509.6
     - 322.5 / 355.9 / 378.7
     - 258.6 / 287.2 / 315.6
   * - top, ``apb_pclk`` (290)
     - 94.1 / 95.1 / 96.2
     - 66.6 / 67.8 / 69.0
     - 52.2 / 53.5 / 54.8

The skew over all ``clk`` registers is 86.2 ps at SS and 57.0 ps at FF, and
within one tile 21.9 ps and 11.7 ps. Each tile's own tree adds 202 ps at SS
after its ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - domain
     - rule for the parent
   * - ``rst_n``
     - ``clk``
     - active low and asserted asynchronously, at least two ``apb_pclk``
       periods and 10 ns low with both clocks running, held at 1 in ``shift``
   * - ``apb_presetn``
     - ``apb_pclk``
     - the same

Both resets are released inside the block through a two-flop synchronizer in
each domain. No order between them is needed, because the interface allows
either one alone (Interface of ZEBU-DDC, section "Resets"). The memory side
must drop every outstanding read when ``rst_n`` is asserted (same document,
section "Memory read port"). With ``scan_mode`` at 1 the reset synchronizers
are bypassed, so the reset pins then act on the registers directly.

Port budgets
------------

An input budget is the part of the period that the parent's path to the pin
may take, counted from the clock edge at the block's mean arrival. An output
budget is the part that the parent's path from the pin may take, setup of its
register included. Every port has a minimum of 0, so the parent's inputs must
not change before that edge, and the parent's capturing registers must meet
their own hold from the pin. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output. A
weaker driver or a larger load than these must be timed again with the block.

.. list-table::
   :header-rows: 1
   :widths: 20 44 12 12 12

   * - interface
     - ports
     - clock
     - input (ps)
     - output (ps)
   * - memory read
     - ``mem_req_*``, ``mem_rsp_*``
     - ``clk``
     - 400
     - 400
   * - metadata write
     - ``meta_*``
     - ``clk``
     - 356
     - 356
   * - raw write
     - ``raw_n_*``, ``raw_s_*``
     - ``clk``
     - 356
     - 356
   * - pass-through
     - ``pass_in``, ``pass_out``
     - ``clk``
     - 489
     - 400
   * - reset and scan
     - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 489
     - 489
   * - APB
     - every ``apb_*`` port but ``apb_pclk``
     - ``apb_pclk``
     - 2,000
     - 2,000
   * - every port in ``shift``
     - as above, but ``scan_out`` counts from ``apb_pclk``
     - as above
     - 2,500
     - 2,500

The pass-through bus is retimed twice inside the block. Stage 1 stands in the
gap after tile column 1, about 126 um from the west edge, and stage 2 in the
gap after tile column 4, about 185 um from the east edge, and every bit keeps
the height of its pins across the die. The parent's budgets above are what
remains of the period at the two ends.

Modes
-----

The block is signed off in two modes. The parent holds the test pins at the
values below and sets the same case analysis on them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - use
   * - ``func``
     - 0
     - 0
     - functional use at the clocks of section "Clocks and resets"
   * - ``shift``
     - 1
     - 1
     - scan shift (section "Scan")

No capture mode (``scan_en`` at 0 with ``scan_mode`` at 1) is constrained.

The block's SDC holds the following exceptions. All maximum delays ignore
clock latency. They are inside the block, and the parent reads them with the
block's SDC of the mode.

.. list-table::
   :header-rows: 1
   :widths: 10 32 22 36

   * - mode
     - paths
     - constraint
     - reason
   * - ``func``
     - ``apb_pclk`` to ``clk``
     - one core period, no hold
     - The start toggle, snapshot request and configuration cross here. The
       core copies the configuration only after the toggle has passed its
       synchronizer, and the bound keeps the data ahead of the toggle.
   * - ``func``
     - ``clk`` to ``apb_pclk``
     - one core period, no hold
     - The done toggle with its error flag, the busy level, and the snapshot
       acknowledge with the counter holding register cross here, on the same
       rule.
   * - ``func``
     - from ``rst_n``
     - 5 ns, no hold to ``apb_pclk``
     - ``rst_n`` clears the synchronizers of both domains at once, and half
       its minimum length bounds its paths to registers.
   * - ``func``
     - from ``rst_n`` to the outputs
     - three core periods
     - The valid and ready outputs are gated by the reset and must fall
       within this time of its assertion.
   * - ``func``
     - ``apb_presetn`` to ``clk``
     - one APB period, no hold
     - The core sees the APB reset only through its own synchronizer.
   * - ``func``
     - ``scan_in`` through the tiles' ``scan_in`` pins
     - false path
     - The tiles' scan flops take their functional data while ``scan_en``
       is 0. ``shift`` times these paths.
   * - ``shift``
     - from ``rst_n`` and ``apb_presetn``
     - one period, no hold
     - The tester holds both resets inactive while it shifts.
   * - ``shift``
     - ``apb_pclk`` to ``clk``
     - one period, no hold
     - No chain runs from the APB domain into the core domain, and the
       registers take their scan inputs.
   * - ``shift``
     - ``clk`` to the APB registers' functional data pins
     - one period, no hold
     - The chains enter the APB domain through lockup latches into scan
       inputs, and the functional data pins are not selected.

Supply
------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M7
straps, which run north to south over the whole die, and the parent connects
to them from M8. The top's straps on M6 feed the tiles where they cross the
tiles' M5 supply pins, and M5 straps over each SRAM reach its M4 rails.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 12 12 44

   * - grid
     - layer
     - width (um)
     - spacing (um)
     - pitch (um)
     - place
   * - top
     - M7
     - 0.544
     - 0.128
     - 10.8
     - VDD and VSS pairs from 4.0 um east of the core's west edge, which
       are the block's supply pins
   * - top
     - M6
     - 0.288
     - 0.096
     - 22.14
     - pairs across the middle height of every tile (the pitch is a fifth
       of the distance between the two tile rows' middles), and one more
       pair centred in each of the 4 um north and south strips
   * - top
     - M5
     - 0.312
     - 0.072
     - 10.8
     - from 1.0 um east of the core's west edge
   * - SRAM
     - M5
     - 0.12
     - 0.072
     - 4.32
     - over each SRAM from 1.0 um, with a halo of 1 um
   * - tile
     - M5
     - 0.216
     - 0.072
     - 5.4
     - from 0.3 um, which are the tile's supply pins
   * - both levels
     - M1, M2
     - 0.018
     -
     - 0.54
     - rails along the cell rows

The static IR drop allowed is 3% of the supply per rail, counted from the
block's M7 pins to every cell. The two levels take all of it, so the parent's
grid has no share. The block's limits hold only with ``VDD`` and ``VSS`` at
their nominal values on its M7 pins, and any drop in the parent's grid adds to
the 3%.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - share
     - limit
     - measured
   * - tile, from its M5 pins
     - 0.5%
     - 0.22% (1.6 mV, run R18-I; records R10 and R14 alike)
   * - top, from its M7 pins to the tiles and its own cells
     - 2.5%
     - 2.07% (14.5 mV, run R18-I; 1.95% in record R10)
   * - parent, to the block's M7 pins
     - 0%
     -

Run R18-I's sign-off gave 235.2 mW for the block at TT on the testbench's
workload (record R18). Of this, 184.3 mW is counted in the macros, the 16
tiles and the eight SRAMs, and the rest in the top's own cells:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - power (mW)
     - figure used
   * - 16 tiles
     - 146.8
     - 9.17 mW each, from the tile's own sign-off run
   * - eight SRAMs
     - 37.5
     - 25.6 mW from the model's typical view (3.2 mW each) and 1.5 mW
       added to each SRAM (estimate)
   * - top, combinational cells
     - 35.8
     - 22.1 mW of it in the pass-through's planned repeaters
   * - top, sequential cells
     - 10.8
     - 5.5 mW of it in the pass-through's 2,400 registers
   * - top, clock network
     - 4.3
     -
   * - total
     - 235.2
     -

Release 1.0 drew 242.9 mW on the same workload, with 43.0 mW in the top's
combinational cells, 10.8 mW in its sequential cells and 4.7 mW in its clock
network (record R10). The pass-through's repeaters planned for power (record
R13) make the difference.

The power figure and the IR analysis use the same figures. Sign-off adds the
1.5 mW per SRAM that the requirements assume for IR drop to the power of the
model's typical view rather than putting it in its place, so each SRAM counts
with about 4.7 mW in both, and the IR analysis reports the same total of
0.235 W on each rail. Each tile counts with the 9.17 mW of its own run in
both.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - value
   * - chains
     - 32, from ``scan_in[k]`` to ``scan_out[k]``
   * - length
     - 1,841 to 1,844 flip-flops and two lockup latches a chain (record R10)
   * - chain k
     - chain k mod 2 of tile k / 2 (1,432 flip-flops), a lockup
       latch beside the tile, a slice of the top's core-clock registers of
       the tile's column, a share of the west strip, a second lockup latch,
       a share of the APB registers, and a buffer at ``scan_out[k]``
   * - tile order
     - tiles 0 to 7 are ``u_tile_n0`` to ``u_tile_n7``, tiles 8 to 15 are
       ``u_tile_s0`` to ``u_tile_s7``
   * - lockup latches
     - ``DLLx1_ASAP7_75t_R`` on ``clk``, transparent while ``clk`` is low
   * - ``scan_en``
     - shift enable, and the test enable of every clock gate
   * - ``scan_mode``
     - test mode, which bypasses the reset synchronizers from the reset pins
   * - outside the chains
     - the ten flip-flops of the reset synchronizers, which have an
       asynchronous clear
   * - shift clock
     - 100 MHz on both clocks

The chains link each flip-flop's QN to the next SI, so a chain's output is the
inverse of its input wherever the count of inverting stages is odd. The count
follows from the netlist. Every chain shifts end to end in a four-state
simulation of the routed netlist, and the shift mode meets setup and hold at
every corner, at the top alone and across both levels (record R10).

SRAM model
----------

The eight SRAMs are the kit's ``fakeram_256x128``, which comes with an
abstract and a typical timing view only. Everything below rests on that model
and must be redone with the real macro's views. The figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - item
     - what the block assumes
     - what the real macro needs
   * - timing
     - the typical view serves SS and FF, with a derate of 0.90 early and
       1.10 late on the SRAMs' own delays (estimate)
     - paths to and from the SRAM pins timed at the macro's own corners
   * - layout
     - a LEF abstract of 16.72 x 84 um with supply rails on M4. The block's
       GDS holds no SRAM layout, and DRC and LVS saw only the abstract
     - its layout merged at the eight sites, then DRC and LVS of the
       merged block
   * - power
     - the typical view's power and 1.5 mW more per SRAM, in the power
       figure and the IR analysis alike (estimate, section "Supply")
     - power and IR drop run again with the macro's own power figures

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - SRAM arrangement
     - place
   * - north row
     - coefficient SRAMs ``u_queue.u_sram_c0.u_ram`` to ``u_sram_c3``, west
       to east after tile n3, in MY, against the north strip
   * - south row
     - select SRAMs ``u_queue.u_sram_s0.u_ram`` to ``u_sram_s3``, west to
       east after tile s1, in R180, against the south strip
   * - channels
     - every SRAM has its pin edge to the east and faces a 10 um channel of
       its own; the last SRAM's channel is the gap to the next tile

Run records
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - record
     - title
   * - R02
     - tile clock tree, routing and sign-off
   * - R06
     - top route, GDS and the first whole sign-off of the top
   * - R07
     - top floorplan with SRAM rows, return and metadata buffers
   * - R08
     - routed top without router violations, power grid
   * - R09
     - timing ECO on the routed top
   * - R10
     - hold buffers, the release build and its sign-off (release 1.0)
   * - R13
     - the pass-through's repeaters, and the top's power
   * - R14
     - release 1.1
   * - R17
     - repair of three faults of the RTL after release 1.1
   * - R18
     - the repaired top closed with a faster clock tree (run R18-I)
