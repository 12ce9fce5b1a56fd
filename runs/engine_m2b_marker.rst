.. ===========================================================================
.. engine_m2b_marker.rst -- the engine's Metal2 notch marker of run MS5
.. ===========================================================================

Engine Metal2 notch marker of run MS5
=====================================

1 Marker
========

Sign-off DRC of run MS5 left one ``M2.b`` marker on the engine (minimum
Metal2 space or notch, 0.21 µm). It is an edge pair of two points, and the
points are 0.2099 µm apart (0.205 µm in x, 0.045 µm in y)::

   edge-pair: (997.335,473.15;997.335,473.15)|(997.54,473.195;997.54,473.195)

Both points lie on one Metal2 polygon of net ``_24911_``, which is driven
by ``_63647_`` and loads ``_63665_`` (``sg13g2_a21o_1``, pin ``A2``) and
``_63651_``. The net was read from MS5's final engine database and DEF, and
the polygon from its final GDS with KLayout. The wire is the same in the
base variant's DEF, so the shape was made by the main detailed route and
kept by the repair on the routed database, which ran no round on MS5. The
Metal2 wire near the pin is listed below in DEF coordinates (nm).

.. table:: Metal2 of ``_24911_`` at the ``A2`` pin of ``_63665_``

   ============================ ==========================================
   Shape                        Geometry
   ============================ ==========================================
   upright wire on track        x 996960, y 469980 to 473050
   wrong-way jog                y 473050, x 996960 to 997435
   upright wire off track       x 997435, y 473050 to 473340
   wrong-way step of 5 nm       y 473340, x 997435 to 997440
   ``Via1_YY`` onto ``A2``      (997440, 473320), Metal2 pad 0.20 x 0.29
   ``Via2_YX``                  (997440, 473340), Metal2 pad 0.21 x 0.29
   router patch                 997340 to 997540, 473340 to 473910
   ============================ ==========================================

The wire at x 997.435 is 5 nm west of the via column on the track at
997.44, so the two via pads stand out 5 and 10 nm east of the wire. The
first point of the marker is the inner corner of the jog (997.335,
473.15). The second is the concave corner where the 0.21 µm pad of the
``Via2_YX`` steps out from the 0.20 µm pad of the ``Via1_YY`` (997.54,
473.195). The jog's top edge faces north and the 5 nm step edge faces
south across the 0.2 µm wire, so the two corners form a notch of one net.
Neither 997.435 nor the wrong-way row at 473.05 is on a track, and the
preferred access point of ``A2`` is (997.44, 473.13). Where the router took
those coordinates from was not found.

2 Why the router counted it clean
=================================

The kit's deck measures ``Mn.b`` as ``space(0.21 um, euclidian)`` on the
drawn layer. That check is Euclidean and takes notches inside one polygon,
so two corners of one net whose edges face each other are measured corner
to corner. The platform's technology LEF gives Metal2 the items below, and
nothing else about spacing.

.. table:: Metal2 rules in the technology LEF

   ===================== =================================================
   Item                  Value
   ===================== =================================================
   ``WIDTH``             0.20
   ``SPACINGTABLE``      ``PARALLELRUNLENGTH`` 0, 1, 10 µm: 0.21, 0.24, 0.60
   ``AREA``              0.144
   ``WIREEXTENSION``     0.10
   ===================== =================================================

The LEF holds no ``MINSTEP`` and no ``LEF58`` property of any kind, and
the Metal2 layer of MS5's routed database has no minimum-step and no
corner spacing rule. The detailed router measures the spacing table between
different nets (corner to corner where the run length is zero). Two corners
of one net's own polygon are measured only under a notch or minimum-step
rule, and with none of them the spot is clean to the router. Its log of MS5
ends with ``Number of violations = 0``. The router's source was not read,
so this last point rests on the rules that the database holds.

A rule in a run-time copy of the LEF does not help here. A ``MINSTEP``
would mark every ``Via2_YX`` on a 0.20 µm Metal2 wire, whose 0.21 µm pad
makes a 5 nm step on each side. The router's corner spacing rule was not
tried, so whether it covers a concave corner of one net is not known.

3 Repair
========

A short script was tried that takes a list of markers (layer and the two
points of the edge pair), finds every signal net with a wire or via pad on
that layer through either point, destroys those wires, gives them new
guides by incremental global route and runs the detailed router. It was
not kept, because it did not converge (below).

It was run on a copy of MS5's final engine database with 2 threads. It
found ``_24911_`` alone (``FLW-0993 Routing again: _24911_``). Pin access
over the whole engine took 5 min 10 s. The router then read back every
kept wire, found violations in them that sign-off had not reported, and did
not reduce them.

.. table:: Route of ``_24911_`` again over MS5's kept wiring

   ==================== ======== ======== ======== ========== =========
   Iteration            Metal1   Metal2   Metal3   Total      Time
   ==================== ======== ======== ======== ========== =========
   0                    467      28       1        496        4 min 41 s
   1                    467      27       1        495        4 min 46 s
   ==================== ======== ======== ======== ========== =========

The run was stopped in the second iteration, so the new wire of
``_24911_`` and a check of it were not reached. The kept-wire violations
are those that the repair on the routed database already avoids by
destroying every signal wire before it routes (run MS4 had no marker after
such a route). The script is therefore not wired into the Makefile.

4 Checks
========

The kit's ``Mn.b`` statement alone was run in KLayout's Python on
Metal2 (10/0) of MS5's final engine GDS, in a 3 µm window at the marker,
as the flow's own look at the shape and not as sign-off. It gave the same
edge pair. No check was run on a rerouted database, no full detailed route
was run, and sign-off DRC was not run.

.. table:: Marker before and after

   ======================================= =============== ==============
   Item                                    MS5             Reroute copy
   ======================================= =============== ==============
   ``M2.b`` markers, sign-off DRC          1               not run
   ``M2.b`` in a 3 µm window, kit's rule   1               not reached
   router violations after its last pass   0               495
   ======================================= =============== ==============
