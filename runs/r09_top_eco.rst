R09: timing ECO on the routed top
=================================

Record R08 left the routed top (run K2) with hold misses at the pass-through's
first stage, port skew over its window on the same registers, setup misses at
the reduction unit's first stage and ten pins over the slew limit. An ECO that
padded the hold misses with buffers had cost up to 150 ps of setup, because
the 8 um gap that holds the first stage has no room left. It was replaced by
threshold-voltage swaps (``flow/zebu_ddc/route_eco.tcl``), which run on the
routed layout after filler insertion and ahead of the final report.

Diagnosis
---------

The mean clock arrival, from which every port budget counts, lies at 307.9 ps
at FF and 545.3 ps at SS over the top's 12,861 registers. The 1,200
first-stage registers of the pass-through were clocked 18.4 ps after it on
average and up to 44.5 ps at FF (53.7 ps at SS): they hang on the branch
below ``clkbuf_6_3__f_clk``, whose BUFx4f and BUFx6f drivers at the eighth
level of the tree drive long wires to the west gaps. Their inputs come from
ports whose input delay counts from a register near the mean, so each of them
needs about 45 ps of data delay at FF against the late capture edge. The
repair on the global routes placed two hold buffers on most of these paths
before the gap was full.

ASAP7's R and L cells of one function and drive have the same outline and the
same pin shapes; only their threshold-voltage layers differ. Swapping a cell
between them changes its delay by about a fifth and no wire. The tree's
buffers above the late registers were all R.

The ECO
-------

The stage extracts the routed layout, times it at SS, TT and FF in one
session with the functional constraints, and swaps cells one at a time,
keeping a swap only where the sum of setup and hold TNS at all corners, with
the worst slacks weighted, falls (and where no slew gets worse):

1. data paths into registers that are at least 20 ps late and within 30 ps of
   their setup limit, to L, so that their clock can move;
2. every clock buffer whose registers all lie after the mean at every corner,
   from the largest branch down, to L;
3. cells on failing hold paths to R, the last clock buffers of the capture
   side to L and of the launch side to R, and the capture register to L;
4. cells on failing setup paths to L, the last clock buffers of the launch
   side to L and of the capture side to R;
5. the drivers of pins over the slew limit to L.

Steps 3 and 4 run three rounds each, and then two rounds each again.

Hold is aimed 7 ps past the constraints (``ECO_HOLD_MARGIN``). Sign-off times
each corner in a session of its own, and at each corner the input delays count
from the register nearest that corner's mean; the ECO's three-corner session
picks one register for all, which read ``pass_in[30]`` 6.9 ps better at FF
than sign-off did (run L). Flat timing with the 16 tiles counts the port
budgets from the mean of all 58,749 registers, which read the north
first-stage inputs about 6 ps worse (run L).

Runs
----

Run L is the swap step without a hold margin on the layout of run K2 (the
commit before 90272b2, with the step as first written); run M is the same
with the margin of 7 ps (commit 90272b2); run N adds the new routes for the
nets over the slew limit ahead of the swaps (commit fa6976c). Runs L and M
were signed off whole with ``signoff run signoff/zebu_ddc.toml -j 7``. Run
N's sign-off was cut off with its machine; its layout is rebuilt from a clean
clone in the release run, whose sign-off is record R10.

.. list-table::
   :header-rows: 1

   * - ECO step (run M, the ECO's own timing)
     - setup (ps)
     - setup TNS (ps)
     - hold (ps)
     - hold TNS (ps)
   * - routed (run K2's layout), hold with the 7 ps margin
     - -24.3
     - -194.0
     - -27.5
     - -5,022.1
   * - late registers' inputs
     - -24.3
     - -168.2
     - -27.5
     - -5,016.5
   * - late clock branches
     - -24.3
     - -213.5
     - -13.6
     - -382.7
   * - failing paths, last round
     - 0.0
     - 0.0
     - -6.9 (+0.1 without the margin)
     - -119.5

Sign-off of run L (hold without margin)::

    OPEN  slack        41 of 45 items passed
            fail hold/func/FF: -0.00693 ns (at least 0), pass_in[30] to
            u_pass.stage1[30]$_DFF_P_/D; 19 of 35405 endpoints miss
            fail hold/func/TT: -0.001793 ns, pass_in[30] to u_pass.stage1[30]$_DFF_P_/D
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 7 pins over; worst load_slew61999/A 0.3535 ns (at most 0.32)

The clocks item failed only on its pending row, with a port skew of
39.1 ps against the window of 44.4 ps. ``pass_in[30]`` met hold in the
ECO's session: there one reference register
served all three corners, while sign-off's FF session counted the input delay
from ``u_mem.u_returns.g_gated.g_entry[1].entry[488]``, clocked 6.9 ps
earlier at FF. Flat timing read hold -6.8 ps at FF on 11 first-stage inputs.

Sign-off of run M (``--record``, commit 90272b2)::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  slack        45 of 46 items passed
            fail pending/*: nothing fails under the pending row zebu_ddc:slack: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row zebu_ddc:clocks: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 8 pins over; worst load_slew61999/A 0.3535 ns (at most 0.32)
    SIGNOFF FAIL zebu_ddc (not signed off): 26 passed; failed: slack, clocks; open: electrical

The slew misses lie on ten nets of repair buffers (``net61820`` and others)
that the router had taken round the congested spine: 220 to 297 um of wire in
a bounding box of about 60 x 20 um. The swaps moved their drivers to L, which
was not enough. Routed again alone, with the rest of the layout fixed, they
took 30 to 127 um and the router left no violation (``route_slew.tcl``, run
N), and the ECO's own timing then read a slew slack of +8.4 ps at SS where
run M's had read -60.9 ps. The clocks item of run M read a clock slew of
41.7 ps at TT against 60 ps. Flat timing of run M read hold -3.4 ps at FF on 8 first-stage inputs
(``pass_in[1095]`` the worst), which meet hold by 3.1 ps or more at the top
alone: flat, the mean arrival also counts the tiles' 45,888 registers.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - K2 (R08)
     - L
     - M
   * - setup at SS
     - -11.5 ps (16 endpoints)
     - 0.0 ps
     - 0.0 ps
   * - hold at FF
     - -19.2 ps (319 endpoints)
     - -6.9 ps (19)
     - +3.1 ps
   * - hold at TT
     - -9.8 ps
     - -1.8 ps (1)
     - +12.4 ps
   * - port skew (window 44.4 ps)
     - 51.5 ps
     - 39.1 ps
     - 35.3 ps
   * - pins over the slew limit at SS
     - 10
     - 7
     - 8
   * - flat timing, hold at FF
     - -26.0 ps
     - -6.8 ps
     - -3.4 ps
   * - cells swapped (to L, to R)
     - 
     - 344 (315, 29)
     - 492 (364, 128)

Three inputs, ``pass_in[1095]``, ``[1098]`` and ``[1091]``, end at +0.1 ps in the ECO's own timing with every data cell on R, the capture
register on L and their leaf buffer on L. The last setup round took the worst
hold from +4.4 to +0.1 ps to bring setup from -11.6 to 0 ps in the ECO's
timing, since the cost weighs both alike. Flat timing
of the whole block therefore stays 3.4 ps short on these paths (listed in
``signoff/pending``). More delay there needs room in the 8 um gap, which is a
floorplan change.
