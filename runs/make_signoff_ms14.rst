.. ===========================================================================
.. make_signoff_ms14.rst -- clean-checkout run MS14 of both levels
.. ===========================================================================

Run MS14
========

1 Run
=====

MS14 is ``make signoff RELEASE=1 NUM_CORES=8 SIGNOFF_JOBS=6`` at
``4d56643``, started at 04:07 in a fresh clone with an empty build folder.
It is the first clean-checkout run with the engine clock trim of
``c81308b`` and the SDC of ``f348225``, so the top is placed, given its
tree and routed with the port references that sign-off takes.

Run AN1 (*Antenna ratios at the engine pins*) ran beside it at 4 threads
and the lowest priority, and the strict antenna deck ran on MS13's GDS
from 04:12 to 05:14 on one thread.

2 Engine
========

The engine's flow repeats MS11's exactly. Its final netlist, DEF, LEF
and slow Liberty have the same checksums as MS11's, its repair kept its
routed input, and every figure of its sign-off equals MS11's::

   [INFO FLW-0985] eco_input is kept: 0 0 -0.0 antenna, slew and capacitance violations and worst negative slack in ns.
   PASS  rtl          6 of 6 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 7396 s
   SIGNOFF PASS mspa_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its release run on the same databases ended ``SIGNOFF PASS mspa_engine:
29 passed``. The engine's ``rtl`` check proved every register on its first
reading in this run, beside the top's flow.

3 Top: repair on the routed database
====================================

The top's routed input reads worse than MS11's before repair, since
placement, tree and routing all change with the new SDC:

.. table:: Top before repair and after each round of MS14 (repair's extraction)

   ========================== =========== =========== ========= ========= ========= =========
   Figure                     MS11 before MS14 before round 1   round 2   round 3   round 4
   ========================== =========== =========== ========= ========= ========= =========
   worst setup slack          -2.686 ns   -2.380 ns   -0.412 ns -0.204 ns -0.235 ns -0.190 ns
   worst hold slack           -0.126 ns   -0.443 ns   -0.126 ns -0.163 ns -0.060 ns +0.050 ns
   total negative setup slack -26.4 ns    -59.0 ns    -1.5 ns   -2.3 ns   -1.6 ns   -1.3 ns
   slew violations            199         242         48        0         0         0
   capacitance violations     85          82          13        0         0         0
   nets over an antenna rule  0           0           1         0         0         0
   ========================== =========== =========== ========= ========= ========= =========

The engine clock trim found the top's sinks later than on MS11's routed
top (3.763 ns against 3.372 ns at the slow corner) and used five buffers
where MS12 and MS13 used eight::

   [INFO FLW-0966] Top: 3241 core_clk sinks at 3.763 ns (slow, extracted), 454 registers of other clocks left out; engine view insertion 2.055 ns.
   [INFO FLW-0967] Engine 2: insert sg13g2_buf_16, resize sg13g2_buf_2; registers from 3.634 to 3.764 ns against 3.763 ns.
   [INFO FLW-0967] Engine 3: insert sg13g2_buf_16, insert sg13g2_buf_16; registers from 3.580 to 3.763 ns against 3.763 ns.
   [INFO FLW-0968] 5 buffers between the engine taps and the engine clock pins.

Engine 2's tap became an ``sg13g2_buf_2`` that drives the
``sg13g2_buf_16`` ahead of the pin.

The first round ended with one net over the antenna rule after five
repair passes::

   [INFO FLW-0987] Round 1: 1 nets break an antenna rule after 5 repair passes.

``check_antennas`` on ``eco_round1.odb`` names it::

   Net: spine_8547_4_net
     Pin:   spine_8547_3/A (sg13g2_buf_4)
       Layer: Metal2
         Cumulative area ratio:  254.74
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net is one 400 µm stretch of a repeater spine in the crossbar band
(``top_spines.tcl``), from ``spine_8547_4`` at y = 3500.3 µm to the next
repeater at y = 3099.6 µm, and the router laid most of it on Metal2. Each
repair pass put one more ``sg13g2_antennanp`` beside the repeater's input
(seven in all, from y = 3084.5 to 3110.9 µm), and the checker still gives
the Metal2 layer no diode credit. The net's wires in ``eco_round1.odb``
show why. The stretch runs as one Metal2 wire at x = 1135.2 µm from
y = 3113.5 to 3501.1 µm, and it drops to Metal1 at y = 3101.7 µm, where
the repeater's input lies. The diodes sit in a column at x = 1132.8 to
1133.3 µm, joined to one another on Metal2 and to the long wire only by a
Metal3 jumper at y = 3113.5 µm. Until Metal3 is made, the gate therefore
sees 388 µm of Metal2 and no diode, whatever number of diodes the repair
adds. The spine's spacing was derived for Metal4 (``top_spines.tcl``), and
the router took Metal2 for this stretch.

The second round ended with no net over the rule after four passes::

   [INFO FLW-0987] Round 2: 0 nets break an antenna rule after 4 repair passes.

Its repair on placement estimates, ahead of the round's routing, had
reached +0.028 ns of setup, and the extraction after routing read
-0.204 ns, so a third round followed. Its setup repair went from
-0.204 ns to +0.115 ns on placement estimates (29 endpoints, the packer
and register port data registers), and its hold repair then found five
endpoints.

The third round ended with no net over the antenna rule after three
passes, and its extraction read -0.235 ns of setup and -0.060 ns of hold,
so the fourth and last round followed. In rounds 2 and 3 the repair's own
estimate before routing passed setup (+0.028 and +0.115 ns), and the
extraction after routing read 0.23 to 0.35 ns less. The paths of the
rounds' extractions were not read.

The fourth and last round ended at 11:37 and was kept::

   [INFO FLW-0987] Round 4: 0 nets break an antenna rule after 2 repair passes.
   [INFO FLW-0985] eco_round4 is kept: 0 0 0.19048496652510952 antenna, slew and capacitance violations and worst negative slack in ns.

4 State of the run
==================

The repair handed on a top with -0.190 ns of setup on its own extraction,
so the top's sign-off can be expected to fail ``slack``. The GDS, the
views, the top's sign-off, the own checks, the hand-off and the release
run were still to come when the session ended, 7 h 30 min into the run.
MS14 therefore gives no verdict for the top, and the clean-checkout run
that the closure needs is still to be made. The engine's verdict stands.

The run took longer than MS11 (6 h 55 min in all). The engine's flow
ended after 1 h 35 min against about 1 h 15 min, and the top's repair
ran four rounds from 07:20 to 11:37 where MS11's kept its second.
