.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

==========================================
Cavansite-MSPA integration notes
==========================================

1 Hand-off views
================

The block is delivered as one hardened macro, ``mspa_top``, with the views
below. ``make handoff`` builds them from a clean checkout into
``build/handoff``, and ``make handoff-check`` opens each of them in the tool
that reads it (section 7). Every figure in these notes names the run that
made it.

The tables of figures are written by ``make integration-tables RUN=NAME``
into ``doc/integration_tables.rst``, which is included here section by
section and must not be edited by hand. They are read from the hand-off
views, the reports of ``make handoff-check``, the ``flat_timing`` own check
and the sign-off reports of both levels. The top's report is that of the
release run when one was written. The tables of these notes come from run
MS9, with the top's release report, and from a hand-off folder of
MS9 whose netlists were written again by the recipe of ``305344c`` so
that they keep the antenna diodes.

.. table:: Hand-off views

   ================================= ==================================================
   View                              Contents
   ================================= ==================================================
   ``mspa_top.gds``                  layout, engines and SRAMs merged
   ``mspa_top.lef``                  abstract with pins and obstructions
   ``mspa_top_<corner>.lib``         timing views of the functional mode at the slow,
                                     typical and fast corners
   ``mspa_top_<corner>_shift.lib``   timing views of the scan shift mode
   ``mspa_top.v``                    final netlist of the top, engines as instances
   ``mspa_engine.v``                 final netlist of the engine
   ``mspa_top_<corner>.spef``        extracted parasitics of the top
   ``mspa_engine_<corner>.spef``     extracted parasitics of one engine, for each copy
   ``mspa_top_<corner>.func.sdc``    constraints of the functional mode at each corner,
                                     as sign-off reads them
   ``mspa_top_<corner>.shift.sdc``   constraints of the scan shift mode at each corner,
                                     as sign-off reads them
   ================================= ==================================================

Sign-off times each mode in one session for each corner, on the routed top
with the engines as their Liberty views, the top's parasitics of that corner
and every clock propagated. ``make handoff`` reads
``constraints/mspa_top.func.sdc`` and ``constraints/mspa_top.shift.sdc`` in
the same way, in a session for each mode and corner
(``scripts/handoff_sdc.tcl``), and writes the constraints as read with
``write_sdc``. The files are generated and must not be edited. Each is plain
SDC that sources no script and reads no variable. It holds ``test_mode`` and
``scan_en`` at 0 in the functional mode and at 1 in shift, propagates every
clock and sets the analysis type to on-chip variation. The port delays name
as their ``-reference_pin`` the register that ``at_mean_arrival`` chose at
that corner (section 4). The register nearest the mean arrival can differ
between corners, so each corner has a file of its own. Every name resolves
in ``mspa_top.v``.

A file is read with the cell, SRAM and engine Liberty of its corner and
``mspa_top_<corner>.spef``, or in a flat session with ``mspa_engine.v`` and
``mspa_engine_<corner>.spef`` in place of the engine's Liberty. Sign-off also
times recovery, removal and clock gating checks, which OpenSTA enables by
default and which are tool settings outside the SDC.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

2 Pins
======

Lanes enter on the west edge, beams leave on the east edge, and the
register port, epoch, resets and test pins sit on the south edge. The
floorplan places the clock and data pins of lane K within the height of
antenna K's SRAM pair, and the pins of beam N within the height of engine N.
The ``core_clk`` pin is placed on the west edge within 2 µm of the middle of
the gap between the SRAM pairs of antennas 2 and 1.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

3 Clocks and resets
===================

``core_clk`` must be balanced with the clocks of the front end and the
demodulator, which exchange synchronous data with the block. The lane
clocks are forwarded by the digitizers and are never generated on chip.
``reg_clk`` comes from the control processor. The clocks are listed below.

.. table:: Clock requirements

   ================ ======== =========== ======================
   Clock            Period   Duty        Source
   ================ ======== =========== ======================
   ``core_clk``     8.51 ns  50%         chip clock tree
   ``lane_clkK``    20.0 ns  45% to 55%  forwarded by digitizer
   ``reg_clk``      40.0 ns  50%         control processor
   ================ ======== =========== ======================

The ``core_clk`` insertion must stay at or below 5.1 ns from the pin to
every register and SRAM of the block, with 0.8 ns of skew. In shift mode
``core_clk`` runs at 40 ns and drives every tree through the clock muxes.

The functional Liberty views are written with ``test_mode`` and ``scan_en``
held at 0, and the shift views with both at 1. The clock tree arcs of each
view therefore cover only the trees of its own mode.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The engines' registers are reached through each engine's own tree, whose
insertion the top reads from the engine views and balances its own
registers against. A new engine view therefore moves these figures once
the top's clock tree is built again.

The three reset pins may be asserted in any order and at any time. A
typical start-up holds all three low until every clock runs, then releases
``core_rst_n`` first, ``reg_rst_n`` next and ``lane_rst_n`` last. The
register side's reset is synchronous, so ``reg_ack`` is low only from the
first ``reg_clk`` edge after ``reg_rst_n`` falls. The block accepts no
register access while its core or register side is in reset and
answers no request with a stale acknowledge. Release of each reset pin is
bounded by 8.51 ns to the reset synchronizers, and removal is not timed.

4 Port budgets
==============

Every port budget is taken against the mean ``core_clk`` or ``reg_clk``
arrival at the block's registers. The project's SDC picks the register
nearest that mean with ``at_mean_arrival``, and each hand-off SDC file names
the register picked at its corner as the reference pin of the port delays.
Inputs are driven by ``sg13g2_buf_4`` and every output carries 10 fF. The
budgets of both modes are listed below.

.. table:: Port budgets by mode

   ==================================================== ========= ==================== ================
   Ports                                                Clock     Functional           Shift (core_clk)
   ==================================================== ========= ==================== ================
   ``beamN_i``, ``beamN_q``, ``beamN_valid``            core_clk  output 3.8 ns        output 16.0 ns
   ``beamN_ready``                                      core_clk  input 4.3 ns         input 16.0 ns
   ``epoch``                                            core_clk  input 3.4 ns         input 16.0 ns
   ``lane_dataK``                                       lane_clkK input 3.5 to 6.5 ns, input 16.0 ns
                                                                  both edges
   ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` reg_clk   input 20.0 ns        input 16.0 ns
   ``reg_ack``, ``reg_rdata``                           reg_clk   output 18.0 ns       output 16.0 ns
   ``scan_in``                                          core_clk  input 4.0 ns         input 16.0 ns
   ``scan_out``                                         core_clk  output 4.0 ns        output 16.0 ns
   ==================================================== ========= ==================== ================

Each lane's data are center-aligned and valid from 3.5 ns before to 3.5 ns
after each edge of its clock. ``test_mode`` and ``scan_en`` are held at 0
in the functional mode and at 1 in shift.

5 Supplies
==========

The block has one supply net pair, ``VDD`` and ``VSS``, both on TopMetal2.
The pins are the block's horizontal TopMetal2 straps across the whole die,
each reaching both the east and the west edge.

.. include:: integration_tables.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

The chip must join every strap at the east or west edge on TopMetal2,
because the LEF obstructs TopMetal2 over the block and the kit has no metal
above it. Below TopMetal2 the block carries its own TopMetal1, Metal5 and
Metal1 grid (*Cavansite-MSPA physical design*, section 4).

The specification allows a static drop of 3% on each rail, and the drops of
the chip, the top and an engine add. The chip grid may therefore drop 3%
less the block's measured drop up to the block's straps. With the top and
engine drops of run MS18 in the table below, that leaves the chip 2.76% on
VDD (3% less 0.166% and 0.073%) and 2.81% on VSS (3% less 0.131% and
0.055%).

.. include:: integration_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

6 Scan
======

In shift mode (``test_mode`` and ``scan_en`` at 1) the lane and register
clock trees are driven from ``core_clk`` through their clock muxes, and
every flop of the block shifts on ``core_clk`` at up to 25 MHz. Chain ``i``
runs from ``scan_in[i]`` through chain ``i % 2`` of engine ``i / 2`` and a
segment of the top's own flops to ``scan_out[i]``.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

7 Views as read
===============

``make handoff-check`` (``scripts/handoff_check.py``) opens each view in
the tool that reads it and prints one ``PASS`` or ``FAIL`` line per view. A
missing view, a tool that stops or prints an error, a line it cannot parse
or an empty result fails. Its reports are written to
``build/handoff/check``.

.. include:: integration_tables.rst
   :start-after: .. begin views
   :end-before: .. end views

The LEF is read after the kit's technology and standard-cell LEFs and the
LEFs of both SRAMs. Its pins are compared with the ports of ``mspa_top.v``.

Each Liberty arc is compared with flat timing of both final netlists at the
same corner, the engines by their own netlist and SPEF and the top by its
SPEF. The flat session takes the clocks, driver and exceptions of
``constraints/mspa_top.func.sdc``, from which the views were written, and
times as ``write_timing_model`` does: no derates, clock
ports undriven, source latency 0 and every data input starting at 0 ns. A
clock-to-output arc is compared with the latest arrival at the port, and a
setup or hold arc with the worst margin over the endpoints of its capture
edge. Outputs are compared at 1 fF, the index point nearest the SDC's
10 fF load, and the setup and hold arcs are scalar, taken with the SDC's
``sg13g2_buf_4`` driver. The tolerance is 0.05 ns, the hold uncertainty of
every clock and so the least margin that the constraints give a port path.
A port on one side only, an arc without its flat path and a capture clock
that a port reaches in flat timing without an arc all fail.

.. include:: integration_tables.rst
   :start-after: .. begin liberty
   :end-before: .. end liberty

In run MS9 every port and arc was found on both sides, and every port group
agrees within the tolerance at each corner except ``scan_in[0]`` and
``scan_in[1]``. Their setup and hold arcs end at flops inside engine 0,
because chains 0 and 1 enter engine 0 first, and the top's Liberty times
them through the engine's own timing view. They differ from flat timing by
up to 0.563 ns at the slow corner, 0.410 ns at the typical and 0.280 ns at
the fast corner, while the chains into engines 1 to 3 agree within
0.018 ns.

The cause was traced on MS9's hand-off views with ``sta`` at the slow
corner, in one session on the flat netlists and both SPEF files and in one
on the top's netlist and SPEF with the engine's slow timing view. The
``scan_in`` ports sit on the south edge at x = 1192 to 1194 µm, and engine
0's ``scan_in[0]`` pin at the north-west corner of engine 0, at
(1195, 4485) µm. The repair put one ``sg13g2_buf_8`` (``wire9036``) at
y = 1253 µm, and its net (``net9035``) runs 3.23 mm to the engine pin with
only an antenna diode on it: 0.68 pF and 2.95 kΩ in the slow SPEF. The
flat hold path of ``scan_in[0]``::

   wire9036/X (sg13g2_buf_8)                      slew 0.208  delay 0.367
   u_engine0/hold12092/A (sg13g2_dlygate4sd3_1)   slew 2.008  delay 1.002
   u_engine0/hold12092/X                          slew 0.055  delay 1.037
   u_engine0/u_reader.rsp_data_q[38]$_DFF_P_/SCD  arrival 2.879 ns

The path of ``scan_in[2]`` into engine 1 has a ``sg13g2_buf_1``
(``input5402``) 12 µm from the engine pin, and the same delay cell sees
0.083 ns and takes 0.613 ns (its worst path there is a falling one). The engine's timing views are written with a
``sg13g2_buf_4`` driving every data input (``constraints/mspa_engine.func.sdc``,
*Drive and load*), and ``write_timing_model`` gives each input scalar setup
and hold constraints, so the slope at the pin does not enter them. The
top's Liberty, which times ``scan_in[0]`` through engine 0's view, leaves
out what the 2 ns edge adds inside engine 0: its setup arc is 0.563 ns
optimistic and its hold arc 0.563 ns pessimistic at the slow corner. ``scan_in[1]`` has a
``sg13g2_buf_1`` (``input5401``) 865 µm from its pin and differs by
0.085 ns.

No limit stops such an edge. The engine's view gives its inputs no
``max_transition``, and the cell library's ``default_max_transition`` at
the slow corner is 2.5074 ns. The same holds for other nets into the
engines: in the top's session, 1,228 of the 1,536 engine input pins see
more than 0.3 ns at the slow corner, 570 more than 1.0 ns, and the worst
2.29 ns (``u_engine0/epoch_count[60]``). Paths into the engines are
therefore timed with their real edges only by ``flat_timing``, which reads
the flat netlists and both SPEF files and passed in MS9.

The fix proposed is a transition limit on each input of the engine's
views, so that the top's repair puts a buffer near each engine pin. A
``sg13g2_dlygate4sd3_1`` at light load takes 0.05 ns longer at an input
transition of 0.17 ns than at 0.02 ns, so the limit would be 0.15 ns. It
has not been run through the flow. As an estimate, ``max_transition :
0.15`` was written on every input of MS9's slow engine view in a copy,
and ``repair_design`` ran on MS9's placed top (``3_place.odb``) with
placement parasitics in ``openroad`` at 2 threads:

.. code-block:: text

   SLEWS before pins 1528 over0.15 1434
   [INFO RSZ-0034] Found 913 slew violations.
   [INFO RSZ-0038] Inserted 1496 buffers in 913 nets.
   SLEWS after pins 1528 over0.15 5

The design area grew by 19,383 µm² (0.2%). The five pins left above the
limit are the four engines' ``core_clk``, which has no tree yet at that
stage, and ``u_engine0/test_mode`` at 0.156 ns. Until the fix is in a run,
the chip must time ``scan_in[0]`` and ``scan_in[1]`` from the flat netlists
and SPEF.

The hand-off netlists keep the antenna diodes that the SPEF files name
(2,146 at the top and 57 in the engine in MS9), and leave out only the
fill cells. The flat sessions of ``make handoff-check`` on them have no
driver partly without parasitics. The unannotated drivers are the outputs
that drive no net (the dummy loads of the clock trees), which the
``flat_timing`` check leaves out as well. MS9's own ``make handoff`` ran at
``212ceb2``, before that recipe, and copied the flow's netlists without
the diodes.

Each SDC file is read alone in a fresh ``sta`` session on ``mspa_top.v``,
with the Liberty files and the top's SPEF that the session which wrote it
read. It must time exactly as that session did: the same clocks, and at
every endpoint the same setup and hold slack within 0.1 ps, so the same
worst and total negative slacks. The file must also be plain SDC, without
``source``, a Tcl variable, a command other than an SDC command or object
query, an absolute path or the name of the sign-off command. It must hold
``test_mode`` and ``scan_en`` as its mode requires, and come from the SDC
that ``signoff/mspa_top.toml`` gives for that mode. A warning while the file
is read fails the check as well. The sessions that wrote the files leave
their figures in ``build/top/handoff_sdc``.

8 Known misses
==============

Both levels pass the sign-off command in runs MS9 and MS11. The block is
not signed off. In MS9 the engine's routed utilization (55.1%) was outside
the band of the own check ``partitions``, and in MS11, whose engine tree
passes that check at 53.5%, the own check ``flat_timing`` misses setup at
``beam0_q[1]`` by 0.129 ns and hold at ``epoch`` by 0.011 ns. MS11's
hand-off views were not checked, so the sign-off reports listed below and
the figures of this document are those of run MS9.

.. include:: integration_tables.rst
   :start-after: .. begin signoff
   :end-before: .. end signoff

The misses of run MS9 that concern integration are listed below.

.. table:: Misses that concern integration

   ================================== ============================================= ===
   Item                               Figure                                        Run
   ================================== ============================================= ===
   Liberty against flat timing        ``scan_in[0]`` and ``scan_in[1]`` setup and   MS18
                                      hold arcs up to 0.518 ns apart at the slow
                                      corner (section 7)
   flat setup into engine 0           -0.134 ns at the slow corner from             MS18
                                      ``scan_in[1]`` to the scan data pin of
                                      ``u_engine0/u_reader.wc_q[0][15]``, which
                                      the views do not show (section 7)
   antennas at the engine inputs      not judged by sign-off, whose engine          MS9
                                      abstract has no antenna values; since
                                      MS17 a diode stands beside every gate on
                                      a port net at both levels (section 9)
   ================================== ============================================= ===

The misses of MS7 (lane 1 port skew, ``reg_rdata[15]`` output hold, the
clock slew at one register, the top's DRC markers and LVS) and the antenna
net of MS8 are met in MS9.

9 Antenna diodes at the pins
============================

Every gate that a port of ``mspa_top`` reaches inside the block has an
``sg13g2_antennanp`` beside it, joined on the lowest metals, and so has
every gate on a net into or out of an engine and every SRAM input that no
tie cell drives. The diodes are placed so that the chip's wire to a pin of
the top, on whatever layer it arrives, reaches no gate without a diode. No
check reads that wire, since it is the chip's. Clock ports are left
out, because each drives one root buffer and the clock checks read every
load of a clock net. The hand-off netlists keep the diodes.

