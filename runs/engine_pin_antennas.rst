.. ===========================================================================
.. engine_pin_antennas.rst -- antenna ratios at the engine pins
.. ===========================================================================

Antenna ratios at the engine pins
=================================

1 Finding
=========

Sign-off's ``antenna`` check passes the top, but it cannot judge a net
into an engine, since the engine's abstract carries no antenna values. A
copy of the kit's antenna deck that does not count a diode which only a
higher metal joins (``signoff help closing``, IHP) was therefore run on
the top's GDS. Ratios up to 220 against the rule's 200 may stand under the
same note. The deck ran on one thread in about an hour on each GDS.

.. table:: Gate groups over the rule (Ant.b, 200) in the strict deck

   ================================= ================ ====== ======
   Gate (engine, input pin)          First layer over MS12   MS13
   ================================= ================ ====== ======
   engine 1, ``buf_word_count[59]``  Metal4           625.33 624.97
   engine 2, ``buf_word_count[35]``  Metal4           394.45 384.58
   engine 3, ``epoch_count[1]``      Metal3           --     361.73
   engine 2, ``buf_word_count[91]``  Metal4           --     237.20
   engine 2, ``buf_word_count[65]``  Metal4           237.95 228.29
   engine 2, ``buf_word_count[102]`` Metal4           350.22 221.32
   top, south-west corner            Metal3           217.93 217.93
   top, south-west corner            Metal4           200.56 200.56
   ================================= ================ ====== ======

MS12 and MS13 share MS11's routed top, and each repair round routes all
signal nets again, so the two GDS differ in the nets that cross the
engines' west edges. The MS12 column is matched to the pins by the
markers' positions.

2 Cause
=======

Each engine marker was mapped back into the engine's own routed database
(engine origin at x = 1194.72 µm, y = 11.34, 1137.78, 2264.22 and
3390.66 µm for engines 3 to 0). Every one of them is the input of a hold
delay cell (``sg13g2_dlygate4sd3_1``) that the engine's hold repair put
within about 30 µm of an input pin on the west edge. Inside the engine
the net is a short Metal3 stub from the pin to that cell, so its ratio is
set by the top's wire.

The top nets are the packer word counts and the epoch counts, which run
up and down the west strip to two engines each. ``u_packer2.word_count[7]``
(engines 2 and 3) carries 29.4 mm of wire, most of it on Metal2 to
Metal4. The top puts an ``sg13g2_antennanp`` beside each engine input
(``block_antennas.tcl``), but legalization leaves it 13 to 40 µm from the
pin, and on these nets the router reaches it through a higher metal than
the one that first joins the long wire to the pin. The top's own
``repair_antennas`` and sign-off's ``antenna`` check see no gate behind
the engine pin, so neither counts the ratio.

3 Check with the engine's gate areas
====================================

To see whether the top's own checker finds these nets once it knows the
gates, each engine input pin of MS13's routed top was given the sum of
the gate areas that its net reaches inside the engine (read from the
engine's routed database and the cell LEF), and ``check_antennas`` ran on
the database in memory::

   [INFO ANT-0002] Found 5 net violations.
   [INFO ANT-0001] Found 5 pin violations.

.. table:: Nets over the rule in check_antennas with the engine's gate areas (MS13)

   ================================= ============ ================
   Engine pin                        Layer        Cumulative ratio
   ================================= ============ ================
   ``u_engine0/epoch_count[29]``     Metal4       1723.40
   ``u_engine1/buf_word_count[59]``  Metal4       590.94
   ``u_engine3/epoch_count[1]``      Metal3       333.43
   ``u_engine2/buf_word_count[35]``  Metal4       308.68
   ``u_engine3/epoch_count[67]``     Metal3       216.58
   ================================= ============ ================

Three of the five are among the strict deck's six engine groups, with
ratios within 30% of the deck's. The checker also flags
``u_engine0/epoch_count[29]``, which the deck passes, and passes
``buf_word_count[65]``, ``[91]`` and ``[102]`` of engine 2 (221 to 237 in
the deck). Why the two differ on these nets was not traced. The checker
finds no other net of the top over the rule, and none of the top's own
two groups, which the deck holds under 220.

4 Fix on the branch ``engine_antenna``
======================================

On the branch ``engine_antenna`` (``b2838e8``), the engine's view step
(``block_views.tcl``) rewrites the abstract after ``write_abstract_lef``
(``block_antenna_lef.tcl``). Each signal and clock pin gets the sum of the
gate areas (``ANTENNAGATEAREA``) and of the diffusion areas
(``ANTENNADIFFAREA``) that its net reaches inside the engine, on the pin's
own layer, from the cell and macro LEFs that the flow reads::

   [INFO FLW-0973] Abstract antenna values: 382 pins with gate area, 65 with diffusion area.

The top then reads the engine's gates in its global-route repair, its
detailed-route repair and the repair rounds on the routed database, and
sign-off's ``antenna`` check judges the nets into the engines as well. The
metal of the engine's own stubs is not written (``ANTENNAPARTIALMETALAREA``).

5 Run AN1
=========

AN1 ran the branch at ``0079e09`` (the same scripts as ``b2838e8``) in a
clone with a copy of MS11's engine build, whose databases and views are
bit for bit those of MS14's engine (``6_final.v``, ``6_final.def``, the LEF
and the slow Liberty compared by checksum). Only the engine's views were
written again. The top's flow then ran from synthesis to detailed route
at 4 threads, at the lowest priority beside run MS14, and its repair on
the routed database was still running when this record was written.

The antenna repair after the top's detailed route found 81 nets over the
rule in its first pass, against 86 in MS14, whose routing differs from
the global route on, and it ended clean::

   [INFO GRT-0012] Found 81 antenna violations.
   [INFO GRT-0015] Inserted 109 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.

``check_antennas`` on each routed top (``5_route.odb``), with the engine's
gate areas known, compares the branch with run MS14, which is the same
flow without the values:

.. table:: Nets into the engines over the rule after the top's detailed route

   ======================= ============= ======================================
   Run                     Nets over 200 Worst
   ======================= ============= ======================================
   MS14 (values in memory) 3             ``u_engine1/epoch_count[105]``, 447.15
   AN1 (values in the LEF) 0             --
   ======================= ============= ======================================

AN1's repair on the routed database started from -2.390 ns setup and
-0.424 ns hold. Its first two rounds ended with no net over the antenna
rule, at -0.707 and -0.119 ns setup and -0.178 and +0.028 ns hold, and its
third round, also without an antenna net after routing, was being timed
when this record was last updated.

6 Not checked
=============

The strict deck was not run on AN1, whose repair on the routed database
had not ended, and AN1 went through no sign-off. The branch's change to
the engine's LEF also changes the hand-off view, whose check was not run
on it. The two top groups at 200.56 and 217.93 lie under the 220 that may
stand and were not repaired.
