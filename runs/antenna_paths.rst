.. ===========================================================================
.. antenna_paths.rst -- engine size against ANTENNA_PATHS
.. ===========================================================================

ANTENNA_PATHS at the first synthesis
====================================

1 Run
=====

The engine was synthesized at commit ``0ee12b7`` three times by
``make antenna-paths``, each time from a private copy of ``mspa_pkg.sv``
with ``ANTENNA_PATHS`` set to 1, 2 and 4. The committed package was left
at 2. Synthesis used the flow's own settings (slang, ``ABC_AREA = 1``,
slow corner). Cells are counted from the Yosys area report without the
``sg13g2_buf_*`` cells that ABC inserts and the floorplan removes again
(``REMOVE_ABC_BUFFERS = 1``). The model table is not counted as a cell.

2 Results
=========

The counts are listed below with the rate that each value gives at
117.5 MHz.

============== ======== =========== ======= ================= ===========
ANTENNA_PATHS  Cells    ABC buffers Flops   Cell area (µm²)   Beam rate
============== ======== =========== ======= ================= ===========
1              35,481   9,108       6,196   572,460           29.4 MS/s
2              43,222   45,656      6,293   657,758           58.75 MS/s
4              56,438   59,063      6,487   798,520           117.5 MS/s
============== ======== =========== ======= ================= ===========

Only 2 and 4 reach the 50 MS/s of the antennas, and 2 is the nearer to the
planned 18,000 cells, so ``ANTENNA_PATHS`` stays at 2. Later engine commits
brought the count at 2 down to 36,164 cells (run E3, ``b574d57``). It is still 2.4 times
the planned size, which is why the engine outline and the top die were
recomputed from this synthesis (*Cavansite-MSPA physical design*,
section 2).

3 Where the cells are
=====================

A hierarchical synthesis of the same commit at ``ANTENNA_PATHS = 2``
(``SYNTH_HIERARCHICAL = 1``, build only) splits the engine as follows.
Its total (44,538 cells with 1,991 buffers) differs a little from the flat
run because ABC sees smaller pieces.

============================= ======= ======= ===========
Unit                          Cells   Flops   Area (µm²)
============================= ======= ======= ===========
engine top-level logic        8,811   1,803   147,863
``mspa_buffer_reader``        6,405   1,350   115,085
``mspa_phase_estimator``      5,308   171     58,661
``mspa_fringe_rotator`` x 2   6,670   76      67,374
``mspa_fd_filter`` x 2        4,616   36      45,671
``mspa_poly_eval`` x 4        6,612   1,232   124,604
``mspa_segment_ctrl``         2,461   928     58,468
``mspa_combiner``             1,130   123     14,767
``mspa_engine_regs``          1,106   132     15,233
``mspa_beam_fifo``            922     296     20,081
``mspa_model_table``          400     147     9,865
============================= ======= ======= ===========

Flops dominate: 6,300 of them take about 310,000 µm² before scan, against
about 1,300 in the plan's estimate. The flop count hardly changes with
``ANTENNA_PATHS``, so the size is set by the per-antenna state (origins,
segment registers, polynomial state and window registers), not by the
datapaths.

4 Not checked
=============

The beam rates are the ones the specification gives for each value. They
were not measured here.
