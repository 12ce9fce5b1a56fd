.. ===========================================================================
.. floorplan_check.rst -- the floorplan check on good and bad inputs
.. ===========================================================================

Floorplan check on bad inputs
=============================

1 Runs
======

``scripts/check_floorplan.py`` was run on the engine database after global
placement of run E1 (``3_3_place_gp.odb``, flow ``311ac13``) and on the
detailed top placement of run T1 with ``--legalized``, then on four bad
inputs made from them:

- the engine settings with ``MAX_ROUTING_LAYER = Metal4``,
- a copy of the engine database with the model table moved 20 µm north and
  turned back to R0 by an odb script,
- a copy of the top database with bank 0 of antenna 1 turned to R0 and one
  capture flop of lane 2 moved 200 µm east,
- a database path that does not exist.

2 Results
=========

Both good databases passed every item. The engine's lines were::

   PASS engine aspect: 1570.56 x 1047.06 um, 1.500
   PASS engine utilization: 46.6% placed, band 38% to 52%
   PASS engine model table flush south: 0.00 um above the core edge
   PASS engine model table pins face north: orientation MX, pins north
   PASS engine keep-out u_mt.u_sram.u_mem: 10.0 um
   PASS engine scan flops: 5745 scan flops, 0 plain flops
   PASS engine routing layers: settings Metal5, database Metal5, planned Metal5
   check_floorplan: PASS (0 failed)

Each bad input failed with exit status 1 on the items below.

================================ =====================================================================
Input                            Failing items
================================ =====================================================================
settings with Metal4             ``routing layers: settings Metal4, database Metal5, planned Metal5``
moved table                      ``model table flush south: 138.78 um above the core edge``,
                                 ``model table pins face north: orientation R0, pins south``,
                                 ``keep-out u_mt.u_sram.u_mem: 10.0 um, no blockage, 36 rows inside``
top, turned bank, stray flop     ``SRAM u_delay_buffer1.u_bank0.u_sram: orientation R0, pins down``,
                                 ``keep-out u_delay_buffer1.u_bank0.u_sram: ... no blockage``,
                                 ``lane 2 fence: 26 cells, 1 outside``
missing database                 ``engine database: ... does not exist``
================================ =====================================================================

3 Not checked
=============

The cells inside a keep-out and outside a fence are counted only with
``--legalized``, on a detailed placement. CI checks the global placement,
where the placer may leave cells over a blockage until legalization (54
cells on an earlier development run), so CI does not see them. Scan chains
are not checked, because they are not stitched yet.
