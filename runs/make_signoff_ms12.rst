.. ===========================================================================
.. make_signoff_ms12.rst -- runs MS12 and MS13: the top's repair again
.. ===========================================================================

Runs MS12 and MS13
==================

1 Runs
======

Run MS11 (*Run MS11*) passed sign-off at both levels and every own check
but ``flat_timing``, which missed ``beam0_q[1]`` setup by 0.129 ns and
``epoch`` hold by 0.011 ns. Its section 7 traced both to the reference
register that ``at_mean_arrival`` picks: sign-off took it among the top's
sinks, and the flat session among all sinks, whose mean the engines'
registers set.

MS12 and MS13 each ran the top's repair on the routed database again, and
everything after it, in a copy of MS11's build folder: the engine's
databases, views and sign-off, and the top's flow up to its routed
database (``6_final.odb`` of the base variant), are those of MS11. Neither
is a ``make signoff`` from a clean checkout. Both ran ``make gds-top
handoff NUM_CORES=8``, then the top's sign-off (``signoff run
signoff/mspa_top.toml -j 6``, without ``--record``), the floorplan check
with ``--legalized`` and ``scripts/own_checks.sh``, each by hand. The
engine's sign-off was not run again.

- MS12 ran at ``c81308b``, which adds the engine clock trim to the top's
  repair (``top_engine_trim.tcl``). The engine's repair stamp was written
  anew by hand with its earlier date, since ``eco.tcl`` changed only where
  ``MSPA_ECO_ENGINE_TRIM`` is set, which the engine's target does not set.
- MS13 ran at ``f348225``, whose SDC picks the port references with
  ``test_mode`` and ``scan_en`` held low. The top's synthesis stamp was
  written anew by hand with its earlier date, so that the flow kept MS11's
  routed top, and the repair's output was removed so that it ran again.
  Its base stages were therefore made with the SDC of ``8afba98``, which a
  clean run at ``f348225`` would not do.

2 Engine clock trim (MS12)
==========================

In the first repair round, on the extraction of the routed input at the
slow corner::

   [INFO FLW-0966] Top: 3241 core_clk sinks at 3.372 ns (slow, extracted), 454 registers of other clocks left out; engine view insertion 2.055 ns.
   [INFO FLW-0966] Engine 0: registers at 3.178 ns, +0.194 ns to the top's mean.
   [INFO FLW-0966] Engine 1: registers at 3.181 ns, +0.191 ns to the top's mean.
   [INFO FLW-0966] Engine 2: registers at 3.192 ns, +0.180 ns to the top's mean.
   [INFO FLW-0966] Engine 3: registers at 3.181 ns, +0.191 ns to the top's mean.
   [INFO FLW-0967] Engine 0: insert sg13g2_buf_16, insert sg13g2_buf_16; registers from 3.178 to 3.364 ns against 3.372 ns.
   [INFO FLW-0967] Engine 1: insert sg13g2_buf_16, insert sg13g2_buf_16; registers from 3.181 to 3.368 ns against 3.372 ns.
   [INFO FLW-0967] Engine 2: insert sg13g2_buf_16, insert sg13g2_buf_16; registers from 3.192 to 3.379 ns against 3.372 ns.
   [INFO FLW-0967] Engine 3: insert sg13g2_buf_16, insert sg13g2_buf_16; registers from 3.181 to 3.368 ns against 3.372 ns.
   [INFO FLW-0968] 8 buffers between the engine taps and the engine clock pins.

Three trials of the script ran on MS11's routed input before it was
committed. With buffers of any size between the tap and the pin, one
``sg13g2_buf_4`` added 0.24 ns and overshot by up to 0.05 ns. With the tap
resized as well, a ``sg13g2_buf_4`` tap ahead of a ``sg13g2_buf_8`` came
within 0.024 ns, but the pin's slow slew rose from 0.082 to 0.130 ns. The
committed script keeps a ``sg13g2_buf_16`` on the pin, and the pin's slew
was then 0.076 ns on the trial's estimate.

3 Repair on the routed database
===============================

.. table:: Top repair, MS11 against MS12 and MS13 (repair's extraction)

   ============================= =========== =========== =========== ===========
   Figure                        MS11 kept   before      MS12 kept   MS13 kept
                                 (round 2)   (both)      (round 2)   (round 2)
   ============================= =========== =========== =========== ===========
   worst setup slack             +0.068 ns   -2.686 ns   +0.094 ns   +0.118 ns
   worst hold slack              +0.061 ns   -0.126 ns   +0.058 ns   +0.060 ns
   slew violations               0           199         0           0
   capacitance violations        0           85          0           0
   ============================= =========== =========== =========== ===========

MS12's round 1 ended at +0.035 ns setup and -0.050 ns hold, and round 2
was kept with no net over an antenna rule. The repair ran from 22:13 to
23:53, and the report, GDS and views from 23:53 to 00:04. MS13's input
read -0.155 ns of hold before repair, where MS12's read -0.126 ns, since
the new reference moves the port budgets; its trim added the same eight
buffers. Its round 1 ended at -0.023 ns setup, -0.049 ns hold and one slew
and one capacitance violation, and round 2 was kept with no net over an
antenna rule. Its repair ran from 00:51 to 02:16, and the report, GDS and
views until 02:26.

4 MS12 sign-off
===============

The top's sign-off ran from 00:12 to 01:19 and ended::

   FAIL  slack        35 of 36 items passed, 742 s
         fail output_setup/func/slow_1p08V_125C: -0.009146 ns (at least 0), u_beam_out0.read_select[4]$_SDFFE_PN0P_/Q to beam0_q[1]; 1 of 109 endpoints miss, by 0.009146 ns in all
   SIGNOFF FAIL mspa_top (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults

Every other check passed, DRC (3,899 s) and LVS included.

.. table:: Top sign-off figures, MS11 against MS12

   ======================================= ================ ================
   Item                                    MS11             MS12
   ======================================= ================ ================
   output setup slack, functional, slow    +0.014 ns        -0.009 ns
                                           (``beam0_q[1]``) (``beam0_q[1]``)
   setup slack, register to register       +0.068 ns        +0.094 ns
   hold slack, worst of modes and corners  +0.049 ns        +0.058 ns
   port skew, ``core_clk``, slow           0.215 ns         0.233 ns
   port skew, lanes 0 to 3, slow           0.297, 0.432,    0.292, 0.434,
                                           0.253, 0.313 ns  0.252, 0.313 ns
   clock-pin slew, typical                 62.8 ps          62.8 ps
   IR drop                                 0.15%            0.14% (1.65 mV)
   power on the workload                   150.9 mW         151.1 mW
   ======================================= ================ ================

The path to ``beam0_q[1]`` runs from ``read_select[4]`` through two
``sg13g2_buf_1`` fanout buffers (0.80 and 0.46 ns of slew), five gates and
the two hold delay cells. The repair left it because its own session saw it
at +0.35 ns. The flow reads the functional SDC with ``test_mode`` and
``scan_en`` free, so ``core_clk`` reaches the lane registers through the
test clock muxes as well, and ``at_mean_arrival`` picked a lane FIFO
register as the reference there::

   set_output_delay 3.8000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_lane_fifo2.entry[0][0]$_DFFE_PP_/CLK}] [get_ports {beam0_q[1]}]

while sign-off, with both controls held low, picked
``g_engine_port[1].read_result[8]``. Read again on MS12's repaired top with
the repair's extraction, the SDC of ``f348225`` puts the reference at
``u_packer3.count_high[13]`` and ``beam0_q[1]`` at -0.02 ns, within 0.01 ns
of sign-off, and ``epoch`` hold at +0.07 ns against +0.16 ns before.

5 MS12 own checks
=================

::

   PASS four_state: 7 of 7 items passed
   PASS scan_flush: 24 of 24 items passed
   PASS flat_timing: 14 of 14 items passed
   PASS lane_timing: 16 of 16 items passed
   PASS partitions: 9 of 9 items passed
   PASS read_latency: 6 of 6 items passed

The floorplan check passed as well (``check_floorplan: PASS (0 failed)``).

.. table:: Flat timing, MS11 against MS12

   ======================================= ================ ================
   Item                                    MS11             MS12
   ======================================= ================ ================
   setup, slow                             -0.129 ns        +0.027 ns
   hold, fast                              -0.011 ns        +0.012 ns
   ``core_clk`` insertion, slow            3.661 ns         3.682 ns
   ``core_clk`` skew, slow                 0.713 ns         0.579 ns
   top sinks, slow                         3.116 to 3.661   3.104 to 3.682
   engine registers, slow                  2.948 to 3.393   3.140 to 3.609
   ``core_clk`` insertion, skew, fast      1.686, 0.372 ns  1.702, 0.310 ns
   engine registers, fast                  1.314 to 1.524   1.402 to 1.626
   lane clock to data, slow and fast       0.326, 0.125 ns  0.325, 0.125 ns
   ======================================= ================ ================

With the engines' registers 0.19 ns later, the flat mean lies near the
top's, and flat timing passes both port paths that it missed in MS11. The
later engines also narrow the skew, since the earliest engine register was
the earliest sink of all in MS11.

6 MS13
======

MS13's sign-off ran from 02:30 to 03:33 and ended::

   PASS  slack        36 of 36 items passed, 700 s
   PASS  drc          3 of 3 items passed, 3522 s
   SIGNOFF PASS mspa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its own checks ran beside the sign-off's ``mutants`` and ``drc``, once
the sign-off had written the netlist and the parasitics::

   PASS four_state: 7 of 7 items passed
   PASS scan_flush: 24 of 24 items passed
   PASS flat_timing: 14 of 14 items passed
   PASS lane_timing: 16 of 16 items passed
   PASS partitions: 9 of 9 items passed
   PASS read_latency: 6 of 6 items passed
   check_floorplan: PASS (0 failed)

.. table:: Top figures, MS12 against MS13

   ======================================= ================ ================
   Item                                    MS12             MS13
   ======================================= ================ ================
   output setup slack, functional, slow    -0.009 ns        +0.087 ns
                                           (``beam0_q[1]``) (``beam0_q[1]``)
   setup slack, register to register       +0.094 ns        +0.118 ns
   hold slack, worst of modes and corners  +0.058 ns        +0.060 ns
   port skew, ``core_clk``, slow           0.233 ns         0.236 ns
   port skew, lanes 0 to 3, slow           0.292, 0.434,    0.292, 0.427,
                                           0.252, 0.313 ns  0.259, 0.315 ns
   clock-pin slew, typical                 62.8 ps          62.8 ps
   IR drop                                 0.14%            0.14% (1.65 mV)
   power on the workload                   151.1 mW         151.1 mW
   flat setup, slow; hold, fast            +0.027, +0.012   +0.027, +0.012
   flat ``core_clk`` insertion, skew, slow 3.682, 0.579 ns  3.652, 0.559 ns
   flat ``core_clk`` insertion, skew, fast 1.702, 0.310 ns  1.675, 0.290 ns
   lane clock to data, slow                0.325 ns         0.325 ns
   ======================================= ================ ================

MS13's worst flat setup endpoints at the slow corner lie inside the
engines (``u_engine3/d1_nk3_q[0][19]`` and its twins, +0.03 ns), not at the
ports. MS13 is the first
state in which both levels pass sign-off and every own check passes: the
engine by MS11's run, the top by MS13's. It is still not a ``make
signoff`` from a clean checkout (section 1), and no release run was made.

7 Stricter antenna deck on MS12's GDS
=====================================

The copy of the kit's antenna deck that does not count a diode which only
a higher metal joins (``signoff help closing``, IHP) ran on MS12's top
GDS from 00:14 to 01:14. It marked six gate groups, each at the layers
from the one that first breaks the rule up to TopMetal2:

.. table:: Gate groups over the rule (Ant.b, 200) in the strict deck

   ====================== ========================= ================
   Gate at (µm)           Where                     Cumulative ratio
   ====================== ========================= ================
   255.4, 219.8           top, south-west corner    200.56
   504.4, 476.2           top, south-west corner    217.93
   1204.5, 1766.1         inside engine 2           237.95
   1214.1, 1773.6         inside engine 2           350.22
   1205.9, 1841.7         inside engine 2           394.45
   1208.8, 2880.9         inside engine 1           625.33
   ====================== ========================= ================

The four groups inside the engines lie within 20 µm of their west edges,
where the engines' input pins are, and all four exceed the ratio of 220
that the same note allows to stand. Whether their nets are the engines'
own or top nets through the engines' pins was not traced, and the deck was
not run on the engine's own GDS. MS9's top GDS had three groups, the
largest at 219.87; the deck was not run on MS11's. Sign-off's ``antenna``
check does not judge the nets into the engines, since the engine's
abstract carries no antenna values. None is repaired.

8 Run RF2
=========

RF2 merged the branch ``reset_fix`` (``030a1a9``) onto ``c81308b`` in a
scratch clone and ran ``make gds-top NUM_CORES=6`` on MS11's engine, to see
the short-reset fix through the top's flow. It was stopped in its repair on
the routed database, to free the cores for MS13. Its routed top, before
repair, on the repair's extraction:

.. table:: Top routed input, MS11 against RF2

   ============================= =========== ===========
   Figure                        MS11        RF2
   ============================= =========== ===========
   worst setup slack             -2.686 ns   -4.478 ns
   worst hold slack              -0.126 ns   -0.291 ns
   total negative setup slack    -26.4 ns    -227.8 ns
   slew violations               199         193
   capacitance violations        85          86
   ============================= =========== ===========

RF2 ran at 6 threads, where MS11 ran at 8, so its placement and routing
differ from MS11's for that reason too, and the two columns do not isolate
the RTL change. Its paths were not read.

9 Hand-off check on MS13
========================

``make handoff-check`` ran on MS13's hand-off folder from 03:34 to about
03:54 and ended ``handoff: 2 of 5 items passed``. The LEF and the GDS
passed. Each corner's Liberty failed against flat timing on the same two
ports as in MS9, the scan inputs into engine 0, and on no other port:

.. table:: Liberty against flat timing, ``scan_in[0]`` and ``scan_in[1]`` (MS13)

   ============ ============================ ========== ========== ==========
   Corner       Worst arc                    Liberty    Flat       Difference
   ============ ============================ ========== ========== ==========
   slow         ``scan_in[0]`` hold, fall    1.063 ns   0.598 ns   +0.465 ns
   slow         ``scan_in[1]`` hold, rise    0.678 ns   0.589 ns   +0.088 ns
   typical      ``scan_in[0]`` hold          --         --         +0.345 ns
   fast         ``scan_in[0]`` setup         --         --         -0.231 ns
   ============ ============================ ========== ========== ==========

Both capture at ``u_engine0/u_reader`` registers through engine 0's scan
input, where nothing limits the edge at the engine pin (*Engine input
transition limit*). ``scan_in[2]`` into engine 1 agrees within 0.005 ns.
The hand-off Liberty is therefore not to be used for ``scan_in[0]`` and
``scan_in[1]``, as the integration notes say for MS9.

