Verification of ZEBU-DDC
========================

The top-level testbench ``zebu_ddc_tb`` drives ``zebu_ddc`` (instance
``dut``) from its ports only. It loads a test case from ``tests/cases/<case>``
(the files of the reference model's generator), plays the memory system around
the block, programs it over APB and compares every transfer with the case's
expected files as it happens. A run is chosen with plusargs and ends with
``BENCH PASS`` only when no check failed and the run reached its end.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``ddc_tb_pkg``
     - case files, the memory image seen by the block, the expected transfers
       of the pass in progress, and the error count. A run can load another
       case between passes
   * - ``ddc_tb_memory``
     - read port: request ready at a set percentage, in-order returns after a
       fixed latency, a random latency of 1 to 100 cycles, or in bursts. Lines
       below the case's metadata base read as raw entries when a run asks for
       lead lines. Returns change half a ``clk`` cycle after the rising edge
   * - ``ddc_tb_raw_sink``
     - one instance for each raw-write port, ready at a set percentage or
       stalled by the test
   * - ``ddc_tb_meta_sink``
     - metadata port, ready at a set percentage or in stretches of set
       lengths. ``meta_ready`` changes half a ``clk`` cycle after the rising
       edge
   * - ``ddc_tb_apb``
     - APB master on ``apb_pclk``, driving on the falling edge, with idle
       cycles between accesses

At the start of each pass the testbench plans the pass from the memory image
as it stands: the walker's requests (the metadata line, then the coefficient
and select line of each compressed entry), the reduction unit's two requests
of each line with work, the raw beats of every evaluated tile, and the
metadata writes of every commit with their data. A pass after a core reset is
planned the same way, so tiles already marked raw drop out of the plan.

The following is checked in every run:

- memory requests are aligned to 64 bytes, lie in the metadata, level-0 range
  or compressed surface of the case, follow the order of the interface
  document (Interface of ZEBU-DDC, section "Memory read port"), never read a
  line that the pass has written, and never exceed 32 outstanding;
- every outstanding request is dropped while ``rst_n`` is low;
- raw beats come in plan order on each port with the address and data of
  ``exp_raw.hex``, and each port runs at most 17 beats ahead of the other
  (the four beats of the output stage and the 13-cycle bound of the pipeline).
  ``exp_raw.hex`` lists the rows of the evaluated tiles only, and each case
  is checked to list exactly the tiles that its pass evaluates;
- metadata writes are 8-byte aligned and come in commit order with the data of
  the expected files, and no write of a line is presented before every beat of
  every evaluated tile of that line was taken on both raw ports;
- every valid holds with its payload until taken, and no request or write
  appears without a START;
- ``mem_rsp_ready``, ``meta_valid``, ``meta_addr`` and ``meta_data`` change
  only at a rising edge of ``clk`` or when ``rst_n`` is asserted. The inputs
  ``mem_rsp_valid``, ``mem_rsp_data`` and ``meta_ready`` change half a cycle
  later, so a path from one of them to one of these outputs fails;
- ``mem_rsp_ready`` falls only in the cycle after a return was taken, and
  never after the first return taken into an empty return buffer (the buffer
  is known to be empty after a core reset and at the end of each pass);
- ``mem_rsp_ready`` is 1 at the end of every pass;
- the valid and ready outputs of a domain are 0 in reset, already 1 ps after
  its reset is asserted and before the next clock edge;
- ``pass_out`` equals ``pass_in`` two ``clk`` cycles earlier, with new random
  data on ``pass_in`` every cycle;
- no ``STATUS`` read returns ``BUSY`` and ``DONE`` both at 1, since ``BUSY``
  is 0 once ``DONE`` is set;
- at the end of a pass ``BUSY`` falls only once every planned transfer was
  made, ``DONE`` and ``ERROR`` are right, the four counters match the plan,
  and the memory image matches ``exp_meta.hex``, ``exp_range.hex`` and
  ``exp_group.hex``, with every evaluated tile's eight rows written.

Accesses other than counter reads and ``START`` get no wait state. A counter
read may wait four ``clk`` cycles plus four ``apb_pclk`` cycles, with one more
for the edges. An access that starts while the APB reset synchronizer still
holds may wait three cycles more (two for the synchronizer and one for the
edge at which the access began). An access with no ``apb_pready`` after 40
wait states is given up and reported.

Runs
----

``+period_ns`` sets the ``clk`` period of every run. ``apb_pclk`` runs at
5 ns with a start phase that follows ``+seed``. Resets are held for 10 ns, the
minimum, unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - plusargs
     - purpose
     - review case
   * - ``+test=workload +case=workload``
     - one pass with every port ready and a line returned every cycle. Prints
       the three figures of the Performance table of the specification. Every
       run of 64 compressed tiles, not only the first, must take at most four
       cycles a tile
     - performance
   * - ``+test=rawstall +case=workload``
     - ready held low on the north port, the south port and both, starting
       after each beat of a depth tile for 1 to 8 cycles, then for 150 cycles
       on each port alone, then random readiness of one or both ports
     - R1
   * - ``+test=readphase +case=workload``
     - fixed latencies of 1 to 8 cycles, so that returns fall in every phase
       of the four-cycle read cycle, bursts of 4, 16 and 32 returns, and a
       random latency with request ready at 50%. The returns are counted by
       their phase against the beats of the first tile, and each phase must
       be hit. The bursts of 32 must hold ``mem_rsp_valid`` high for at least
       32 cycles in a row, stall the return port and make ``mem_rsp_ready``
       fall
     - R2
   * - ``+test=metastall +case=mixed``
     - ``meta_ready`` low for 200 to 400 cycles at a time, then for 1 to 3
       cycles, with both raw ports ready. In the first pass some write must
       wait through at least 200 cycles of ``meta_ready`` low
     - R3
   * - ``+test=corereset +case=mixed``
     - core reset with reads outstanding and ``START`` in the first cycle after
       it, a 37 ns reset during the commits followed by STATUS and counter
       reads, ``START`` written while ``rst_n`` is low, and an idle reset that
       keeps the APB registers. Each cut pass is run again to the full
       expected memory state, and at least one reset must fall while a valid
       or ready output is 1. Then counter reads begin in a 30 ns core reset
       and up to two ``apb_pclk`` cycles after it, and ``rst_n`` is asserted
       at 20 points of a counter read, every 1.2 ns from its setup phase to
       its completion, each after a 16-tile pass. A read held by the reset
       completes between the sixth and the eleventh ``apb_pclk`` edge after
       ``rst_n`` rises and reads 0; a read answered before the reset returns
       the count of the pass. Last, on the ``reserved`` case, ``rst_n`` is
       asserted at 133 points, every 0.25 ns from 2.95 ns before the last
       metadata write of a 32-tile pass with reserved entries to 30.05 ns
       after it, with every port ready and a return latency of 20 cycles.
       After each reset ``STATUS`` must read 0x00000006 (the pass ended with
       its ``ERROR``) or 0x00000000 (the reset cut it off), and a whole pass
       must then reach the expected memory state. The run prints how many
       points gave each value
     - R6
   * - ``+test=apbreset +case=mixed``
     - APB reset in mid-traffic (10 ns and 23 ns), with ``BUSY`` at 1 until the
       pass ends and no ``DONE``; APB reset at 18 offsets from 0.05 ns to
       35 ns after a ``START``, where a START older than four ``apb_pclk``
       periods must run; APB reset at 16 offsets into a counter snapshot, each
       followed by an access in the first cycle after it. Last, APB reset at
       27 points across the crossing of a ``START`` into the core domain,
       every 0.4 ns from 0.15 ns to 10.55 ns after the setup phase of its
       write. Either no pass ran (no memory request, the counters still
       hold the last pass's counts, and ``STATUS`` reads 0 once the core is
       idle), or the pass ran with the configuration written before the
       ``START`` and reached the expected memory state and counters, with
       ``STATUS`` at 0. The configuration is written again after each reset,
       and the run prints how many points gave each outcome
     - R5
   * - ``+test=resetmin +case=small +verilator+rand+reset+2 +verilator+seed+7``
     - both resets from a random start state and again in mid-traffic, each
       reset alone while idle and after a pass, with no memory request or
       write without a START
     - R5, R6
   * - ``+test=random +case=mixed +seed=3``
     - two passes with random readiness on every port and random latency,
       then a pass over half the tiles with returns in bursts of 8
     - all
   * - ``+test=plain +case=corners``
     - the arithmetic corners with ready ports, then with random readiness.
       Every lane of every evaluation tile meets an exact tie with an even
       and an odd last fraction bit at each leading-one position from 25 to
       39, and a round bit with only the highest sticky bit set at each
       position from 26 to 39. The depth tile's maximum and minimum sit one
       step above and below the other samples, at each of the 256 samples in
       turn. Raw tiles beside evaluated ones hold level-0 records that differ
       across a carry into each bit, so that each compare of the 2x2 merge
       decides the result
     - arithmetic
   * - ``+test=farline +case=mixed``
     - the case behind 2,048 raw metadata lines, with every base lowered by
       the lead, so that its lines commit with line index 2,048 to 2,055
     - all
   * - ``+test=apbrules +case=mixed``
     - ID, unmapped addresses, read-back masks, ``CTRL`` written with bit 0 at
       0, configuration writes and ``START`` refused while ``BUSY``, counters
       while busy, a pass of 0 tiles, the same tiles run again with no write,
       and the ``empty`` case
     - APB
   * - ``+test=queuefill +case=queue_alternate``
     - the three queue surfaces in turn, each with both raw ports stalled from
       ``START`` on and each line returned 1 to 10 cycles after its request.
       Once no request has come for 8,000 cycles, the plane lines of at least
       the smaller of 256 and the surface's compressed tiles must have been
       requested, and of at most 260: the queue's 256 slots and the four depth
       tiles that the pipeline and the output stages take before hold rises.
       The ports are then made ready and the pass must reach the expected
       memory state. Each surface holds 272 compressed tiles, more than the
       queue and the pipeline hold: 544 tiles with the even ones compressed,
       272 compressed tiles, and 4,352 tiles with one compressed tile in each
       line. Then the ``neighbours`` surface, with every port ready and
       returns 1 to 10 cycles after their request. In each of its two chains
       of 17 lines, line k ends on tile k and line k + 1 has tile k raw
       beside its evaluated neighbour, so that the range line of line k + 1
       returns while the last tile of line k is still in the pipeline. A
       chain has an odd count of lines, so each of the 16 positions meets
       both line buffers. The pass must reach the expected memory state
     - queue

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - measurement
   * - ``tile_interval_cycles``
     - cycles between the first north beat of the first and of the 64th tile
       of the first run of 64 compressed tiles, divided by 63 and rounded up
   * - ``first_beat_latency_cycles``
     - cycles from the edge that takes the select line of the first tile of
       the pass to the edge that puts its first north beat on the port, less
       three (the return buffer and the fill write)
   * - ``pass_latency_cycles``
     - cycles from the edge after which a marked value is driven on
       ``pass_in`` to the edge after which it appears on ``pass_out``

Mutants
-------

The sign-off mutant check catches 28 of the 30 drawn mutants of the top and 20
of the 22 in control logic, where the other two are equivalent. One control
mutant keeps the queue's slot count rising every cycle, so the walker stops
for long stretches. It is caught by the workload run's interval check of every
run of 64 compressed tiles. Two mutants of the top survive, and no test that
keeps to the interface can catch them:

- the capture stage's valid losing its reset (``bcast``): the queue's read
  flag and the hold are cleared at the first edge of a reset, so the capture
  valid is 0 from the second edge on, and a reset lasts at least 10 ns
  (eleven ``clk`` edges);
- one bit of the APB read data register inverted after the access has
  completed: ``apb_prdata`` is defined only while ``apb_pready`` is 1, and the
  mutant changes it only while ``apb_pready`` is 0.

A record write into the wrong line buffer's level-0 entry (the condition
``merge && merge_ptr == b`` stuck at 1) shows only when a line's range line
returns while the line before it still waits for the record of that entry's
tile. The ``neighbours`` surface of the ``queuefill`` run meets that moment
at each entry of both line buffers.

Tile testbench
--------------

``ddc_tile_tb`` tests one evaluation tile against vectors that the model's
generator writes into ``tests/cases/tile/``. It drives loads, hold and pops as
the top would, predicts every push from the advancing edges, and checks each
head of the output stage and each partial range.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - plusargs
     - checks
   * - ``+test=stream +row=0 +col=0``, ``+test=stream +row=1 +col=7``
     - one depth tile every four cycles, pops in every cycle, first push at
       the seventh advancing edge after the load
   * - ``+test=random +row=0 +col=3 +seed=1``, ``+test=random +row=1 +col=6 +seed=2``
     - random hold and pops, the output stage kept full for long stretches
   * - ``+test=reset +row=1 +col=2 +seed=3``
     - a synchronous reset in mid-stream and a load in the first cycle after it
   * - ``+test=sweep +seed=4``
     - all 16 tile positions

Checks of the layout
--------------------

Sign-off judges each level on its own. These project checks cover the rest,
run from ``make signoff`` on the final netlists and databases, and each is
seen to fail on damaged inputs.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - what it measures
     - fails on purpose
   * - scan shift (``make scan-shift-tile scan-shift-top``)
     - traces every chain from ``scan_in`` to ``scan_out`` through scan
       flops, lockup latches, buffers, inverters and the tiles' ports, then
       shifts a random pattern through all chains in a four-state simulation
       of the netlist with the kit's cell models; each ``scan_out`` must
       repeat its input after the traced number of flops, inverted where the
       count of inverting stages is odd
     - a tile netlist with one scan input tied to 0, and one with a scan
       enable tied to 0 (``make scan-shift-tile-bad``)
   * - flat timing (``make flat-timing``)
     - the top's netlist and parasitics with all 16 tiles' netlists, each
       tile with its own parasitics, at SS, TT and FF in ``func`` and
       ``shift``, one corner a session; every driver must be annotated; the
       clock arrival and skew over the top's registers, each tile's and all
       together, and the unconstrained endpoints by name
     - a missing or thinned tile SPEF, a clock off its port, a short shift
       period, a tile netlist whose clock port is cut (``make
       flat-timing-bad``)
   * - hold buffers (``make hold-buffers-tile hold-buffers-top``)
     - hold buffers of each final layout by path class, traced to their
       endpoints and launch points; at most half of release 1.0's count
       (tile 764, top 2,668)
     - a limit of one buffer, and a placed layout without hold buffers
       (``make hold-buffers-bad``)
   * - bit-slice figure (``make slice-figure-tile slice-figure-top``)
     - lane pipeline registers of the tile and pass-through registers of the
       top against their scripted sites in the final database; at least 95%
       within two rows
     - sites moved five rows, a missing instance, an empty or missing sites
       file (``make slice-figure-bad``)
   * - floorplan and scan targets (``make tile-final-check top-final-check``)
     - utilization, keep-outs, channels, pin sides, macro orientation,
       routing layers, SLVT share and the scan chains on the final layouts
     - damaged DEF copies (``checks/floorplan_bad.sh``, in CI on the placed
       levels)
   * - four-state reset (``make reset-x``)
     - no control output unknown in 200 cycles after reset
     - an APB ready register without reset (``make reset-x-bad``)

The constraints set no slew limit on clock paths, so no clock-tree slew check
is needed beyond sign-off's own slew check.
