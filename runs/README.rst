.. ===========================================================================
.. README.rst -- run table of the physical flow
.. ===========================================================================

==========================================
Cavansite-MSPA runs
==========================================

1 Run table
===========

Each run below was made from a clean snapshot of the named commit, except
S1, which ran in the checkout at that commit. CI1 ran ``make ci`` in a
snapshot with an empty build folder, on 8 threads. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV, 0.26 ns setup uncertainty, ideal clocks and
wires estimated from placement. For the top, WNS is given for the
``core_clk`` group, and the register port's max-delay group follows in
brackets. Area is the placed area of cells and macros. No run has reached
global routing yet, so overflow and DRC counts are not available (n/r).

The runs are listed in the order they were made.

===== ======== ======== ======================== ================= ========== ======== ========= ====== =========== ===========================================
Run   Level    Commit   Stage reached            WNS (ns)          TNS (ns)   Hold     Overflow  DRC    Area (µm²)  Record
===== ======== ======== ======================== ================= ========== ======== ========= ====== =========== ===========================================
S1    engine   0ee12b7  synthesis x 3            --                --         --       n/r       n/r    --          *ANTENNA_PATHS at the first synthesis*
G1    engine   bcea339  grid, PDN-0179           --                --         --       n/r       n/r    --          *Engine grid with Metal5 core straps*
E0    engine   bcea339  detailed placement       -6.72             -3124.67   -0.51    n/r       n/r    867,077
T0    top      016be2c  global placement,        --                --         --       n/r       n/r    --          *Top floorplan and placement bring-up*
                        GPL-0305
E1    engine   311ac13  detailed placement       -5.86             -1475.48   -0.53    n/r       n/r    772,732     *Setup repair at placement*
T1    top      311ac13  detailed placement       -3.57 (-14.58)    -1594.53   -4.29    n/r       n/r    8,147,405   *Setup repair at placement*
C1    both     311ac13  floorplan check          --                --         --       n/r       n/r    --          *Floorplan check on bad inputs*
E2    engine   e714a22  detailed placement       -2.03             -142.04    -0.53    n/r       n/r    --          *Setup repair at placement*
T2    top      e714a22  detailed placement       -3.30 (-13.14)    -1494.48   -4.42    n/r       n/r    --          *Setup repair at placement*
E3    engine   b574d57  detailed placement       -0.86             -84.65     -0.53    n/r       n/r    784,182     *Setup repair at placement*
T3    top      b574d57  detailed placement       -0.46 (-13.14)    -947.01    -4.42    n/r       n/r    8,221,281   *Setup repair at placement*
CI1   both     71345ec  ``make ci``, 8 steps     --                --         --       n/r       n/r    --
                        passed in 2 min 42 s
===== ======== ======== ======================== ================= ========== ======== ========= ====== =========== ===========================================

The hold figures come from ideal clocks before any hold repair, so they
only show that the SRAM inputs and the short paths still need delay cells.
The areas of E2 and T2 were not kept.

2 Placed levels
===============

The engine of run E3 is shown below, with the model table at the south edge
and its pins to the north, the west pins of the crossbar, buffer state,
epoch and configuration ports, and the beam pins on the east edge.

.. image:: engine_place.png
   :width: 600

The top of run T3 is shown below, with the four SRAM pairs in the macro
column, the crossbar band east of them, the four engines, and the lane
fences at the west edge.

.. image:: top_place.png
   :width: 450
