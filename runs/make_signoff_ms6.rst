.. ===========================================================================
.. make_signoff_ms6.rst -- closure run MS6 of both levels
.. ===========================================================================

Run MS6
=======

1 Run
=====

MS6 is ``make signoff`` with the engine's name-keeping synthesis
(``f4733dd``), the top's output buffers at their pins and its timing views
by mode (``358240f``, ``4879660``), the repair that keeps its best round
(``f29798b``) and the split of every net within the repair margin of a
limit (``1a044be``). It ran on 8 threads, with sign-off on 4 jobs, from a
fresh clone and an empty build folder, in two parts in the same folder.

.. table:: Parts of MS6

   ========= ============ =========================================================
   Part      Commit       Work
   ========= ============ =========================================================
   1         ``51e1f4b``  engine from synthesis to its routed database
                          (06:18 to 07:02); stopped before its repair
   2         ``1a044be``  ``make signoff`` again: the engine's repair, report,
                          GDS, views and sign-off, the top from synthesis to
                          GDS, views and hand-off, its sign-off and the own
                          checks (from 07:03)
   ========= ============ =========================================================

Between the parts only ``eco.tcl`` changed, so the stamps left the engine
as built in part 1 up to its routed database. The engine's sign-off ran
first against MS4's pending rows and figures. It was run again with
``signoff/pending`` and ``runs/signoff.csv`` of MS5 and a pending file of
this run's own engine and top rows, which ``signoff/pending`` of the
recording commit holds.

2 Engine
========

The engine's routed input had no violation (+0.128 ns setup, +0.024 ns
hold on the repair's extraction), so the repair kept it. Its sign-off met
setup and hold, DRC (no marker), LVS, grid, IR drop and every electrical
limit. ``rtl`` now reads 166 of 6,749 registers as different, against
1,750 of 6,668 in MS5. The synthesis netlist had passed on its own (run
RN5), so the remaining points come from a later step and have not been
traced:

.. code-block:: text

   fail registers: 166 of 6749 registers' next states differ from the RTL: u_estimator.sgn_q[0], u_estimator.sgn_q[2], u_estimator.sgn_q[3], g_path[0].u_filter.fi_q[0], g_path[0].u_filter.fi_q[1] and 161 more
   note: 41 registers of the RTL have no partner: g_path[1].u_filter.h_q[0][8], g_path[1].u_filter.h_q[0][7], ...
   note: 6 registers of the final netlist have no partner: u_estimator.sgn_q[0][0], u_estimator.sgn_q[0][1], ...

.. table:: Engine sign-off, MS5 against MS6

   ============================ ============== ==============
   Item                         MS5            MS6
   ============================ ============== ==============
   setup slack, slow            +0.095 ns      +0.128 ns
   hold slack                   +0.025 ns      +0.011 ns
   synthesis cells              47,857         47,889
   power                        28.66 mW       28.66 mW
   DRC markers, LVS             1, clean       0, clean
   ``rtl`` registers            1,750 differ   166 differ
   ============================ ============== ==============

3 Top
=====

The first round of repair split 147 nets at their far loads and the
second 16, and the second round was kept. It ended with no slew or
capacitance violation, but short of setup and hold on the repair's
extraction. The hold endpoints of round 2 (SRAM read data into
``u_delay_buffer1.sram_word``) were repaired to +0.054 ns on estimates and
read -0.107 ns once routed again.

.. table:: Top, repair on the routed database (flow's extraction)

   ======================== ============ ============ ============
   Item                     Before       Round 1      Round 2
   ======================== ============ ============ ============
   worst setup slack        -3.467 ns    -0.203 ns    -0.044 ns
   setup TNS                -59.588 ns   -0.328 ns    -0.044 ns
   worst hold slack         -0.286 ns    -0.215 ns    -0.107 ns
   slew violations          233          0            0
   capacitance violations   84           5            0
   nets split               --           147          16
   nets routed again        --           944          80
   ======================== ============ ============ ============

4 Not finished
==============

The machine that held MS6 was replaced while the top's sign-off was due to
start, and its build folder was lost with it. The top's sign-off, its
hand-off check and the own checks of MS6 therefore have no result, and the
engine's figures above are the only ones of this run. Its rows in
``signoff/pending`` were not written, and ``runs/signoff.csv`` still holds
MS5's figures. The same commits, with a third repair round, are built
again from a clean checkout in run MS7.
