.. ===========================================================================
.. eco_clock_wires.rst -- repair rounds that keep the clock wires, run EK1
.. ===========================================================================

Repair rounds that keep the clock wires
=======================================

1 Cause and trial
=================

Every round of the repair on the routed database takes up every signal
wire and routes it again on its guides, clock nets included, so the clock
arrivals move between the round's repair and its extraction. In run MS6
the top's second round repaired the SRAM read-data hold into
``u_delay_buffer1.sram_word`` to +0.054 ns on estimates and read
-0.107 ns once routed again (*Run MS6*, section 3).

Run EK1 took the routed top of MS7 (``eco_input.odb``) and ran one round
of ``eco.tcl`` from the branch ``eco`` on 4 threads, in a build folder of
its own with MS7's engine views. The round kept the wires of every clock
net without a port and took up the rest, as before. After the repair,
detailed routing stopped on the kept clock wires at the SRAM pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(516.61, 521.75) end=(516.96, 523.74), layer Metal2 on net clknet_leaf_0_clock_tap_antenna3_net_regs
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(516.61, 619.63) end=(516.96, 617.82), layer Metal2 on net clknet_leaf_18_clock_tap_antenna3_net_regs
   Error: eco.tcl, 271 DRT-1010

This is the fault that MS2 met on a port wire of the engine: the router
cannot read back the off-grid jogs it made to reach the SRAM clock pins.

2 Result
========

Keeping clock wires needs those jogs left out, for example by taking up
only the clock nets that reach a macro pin. That was not tried. The
change stays on the branch ``eco`` and is not on main. MS7's three rounds
ended at +0.090 ns setup and +0.046 ns hold without it, and the third
round was kept.
