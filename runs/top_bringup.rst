.. ===========================================================================
.. top_bringup.rst -- first runs of the top floorplan and placement
.. ===========================================================================

Top floorplan and placement bring-up
====================================

1 Runs
======

The top flow was first run on the committed top RTL (``c80d271``) with an
engine abstract made from a private development netlist of the engine's
ports, before the engine RTL was committed. Its die was 2290.56 x
2850.12 µm. The faults below were met in that order, and each fix is in
the flow from ``bcea339`` on, except the last two, which came with the
real engine (``016be2c`` and ``311ac13``).

2 Keep-outs and the macro placer
================================

The macro script placed the 12 macros as FIRM and added a hard placement
blockage around each. ORFS still calls ``rtl_macro_placer``, which then
stopped::

   [INFO MPL-0062] Found fixed macro u_engine3.
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

With the blockages left out, the same database gave
``MPL-0017 No unfixed macros`` and ``MPL-0013 Skipping macro placement``.
The placer counts the blockages as well as the macros under them against
the free area. The keep-outs are therefore added by ``keepouts.tcl`` in
``POST_MACRO_PLACE_TCL``, after the macro placer.

3 Lane fences in global placement
=================================

Inclusive regions for the four lane receivers (40 µm wide at the west edge)
made the global placer size each region as if every fixed macro lay
inside it::

   [INFO GPL-0015] Region area:                 19212.000 um^2
   [INFO GPL-0017] Fixed instances area:       4321048.032 um^2
   [INFO GPL-0019] Utilization:                    -0.020 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Exclusive regions gave the same figures. The fences are now created in
``POST_GLOBAL_PLACE_TCL`` (``top_fences.tcl``), their cells are moved
inside, and the detailed placer legalizes them there. Its optimizer then
moved 14 of the 104 fenced cells out again (``DPL-0008 Region placement
check failed (14)``, then ``DPL-0033``), so ``ENABLE_DPO = 0`` at the top.
That costs 1.5% of wirelength (HPWL 2,197,916 µm after legalization,
2,165,669 µm with the optimizer, in that run).

4 Black-box parameters
======================

With the real engine RTL, the top netlist could not be read::

   [ERROR STA-0171] .../1_2_yosys.v line 85379, syntax error

slang had given each black-box engine instance the engine's localparams and
genvars (``AP``, ``APA``, ``a``, ``p``) as a parameter list, which
OpenROAD's Verilog reader does not accept. ``synth_blackboxes.tcl`` removes
them in ``SYNTH_CANONICALIZE_TCL``.

5 Routability mode
==================

With the real engine (die 2888.64 x 4452.84 µm, flow ``016be2c``), global
placement of the top ran 5 minutes and diverged::

   [INFO GPL-0042] Number of overflowed tiles: 138313 (55.81%)
   [INFO GPL-1012] Total routability artificial inflation: 190751.69 (+55.15%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Over half the tiles overflowed from the first routability pass. The likely
cause is that the placer's estimate spreads each net over its bounding box,
so nets between the crossbar band and the beam FIFOs at the east edge are
counted over the engines, whose abstracts leave no routing capacity there. The top now places for
wirelength only (``GPL_ROUTABILITY_DRIVEN = 0``), which run T1 shows.

6 Not checked
=============

Global routing of the top has not run, so the real congestion over the
band and the east strip is not known yet.
