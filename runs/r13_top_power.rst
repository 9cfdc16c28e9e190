R13: the pass-through's repeaters, and the top's power
======================================================

Release 1.0's top draws 242.9 mW at TT, of which 58.5 mW are the top's own
cells outside the SRAMs, and 40.0 mW of these are the pass-through (record
R11). The bus's 1,200 bits switch about 0.48 times a cycle in the sustained
workload, so every buffer on it costs power at almost every edge. Its three
segments in the routed netlist of run R12-J (release 1.0's flow, with its
figures), with the sign-off power run's figures and the slack at SS in
``func``:

.. list-table::
   :header-rows: 1

   * - segment
     - buffers (per bit)
     - power (mW)
     - setup slack, worst / median (ps)
   * - ``pass_in`` to stage 1, about 130 um
     - 5,190 (4.3), about 3 of them hold buffers
     - 7.73
     - +1.8 / +82.2
   * - stage 1 to stage 2, 282 um
     - 7,379 (6.1)
     - 18.41
     - +149.2 / +283.8
   * - stage 2 to ``pass_out``, about 180 um
     - 5,495 (4.6)
     - 9.52
     - +78.1 / +151.7

Between the stages and towards ``pass_out`` the bus has a repeater in every
gap between macros, about every 55 um, mostly ``BUFx4`` to ``BUFx16f``, and
their median slack is 150 to 280 ps. These buffers come from the design
repair at placement (29,550 buffers for slew, capacitance and wire length
over the whole top) and from the timing repair after it and after the tree, which
sizes and buffers every path, met ones too. Global placement is not their
cause: without timing-driven placement (run R13-B) the tree stage had 18,461
buffers on the bus against 17,692, and the top's estimated power fell by only
1.4 mW.

The repeater plan
-----------------

``flow/zebu_ddc/pass_repeaters.tcl`` runs after the timing repair at
placement. For each bit it takes out the buffers from each stage's register
to the far load (stage 2's input, or the port buffer of ``pass_out``), puts
one repeater beside the register, whose own output is weak, and one in a gap
between macros at most every 115 um along the bit's row, and marks them and
their nets ``dont_touch``. The design repair that follows buffers what else
the registers drive (a scan input, mostly). Trials on the release's placed
layout, read with placement estimates (``set_wire_rc`` at M5) and the
sign-off activity on ports and register outputs:

.. list-table::
   :header-rows: 1

   * - repeaters
     - combinational power at placement (mW)
     - bus buffers (mW)
     - worst slack, between stages / to ``pass_out`` (ps)
   * - release 1.0 (repair's buffers)
     - 37.2
     - 31.6
     - +179.7 / +49.1
   * - ``BUFx4f``, 115 um
     - 30.9
     - 25.3
     - +318.9 / +76.7
   * - ``BUFx2``, 115 um
     - 29.1
     - 23.4
     - +121.9 / +9.4
   * - ``BUFx3``, 150 um
     - 29.5
     - 23.8
     - -4.6 / +53.4
   * - ``BUFx4f``, 170 um
     - 29.8
     - 24.2
     - -69.7 / -292.9
   * - ``BUFx6f``, 170 um
     - 31.1
     - 25.4
     - +84.1 / -80.6

Placement estimates proved optimistic for the bus. Without ``dont_touch``
(run R13-C), the timing repair after the tree put the bus back to 19,037
buffers and 29.4 mW. With ``dont_touch`` and ``BUFx2`` between the stages
(run R13-C2), the global route's estimates read 32 to 42 fF on each 115 um
hop, 342 ps of slew at ``BUFx2``'s outputs and -116.8 ps of setup between
the stages, which the repair could not mend on the kept nets. ``BUFx4f``
between the stages and ``BUFx6f`` towards the port (run R13-F1) left
+164.2 ps and +8.6 ps at the worst bit at global route.

The segment from ``pass_in`` to stage 1 was planned the same way in run
R13-H, with ``BUFx6f`` and the hop into stage 1 left free for hold repair.
Its repeaters are faster than the repair's chain at FF, so the tree stage's
hold repair put 5,514 buffers against 4,181, and the top's estimated power
at the tree stage rose from 72.8 to 76.5 mW. It was stopped, and that
segment keeps the repair's buffers.

Hold at the tree stage
----------------------

Two attempts at the top's hold buffer count were read at the tree stage and
global route on the same placement:

- One delay cell per endpoint (``HB3`` and ``HB4`` alone in the tree stage's
  hold repair, runs R13-E and R13-F2) took the tree stage from 4,179 to 2,197
  hold cells. At global route the design repair then inserted 180,155 buffers
  in 144,921 nets (R13-E) and setup fell to -966 ps (R13-F2); both were
  stopped. The delay cells are in the platform's barred list, which the
  global route's repair sets again.
- Leaf buffers that clock only stage 1 fed from their parent's input (run
  R13-G), to clock stage 1 ahead of the mean: 23 of 37 leaves qualified,
  stage 1 spread from -34.8 to +14.0 ps of the mean at SS, and the tree
  stage's hold buffers rose from 4,176 to 4,500.

Neither was kept.

Run R13
-------

Commit 34abe1b, the release tile and ``make top-final THREADS=8`` (21.5
minutes from the floorplan), then ``signoff run signoff/zebu_ddc.toml``. The
routed ECO steps left setup at +3.0 ps and hold at +0.2 ps past their 7 ps
margin in their own timing, after 293 threshold-voltage swaps; one repeater
net of 139.8 um was routed again for slew, and no hold buffer was needed
after routing. Sign-off::

    PASS  slack        45 of 45 items passed, 449 s
    PASS  power        4 of 4 items passed, 564 s
    OPEN  goals        5 of 7 items passed, 0 s
            fail power_mw: 236.72 (at most 235.6)
            fail clock_arrival_clk_func_SS_ns: 0.53801 (at most 0.45)
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 11449, recorded as 12403 (within 248)
            fail power_mw: 236.72, recorded as 242.89 (within 4.86)
    SIGNOFF FAIL zebu_ddc (not signed off): 27 passed; failed: record; open: levels, goals

The record check fails because cell area and power moved by more than 2%
from release 1.0's recorded figures. A whole ``--record`` run of the top on
the same layout then gave the same figures, ``SIGNOFF OPEN`` on the goals and
``levels`` alone, and rewrote the top's rows of ``runs/signoff.csv``.
``levels`` is open on the tile's power goal, as in run R12-J.

.. list-table::
   :header-rows: 1

   * - figure
     - R10, R12-J (release 1.0's flow)
     - R13
   * - top power at TT
     - 242.89 mW
     - 236.72 mW
   * - pass-through buffers and repeaters (final netlist)
     - 18,064
     - 12,178
   * - bus segments' power, in / between stages / out
     - 7.73 / 18.41 / 9.52 mW
     - 7.46 / 12.95 / 9.62 mW
   * - timing repair buffers (final report)
     - 51,639, 5,800 um2
     - 45,827, 4,891 um2
   * - top cell area (sign-off)
     - 12,403 um2
     - 11,449 um2
   * - setup at SS, hold at FF (sign-off)
     - 0.0 ps, +4.5 ps
     - +3.4 ps, +4.4 ps
   * - slack at SS, between stages / to ``pass_out``, worst
     - +149.2 / +78.1 ps
     - +232.1 / +66.6 ps
   * - combinational, sequential, clock network power
     - 43.0, 10.8, 4.7 mW
     - 36.9, 10.9, 4.5 mW
   * - port skew, clock slew at TT
     - 35.3 ps, 41.7 ps
     - 25.4 ps, 42.9 ps
   * - mean clock arrival at SS
     - 0.542 ns
     - 0.538 ns
   * - hold buffers (own count)
     - 5,335
     - 5,830
   * - global-route overflow
     - 2,832 tracks
     - 14,592 tracks; the detailed route ended with no violation
   * - detailed route
     - no violation
     - no violation, 1.6 minutes

Between the stages the bus now costs 12.95 mW against 18.41. Towards
``pass_out`` the two ``BUFx6f`` a bit cost as much as the repair's 4.6 mixed
buffers did: switching the wire is most of it (1.98 uW of switching against
0.78 uW internal for each ``BUFx6f``). With ``BUFx4f`` there (run R13-I,
global route only) the estimated power fell by 0.3 mW and the bus's worst
slack towards ``pass_out`` read -4.5 ps at global route, so a smaller cell
does not make up the 1.1 mW by which the power goal of 235.6 mW is missed.

The hold count rose from 5,335 to 5,830. The global route's repair added
1,635 hold buffers against release 1.0's 548, and the final netlist has 1,197
on ``raw_n_data`` and ``raw_s_data``, between the tiles' output registers and
the ports, where the release had none; why these paths lost hold was not
traced. The global route's overflow rose from 2,832 to 14,592 tracks over
the adjusted capacity (its first pass took 14 s), and the detailed router
still finished with no violation.

Clean build R13-M
-----------------

A clean clone of commit f33fb2a, with an empty HOME and an empty
``build/``, ran ``make signoff THREADS=8`` in 65.0 minutes. Both levels gave
the same figures as above (tile 9.1742 mW, setup +18.7 ps, hold +12.2 ps;
top 236.72 mW, setup +3.4 ps, hold +4.4 ps), and every own check passed but
the two hold buffer counts (``shift`` gave the same hold figures)::

    SIGNOFF OPEN ddc_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN zebu_ddc (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults
    scan shift: PASS, 2 of 2 chains pass, 2864 scan flops, longest chain 1432, 0 flops outside, 1 s
    scan shift: PASS, 32 of 32 chains pass, 58955 scan flops, longest chain 1844, 0 flops outside, 7 s
    flat timing of zebu_ddc with its ddc_tile instances, mode func, slow corner (SS), propagated clocks
    setup WNS 0.3 ps, TNS 0.0 ps
    flat timing of zebu_ddc with its ddc_tile instances, mode func, fast corner (FF), propagated clocks
    setup WNS 180.2 ps, TNS 0.0 ps
    hold WNS 4.6 ps, TNS 0.0 ps
    slice figure: 1699 of 1716 registers (99.0%) within two rows (0.54 um) of their sites
    slice figure: 2400 of 2400 registers (100.0%) within two rows (0.54 um) of their sites
    RESET X PASS
    FAIL 1528 hold buffers, over the limit of 764
    FAIL 5830 hold buffers, over the limit of 2668
