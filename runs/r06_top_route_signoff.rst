R06: top route, GDS and the first whole sign-off of the top
===========================================================

The placement and global route of record R05, run I (commit e2f6964), went
through detailed routing, filler cells and GDS with ``make top-route
top-final`` at 12 threads (commit 348fa4f), and then through
``signoff run signoff/zebu_ddc.toml --record``, whole, at 12 cores. The
tile's views and GDS are those of record R02.

Detailed route
--------------

The router stopped after eight rounds with 2,945 violations, because the
count no longer fell (3,316 to 3,402 over its last 16 passes), and two nets
were left open. The first attempt, on run H's placement with 14,067 hold
buffers, stopped at 5,599. The violations lie in the middle of the spine, at
x = 250 to 330 um, where the SRAM block leaves only M5 to M7 and the global
route overflowed most (M6 carries 20,892 of the 39,881 tracks of overflow).
The flow's final report refuses to extract a layout with shorts, so the
database is now kept and the GDS merged from the final DEF, and sign-off
judges the layout as it stands. It took 20 minutes to route and under a
minute to write the GDS.

Sign-off
--------

The run took 40 minutes, most of it in the timing audit and DRC. Its verdict
was ``SIGNOFF FAIL``, with 18 checks passed. Lines of its report::

    FAIL  structure    5 of 7 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  parasitics   0 of 3 items passed
            fail SS: 2 of 84436 loaded nets have no or partial parasitics
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 45 pins over; worst rebuffer67981/A 0.6957 ns (at most 0.32)
    FAIL  slack        35 of 48 items passed
            fail setup/func/SS: -0.22699 ns, mem_rsp_data[302] to u_queue.g_fill[1].entry[302]$_DFF_P_/D;
                 917 of 32959 endpoints miss, by 37.8 ns in all
            fail hold/func/FF: -0.009133 ns, u_reduce.g_buffer[1].g_entry[13].entry[7]$_DFF_P_/QN
                 to u_reduce.g_buffer[1].g_entry[11].entry[31]$_DFF_P_/SI; 4 of 32923 endpoints miss
            fail hold/shift/SS: -0.30681 ns, apb_presetn to u_ctrl.u_sync_snap.q$_DFF_P_/D
            fail output_hold/shift/SS: -0.25007 ns, u_apb.cfg_comp_base[25]$_DFFE_PP_/QN to scan_out[21]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.9739 % (at most 2), 34.8 mV at u_tile_n6 (491.664, 148.5)
    FAIL  lvs          5 of 7 items passed
            fail shorts: 557 shorts
            fail opens: 2 of 84739 nets open
    FAIL  routing      2 of 42 items passed
    FAIL  drc          3 of 12 items passed
            fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm'
            fail rule/V6.S.1-2-3: 17 of 'Min. spacing between V6 : 45nm'
    FAIL  exceptions   2 of 3 items passed
            fail reasons: 3 of 14 exceptions have no reason: set_max_delay at
                 constraints/zebu_ddc.sdc:112, set_false_path at constraints/zebu_ddc.sdc:113, ...
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.044551 ns (at most 0.044444),
                 u_queue.g_fill[0].entry[4]$_DFF_P_/CLK at 0.6367, mean 0.5921
            fail slew/func/TT: 70.427 ps (at most 60), u_reduce.g_buffer[0].meta_line[29]$_DFF_P_/CLK
    PASS  lock, size, placement, design, bench, grid, macros, coverage, equiv,
          gatesim, corners, power, rtl, mutants, constrained, sdc, levels, goals
    figures: synth_cells=25951 cell_area_um2=11642 die_area_um2=1.1028e+05
             power_mw=251.52 setup_slack_ns=-0.22699 wire_length_um=2.6164e+06

Each tile counts with the 9.2 mW of its own run. Equivalence of the final
netlist with the synthesized one, and the gate-level bench, pass.

What followed from the report
-----------------------------

Configuration and constraints, checked again with ``--only``:

- ``exceptions``: the constraints were edited while the run went on, and
  the check, which ran last, matched the exceptions that timing had read to
  the line numbers of the edited file, where lines 112, 113 and 129 hold no
  exception. Every exception of the file has its reason right above it; the
  early sign-off run in CI reads the file as committed.

- ``structure``: the constant low address bits of the memory and raw ports
  and the unread low bits of ``apb_paddr`` are what the interface specifies;
  they are now listed with their reasons, and ``--only structure`` passes.
- ``crossings``: the configuration now lists the handshake synchronizers,
  both resets with their synchronizers, the configuration, counter snapshot
  and error flag as data qualified by those synchronizers (all verified), and
  the chain ends at ``scan_out`` and the resets' paths through their
  synchronizers' clear as taken on their reasons. ``--only crossings``
  passes.
- ``slack`` in ``shift``: the failing paths were functional crossings
  between the clocks, reset paths and the scan outputs timed against the
  core clock. In shift the tester holds the resets, no chain runs from the
  APB domain into the core domain, and every chain ends in the APB domain, so
  the constraints now bound those paths by a period in ``shift``, drop their
  hold checks, and time ``scan_out`` against the APB clock (a first version
  with false paths failed the early run's check that every crossing keeps a
  bound). Flat timing of the same layout with these
  constraints leaves only the scan hold misses in ``shift``:

  .. list-table::
     :header-rows: 1

     * - flat run
       - setup WNS (ps)
       - setup TNS (ps)
       - hold WNS (ps)
     * - func, SS
       - -217.2
       - -34,852
       - -12.2
     * - func, FF
       - +55.9
       - 0
       - -9.1
     * - shift, SS
       - +3,500
       - 0
       - -12.2
     * - shift, FF
       - +4,124
       - 0
       - -9.1

  These runs read sign-off's parasitics of the top (the flow's own
  extraction refused the layout) and report the two open nets as
  unannotated, which fails the check as it should.

Layout, left open:

- The port paths (``raw_*_ready`` to the tiles' ``out_pop``,
  ``mem_rsp_valid`` to the clock-gate enables of the reduction unit's line
  buffer and of the fill buffer, ``mem_rsp_data`` to the fill buffer) miss
  setup at SS by up to 227 ps. They count from the mean arrival of the top's
  registers, cross 300 um or more of the crowded spine, and end at registers
  or tile pins that are early by up to the tiles' insertion delay. Registering
  the read return at the west strip before it fans out, and moving the
  ready-to-``out_pop`` gate next to each tile, would each take a pipeline
  change in the RTL; with the RTL frozen, that needs this record as its
  reason.
- The router's violations and the two open nets, which also cause the 557
  traced shorts, the two unextracted nets, the 45 slew misses near them, and
  the DRC spacing markers, all in the middle of the spine. The cure is room:
  fewer repair and hold buffers there, or a wider SRAM block channel.
- Static IR drop of 4.97% on both rails against the top's 2.0%. Sign-off's
  voltage table shows 33 to 35 mV at every tile and at most 20 mV in the
  spine and the SRAM block, so the drop is where the tiles draw their
  9.2 mW each. The tile's own run fed its M5 supply pins along their whole
  length and read 0.26%; at the top the tile is fed only where the top's M6
  pairs, 21.6 um apart, cross those pins. A denser M6 pitch over the tiles
  costs the M6 tracks that the pass-through bus needs, so the tile's grid and
  the top's straps need a joint plan.
- Four scan inputs miss hold by up to 9 ps at FF in both modes, which an ECO
  can mend once the route is clean.
- The tree: one port register of the fill buffer lies 44.6 ps from the mean
  arrival against 44.4 ps, and five clock pins of the reduction unit's line
  buffer see 70 ps of slew at TT against 60 ps; the tree builder needs a
  slew aim under the limit (``-max_slew``) and port registers on one level
  of the tree.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top
     - 32 of 32 chains pass, 1,801 to 1,804 flops and two latches each
   * - scan shift, tile
     - 2 of 2 chains pass, 1,432 flops each
   * - bit-slice figure, top
     - 2,400 of 2,400 pass-through registers at their sites
   * - bit-slice figure, tile
     - 1,702 of 1,716 lane registers (99.2%) within two rows
   * - floorplan and scan targets, routed top
     - pass; flat utilization 54.0%, SLVT 0%, 32 chains
   * - flat timing
     - fails, as in the table above

A trial of the grid
-------------------

A build with the M6 pairs at 10.8 um instead of 21.6 um, to feed the tiles
twice as often, was run in a separate checkout at 6 threads. It placed at
0.0 ps and its global route overflowed by 32,319 tracks (39,881 in run I),
but its repair on the global routes added 10,751 hold buffers (2,614 in run
I), and its detailed route had 30,865 violations after its third round, where
run I had 21,774. It was stopped there to free the machine for the sign-off
runs, so its IR drop was not measured, and the grid was not changed.

make signoff
------------

``make signoff THREADS=8`` then ran in a clean clone of commit d8088c7 and
took 95 minutes. It built the same layouts: the tile's whole run gave
``SIGNOFF PASS`` (27 checks), and the top's router left the same 2,945
violations and gave the same figures (setup -227 ps, cell area 11,642 um2,
251.5 mW). The top's run ended ``SIGNOFF FAIL`` with 21 checks passed, the
eight that ``signoff/pending`` lists open (routing, ir, drc, lvs,
parasitics, slack, clocks, electrical), and ``record`` failed, since the
recorded figures predate the shift constraints::

    FAIL  record       14 of 18 items passed
            fail exceptions: 20, recorded as 14 (within 0.02)
            fail hold_slack_ns: -0.009133, recorded as -0.42373 (within 0.0178)
    OPEN  slack        40 of 45 items passed
            fail hold/shift/FF: -0.009133 ns, ... 4 of 32983 endpoints miss
    SIGNOFF FAIL zebu_ddc (not signed off): 21 passed; failed: record; open: routing,
          ir, drc, lvs, parasitics, slack, clocks, electrical

With the shift constraints the only misses in ``shift`` are the four scan
hold paths. The own checks: scan shift passed on both levels, the bit-slice
figure on both, the floorplan, SLVT and scan targets on both final layouts,
and the four-state reset; flat timing failed at once on the missing top SPEF,
which the flow's extraction does not write for a layout with shorts.

Not run: an ECO on the routed top.
