.. ===========================================================================
.. top_port_buffers.rst -- top output buffers at their pins, views by mode
.. ===========================================================================

==========================================
Top port buffers and timing views by mode
==========================================

1 Cause
=======

``make handoff-check`` found the top's Liberty views of run MS4 up to
0.957 ns early on ``scan_out`` and 0.580 ns on ``reg_rdata`` at the slow
corner (run record *Hand-off views of run MS4*). ``write_timing_model``
forms an output arc from the arrival at the port, less the driving cell's
own delay into the whole load of its net, plus that cell's delay at the
table's load. With extracted parasitics the whole load holds the wire from
the driver to the pin, so the wire's capacitance drops out of the arc. The
output buffers that ``buffer_ports`` adds before global placement were
pulled toward their drivers. In MS4's placed top the wire from buffer to pin
was 22.6 µm at the median, but 553 µm on ``reg_rdata`` and up to 3,246 µm
on ``scan_out``, where the stitched chains end on flops far from the
engines that the buffers had followed.

The views were also written with ``test_mode`` and ``scan_en`` free, so
that the functional Liberty carried shift arcs on ``core_clk`` at
``reg_ack`` and ``reg_rdata`` and a ``core_clk`` tree path up to 3.455 ns.

2 Fix
=====

After global placement, ``top_port_buffers.tcl`` moves the buffer of every
output port (109 ports) to the free row site nearest its pin, sizes it to
``sg13g2_buf_4`` and sets it FIRM. Every later legalization keeps FIRM cells
in place and the resizer never removes them. Do-not-touch was tried first
and stopped ``repair_design`` at the first net in front of such a buffer::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output5511/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net rsp_data\[246\]

The functional SDC now applies its case analysis (``test_mode`` and
``scan_en`` at 0) under ``::mspa_timing_views`` as well as at sign-off. The
chip needs a shift view too, because the functional view cannot give the
shift clocking of the lane and register flops or the shift tree, so a second
set, ``mspa_top_<corner>_shift.lib`` with library ``mspa_top_shift``, is
written from the shift SDC and copied by ``make handoff``. The engine's view
inputs are unchanged. The top's synthesis and views stamps change with the
functional SDC, and its placement stamp with the new script.

3 Runs
======

Variant ``pinbuf`` placed the top again from MS4's floorplan with the new
script and built its clock tree (stages 3_3 to 4_cts on 3 threads, about
8 minutes). Variant ``pinbase`` built the tree again on MS4's placement with
the same scripts. Nothing was routed. The views were then written on MS4's
routed top with the Makefile's new view commands (variant ``pinviews``).

The wire between each output buffer and its pin is listed below (centre of
the buffer to centre of the pin, Manhattan).

.. table:: Output buffer to pin

   ================= ============== ============== ============== ==============
   Ports             MS4 3_place    MS4 4_cts      pinbuf 3_place pinbuf 4_cts
   ================= ============== ============== ============== ==============
   all 109, largest  3,246.0 µm     3,246.0 µm     31.8 µm        31.8 µm
   all 109, median   22.6 µm        22.6 µm        13.1 µm        13.1 µm
   ``reg_rdata``     612.3 µm       612.3 µm       19.6 µm        19.6 µm
   ``scan_out``      3,246.0 µm     3,246.0 µm     31.8 µm        31.8 µm
   beam outputs      116.7 µm       116.7 µm       15.6 µm        15.6 µm
   ================= ============== ============== ============== ==============

All 109 buffers kept their site and cell through ``repair_design``, the
detailed placement and its repair, and the tree stage with its hold repair.
``repair_design`` inserted 3,542 buffers (3,540 in MS4), and the tree stage
of ``pinbuf`` ended at +0.14 ns setup and +0.05 ns hold in the flow's own
report.

4 Effect on the views
=====================

Placement parasitics do not show the fault. Views written on each tree stage
with estimated wires agree with a port report of the same session to
+0.045 ns on ``pinbase`` and +0.014 ns on ``pinbuf``. Why estimated wires
keep the wire's capacitance in the arc was not traced. The drop is therefore
estimated from each port net's wire capacitance at the tree stage and the
slow-corner delay table of its buffer. The same estimate gives 0.58 ns for
the 132 fF of ``reg_rdata[14]`` in MS4, where 0.493 ns was measured.

.. table:: Estimated drop of the output arcs, slow corner

   ================= ====================== ======================
   Ports             pinbase (buf_1)        pinbuf (buf_4)
   ================= ====================== ======================
   ``scan_out``      204.7 fF, 0.895 ns     5.6 fF, 0.007 ns
   ``reg_rdata``     106.4 fF, 0.469 ns     3.3 fF, 0.004 ns
   ``reg_ack``       33.7 fF, 0.152 ns      2.3 fF, 0.003 ns
   beam data         20.1 fF, 0.092 ns      2.8 fF, 0.004 ns
   ================= ====================== ======================

On MS4's routed top the new functional view has 322 timing groups against
382, no ``core_clk`` arc at ``reg_ack`` or ``reg_rdata``, and a ``core_clk``
tree path of 1.968 to 2.763 ns (flat insertion 2.020 to 2.723 ns). The shift
view keeps 3.455 ns. ``scripts/handoff_check.py`` on these views, slow corner
only, still fails on the wires of MS4::

    FAIL handoff slow lib: mspa_top with 197 pins read by sta, 593 arcs against flat
         timing at 0.001 pF, worst -0.957 ns at scan_out[4] rising_edge (tolerance 0.05 ns)

The test controls group is gone from the comparison. The other groups kept
their MS4 figures (``reg_rdata[27]`` -0.580 ns, ``scan_in[4]`` hold
-0.597 ns).

5 Scan input hold
=================

Flat timing of MS4 reaches the hold check of ``scan_in[4]`` at
``u_engine2/u_reader.rsp_data_q[32]``. The clock arrives at the engine pin
at 0.436 ns and at the flop at 2.347 ns, and the data reach the engine pin
at 0.484 ns and the flop at 1.208 ns. Inside the engine that is a hold
requirement of 0.958 ns, against 0.974 ns in the engine's own Liberty, so
the engine's view agrees for this path. The port net of ``scan_in[4]``
carries 0.502 pF, because its input buffer ``input5404`` was pulled as far
from its pin as the output buffers were, and the engine's ``scan_en`` and
``core_clk`` port nets reach buffers 841 µm and 879 µm from their pins. The
0.6 ns is therefore taken to come from the input wires, on the top's side for
``scan_in`` and inside each engine for ``scan_en``, but the arithmetic of
``write_timing_model`` for an input check across such a wire was not traced.

6 Not checked
=============

No run was routed or extracted, so the drop after the fix is an estimate and
``make handoff-check`` has not been run on views with the buffers at their
pins. The shift views are not compared with flat timing by
``handoff_check.py``. The functional view still carries setup and hold arcs
on ``scan_in``, because the scan flops' checks on their scan input do not
depend on ``scan_en``. The functional view's minimum ``core_clk`` tree path
on the tree stage (1.034 ns) stands for the engine clock pins, not the
engine flops, and was not compared on a routed top. Input port buffers were
left where the placer put them.
