R01: tile size and lane count
=============================

The evaluation tile was synthesized at ``LANES = 4``, the planned value, at the
slow corner with LVT and RVT cells and a clock of 888.89 ps (commit ec81734).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (um2)
     - worst slack (ps)
     - SLVT
   * - 4
     - 11,574
     - 2,864
     - 1,648.9
     - +18 (layout estimate)
     - 0%

The tile has about half of the planned 22,000 cells. Three lanes would need
six cycles per depth tile and fewer cells, so it would move further from the
estimate, and it was not built. ``LANES = 4`` stays, and the tile and top
outlines are derived from the measured area instead of the plan's estimate.

The worst path is the three-operand sum of stage 6 (3:2 compressor and a
44-bit carry-propagate adder); round and pack in stage 9 and the partial range
follow within a few picoseconds. Two pieces of work were moved one stage
earlier to get there: the sticky bit is computed beside the leading-zero count,
and the round-up decision is made in the normalize stage.
