.. ===========================================================================
.. engine_grid_metal5.rst -- Metal5 core straps in the engine grid
.. ===========================================================================

Engine grid with Metal5 core straps
===================================

1 Run
=====

The engine grid was first written with Metal1 rails, horizontal Metal5
straps (2.0 µm wide, 100.8 µm pitch) and vertical TopMetal1 straps
(2.2 µm wide, 75.6 µm pitch), with the rails joined to TopMetal1 and
Metal5 joined to TopMetal1. pdngen was run on the engine's tapcell
database (``2_3_floorplan_tapcell.odb``) of the flow at ``bcea339`` with
the engine RTL of ``0ee12b7``.

2 Result
========

pdngen could not join every rail to the TopMetal1 straps and stopped.

::

   [WARNING PDN-0178] Remaining channel (4.8000, 22.4600) - (408.4800, 38.0200) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (4.8000, 71.6000) - (408.4800, 87.1600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (4.8000, 173.6600) - (1659.8400, 189.2200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

There were 25 such channels, each about 15.6 µm high and centred on a
Metal5 strap. The rails under and beside a strap got no via stack up to
TopMetal1. Narrower straps (1.0 µm) and straps centred on a rail of
their own net left 5 and 15 channels in earlier trials on a development
netlist, so neither was taken further.

3 Fix
=====

Metal5 is used in the engine only for the model table's macro grid, where
its stripes cross the table's Metal4 supply pins and join TopMetal1. The
core grid is Metal1 rails and TopMetal1 straps. The grid then built
without warnings.

============================ ================= =================
Grid                         PDN-0178 warnings Result
============================ ================= =================
Metal1, Metal5, TopMetal1    25                PDN-0179, stopped
Metal1, TopMetal1            0                 built
============================ ================= =================

4 Not checked
=============

The drop of the grid without core Metal5 straps is only estimated at
placement (run E1). Sign-off's ``grid`` and ``ir`` checks have not run.
