.. ===========================================================================
.. handoff_views.rst -- hand-off views of run MS4 opened in their tools
.. ===========================================================================

Hand-off views of run MS4
=========================

1 Run
=====

``make handoff-check`` was run on the hand-off views of run MS4 as they were
copied by ``make handoff``. The LEF was read with the kit in OpenROAD, each
Liberty in OpenSTA and against a flat session of both final netlists with
their SPEF at the same corner, and the GDS in KLayout. The three flat
sessions took about 2 minutes each on 4 threads. The verdicts are listed
below.

::

    PASS handoff lef: mspa_top class BLOCK, 2905.44 x 4498.20 um, 195 signal pins,
         VDD power on TopMetal2, VSS ground on TopMetal2, obstructions on
         Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
    FAIL handoff slow lib: mspa_top with 197 pins read by sta, 708 arcs against
         flat timing at 0.001 pF, worst -0.957 ns at scan_out[4] rising_edge
         (tolerance 0.05 ns); 162 problems
    PASS handoff gds: top mspa_top, 277 cells, mspa_engine and both SRAMs with
         geometry, 38 layers, 2905.44 x 4498.20 um

2 What was read
===============

The LEF holds one macro, ``mspa_top``, of class ``BLOCK``, 2905.44 x
4498.20 µm with its origin at 0 and no site or symmetry. Its 195 signal
pins each lie on one edge (22 west on Metal3, 72 east on Metal3, 101 south
on Metal2) and match the ports of the final netlist by name and direction.
``VDD`` and ``VSS`` are TopMetal2 straps, 74 and 75 of them, 4 µm wide at a
60 µm pitch, reaching the east and west edges. Every layer from Metal1 to
TopMetal2 is obstructed up to y = 4487.845 µm.

Each Liberty holds the cell ``mspa_top`` with 197 pins and is read by
OpenSTA without an error. Its 708 port arcs were all found in flat timing,
and every capture clock that a port reaches in flat timing has its arc.
The GDS has the single top cell ``mspa_top`` and 277 cells. The engine
cell (1640.64 x 1096.20 µm, placed 4 times) and both SRAM cells carry their
geometry, and all 38 layer and datatype pairs are named in the kit's layer
properties. Its bounding box equals the LEF's size.

3 Liberty against flat timing
=============================

The flat session times as ``write_timing_model`` does, so that the two
sides differ only in the engine's view and the wires at the ports. Ports
that stay within the top agree to 0.004 ns, which shows that the method
itself adds nothing. The worst arc of each group that misses the 0.05 ns
tolerance is listed below for each corner (Liberty less flat).

.. table:: Worst misses, run MS4

   ================== ============== ================= ========= ========= =========
   Group              Port           Arc               Slow (ns) Typ (ns)  Fast (ns)
   ================== ============== ================= ========= ========= =========
   scan out           scan_out[4]    clock to output   -0.957    -0.544    -0.303
   scan in            scan_in[4]     hold              -0.597    -0.515    -0.440
   register port out  reg_rdata[27]  clock to output   -0.580    -0.329    -0.182
   test controls      scan_en        setup             +0.552    +0.321    +0.185
   ================== ============== ================= ========= ========= =========

The register and scan outputs are driven by ``sg13g2_buf_1`` output buffers
over long wires to the south edge. A session on the routed database with
the engine views, as the views are written, reports the wire's load::

    1    0.132    0.838    0.673    1.657 ^ output5483/X (sg13g2_buf_1)
                  0.841    0.040    1.698 ^ reg_rdata[14] (out)

That gives 1.698 ns against 1.657 ns flat and 1.164 ns in the Liberty. The
Liberty's load axis stands for the whole load of the driving buffer, so
the 132 fF of the block's own wire drop out of the arc. The ``scan_in``
hold and ``scan_en`` setup arcs run into the engines, and their difference
comes through the engine's timing view. That cause has not been traced.

4 Failing input
===============

A scratch folder held links to the views of MS4, a copy of the LEF without
the pin ``reg_ack`` and a copy of the slow Liberty cut to its first 3,120
lines. ``scripts/handoff_check.py --views`` on that folder, slow corner
only, exited with 1::

    FAIL handoff lef: ... 194 signal pins ...; 1 problems, first: netlist port
         reg_ack has no LEF pin
    FAIL handoff slow lib: sta exited with 1: Error: 164 .../mspa_top_slow.lib
         line 3121, syntax error
    PASS handoff gds: ...

5 Not checked
=============

The shift SDC was not used in the comparison, and the Liberty arcs were
compared only at the one index point nearest the SDC's load. The flat
session left 1,480 drivers without parasitics, the count that
``flat_timing`` of MS4 gives for outputs that drive no net, and 415 partly
without, which were not listed. The LEF's unobstructed band above
y = 4487.845 µm was not compared with the GDS. Nothing was rebuilt.
