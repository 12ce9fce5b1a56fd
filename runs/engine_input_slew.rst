.. ===========================================================================
.. engine_input_slew.rst -- transition limit on the engine's inputs
.. ===========================================================================

Engine input transition limit
=============================

1 Cause
=======

The engine's timing views give every input scalar setup and hold values,
taken with the SDC's ``sg13g2_buf_4`` at the pin, and no transition limit.
The top's repair therefore lets an edge at an engine pin grow to the
library default of 2.5 ns. On MS11's top at global route, 1,239 of the
1,528 engine data and scan inputs see more than 0.3 ns at the slow corner
on placement parasitics. The views' setup and hold values do not hold for
such edges, which is why the hand-off Liberty of ``scan_in[0]`` and
``scan_in[1]`` differs from flat timing (*Cavansite-MSPA integration
notes*, section 7).

2 Change
========

Branch ``input_slew`` (``9f61ea3``) adds ``max_transition : 0.15`` to
every input of the engine's views except the clock pins. The value is
where the first cell inside the engine is 0.05 ns slower than at a sharp
edge. The top's repair then buffers each long net near the engine pin.

3 Run IS1
=========

IS1 took MS11's engine (``8afba98``) and wrote its three views again in
one session a corner at ``9f61ea3``::

   [INFO FLW-0975] 394 inputs get a transition limit of 0.15 ns.

The top was copied from MS11 after its floorplan and placed, given its
clock tree and routed globally again at ``9f61ea3``, with 4 threads where
MS11 ran 8. Global placement depends on the thread count, so part of the
difference below comes from placement and not from the limit. Both runs
ended global routing with no overflow.

.. table:: Top after global route, MS11 against IS1 (flow's own figures)

   ====================================== ============== ==============
   Figure                                 MS11           IS1
   ====================================== ============== ==============
   buffers inserted by placement repair   3,519          4,920
   buffers inserted by global-route       274            853
   repair
   standard cells after global route      28,258         30,757
   standard-cell area                     495,237 µm²    513,600 µm²
   global-route wire length               5,581,216 µm   5,842,879 µm
   worst setup slack                      -1.423 ns      -2.082 ns
   setup TNS                              -25.04 ns      -110.63 ns
   worst hold slack                       -0.115 ns      -0.496 ns
   slew violations                        131            293
   engine inputs over 0.15 ns             1,455          72
   engine inputs over 0.30 ns             1,239          0
   ====================================== ============== ==============

The last two rows come from a session of each level's global-route
database on placement parasitics. In the same session the worst
``core_clk`` endpoints read -0.22 ns (MS11) and -0.23 ns (IS1), and the
two chains into engine 0 went from +0.09 and +0.17 ns to -0.23 and
-0.04 ns, because each now passes a buffer near the pin.

4 Result
========

The limit does what it was meant to do: no engine input is left above
0.3 ns. It costs 2,499 cells and 18,363 µm² of standard-cell area (3.7%)
at global route, and the flow's setup and hold figures at global route
are worse. IS1 was not routed in detail, repaired or signed off, so it is
not known whether the repair on the routed database closes it. The limit
stays on its branch and is not in the flow. The difference between the hand-off
Liberty and flat timing at ``scan_in[0]`` and ``scan_in[1]`` stays open.
