.. ===========================================================================
.. place_repair.rst -- setup repair at placement and the long paths
.. ===========================================================================

Setup repair at placement
=========================

1 Runs
======

Both levels were taken through detailed placement from clean snapshots of
the repository (``git archive``), with the flow of the commit named. E1 and
T1 used the stock ORFS placement, which sizes and buffers only for slew,
capacitance and fanout. E2 and T2 added one pass of ``repair_timing
-setup`` after detailed placement, and E3 and T3 the two-pass repair now
in ``place_repair.tcl``. E2 and E3 placed the same engine netlist (36,164
cells).

2 Cause
=======

At the top, every failing core path of T1 started at the core reset
synchronizer. Its output reaches the packers, the epoch unit and the
delay buffers through a tree of ``sg13g2_buf_1`` fanout buffers laid across
the 4.3 mm die, one of them 1.2 ns::

   u_core_reset_sync.rst_n$_DFF_PN0_/Q       0.363
   fanout7564/X (sg13g2_buf_1)               2.917
   fanout6828/X (sg13g2_buf_1)               6.065
   u_packer3.word_count[5]$_SDFFE_PN0P_/D   11.426     slack -3.573

In the engine, E1's worst paths were arithmetic and selection logic that
the buffers of ``repair_design`` leave slow (-5.86 ns at ``xs_q``, the
sample selected from the window, through the path phase ``sph_q``).

One repair pass brought the engine to -0.88 ns in its own log, but the
engine then read -2.03 ns after legalization. The pass had strung 65
``rebuffer`` cells of ``sg13g2_buf_1`` in series on a side path into
``g_h[3].wo_q[0]``, which then became the worst path. At the top, a pass
limited to 10% of the failing endpoints spent itself on the register port's
max-delay paths (section 4) and left the reset paths at -3.30 ns.

3 Fix
=====

``place_repair.tcl`` runs in ``POST_DETAIL_PLACE_TCL``. A first
``repair_timing -setup`` pass is followed by the removal of every
``rebuffer`` cell that drives or is driven by another one (511 in E3), and
a second pass that only removes buffers, sizes and swaps pins. The engine
repairs 10% of its failing endpoints beyond the worst, the top all of them.
The detailed placement stage then took 3 min 55 s in E3 and 38 s in T3.

The figures at the slow corner before and after are listed below. WNS of
the top is given for the ``core_clk`` group, because the register port's
group is set by its constraints.

========= ======== ================= ============ ============ ==================
Run       Flow     Repair            WNS (ns)     TNS (ns)     Failing endpoints
========= ======== ================= ============ ============ ==================
E1        311ac13  none              -5.86        -1475.48     900
E2        e714a22  one pass, 10%     -2.03        -142.04      312
E3        b574d57  two passes, 10%   -0.86        -84.65       249
T1        311ac13  none              -3.57        -1594.53     742 core, 80 port
T2        e714a22  one pass, 10%     -3.30        -1494.48     643 core, 80 port
T3        b574d57  two passes, all   -0.46        -947.01      11 core, 80 port
========= ======== ================= ============ ============ ==================

4 Long paths left for the RTL
=============================

The engine of E3 misses -0.43 ns by 0.43 ns. The main groups of its 249
failing endpoints are listed below by their worst slack.

=================================================== ======= =========== ====================================================
Endpoint registers                                  Count   Worst (ns)  Logic
=================================================== ======= =========== ====================================================
``d1_nk3_q``                                        64      -0.86       D1 stage, ``n - k - 3`` after the delay select (``ld2_q``)
``g_h[*].wo_q``                                     22      -0.85       head word checks from the request count ``rc_q``
``block_start``                                     1       -0.81       estimator block boundary from ``av_q``
``g_poly[*].u_poly`` carries and halves             69      -0.79       evaluator half-steps from the segment load ``ld1_q``, ``ld2_q``
``u_estimator.pc_q``, ``acc_q``                     14      -0.64       correlation products from ``u_combiner.cv_o``
``g_path[*].u_filter.x_q``                          30      -0.63       filter sample select
``g_path[*].u_rotator.yi_o``, ``yq_o``              15      -0.54       rotator products and sums
``u_reader.ovr_o``, ``sfo_o``                       6       -0.44       overrun and safe-word compares
=================================================== ======= =========== ====================================================

The top of T3 has one failing core path group: ``u_regport.cfg_req[0]`` to
the ``cfg_req`` pin of ``u_engine0`` (-0.46 ns). The register port sits at
the south end of the crossbar band and engine 0 at the north, 4.3 mm away.
The ``cfg_`` bus needs a register stage on its way north, or the port must
move to the middle of the band. Ten ``u_beam_out2.entries`` endpoints fail
by 0.01 ns from ``beam2_ready``.

The 80 endpoints of the register port's group (-13.14 ns) are paths from
``reg_req``, ``reg_addr`` and ``reg_wdata`` into core-clock registers, and
from core-clock registers to ``reg_ack`` and ``reg_rdata``. The SDC gives
these ports 20 ns and 18 ns of external delay on ``reg_clk`` and bounds the
crossing with an 8.51 ns ``set_max_delay``, so the external delay alone
exceeds the bound. The path from ``reg_req`` also shows that the raw
request reaches the enable of ``u_regport.request_wdata``, not only its
synchronizer.

5 Not checked
=============

These are placement figures with ideal clocks and estimated wires. Hold is
not repaired before the tree (worst -0.53 ns in the engine, -4.42 ns at the
top, both with ideal clocks). The top reads the engine only through its
abstract, so paths inside the engines are not in T3, and the engine pins'
timing comes from the placed engine of the same run.
