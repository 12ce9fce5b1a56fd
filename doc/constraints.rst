.. ===========================================================================
.. constraints.rst -- timing constraints of both levels and modes
.. ===========================================================================

==========================================
Cavansite-MSPA timing constraints
==========================================

1 Constraint files
==================

Each level has one SDC file for each mode. The functional file of a level is
also the SDC of its ORFS flow, and it is sourced again after clock tree
synthesis with ``clock_tree_built`` set, so that the port delays are
referred to the register chosen by ``at_mean_arrival``.

.. table:: Constraint files

   ======================================== ======= =========== ===================================
   File                                     Level   Mode        Used by
   ======================================== ======= =========== ===================================
   ``constraints/mspa_top.func.sdc``        top     ``func``    flow and sign-off
   ``constraints/mspa_top.shift.sdc``       top     ``shift``   sign-off
   ``constraints/mspa_engine.func.sdc``     engine  ``func``    flow, sign-off and engine views
   ``constraints/mspa_engine.shift.sdc``    engine  ``shift``   sign-off
   ======================================== ======= =========== ===================================

Every file sets 5% derates, early and late, on cell and net delays, drives
every input (clocks included) with ``sg13g2_buf_4`` and loads every output
with 10 fF.

2 Clocks
========

The clocks of each mode are listed below. Uncertainty is given as setup and
hold.

.. table:: Clocks by mode

   ============== ===================== ============ ============= =================
   Clock          Source                ``func``     ``shift``     Uncertainty (ns)
   ============== ===================== ============ ============= =================
   ``core_clk``   port ``core_clk``     8.51 ns      40 ns         0.26 and 0.05
   ``lane_clkK``  port ``lane_clkK``    20 ns        not defined   0.5 and 0.05
   ``reg_clk``    port ``reg_clk``      40 ns        not defined   1.0 and 0.05
   ============== ===================== ============ ============= =================

In ``shift`` the lane and register clock muxes (``mspa_clock_mux``) select
``core_clk``, so the lane and register trees carry ``core_clk`` and every
register of the block shifts on it. The lane and register clock pins are
idle in that mode and carry no clock.

2.1 Lane clock duty
-------------------

A lane clock has 45 to 55% duty, so its falling edge lies anywhere from
9 ns to 11 ns after the rising edge. It is modelled with its falling edge at
10 ns, and every path between opposite edges of the same lane clock gets
1 ns of uncertainty on top of the lane's own. This gives 1.5 ns for setup
and 1.05 ns for hold. The paths that it covers are listed below.

.. table:: Opposite-edge paths in a lane domain

   ============================================ ====================== ==========================
   Path                                         Worst case             Modelled
   ============================================ ====================== ==========================
   Q capture (falling) to FIFO write (rising)   9 ns less 0.5 ns       10 ns less 1.5 ns
   pin data referred to the opposite edge       6.5 ns plus 1 ns       6.5 ns, 1 ns uncertainty
   ============================================ ====================== ==========================

Paths between edges of the same sense keep the plain lane uncertainty.

3 Modes
=======

In ``func`` sign-off holds ``test_mode`` and ``scan_en`` at 0 by case
analysis. The flow reads the same file with both left free (the case
analysis is applied only when ``SIGNOFF_MODE`` is set). The muxed trees then
carry both their own clock and ``core_clk``, so the flow's hold repair also
covers the shift paths. In ``shift`` both are held at 1, which selects
``core_clk`` at every clock mux, puts every scan flop on its scan input and
holds every clock gate open.

With both left free, the lane capture flops and the register port's front
end are also clocked by ``core_clk``. The lane data and register port
inputs, whose delays are on their own clocks, would then be timed into those
flops on ``core_clk`` under the 8.51 ns crossing bounds, and ``reg_ack`` and
``reg_rdata`` against their output delays in the same way. A 20 ns input
delay can never meet that bound. These pairings exist only in ``shift``,
where the shift file times every port on ``core_clk``, so the flow cuts them
(exception 9). Sign-off holds ``test_mode`` low and does not read the cut.

4 Port budgets
==============

4.1 Lane inputs
---------------

The data of each edge are valid from 3.5 ns before it to 3.5 ns after it.
The opposite edge comes 10 ns earlier, so referred to that edge the data
arrive at most 10 - 3.5 = 6.5 ns after it, and the previous data are held
for at least 3.5 ns after it. Each lane data port therefore has an input
delay of 3.5 ns min and 6.5 ns max from both edges of its clock, timed
against the clock pin. The timer pairs every launch edge with both capture
flops, so the opposite-edge pairs check setup against the 6.5 ns and the
same-edge pairs check hold against the 3.5 ns.

At a capture flop, with a clock insertion ``Tc`` and a pin-to-D delay
``Td``, this leaves:

- setup: ``Td - Tc <= 3.5 - 1.5 - t_setup = 2.0 - t_setup``
- hold: ``Tc - Td <= 3.5 - 0.05 - t_hold = 3.45 - t_hold``

The lane trees are planned to track the data within 0.6 ns, inside both.

4.2 Core and register ports
---------------------------

The top's functional budgets are those of doc/interface.rst, section 4, and
count from the mean clock arrival at the registers of their clock
(``at_mean_arrival``). The share that each leaves inside the block is given
below, after the setup uncertainty.

.. table:: Internal share of the top budgets

   ============================ ============ ============ ==========
   Ports                        Clock        Budget (ns)  Inside
   ============================ ============ ============ ==========
   beam data and valid          ``core_clk`` output 3.8   4.45 ns
   ``beamN_ready``              ``core_clk`` input 4.3    3.95 ns
   ``epoch``                    ``core_clk`` input 3.4    4.85 ns
   register port inputs         ``reg_clk``  input 20.0   19.0 ns
   ``reg_ack``, ``reg_rdata``   ``reg_clk``  output 18.0  21.0 ns
   ============================ ============ ============ ==========

The minimum delays are 0 ns, so hold is met with the outside switching at the
mean clock arrival.

``at_mean_arrival`` picks the register whose arrival lies nearest the mean
of every register that the clock reaches, and names it as the reference
pin. The flow reads the functional SDC with ``test_mode`` and ``scan_en``
free, so that its hold repair covers the shift paths, and ``core_clk`` then
also reaches the lane registers through the test clock muxes. Up to run
MS12 the flow's reference was therefore a lane FIFO register
(``u_lane_fifo2.entry[0][0]``), and the repair on MS12's routed top saw
``beam0_q[1]`` at +0.35 ns where sign-off, with both controls held low,
read -0.009 ns. From ``f348225`` the SDC holds both controls low while it
picks the ``core_clk`` and ``reg_clk`` references and frees them again
after, so the flow and sign-off count from the same register. Read on
MS12's routed top with its repair's extraction, the new SDC gives
``beam0_q[1]`` -0.02 ns.

Sign-off sees the engines as timing views, so its mean covers the top's
registers and the engines' clock pins. A flat session sees the engines'
registers as well, 89% of all ``core_clk`` sinks, and its mean follows
them. The repair on the routed top therefore brings each engine's
registers to the mean of the top's own sinks (``top_engine_trim.tcl``,
doc/physical.rst, section 5.5), so that both sessions take their
reference near the same arrival.

4.3 Scan ports
--------------

``scan_in`` and ``scan_out`` have 4.0 ns budgets on ``core_clk`` in
``func``. Sign-off times them there like any other port, and the flow uses
them to repair hold on the first and last link of every chain at the
functional period. In ``shift`` every data port of both levels, the scan
ports included, has 16 ns (40% of 40 ns) each way on ``core_clk``, which
leaves 23.74 ns inside.

The lane data ports keep their 0 ns minimum in ``shift``, counted from the
mean ``core_clk`` arrival, although the capture flops take ``core_clk``
through the lane clock mux. Their hold is provided in the layout rather
than relaxed here. Each data pin passes through the same delay cells that the
lane clock passes ahead of its mux, and ``core_clk`` enters behind them
(*Cavansite-MSPA physical design*, section 5.2).

4.4 Engine ports
----------------

The engine is hardened once, so its budgets are chosen here from the clock
plan of the top. Each engine clock pin is reached about 1.2 ns before the
top's registers, and the engine's own insertion is about 1.2 ns, so the
top's registers and the engine's registers are clocked together within the
0.2 ns allowed between the levels. Every engine input and output is
registered inside the engine, and the top drives and samples the engine pins
from registers in the crossbar band and the east strip. The ``cfg_`` port and
``rst_n`` of each engine are driven and sampled by the ``g_engine_port``
registers, which are placed at the engine's west pins.

The period after the setup uncertainty, 8.51 - 0.26 = 8.25 ns, is split
about evenly. Every engine input and output has 4.0 ns max and 0 ns min
from the engine's mean register arrival, which leaves 4.25 ns inside the
engine. The top's 4.0 ns covers the clock-to-output or setup of its
register, the wire across the band and the 0.2 ns between the levels.
Against the engine's clock pin, with 1.2 ns of insertion, the same budgets
are 5.2 ns for inputs and 2.8 ns for outputs.

5 Exceptions
============

Every exception of the four files is listed below. Each has its reason in a
comment above it in the file. No multicycle path and no clock group is used.

.. table:: Exceptions

   ==== ======================================= ========== ==============================================
   No.  Exception                               Files      Reason
   ==== ======================================= ========== ==============================================
   1    case analysis 0 on ``test_mode`` and    func       functional mode, applied in sign-off only, so
        ``scan_en``                                        that the flow also repairs the shift paths
   2    case analysis 1 on ``test_mode`` and    shift      clock muxes on ``core_clk``, scan inputs
        ``scan_en``                                        selected, clock gates open
   3    max delay 8.51 ns between ``lane_clkK`` top func   Gray pointers, ready, lane reset and overflow
        and ``core_clk``, latency ignored                  levels and FIFO words, bounded by the shorter
                                                           period; also the scan data pins where a chain
                                                           passes between the domains, which carry no
                                                           data with ``scan_en`` low
   4    false path for hold on the pairs of 3   top func   asynchronous clocks
   5    max delay 8.51 ns between ``reg_clk``   top func   request, busy and acknowledge levels, and the
        and ``core_clk``, latency ignored                  address, data and read data that the handshake
                                                           holds; also the scan data pins where a chain
                                                           passes between the domains
   6    false path for hold on the pairs of 5   top func   asynchronous clocks
   7    max delay 8.51 ns from ``core_rst_n``,  top, both  asynchronous reset pins into the reset
        ``lane_rst_n`` and ``reg_rst_n`` to                synchronizers, release bounded by the core
        the registers' asynchronous pins                   period; the antenna diodes on the reset nets
                                                           are no endpoints of it
   8    false path for hold on the pairs of 7   top, both  removal of an asynchronous reset pin
   9    false path from ``lane_data*`` and the  top func,  port paths that reach the muxed trees on
        register port inputs to ``core_clk``,   flow only  ``core_clk``, which exist only in ``shift``
        and from ``core_clk`` to ``reg_ack``               (section 3)
        and ``reg_rdata``
   ==== ======================================= ========== ==============================================

The crossings themselves are listed with their schemes in
``signoff/mspa_top.toml``. Each pointer, level and flag goes through a
two-flop ``mspa_sync``, the FIFO words and the register port's address,
data and read data are qualified by a synchronized pointer or handshake
level, and each reset pin reaches only ``mspa_reset_sync`` chains. The
engine has one clock and no crossing.

6 Sign-off configuration
========================

``signoff/mspa_engine.toml`` and ``signoff/mspa_top.toml`` name the two
modes, the SRAM macros and the flow's results. The top takes the engine's
abstract, GDS and its slow, typical and fast timing views from
``build/engine/results/ihp-sg13g2/mspa_engine/base``. Both list the scan
ports and the scan enable under ``[[inserted]]``, because scan flops are
swapped in and stitched after synthesis. CI runs each level's early
sign-off, which judges these constraints against the limits files in every
mode and corner.
