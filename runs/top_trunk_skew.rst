.. ===========================================================================
.. top_trunk_skew.rst -- top core_clk skew at global route, runs TR1 and TR2
.. ===========================================================================

==========================================
Top core_clk trunk at global route
==========================================

1 Runs
======

Flat timing of run MS5 missed the slow skew (1.052 ns against 0.8 ns)
after the tree stage had balanced the top's tap groups within 0.11 ns on
placement estimates. Commit ``33860c4`` gives each SRAM pair a channel tap
and had been judged at the tree stage only. The runs below judge it at
global route, against run MS7 (``a853157``), on MS7's placed top and MS7's
engine views. Each run made the top's clock tree and global route stages
with the flow's own command lines on 4 threads, in a build folder of its
own for TR1 and TR2. Neither tree is on main, and ``33860c4`` stays on
the branch ``trunk``.

.. table:: Runs

   ======= ================================================ ==============================
   Run     Tree                                             Stages
   ======= ================================================ ==============================
   MS7     trunk in the band, antenna taps hold their       MS7's own clock tree and
           channels (``a853157``)                           global route
   TR1     ``33860c4``: channel taps                        clock tree, global route
   TR2     TR1 with the north-south trunk over the middle   clock tree, global route
           of the SRAM column (x 522.32 µm)
   ======= ================================================ ==============================

2 Measure
=========

``scripts/clock_tree_figures.tcl`` times a placed or global-routed top in
OpenROAD with the functional SDC read in sign-off's manner and one corner
a session. It takes the sinks of ``flat_timing`` on the top (every
``core_clk`` register and SRAM clock pin) and each engine's registers as
its pin's arrival plus the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the engine's view, which are 1.778 and 2.063 ns
slow and 0.815 and 0.926 ns fast for MS7's engine. The flat skew is the
spread over both. The script now reads the routes that a global-routed
database holds instead of routing it again, and lists each trunk and tap
buffer with the arrival at its pins, the spread of the sinks below it and
the routed wire of its net by layer::

   MSPA_ODB=.../5_1_grt.odb MSPA_GLOBAL_ROUTE=1 MSPA_CORNER=slow \
     openroad -no_init -exit scripts/clock_tree_figures.tcl

3 Results
=========

The figures at global route are listed below. TR1 gives 0.335 ns of slow
skew at the tree stage and TR2 0.415 ns.

.. table:: core_clk at global route, MS7 against TR1 and TR2

   ==================================== ========= ========= =========
   Item (ns)                            MS7       TR1       TR2
   ==================================== ========= ========= =========
   top registers and SRAMs, slow        2.815 to  2.961 to  3.115 to
                                        3.347     4.319     3.839
   engine registers, slow               2.702 to  3.245 to  3.135 to
                                        3.184     3.984     3.566
   engine clock pins, slow              0.925 to  1.467 to  1.357 to
                                        1.121     1.921     1.503
   flat insertion, slow                 3.347     4.319     3.839
   flat skew, slow                      0.644     1.358     0.724
   flat skew, fast                      0.428     1.154     0.725
   balance buffers and delay cells      119       192       193
   ==================================== ========= ========= =========

TR1 is 0.714 ns worse than MS7 at the slow corner. Its channel taps did
what they were meant to do at the tree stage, but the difference at global
route lies in the trunk, not below the taps:

.. code-block:: text

   MS7  clock_center   0.188   0.388  3233   2.815   3.055   3.347     3009    0.420  Metal2 79 Metal3 200 Metal4 752 Metal5 563 TopMetal1 1415
   MS7  clock_north    0.539   0.846  1162   3.033   3.178   3.347     2637    0.379  Metal4 1129 Metal5 1508
   TR1  clock_center   0.191   0.359  3233   2.961   3.661   4.319     5352    0.720  Metal5 2029 Metal4 1129 Metal3 1064 TopMetal1 1130
   TR1  clock_north    1.094   1.625  1161   3.920   4.032   4.319     2865    0.405  Metal4 1123 Metal5 1742

Each line is the script's, with the run put in front. The columns are the
input and output arrival of the buffer, the sinks below it with their
earliest, mean and latest arrival, its net's wire in µm and capacitance in
pF, and the wire by layer. ``clock_center`` drives 2252 µm of pins along the band, and in TR1
its net took 5352 µm. The north leg left the band at the middle gap, ran
west on Metal5 to x = 14 µm, north on Metal4 past the pair of antenna 1
and back east on Metal3 and Metal4 to ``clock_north``, so the leg took
0.735 ns against 0.151 ns in MS7. Every sink of the north node came about
0.55 ns late. The global route of the top had no overflow at its end
(18.19% usage), but the crossbar spines in the band take Metal4 and
TopMetal1 there. Signal nets of TR1 used 116.5 mm of TopMetal1, 69.5 mm of
it between x = 1000 and 1250 µm. The router therefore moves the trunk
around the band, and how far depends on the rest of the netlist. MS7 kept
one leg on TopMetal1 and TR1 did not. Below the taps, the channel tap
groups spread 0.014 ns at the tree stage and up to 0.28 ns at global
route (TR1 ``clock_tap_channel2`` 3.607 to 3.888 ns, TR2 3.503 to 3.791
ns), which is more than MS7's antenna taps (at most 0.33 ns, antenna 3).

TR2 moved the trunk over the SRAM column, where the SRAMs block Metal1 to
Metal4 and no signal took TopMetal1, on the expectation that the router
would take TopMetal1 there. It did not. ``clock_center`` used Metal4 in
the gaps between the pairs and went around each pair on Metal4 at
x = 30 to 65 µm, west of the SRAMs (4582 µm, no TopMetal1)::

   TR2  clock_center   0.157   0.311  3233   3.115   3.492   3.839     4582    0.640  Metal4 2582 Metal5 2000
   TR2  clock_north    0.707   1.074  1161   3.456   3.602   3.839     3211    0.434  Metal4 1110 Metal5 2087 TopMetal1 14

TR2 came out 0.634 ns better than TR1 and 0.080 ns worse than MS7 at the
slow corner, and 0.297 ns worse than MS7 at the fast corner. It is not
kept.

4 Findings
==========

The routed trunk does not follow the tree stage's straight legs. Its RC
depends on which layers the router finds free along the band, and the
spread of one leg's delay between two routes of nearly the same netlist
(0.15 against 0.74 ns) exceeds the whole budget of the tree. Balancing at
the tree stage cannot correct that, and a balance read at global route
would hold only if the trunk's route stays the same through the flow's
later routes. A trunk that matches its estimate needs wire that the
signal nets cannot take, for instance a pre-routed trunk on TopMetal1 or
signals kept off TopMetal1 in the band. Neither was tried, because the
spines would then need the band's Metal4 alone.

5 Not checked
=============

Neither TR1 nor TR2 was routed in detail, so ``flat_timing`` and sign-off
did not run on them. How closely the global-route measure follows
``flat_timing`` on one database was not checked, because MS7's flat
timing was not available when this record was written. The measure
leaves out the tree inside each engine beyond its view and the wires of
the engine port nets. Only MS7's placement was used.
