.. ===========================================================================
.. engine_rtl_names.rst -- engine rtl check and register names
.. ===========================================================================

Engine rtl check and register names
===================================

1 Starting point
================

Sign-off ``rtl`` passed on the final engine netlist of run MS3 and has
failed on those of MS4 and MS5, while ``gatesim`` (22 of 22) and ``equiv``
pass on the same netlists. MS5 reported::

   OPEN  rtl          5 of 6 items passed, 2443 s
         fail registers: 1750 of 6668 registers' next states differ from the RTL
         note: 108 registers of the RTL have no partner: u_reader.outst_q[2][1], ...
         note: 91 registers of the final netlist have no partner: g_path[0].u_rotator.diff_ab[0], ...

Runs RN1 to RN5 ran ``signoff run <configuration> --only rtl`` on
unplaced databases that were read from a synthesis netlist with the
platform's LEFs and the slow Liberty views (standard cells and the model
table's SRAM). Each configuration was a copy of the engine's sign-off
configuration with its own synthesis netlist and database, and RN3 also
pointed at a copy of the RTL of commit ``afaa131``. Each run took 42 to
154 s.

2 Cause
=======

RN1 gives the same 1,750 points on MS5's synthesis netlist as sign-off gave
on its final netlist, so the failure is already present after synthesis and
is caused neither by the layout nor by the fanout limit and setup moves
that the flow gained in MS4. RN2 and RN3 take MS3's synthesis netlist,
which passed against the RTL of its own commit and fails against the
present RTL with the same register pattern. The register names of the two
synthesis netlists are the same, so the failure appears with the test-mode
hold of the model table, but its points lie in arrays that the names
misplace.

slang reads every unpacked array as a memory. The stock memory passes
combine its constant-address ports into wide ports and widen the words
before mapping them to flip-flops, so the flip-flops are named after the
widened words. The RTL's registers are found under other names, as listed
below.

.. table:: RTL registers and their names in MS5's synthesis netlist

   ================================ ========================================
   RTL                              MS5 synthesis netlist
   ================================ ========================================
   ``u_mt.t_word_q[1][0]``          ``u_mt.t_word_q[0][3]``
   ``u_mt.t_word_q[2][2:0]``        ``ns_word[2:0]`` (output net)
   ``u_estimator.acc_hi_q[1][0]``   ``u_estimator.acc_hi_q[0][12]``
   ``u_reader.outst_q[2][0]``       ``u_reader.outst_q[1][0]``
   ================================ ========================================

Of the 1,750 points, 1,519 are unmatched registers. Most of them are
next-segment words (``u_seg.g_ns_ant[*].g_ns_word[*].q``, 896 bits), which
are enabled from the model table's ``t_word_q``, and window words
(``u_reader.g_win_ant[*]``, 384 bits), which are enabled from the reader's
own arrays (``nreq_q``, ``outst_q``, ``disc_q``). In the estimator,
``acc_hi_q[1]`` of the netlist is paired with ``acc_hi_q[1]`` of the RTL,
and the check reads it as different.

The second cause is in the rotator. The memory passes merge registers into
the read ports of its sine tables (``SUMS``, ``DIFFS``, ``DIFF_SIGNS``),
and the netlist then has registers on the table outputs (``diff_ab``,
``sum_ab``, ``diff_neg``, 19 bits in each path) that the RTL lacks.

3 Fix
=====

``synth_names.tcl`` runs the stock ORFS synthesis script with three
additions, and the engine selects it by ``SYNTH_SCRIPT``. The register
arrays are mapped to flip-flops word by word (``memory_collect`` and
``memory_map``) before the coarse passes, so the words are never widened.
Nets are split and flip-flops renamed after the wires they drive ahead of
``dfflibmap``, which names 11 flip-flops that kept internal names. The
engine's ``SYNTH_ARGS`` holds ``-nordff``, so no register is merged into a
table read port. The script stops if the stock script lacks either place of
insertion, which was seen once on a copy of the stock script without its
flip-flop mapping title.

Splitting and renaming alone leave the widened names in place, as a
three-word test array showed (``w[1][0]`` came out as ``w[0][3]``).

4 Results
=========

The runs are listed below. RN4 and RN5 synthesized the engine from the
RTL of ``f29798b`` (``make synth-engine`` with ``NUM_CORES=2``), RN5 with
the settings of the commit that adds this record and RN4 without
``-nordff``.

.. table:: Sign-off rtl on synthesis netlists

   ===== ======================== ============= ==================== ============ ============ ===========
   Run   Netlist                  RTL           Registers differing  RTL only     Netlist only Macro pins
   ===== ======================== ============= ==================== ============ ============ ===========
   RN1   MS5 synthesis            ``f29798b``   1,750 of 6,668       108          91           pass
   RN2   MS3 synthesis            ``f29798b``   1,752 of 6,668       108          91           1 of 154
   RN3   MS3 synthesis            ``afaa131``   0                    0            0            pass
   RN4   arrays mapped, renamed   ``f29798b``   98 of 6,771          2            38           pass
   RN5   RN4 and ``-nordff``      ``f29798b``   0 of 6,772           0            0            154 of 154
   ===== ======================== ============= ==================== ============ ============ ===========

The macro pin of RN2 is the model table's ``A_MEN``, which the netlist of
MS3 drives without the test-mode hold. RN5 also proves 63 of 63 outputs
and the clocks and resets of 6,751 registers. It fails only on the pending
row of the engine's ``rtl``, under which nothing fails.

The synthesis figures are compared below.

.. table:: Engine synthesis, MS5 against RN4 and RN5

   =================== ============ ============ ============
   Item                MS5          RN4          RN5
   =================== ============ ============ ============
   cells               47,858       48,109       47,890
   cell area (µm²)     755,633      758,905      754,319
   flip-flops          6,754        6,754        6,716
   =================== ============ ============ ============

The 38 flip-flops fewer in RN5 are the rotator's table output registers.

5 Final netlists of MS6 and MS7
===============================

The full sign-off runs of MS6 and MS7, whose engines are the same
database (+0.128 ns setup at the repair's extraction in both), reported
``rtl`` as follows after 4,867 s in MS7::

   OPEN  rtl          5 of 6 items passed, 4867 s
         fail registers: 166 of 6749 registers' next states differ from the RTL: u_estimator.sgn_q[0], ...
         note: 41 registers of the RTL have no partner: g_path[1].u_filter.h_q[0][8], ...
         note: 6 registers of the final netlist have no partner: u_estimator.sgn_q[0][0], ...

Run RT1 ran ``signoff run <configuration> --only rtl`` on MS7's databases
stage by stage, with a copy of the engine's configuration whose ``odb``
pointed at each database in turn. Every stage from synthesis to the final
database of the repair passes, with no register unmatched, as the table
below shows. The floorplan database holds scan flip-flops that are not yet
stitched, so its registers differ there as expected.

.. table:: Sign-off rtl on the databases of MS7 (run RT1)

   ======================== ======= ============================== ========
   Database                 Threads Result                         Time
   ======================== ======= ============================== ========
   ``1_synth``              2       every register proved          75 s
   ``2_floorplan``          2       6,716 of 6,752 differ          163 s
   ``3_3_place_gp``         1       every register proved          87 s
   ``3_place``              1       every register proved          84 s
   ``4_cts``                1       every register proved          78 s
   ``5_1_grt``              1       every register proved          95 s
   ``5_route``              1       every register proved          78 s
   ``6_final``              1       every register proved          74 s
   ``6_final`` (repair)     1       every register proved          65 s
   ``6_final`` (repair)     4       every register proved          96 s
   ======================== ======= ============================== ========

The rtl folder of the full run holds a second reading of the RTL in the
``optimised`` style, written 72 minutes after the first, and its unmatched
registers include bits that synthesis keeps as no flip-flops of their
own (``h_q[0][4]`` to ``h_q[0][8]`` of one filter, whose flip-flops stop
at ``h_q[0][3]``). The stand-alone runs hold only
the first reading. The engine's release run of MS7, a full run on the same
databases started two hours later, proved every register on the first
reading. The design and the netlist are the same in all these runs, so
the check's verdict changes from run to run, and the engine carries no
pending row for it. The top's configuration sets ``patience = 3`` and the
engine's sets none. Whether a longer patience keeps every full run on the
first reading has not been tried.

Run MS8 gave the engine ``patience = 3`` and ran the full sign-off again
on the same engine databases (the engine's stages were kept from MS7). The
check failed in the same way, now without a pending row::

   FAIL  rtl          5 of 6 items passed, 4104 s
         fail registers: 166 of 6749 registers' next states differ from the RTL: u_estimator.sgn_q[0], ...

Its first reading was written at 18:21 and the optimised one at 19:14, so
the longer time-out did not keep the check on the first reading. Three
runs with ``--only`` followed on the same clone, with the final netlist of
the full run unchanged (``final.v``, md5 ``83af1f7c`` in all three). The
read scripts of both readings are the same as in the full run.

.. table:: Sign-off rtl on the engine of MS8

   ===== ======================================== ==== ============================== ========
   Run   Checks                                   Jobs Result of rtl                  Time
   ===== ======================================== ==== ============================== ========
   MS8   full sign-off, beside the top's flow     4    166 of 6,749 differ            4104 s
   RT2   ``rtl``                                  1    every register proved          78 s
   RT3   ``rtl``, ``equiv``                       4    every register proved          83 s
   RT4   ``rtl``, ``bench``, ``coverage``,        4    every register proved          424 s
         ``gatesim``, ``mutants``
   ===== ======================================== ==== ============================== ========

The engine's pending list therefore carries ``rtl`` as a tool row, with
``equiv`` of the same full run (final netlist against the synthesis
netlist) and RN5 (synthesis netlist against the RTL) as the stand-in. Why
a full run takes the second reading was not found.

6 Not checked
=============

Why the check matched the widened names of MS3's netlist against
MS3's RTL and not against the present RTL was not traced. The RTL count of
the check fell from 6,790 to 6,668 registers when the RTL lost one register
(``ram_men_q``). The top still runs the stock synthesis script, and its
arrays are named the same way; no top run was made with the new script.
