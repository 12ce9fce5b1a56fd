.. ===========================================================================
.. placement_closure.rst -- placement timing met at both levels
.. ===========================================================================

Placement timing of both levels
===============================

1 Runs
======

Runs P5E and P5T placed each level with the flow of ``b574d57`` (two-pass
setup repair after detailed placement) on 4 threads, each in a work area of
its own. P5E placed the engine RTL of ``afaa131``, P5T the top RTL of
``d9b9bc9`` on the engine abstract of run E3. Timing is at the slow corner
with 5% OCV, 0.26 ns setup uncertainty and ideal clocks.

2 Causes and fixes
==================

In E3 the engine failed by 0.86 ns on 24-bit ripple adders in the
polynomial evaluator, on the word offset of the head stage (``rc_q`` to
``g_h[*].wo_q``), on the 32-bit origin subtraction at an epoch and on the
rotator and estimator products. The evaluator now steps in 16-bit slices
with registered carries over four stages, the head adds are formed a cycle
ahead so that the head stage adds only the carry, the origin is a
three-input add in 16-bit halves over two cycles, and every multiplier is a
radix-4 Booth carry-save stage followed by a short add. No carry chain in
the engine is longer than 16 bits at two cycles per sample.

In T3 the top failed on the configuration request to engine 0, 4.3 mm north
of the register port, and before repair on the single synchronized core
reset that fanned out over the die. The ``cfg_`` bus now has a register
stage beside each engine, and every unit takes the core reset from a
register of its own, one stage after the synchronizer. The 80 register port
endpoints at -13 ns were front-end registers that the flow also clocked by
``core_clk`` through the register clock mux, because ``test_mode`` is left
free in the flow. A flow-only false path, which sign-off never reads, now
removes them.

The worst engine endpoints of P5E are listed below::

   wns max -0.18
   tns max -1.52
     -0.18   10 d1_nk3_q[*][*]
     -0.10    1 g_poly[*].u_poly.g_poly[*].b1_q[*]
     -0.08    1 g_origin[*].lo_q[*]

3 Results
=========

The figures before and after are given below.

===== ======== ========== ========== ========== =========== ========================
Run   Level    WNS (ns)   TNS (ns)   Failing    Cells       Note
===== ======== ========== ========== ========== =========== ========================
E3    engine   -0.86      -84.65     249        36,164      before
P5E   engine   -0.18      -1.52      21         48,032      after, target -0.43 met
T3    top      -0.46      -947.01    91         14,288      before
P5T   top      0.00       0.00       0          14,960      after, worst +2.73 ns
===== ======== ========== ========== ========== =========== ========================

Engine cells include the ABC buffers of synthesis (9,782 in P5E). The
engine grew by a third for timing, within the 54,000 cells that the
synthesized netlist may hold. Hold was not repaired at placement: with ideal
clocks it reads -0.51 ns in the engine and -4.49 ns at the top.

4 Not checked
=============

Both runs stop at detailed placement. The top was placed on the placed
engine's abstract of E3, not on a routed engine. The engine placed picture
is ``engine_place_p5.png`` and the top's ``top_place_p5.png``.
