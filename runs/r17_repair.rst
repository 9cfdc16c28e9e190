R17: DONE without ERROR, a queue of four lines, and the top rebuilt on the repair
===================================================================================

Three faults of the RTL were found after release 1.1, and each got a bench
check that fails on the RTL of commit 38ae46c:

- A core reset asserted after the APB side's done synchronizer showed the
  end of a pass, but before the edge that took it, left ``DONE`` without
  ``ERROR``. The core reset clears the pass's error flag at its next ``clk``
  edge and reaches the APB side's end of the handshake only at its next
  ``apb_pclk`` edge, which then set ``DONE`` from the cleared flag. The
  ``corereset`` run's sweep (133 points 0.25 ns apart, from 2.95 ns before
  the last metadata write to 30.05 ns after it) read 0x00000002 at 19
  points, from 6.55 to 11.30 ns after the write.
- With both raw ports stalled from ``START``, the walker stopped after 32
  tiles on a surface of even tiles compressed and odd tiles raw, after 64
  with every tile compressed and after 4 with one compressed tile a line. It
  began a line with work only while the queue's and the reduction unit's
  two-entry line fifos had room, and the reduction unit held its two line
  buffers until their commits, so four lines with work were in flight however
  few tiles they held (``queuefill`` run).
- ``reduce.sv`` used ``commit_settle`` before its declaration, which a reader
  that follows IEEE 1800 strictly refuses (``make rtl-strict``).

The repair
----------

The end of a pass is now taken in the APB domain by one flop that the core
reset clears, the error flag is sampled at the same edge, and ``DONE`` and
``ERROR`` follow a cycle later. The same pattern existed in the other
direction: the APB reset clears the configuration at its next ``apb_pclk``
edge, before the core's end of the start handshake is cleared. The start is
now taken by one flop that the APB reset clears, a cycle after the
configuration copy. A first version gated the flags and the configuration
copy with the reset directly, and the review of the change showed that a
reset falling in their setup window could load part of them (design review
D57).

The reduction unit now learns each line with work from the queue read of the
line's first evaluated tile, whose slot carries a flag and the line's mask of
evaluated tiles in coefficient bits that the memory format leaves unused. It
keeps a 16-entry line fifo, which a waiting line's allocated record slot
bounds, and its two line buffers. The walker waits only for queue slots and
the queue's three-line fill tracker. The review of the changed plan (rows
D54 to D58) found no deadlock and no broken bound, and five statements that
needed stating.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 38ae46c
     - repaired RTL
   * - ``corereset``: STATUS after a core reset at the end of a pass
     - 0x2 at 19 of 133 points
     - 0x6 at 71, 0x0 at 62, 0x2 at none
   * - ``queuefill``: tiles requested with the raw ports stalled
     - 32, 64 and 4
     - 259, 259 and 257 (at most 260 allowed)
   * - ``queuefill``: ``neighbours`` surface, each line buffer entry
     - passes
     - passes
   * - ``apbreset``: APB reset across a ``START``, 27 points
     - 9 dropped, 18 ran on the configuration written before
     - dropped up to 4.55 ns, ran from 4.95 ns
   * - STATUS never reads ``BUSY`` and ``DONE`` both 1
     - fails in five runs
     - passes in every run
   * - workload interval at 20, 40, 56 and 60 cycles of return latency
     -
     - 4, 4, 4 and 5 cycles (a build with the latency as a plusarg, not kept)

The mutant check of the repaired RTL caught 28 of the 30 drawn mutants and
all 20 control mutants that are not equivalent. One survivor of the first
draw, a record written into the wrong line buffer's entry, is now caught by
the ``neighbours`` surface; the two that remain are those of the
verification document, section "Mutants".

The top on the repaired RTL
---------------------------

Each trial below is a whole top flow on release 1.1's tile, from synthesis
to the ECO steps, at 8 threads in one build folder. Setup and hold are the
ECO steps' own figures at SS and FF after the hold step, unless marked as
sign-off's.

.. list-table::
   :header-rows: 1

   * - trial
     - change, each on the one before unless stated
     - placed wire (m)
     - global route wire (m)
     - setup (ps)
     - result
   * - R17-A
     - first repair, flags and start gated by the reset directly
     - 2.03
     - 2.67
     - +7.9 sign-off, hold +1.9
     - electrical: ``mem_rsp_valid`` meets a NAND with no buffer
   * - R17-B
     - the single-flop repair; port nets held on the global routes
     - 2.19
     - 2.96
     - -112.6
     - the first reduction stage of tiles s0 and s1, 170 um away
   * - R17-C
     - the first reduction stage in sites beside its tile pairs
     - 2.16
     - 2.91
     - -23.3 sign-off
     - 23 ports' paths short, one pass-through pin at 355 ps of slew
   * - R17-D
     - one clock gate for each pair of that stage
     - 2.27
     - 3.04
     - -141.6 at the global route
     - router still at 276 violations after its passes, stopped
   * - R17-E
     - R17-C again, with a sizing step after the swaps (not kept)
     - 2.16
     - 2.91
     - -23.3
     - 670 cells changed, 1,466 nets routed again, TNS -187 to -404 ps
   * - R17-F
     - R17-C with global placement by wire and routing demand alone
     - 1.68
     - 2.68
     - -19.3
     - pass-through inputs short; mean arrival 553 ps
   * - R17-G
     - R17-F with one clock gate for each pair, and the ECO steps of R17-H
     - 1.68
     - 2.67
     - -30.9 sign-off, hold -11.3 in shift
     - mean arrival 536.6 ps; ``mem_rsp_valid`` to a return buffer gate
   * - R17-H
     - R17-F with the ECO steps' constraints read again after the clock
       swaps, and the port nets free for the hold buffers
     - 1.68
     - 2.68
     - -10.2 sign-off, hold +2.6
     - three ``pass_in`` paths short; electrical passes
   * - R17-I
     - clean ``make signoff THREADS=8`` of commit 5939939 (R17-H's flow)
     - 1.68
     - 2.68
     - -10.2 sign-off, hold +2.6
     - R17-H's figures; see below

R17-A. Its global route's timing repair rebuilt the first gate behind
``mem_rsp_valid`` with the port's buffer folded in (``remap83396``, a
NAND2 on the port net), and sign-off's electrical check wants a buffer at
every port. Every signal net of a port is now held (``setDoNotTouch``)
before the global route, in ``flow/zebu_ddc/global_route.tcl``.

R17-B. The single-flop repair changes a few cells of the APB and core
control, and global placement came out 8% longer. Its worst paths ran from
tiles s0 and s1 into the reduction's first stage, whose registers stood at
a mean x of 238 um against the tiles' range pins at 42 and 99 um:

.. code-block:: text

   u_tile_s0/range_min[1] (ddc_tile)           414.0   745.5 v
   _38796_ .. _38801_ (OA332x1, the comparison) 38 each
   rebuffer58932/Y (BUFx6f)                      41.8  1233.9 ^
   load_slew71696/Y (BUFx3)                     154.5  1388.4 ^
   load_slew71698/Y (BUFx3)                      59.6  1448.1 ^
   u_reduce.stage1[138]$_DFF_P_/D                      1455.1
   slack                                               -112.6

Timing-driven global placement pulls the first stage towards the root of
the chain. ``flow/zebu_ddc/columns.tcl`` now places each pair's registers in
the rows beside the pair's range pins before global placement.

R17-C. That path read +54.7 ps. The mean clock arrival at SS rose from 520.6
to 554.7 ps: the stage's single clock gate now feeds eight groups across the
die through five levels of its own, and the tree builder balances every
register to it. Port budgets count from the mean arrival, so the inputs
lost about 34 ps, and sign-off read -23.3 ps on ``raw_n_ready`` to
``u_tile_n7/out_pop`` (23 endpoints, -165 ps in all).

R17-D. A clock gate for each pair, in the RTL, gave a placement 5% longer
than R17-C's and a detailed route that still held 276 to 281 violations
after 14 minutes. It was stopped.

R17-E. R17-C's flow run again gave the same figures, so the flow repeats
exactly at a fixed thread count. A repair on the routed top after the
threshold-voltage swaps, with the changed cells legalized alone and their
nets routed again, found no size change worth its area, and with the
repair's other moves it changed 670 cells and left setup worse once routed
and extracted (-19.8 to -23.3 ps, TNS -187 to -404 ps). It is not kept.

R17-F. Timing-driven global placement grows the cells by about 60% with a
trial repair (``GPL-0107``), mostly buffers on the pass-through bus that the
flow replaces by planned repeaters, and reweights nets by the paths that
this trial finds. Between R17-A and R17-B, netlists a few cells apart, it
moved the placement by 8%. Without it (``GPL_TIMING_DRIVEN = 0``) the
placed wire fell to 1.68 m, the global route's overflow to 8,350 tracks,
and the detailed route and slew step finished without violations. What
remained was the mean arrival of R17-C (553.0 ps) and the inputs it
shortens, the worst at the pass-through's first stage (-20.8 ps).

R17-G. With a clock gate for each pair (in the RTL) on R17-F's placement
settings, the placement moved by less than 0.3% and routed clean, and the
mean arrival fell to 536.6 ps. The hold step then stopped at
``pass_in[895]``, whose net was still held from the global route: the port
nets are now free again before the hold buffers. Sign-off read -30.9 ps from
``mem_rsp_valid`` to the enable of a return buffer entry's clock gate, and
hold missed by 0.9 ps in ``func`` and 11.3 ps in ``shift``. The RTL change is
not kept.

R17-H. The threshold-voltage step judged its paths against port budgets
taken from the mean arrival before its own clock swaps, and read -3.2 ps
where the hold step, which reads the constraints anew, read -19.3 ps. It now
reads them again after the clock swaps and once more before a last round.
Sign-off of R17-F's layout with these steps read -10.2 ps on three
``pass_in`` paths into the pass-through's first stage, which are already of
the faster flavour, and passed the electrical checks:

.. code-block:: text

   fail setup/func/SS: -0.010239 ns (at least 0), pass_in[734] to
     u_pass.stage1[734]$_DFF_P_/D; 3 of 36464 endpoints miss, by 0.02176 ns
   u_pass.stage1[734]$_DFF_P_/CLK           1.4206   (mean reference 0.6065)

The capture register is clocked 75 ps before the reference of the port
budgets once the 5% OCV derates act on a mean arrival of 560 ps, so the
input budget leaves less than the 373 ps that the floorplan section plans
for this segment.

R17-I
-----

A clean clone of commit 5939939 ran ``make signoff THREADS=8`` in 53.9
minutes. The tile, whose RTL and flow did not change, gave ``SIGNOFF OPEN``
on its power goal alone with its record passing, as in run R16-L. The top
gave R17-H's layout again:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 436 s
         fail setup/func/SS: -0.010239 ns (at least 0), pass_in[734] to
         u_pass.stage1[734]$_DFF_P_/D; 3 of 36464 endpoints miss, by 0.02176 ns in all
   figures: ... cell_area_um2=10873 ... power_mw=236.61 ... setup_slack_ns=-0.010239
            hold_slack_ns=0.002645 ...
   SIGNOFF FAIL zebu_ddc (not signed off): 26 passed; failed: slack, record;
            open: levels, goals

``record`` failed on the synthesized cells (28,527 against 27,635), the
timed endpoints and the excepted endpoints, which the repaired RTL moves, so
a ``--record`` run on the same build renewed the top's rows of
``runs/signoff.csv``. With the setup miss and the flat timing listed in
``signoff/pending`` the top reads ``SIGNOFF OPEN``. The project's own checks
passed but flat timing (setup -8.0 ps at SS in ``func`` on the same
``pass_in`` paths, every other mode and corner met, hold at least +5.0 ps)
and the two hold buffer counts.

.. list-table::
   :header-rows: 1

   * - figure
     - run R16-L (release 1.1's RTL)
     - run R17-I (repaired RTL)
   * - top setup at SS, hold at FF (sign-off)
     - +9.8 ps, +4.8 ps
     - -10.2 ps, +2.6 ps
   * - flat timing, setup at SS, hold
     - +4.5 ps, +6.4 ps
     - -8.0 ps, +5.0 ps
   * - top power at TT
     - 235.87 mW
     - 236.61 mW
   * - mean clock arrival at SS
     - 0.539 ns
     - 0.566 ns
   * - top hold buffers
     - 4,179
     - 6,043
   * - synthesized top cells, cell area
     - 27,635, 10,720 um2
     - 28,527, 10,873 um2
   * - placed wire, global route wire
     - 2.00 m, 2.61 m
     - 1.68 m, 2.68 m
   * - global-route overflow
     - 14,592
     - 8,350
   * - static IR drop
     - 2.09%
     - 2.16%
   * - port skew and clock slew at TT
     - 25.4 ps, 42.9 ps (release 1.1, run R13-M)
     - 18.3 ps, 41.7 ps
   * - flat utilization
     - 52.2% (release 1.1, run R13-M)
     - 51.7%

Not run on this build: ``make handoff`` and ``signoff run --release``.
The tile is release 1.1's in both columns.
