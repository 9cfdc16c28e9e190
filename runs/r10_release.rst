R10: hold buffers on the routed top, and release 1.0
=====================================================

Run N of record R09 (commit fa6976c) was built again from a clean clone of
commit b404758 with ``make signoff THREADS=8`` (run R10-N, 65 minutes). Both
levels gave ``SIGNOFF PASS``, and every own check passed but flat timing::

    SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zebu_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan shift: PASS, 32 of 32 chains pass, 58955 scan flops, longest chain 1844, 0 flops outside, 5 s
    flat timing of zebu_ddc with its ddc_tile instances, mode func, fast corner (FF), propagated clocks
    hold WNS -4.6 ps, TNS -24.7 ps
    FAIL hold: WNS -4.6 ps

Cause
-----

The worst flat path runs from ``pass_in[1095]`` through two repair buffers and
two hold buffers to ``u_pass.stage1[1095]``. Its input delay counts from the
reference register at 277.7 ps of clock delay at FF, and the capturing
register is clocked at 341.5 ps. With 8 ps of uncertainty and 6.5 ps of hold
time the path needs 78.3 ps of data delay, and it had 73.7 ps. The swaps of record R09 had left every data cell of these
paths on R and their capture side on L. In the ECO's own timing, 109
endpoints stayed short of the 7 ps hold margin (worst -7.5 ps against it), 104
of them pass-through inputs and five scan inputs of top registers, each with
60 ps or more of setup slack at SS. Their capturing registers stand in the
full 8 um gaps, but the first cell after each port stands in the west strip
(``rebuffer6431`` at x = 13.2 um for bit 1095), where there is room.

Fix
---

A third ECO step, ``flow/zebu_ddc/route_hold.tcl`` (commit 63286ad), runs
after the swaps. For every endpoint short of the margin with at least 40 ps of
setup slack, it inserts one ``BUFx2_ASAP7_75t_R`` ahead of the first cell input
after the path's startpoint. The fillers are taken out, every other cell is
locked while the legalizer places the new buffers, and the fillers fill the
gaps again. The split nets are routed again alone, as in the slew step. On
this layout it inserted 109 buffers, routed 218 nets with no router violation,
and moved one buffer 8.3 um from its load::

    hold buffers: before     setup    -0.5 ps (tns     -0.5)  hold    -7.5 ps (tns   -173.7), hold with the margin
    hold buffers: 109 inserted, 218 nets routed again, 0 router violations
    hold buffers: after      setup    -0.5 ps (tns     -0.5)  hold     0.0 ps (tns      0.0), hold with the margin

The ECO's setup figure of -0.5 ps comes from its one session for three
corners and was the same before the step; sign-off reads setup at SS as met.

Results
-------

Run R10-P is the top of commit 63286ad, built in the working tree at 8
threads and signed off whole with ``signoff run signoff/zebu_ddc.toml
--record -j 6``.

.. list-table::
   :header-rows: 1

   * - figure
     - R10-N (commit b404758)
     - R10-P (commit 63286ad)
   * - top sign-off
     - SIGNOFF PASS, 30 checks
     - 28 checks pass, ``levels`` fails (see below)
   * - setup at SS, ``func``
     - 0.0 ps
     - 0.0 ps
   * - hold at FF, TT, SS, ``func``
     - +3.1, +12.4, +17.1 ps
     - +4.5, +12.8, +17.1 ps
   * - port skew, clock slew at TT
     - 35.3 ps, 41.7 ps
     - 35.3 ps, 41.7 ps
   * - mean clock arrival at SS, TT, FF
     - 542, 396, 311 ps
     - 542, 396, 311 ps
   * - flat timing, setup at SS
     - 0.0 ps
     - 0.0 ps
   * - flat timing, hold at FF
     - -4.6 ps (TNS -24.7 ps)
     - +2.9 ps
   * - flat timing, ``shift``, hold at FF
     - 
     - +2.9 ps
   * - top cells and taps (um2)
     - 12,395.0
     - 12,402.9 (109 buffers more)
   * - static IR drop
     - 1.95%
     - 1.95%

Flat timing of R10-P passes in both modes at both corners (``make
flat-timing``). Its sign-off failed only on ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ddc_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL zebu_ddc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The tile of that working tree was copied from the build of R10-N, without the
tile's own sign-off folder, so the check had no tile run to read. Its record
of the figures counted no tile power (96.1 mW for 242.8 mW) and was not
kept. Both levels were therefore signed off again from a clean clone in the
release build below.

Release 1.0
-----------

Release 1.0 is commit df6a8e6. A clean clone of it, with an empty HOME and
``build/`` an empty folder, ran ``make signoff THREADS=8`` in 70.5 minutes and
exited 0, then ``make handoff THREADS=4`` (exit 0, 19 views, each read back)
and ``signoff run signoff/NAME.toml --release`` on each level. Later commits
change documents, records and comments only. From ``make signoff``::

    SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zebu_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan shift: PASS, 2 of 2 chains pass, 2864 scan flops, longest chain 1432, 0 flops outside, 1 s
    scan shift: PASS, 32 of 32 chains pass, 58955 scan flops, longest chain 1844, 0 flops outside, 5 s
    flat timing of zebu_ddc with its ddc_tile instances, mode func, fast corner (FF), propagated clocks
    hold WNS 2.9 ps, TNS 0.0 ps
    flat timing of zebu_ddc with its ddc_tile instances, mode shift, fast corner (FF), propagated clocks
    hold WNS 2.9 ps, TNS 0.0 ps
    slice figure: 1699 of 1716 registers (99.0%) within two rows (0.54 um) of their sites, farthest 0.75 um, 0 missing
    slice figure: 2400 of 2400 registers (100.0%) within two rows (0.54 um) of their sites, farthest 0.00 um, 0 missing
    RESET X PASS
    PASS utilization 53.1% of 111568.7 um2 core (top cells and taps 12897.8 um2, SRAMs 11235.8 um2, 16 tiles x 2192.6 um2; target 52%)
    PASS slvt_share 0.0% (0 of 80647 cells)

From the release runs (the checks' lines are in ``runs/signoff_ddc_tile.txt``
and ``runs/signoff_zebu_ddc.txt``)::

    SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zebu_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal those of run R10-P, and the tile's those of R10-N:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ddc_tile``
     - ``zebu_ddc``
   * - setup at SS
     - +18.7 ps
     - 0.0 ps
   * - hold at FF, TT, SS
     - +12.2, +22.2, +34.4 ps
     - +4.5, +12.8, +17.1 ps
   * - port skew, clock slew at TT
     - 8.7 ps, 31.6 ps
     - 35.3 ps, 41.7 ps
   * - mean clock arrival at SS
     - 202 ps
     - 542 ps
   * - static IR drop
     - 0.22%
     - 1.95%
   * - power at TT
     - 9.2 mW
     - 242.9 mW, the 16 tiles included
   * - placed cells, cell area
     - 13,847, 2,170.7 um2
     - 80,647, 12,402.9 um2
   * - wire length, router violations, DRC
     - 82,004 um, 0, 0
     - 2,377,315 um, 0, 0

The release runs compare their figures with ``runs/signoff.csv`` as it stood
in the release commit, written by the ``--record`` run of R09 run M, and every
figure lay within 2% of it. ``signoff`` refuses ``--record`` together with
``--release``, so two further whole runs with ``--record`` on the same clone
(``SIGNOFF PASS`` at both levels) then rewrote ``runs/signoff.csv`` with the
release layout's figures, the tile's included.

What stays open: the global route's overflow against its adjusted capacity
(2,832 tracks, record R08), which sign-off does not judge, and every figure
that rests on the SRAM's typical-only abstract model.
