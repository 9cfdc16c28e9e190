Design review
=============

Each row is a fault in the plan or in a layout, shown with a concrete case,
the fix that the specification now carries, and the bench run or record that
checks it. Bench runs are named as in the verification document, and each of
them passes in the sign-off's bench check unless the row says otherwise.

Rows D1 to D10 come from the first review of the plan against the
requirements and D11 to D16 from the second. D17 comes from the first
placement of the top, D18 to D24 from the review of the changed floorplan
(SRAM rows at different x, record R07), D25 to D29 from the sign-off runs
of the routed top (records R06 to R09), D30 from the floorplan as built
against the requirements, D31 to D37 from the review of the designed
clock trunk of record R12 against the requirements, and D38 to D43 from the
review of ``clk`` moved to the north edge (trial R14-C of record R14) and
from trials R14-C and R14-D. D44 to D49 come from the review of the tile's
changed port budgets and scan order and of the top's route and hold repair
(record R16); the tile's change was not kept. D50 to D53 are faults of the
RTL found after release 1.1 (record R17), and D54 to D58 come from the
review of their repair, whose queue change alters the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Select SRAM k was read in beat k and hold reached the queue and the
       capture stage together, so a read issued just before hold was lost and
       the tiles saw beats 0, 1 and 3.
     - high
     - All eight SRAMs are read once per depth tile. The queue takes hold one
       cycle ahead of the capture, broadcast and tile stages.
     - bench run ``rawstall``: back-pressure starting and ending in every
       cycle of a depth tile, on each port and on both
   * - D2
     - With per-beat select reads, a select line took two write cycles, giving
       66 cycles per 16 tiles, and a coefficient line returning in a read
       cycle was dropped.
     - high
     - One read of all SRAMs per depth tile leaves three write cycles in four;
       a two-entry fill buffer; ``mem_rsp_ready`` falls only when it is full.
     - bench runs ``workload`` (``tile_interval_cycles`` at 4 with a line every
       cycle) and ``readphase`` (returns in every phase of the read cycle)
   * - D3
     - ``meta_ready`` low for 100 cycles let about 25 depth tiles finish and
       overflowed the reduction unit's buffer.
     - high
     - The reduction unit's record buffer is a third source of hold.
     - bench run ``metastall``: long and short stretches of ``meta_ready`` low
   * - D4
     - At three lanes a tile needs selects of two beats in one cycle, with no
       select SRAM for cycles 4 and 5.
     - medium
     - Each tile holds its 32 select bits for the depth tile. A 3-lane build
       is reviewed again before use.
     - tile bench at the chosen ``LANES`` (4); no 3-lane build was made
   * - D5
     - A core reset alone after a start cleared the core's last-seen toggle
       while the APB toggle stayed 1, giving a false start; an APB reset alone
       and the counter snapshot failed alike.
     - high
     - Each domain's reset reaches the other through a reset synchronizer
       that clears that side's end of every handshake.
     - bench runs ``corereset``, ``apbreset`` and ``resetmin``
   * - D6
     - With reads outstanding, a core reset and a new start let an old
       coefficient line be taken as metadata; registered valids were still 1
       in the first edge of the reset.
     - high
     - The memory side drops outstanding returns on ``rst_n`` (integration
       rule, modelled by the bench). Valid and ready outputs are gated by the
       asynchronously asserted reset.
     - bench run ``corereset``: reset with reads outstanding, then a new pass
   * - D7
     - A two-row SRAM block left about 810 horizontal tracks for about 1,380
       wires at its cut.
     - high
     - The broadcast is loaded once per depth tile, the reduction is a
       registered chain, and the SRAMs no longer block the spine (see D13).
     - global-route overflow of the top's placements and the nets across each cut (record R04: 2,505 nets cross the west cut; record R05: 39,881 tracks of overflow with scan in, and record R06: 2,945 router violations left in the middle of the spine). Since
       record R08 (run J) the top routes with no router violation, with
       global-route overflow against the adjusted capacity still standing
       (2,832 tracks)
   * - D8
     - SRAMs at the west end left a 40 um channel between the east tiles.
     - high
     - Every gap between macros is a channel of at most 12 um.
     - the project's floorplan check on the placed top
   * - D9
     - Top cells and SRAMs over the core less the tile outlines gave about 35%
       at any spine that holds the SRAMs, against 52%.
     - high
     - Top utilization is the flat figure: cells of both levels and SRAMs over
       the top's core, and the outline follows from it.
     - the project's floorplan check at each placement
   * - D10
     - Scan chains ending in the far tiles drove west-edge ports across 450 to
       620 um, about 480 ps against 373 ps.
     - high
     - Every top chain runs through its tile chain first and ends on a
       register in the west strip.
     - func setup at SS on ``scan_out`` at the top's sign-off: met in record R06, where only two of the 3,909 output endpoints (``meta_valid``) miss
   * - D11
     - Even tiles compressed and odd tiles raw, with the write ports stalled
       until 256 tiles are queued: the 64-bit metadata writes need the raw
       neighbours' entries and ranges, 16,384 bits that the queue has no room
       for.
     - high
     - The reduction unit reads each metadata line and level-0 range line
       again into a line buffer before it commits the line. The tile index,
       and for a line's first evaluated tile the line's mask of evaluated
       tiles, travel with a queue slot. Queue slots are reserved before plane
       reads are issued. Until D51 the queue held at most four lines with
       work, so this case stopped at 32 tiles.
     - bench run ``queuefill`` (256 tiles queued on this surface, then the
       memory compare), runs ``random``, ``metastall`` and ``farline`` on the
       mixed case (one-tile lines, raw neighbours), and the final memory
       compare of every run
   * - D12
     - A tile was marked raw before its 2x2 range was written, so a reset
       between the two left the 2x2 range stale for good; one 64-bit word
       holds two 2x2 records, so writing the first group overwrote the second.
     - high
     - A whole 16-tile line commits together: level-0 words, then 2x2 words,
       then entries. 2x2 records are computed from the level-0 records.
     - bench runs ``metastall`` and ``corereset`` (commit order checked by
       the metadata sink, final state after a rerun)
   * - D13
     - The plan turned the SRAMs by 90 degrees, which a FinFET process cannot
       build; the abstracts hide it from DRC and LVS.
     - high
     - SRAMs keep R0, R180, MX or MY. They first stood as a 4 x 2 block
       between tile columns 3 and 4, and since record R07 in one row in each
       tile row (D18).
     - the project's floorplan check (macro orientation) on the placed top
   * - D14
     - An APB reset alone during a pass cleared the bases, so the core wrote
       over unrelated memory.
     - high
     - The core copies the whole configuration when it takes the start and
       uses only the copy; only ``rst_n`` clears it.
     - bench run ``apbreset``: APB reset in mid-pass, final memory compare
   * - D15
     - A START written during or just after a core reset was accepted and
       lost, and a counter read could wait for ever.
     - high
     - START and counter reads wait while the core is in reset as seen in the
       APB domain, and are issued afresh after it.
     - bench run ``corereset``: START while ``rst_n`` is low and in the first
       cycle after it
   * - D16
     - An ``apb_presetn`` pulse of 2.7 ns ended before the APB toggle was
       cleared, giving two false starts.
     - high
     - Each reset is held for at least two ``apb_pclk`` periods (10 ns).
     - bench run ``resetmin``: each reset at its minimum length, no request
       without a START
   * - D17
     - With stage 1 in the west strip and stage 2 in the east strip, each
       pass-through bit crossed 560 um in one cycle and missed setup by 400
       to 770 ps at the first placements.
     - high
     - The stages stand in 8 um gaps after tile columns 1 and 4, each bit at
       its port's height, which cuts the bus into parts of about 126, 270
       and 190 um.
     - top placement record R04, run E (pass-through off the failing paths);
       bench ``workload`` (``pass_latency_cycles`` 2)
   * - D18
     - The 4 x 2 SRAM block covered M1 to M4 over 168 of the 188 um of height
       for 94 um of the die's length, and each shared channel took 534 SRAM
       signals against 553 vertical tracks; the global route overflowed by
       39,881 tracks there.
     - high
     - One SRAM row in each tile row at different x, each SRAM with its own
       10 um pin channel.
     - cut table of ``make top-cuts`` on the placed top (every cut 26% or
       more spare, every channel 52%); global route of record R07
   * - D19
     - At the cut under the coefficient SRAMs the broadcast, fill and select
       nets (about 1,540 to 1,810) exceed the M2 and M4 tracks of the 24 um
       spine and the M6 tracks of the spine's own height.
     - high
     - No change: M6 runs over the whole height of that cut (2,792 tracks
       after straps), and the cut table counts 2,728 to 3,102 nets against
       4,218 tracks at the SRAM cuts.
     - cut table of ``make top-cuts``; global route of record R07
   * - D20
     - Broadcast copy 0-3 reaches from n0 to s3, 282 um, about 363 to 393 ps
       against the tile's 350 ps input budget.
     - medium
     - None: the placed top met setup (+27.3 ps at SS), and so does the
       routed top, so no third copy was added.
     - placed and global-route timing of record R07; sign-off of the routed
       top, record R09, run M (setup met at SS)
   * - D21
     - The ``out_pop`` tree was given 270 ps for about 300 um, faster than
       the plan's other wire rates, and a root in the gap nearest the middle
       could sit 311 um from n7.
     - high
     - The handshake pins stand at x 303 (north, over the coefficient SRAMs)
       and 355 (south, between s3 and s4), at most about 255 um from a tile.
       The budget is confirmed or changed from the routed tree.
     - global-route timing of record R07; sign-off of the routed top,
       record R09, run M, whose setup check at SS passes at every endpoint,
       the tiles' ``out_pop`` pins among them
   * - D22
     - The fill buffer had no place, and one cycle from the west edge to
       coefficient SRAM 3 is 334 to 418 um.
     - low
     - The return buffer now registers the line at the west edge; the fill
       buffer is placed by the placer between it and the SRAMs.
     - placed timing of record R07 (no miss on the fill path)
   * - D23
     - The pass-through text gave the output side 489 ps and the bus 585 um;
       the output leaves 461.9 ps after uncertainty and the die is 594.2 um.
     - low
     - The figures are corrected in the specification.
     - placed timing of record R07
   * - D24
     - If the 4 um tile-to-SRAM gap applied at both ends of an SRAM row, the
       last SRAM would stand 14 um from the next tile.
     - low
     - The last SRAM's pin channel is the gap to the next tile (10 um).
     - floorplan check ``channels`` (widest 10.09 um)
   * - D25
     - ``mem_rsp_valid`` and ``mem_rsp_data`` were first registered in the
       fill buffer and the reduction unit's line buffer, 300 um from their
       pins, and missed the 400 ps input budget by 227 ps at SS.
     - high
     - A two-entry return buffer at the west edge registers the read return,
       with a registered ``mem_rsp_ready`` (a change after the freeze).
     - bench runs ``workload`` and ``readphase`` (interval 4, first beat at
       10 of at most 13) and the sign-off mutant check on the RTL with the
       buffer; sign-off of record R09, run M (setup met at SS)
   * - D26
     - ``meta_valid`` left the reset-gated port logic and missed its output
       budget by 31.8 ps at SS.
     - medium
     - A two-entry metadata output buffer at the west edge.
     - bench run ``metastall``; sign-off of record R09, run M
   * - D27
     - The 1,200 first-stage registers of the pass-through hung on one late
       branch of the top's tree, 18.4 ps after the mean arrival on average
       and up to 44.5 ps at FF, in an 8 um gap with no room for more hold
       buffers: hold -19.2 ps at FF and port skew 51.5 ps (record R08).
     - high
     - A scripted ECO on the routed layout swaps cells between R and L of one
       outline: late clock branches to L, hold paths to R, aimed 7 ps past
       the constraints. Paths still short get a hold buffer in the west
       strip.
     - sign-off of record R09, run M: hold +3.1 ps at FF, port skew 35.3 ps;
       flat timing read hold -4.6 ps at FF until hold buffers were added
       beside the launching side, then +2.9 ps (record R10, run R10-P)
   * - D28
     - Five clock pins of the reduction unit's line buffer reached 70 ps of
       slew at TT against 60 ps, because the tree builder aimed at the
       Liberty limit (record R06).
     - medium
     - The tree aims at 45 ps of slew.
     - sign-off of record R09, run M (clock slew 41.7 ps at TT)
   * - D29
     - Ten nets of repair buffers were routed round the congested spine,
       220 to 297 um in a bounding box of about 60 x 20 um, and left 7 to 10
       pins over the 0.32 ns slew limit at SS (records R08 and R09).
     - medium
     - A scripted step routes the nets of pins over the limit again alone,
       with the rest of the layout fixed (30 to 127 um).
     - the step's own timing in run N of record R09 (slew slack +8.4 ps);
       sign-off of the release build, record R10
   * - D30
     - The requirements place the SRAMs in a spine of top logic between the
       two tile rows. As a 4 x 2 block across the spine they left the router
       2,945 violations and two open nets in the middle of the spine (record
       R06).
     - high
     - The floorplan departs from the requirements and keeps the SRAMs in
       the tile rows, the coefficient SRAMs after n3 and the select SRAMs
       after s1 (D18). The departure and its reason are stated in the
       ZEBU-DDC specification, section "Floorplan".
     - global route of record R07 (overflow from 39,881 to 23,274 tracks);
       the routed top without router violations since record R08, and the
       release sign-off, record R10
   * - D31
     - The ports' own tap, hung on the trunk behind one ``BUFx2``, put the
       return buffer 50 ps ahead of the mean arrival at SS, outside the
       44.4 ps port skew window, and the pass-through's first stage at 43 ps,
       before routing.
     - high
     - The tap's feed cells were chosen by timing so that its earliest
       register leads the mean by 35 ps at SS. The trunk was then withdrawn
       (D36), and the balanced tree keeps the port registers at the mean.
     - tree-stage trials of record R12 (earliest register 35.3 ps ahead)
   * - D32
     - A mean arrival of 450 ps at SS needs the taps at about 240 ps, but the
       farthest tap is 558 um from a pin at x = 0 and the trunk's six stages
       took 340 to 364 ps, so the top's registers came to 549 to 569 ps.
     - high
     - None within this pin position. The least insertion delay is derived
       in the specification, section "Clock distribution"; a pin in the
       middle of the north edge would give about 440 ps and is left to the
       parent.
     - tree-stage trials of record R12; the mean arrival of every sign-off
       run (``clock_arrival_clk_func_SS_ns``)
   * - D33
     - Registers of the early ports' tap feeding registers of the normal taps
       through one scan step (QN to SI) need about 96 ps of data delay at SS
       with 58 ps of skew between the taps, and have about 80 ps.
     - medium
     - Withdrawn with the trunk (D36).
     - the top's hold buffer count of every ``make signoff`` (record R12)
   * - D34
     - Each clock gate copy switches its clock input at every edge: 1,028
       copies of ``ICGx5`` add about 1 mW by estimate.
     - medium
     - Measured at the tree stage, the copies raised the clock network from
       7.0 to 10.2 mW (``ICGx2``: 12.5 mW). Gate copies are not used at
       either level.
     - tree-stage power estimate of record R12; tile runs R11-E to R11-K
       (0.34 to 0.71 mW more per tile)
   * - D35
     - A tile whose insertion delay changes by one level of its tree (about
       37 ps) moves every top register of a separately built tap against
       the tiles, and no ECO on the routed top can move the tap trees.
     - medium
     - Withdrawn with the trunk (D36). The balanced tree is built against
       the tiles' views of the same build.
     - flat timing of every ``make signoff`` (clock arrival by tile)
   * - D36
     - The tree builder does not balance separate tap nets: at the tree
       stage the taps stood within 7 ps, but after global routing they
       drifted to 399 to 414 ps, the mean arrival to 613 ps at SS, and the
       global route's repair added 3,343 hold buffers.
     - high
     - The designed trunk is withdrawn; the balanced tree stays, and hold is
       mended at its causes (specification, section "Hold repair").
     - run R12-A, record R12
   * - D37
     - The ports' tap's ``BUFx2`` drives about 80 um of wire, about 110 ps
       of slew at SS against the 60 ps limit at TT.
     - low
     - Withdrawn with the trunk (D36).
     - none: the trunk did not reach routing
   * - D38
     - With ``clk`` on the north edge the tree stage's mean arrival of 497 ps
       predicts 439 to 449 ps at SS after routing, within the 450 ps goal by
       1 to 11 ps, less than one buffer stage (51 to 96 ps) or the late
       derate on the tree (about 22 ps).
     - medium
     - The move is to be kept only after a routed run measures the mean
       well inside the goal. Not kept (D42).
     - trials R14-C and R14-D, record R14: R14-D's routed layout read
       452.2 ps in the ECO step's timing, about 464 ps at sign-off by
       release 1.1's offset, so the fault stands
   * - D39
     - The root net drops 95 um through the 10 um channel between SRAMs c1
       and c2 unbuffered: about 110 ps of slew at the spine buffer's input
       with the tree stage's wire estimate and about 56 ps on M5, against
       the tree's 45 ps aim, and the tree stage's hold repair was sized on
       it.
     - medium
     - A buffer halfway down the channel, or the root net on M7 with a wider
       rule. Not built, since the move was not kept (D42).
     - none: trial R14-C did not reach routing
   * - D40
     - The west-edge port registers become the sinks farthest from the pin.
       At FF they would arrive about 9 ps after the mean, so each read
       return bit (minimum input delay 0) needs about 32 ps of data delay
       before the flop's hold time, and more at the edge of the port skew
       window.
     - low
     - None needed beyond the hold repair of every build; the same class
       exists with the pin at the spine (record R11).
     - the top's hold buffer count of every ``make signoff``
   * - D41
     - ``clk`` and ``apb_pclk`` would enter 393 um apart on two edges, while
       ``shift`` needs them in phase at the pins and the integration notes
       give no tolerance. By the lockup latches the parent would have about
       4 ns either way at the 10 ns shift period.
     - low
     - The integration notes would state the tolerance with the pin move.
       Not needed while ``clk`` stays beside ``apb_pclk``.
     - none: the move was not kept
   * - D42
     - With 1,079 fewer hold buffers from the tree stage, the global route's
       design repair found room for its cells and buffered 19,451 long wires
       (56,084 buffers in 48,657 nets); setup fell to -1,594.8 ps and the
       hold repair stopped at its limit after 23,435 buffers. In release
       1.1's build the same repair found no room and was taken back.
     - high
     - The pin move is not kept. The long-wire buffers were the layout
       tool's cures against crosstalk, which sign-off does not judge; they
       are turned off before the top's global route since commit e42c9aa,
       so that the repair there mends slew, capacitance and fanout only.
     - trial R14-C, record R14; runs R15-B, R15-D and R15-F, record R15
   * - D43
     - With the global route's design repair left out, the top with ``clk``
       on the north edge routed without violations, but missed setup by
       129.1 ps after its ECO steps: ``u_tile_s0``'s range outputs reach
       ``u_reduce.stage1`` through ten repeaters along the spine, and the
       pass-through's hops, planned at 115 um, were routed at up to 261 um.
     - high
     - None in release 1.1: the pin move needs its placement closed again.
       The ECO step's swaps now leave ``dont_touch`` cells alone, since the
       run first stopped on a pass-through repeater.
     - trial R14-D, record R14
   * - D44
     - The 600 ps budget of ``range_*`` is derived from flat timing (218.9
       ps after the mean at the pin) and the tile timed alone (45 ps more),
       but the top is timed by the tile's views. Whatever part of the 45 ps
       is derate rather than load stays in the views, so a tile closed at
       the limit can meet the budget and still miss setup at the top by up
       to that part (about 12 ps for a 5% derate on 250 ps).
     - medium
     - The change is not kept, since the top did not close on the changed
       tile for other reasons (record R16). A budget for the ranges that
       counts the reduction logic is to be derived from the top's timing
       against the tile's views.
     - trial R16-G and runs R16-J and R16-K, record R16
   * - D45
     - The minimum of 40 ps on the tile's data inputs is not a property of
       the top's paths. A broadcast register clocked 40 ps ahead of the
       tile's mean by the tree's skew bound, with about 40 ps of
       clock-to-output at FF and little wire to the nearest tile, changes
       the pin at the mean.
     - medium
     - The minimum only sets how hold is shared between the levels. The
       top's hold check times every tile data pin against the tile's
       views, whose hold arcs carry what the input registers need, so its
       repair pads the pins that arrive early, and flat timing checks the
       sum. Not kept with the rest of the change (record R16).
     - class "top to tile input pin" of the top's hold buffer count: one
       pin in trial R16-I, none in R16-G and R16-H
   * - D46
     - The routed hold ECO placed each buffer at the load cell's origin.
       For a tile pin that is the tile's corner, up to 70 um from its
       spine-facing pins, and the buffer's nets would cross the tile.
     - high
     - The buffer is placed at the load pin (commit 2cedb87).
     - none yet: the ECO step of run R16-L added no hold buffer
   * - D47
     - The routed hold ECO stops with an error when the router leaves a
       marker in any round, so the rounds before it are lost, and it ends
       without an error when paths stay short after three rounds.
     - low
     - Kept: a marker stops ``make signoff`` where it is seen, and
       sign-off's hold check judges any path left short.
     - every ``make signoff``
   * - D48
     - The route repair routed anew every net named in a marker, clock
       nets included, and did not count what its last round left. A clock
       net routed again after the tree was timed changes its arrival, and
       a net that the router cannot finish turns a short into an open.
     - medium
     - Clock nets are left alone, the count after the last round goes to
       the log, and unrouted nets are counted by the same step and judged
       by sign-off.
     - route log of run R16-K: 86 markers and 105 signal nets, none left
       after one round
   * - D49
     - The ``out_pop`` budget adds up to 651 ps (356, 25 and 270) against
       650 ps in the constraints, so the tile is timed 1 ps optimistic
       there.
     - low
     - None: its 270 ps of buffer tree is an estimate far coarser than
       1 ps, and the top's own timing judges the real path.
     - specification, section "Tile port budgets"
   * - D50
     - A pass with reserved entries ends, and ``rst_n`` is asserted after
       the APB side's done synchronizer shows the end but before it takes
       it. The core reset clears the pass's error flag at its next ``clk``
       edge and reaches the APB side's handshake only at its next
       ``apb_pclk`` edge, which sets ``DONE`` from the flag's new value:
       STATUS reads 0x2, a completion without its ``ERROR``.
     - high
     - The end of a pass is taken by one flop that the core reset clears,
       with the error flag sampled at the same edge, and ``DONE`` and
       ``ERROR`` are set from them a cycle later.
     - bench run ``corereset``: ``rst_n`` swept in steps of 0.25 ns across
       the end of a pass with reserved entries, STATUS 0x6 or 0x0 at every
       point
   * - D51
     - Raw ports stalled from the start on 640 tiles, even tiles compressed
       and odd ones raw: the walker stopped after 32 tiles (64 with every
       tile compressed, 4 with one a line), because it began a line with
       work only while both two-entry line fifos (queue and reduction unit)
       had room, and the reduction unit's two line buffers were held until
       their commits. Four lines with work were in flight however few
       tiles they held, so 192 of the 256 slots stayed unused.
     - high
     - The reduction unit learns each line from the queue read of its
       first evaluated tile, whose slot carries a flag and the line's mask,
       into a 16-entry line fifo that cannot overflow. The walker waits
       only for queue slots and the queue's three-line fill tracker.
     - bench run ``queuefill``: 256 to 260 tiles requested on all three
       surfaces with the raw ports stalled, then the memory compare
   * - D52
     - The same pattern in the other direction: ``apb_presetn`` falls after
       a ``START`` and clears the configuration at the next ``apb_pclk``
       edge, which can come before the core's handshake sees the reset, so
       the core could take the start from the cleared registers. At the
       rated clocks the core takes the start within three ``clk`` cycles,
       before that edge.
     - medium
     - The configuration is copied when the start toggle is seen, and the
       pass begins a cycle later from one flop that the APB reset as seen in
       the core domain clears.
     - bench run ``apbreset``: ``apb_presetn`` swept across a start, each
       point either no pass or a pass on the configuration written before
   * - D53
     - ``reduce.sv`` used a variable before its declaration. IEEE 1800 wants
       a declaration first, and a strict reader stops there.
     - low
     - The declaration is moved above its first use. No other file has
       such a reference.
     - ``make rtl-strict`` in CI, which reads the RTL without a
       compatibility option, and ``make rtl-strict-bad``, which must fail
   * - D54
     - Lines with few evaluated tiles at a return latency of 20 or 55
       cycles: a line holds its line buffer from its first queue read
       through its reads and its commit, so two buffers give less than one
       depth tile every four cycles, against the performance statement.
     - medium
     - The statement now holds for lines of compressed tiles and names the
       walker and the line buffers as the bound on sparser lines, as before
       D51, where the queue's line window bounded them.
     - workload run (interval 4 at 20 cycles); up to 55 cycles by the
       specification's derivation, section "Performance"
   * - D55
     - The plan did not say whether a record can merge into a line buffer
       whose reads have not returned, nor which requests win at the memory
       port. If records had to wait for the reads, a line of 16 tiles at 55
       cycles would hold the pipeline on every line.
     - medium
     - The specification states that records merge before or after the
       reads return, that the range line fills only entries without a
       record, and that the reduction unit's reads win.
     - bench runs ``queuefill`` and ``random`` (memory compare)
   * - D56
     - The plan did not say where the accepted tiles of a line still
       waiting in the fifo are counted. Counted per line buffer, a one-tile
       line whose tile is accepted before it has a buffer would never
       commit.
     - medium
     - The specification states that each port's accepted tiles are
       counted in order and compared with the committing line's count.
     - bench run ``queuefill`` on the one-tile lines (memory compare)
   * - D57
     - The first repair of D50 and D52 gated several flops (``DONE`` and
       ``ERROR``, and the configuration copy) with a reset that is asserted
       asynchronously. A reset that falls in their setup window can leave
       ``DONE`` without ``ERROR``, or a partly loaded configuration.
     - medium
     - One flop decides each case (the end taken, the start taken), as D50
       and D52 state.
     - the same sweeps as D50 and D52
   * - D58
     - Statements that a test could not check: how many tiles the pipeline
       takes before hold, what limits the walker, the derivation of the 55
       cycles, ``BUSY`` beside ``DONE``, a core reset at the end of a pass,
       ``TILE_COUNT`` above 2^20, what the hold shadow marks, and the
       pass-through bus when ``clk`` is stopped.
     - low
     - Each is stated in the interface or the specification.
     - bench run ``queuefill`` (at most four tiles beyond 256), the
       ``BUSY`` and ``DONE`` check in every run
