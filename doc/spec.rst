.. ===========================================================================
.. spec.rst -- Cavansite-MSPA block specification
.. ===========================================================================

========================================
Cavansite-MSPA beam combiner
========================================

1 Overview
==========

Cavansite-MSPA combines the signals of four antennas into four independent
beams, one for each spacecraft that shares the primary beam of the array.
Each antenna's digitizer sends 4-bit complex samples at 50 MS/s on a
source-synchronous DDR lane. The block captures every lane at its pins,
crosses it into ``core_clk`` through an 8-entry asynchronous FIFO, packs
eight samples into a 64-bit word and writes the word into that antenna's
delay buffer. Four identical beam engines read the delay buffers through a
time-slotted crossbar. Each engine delays, interpolates and rotates every
antenna to its spacecraft's wavefront, adds the antennas, trims the residual
phase of each antenna against the beam sum and sends the beam out on a
valid/ready port.

The block is implemented in IHP SG13G2 at 117.5 MHz (8.51 ns). It has two
levels: ``mspa_engine``, hardened once and placed four times, and
``mspa_top``, which holds the lane logic, the 8 delay-buffer SRAMs, the
crossbar, the register port and the four engines.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has six clocks. Every lane clock and ``reg_clk`` is asynchronous
to ``core_clk`` and to each other.

.. table:: Clocks

   ============== ============ ============================== ===========================================
   Clock          Period       Setup / hold uncertainty       Sinks
   ============== ============ ============================== ===========================================
   ``core_clk``   8.51 ns      0.26 / 0.05 ns                 top logic, 8 delay-buffer SRAMs, 4 engines
   ``lane_clkK``  20 ns, DDR   0.5 / 0.05 ns                  capture flops and FIFO write side of lane K
   ``reg_clk``    40 ns        1.0 / 0.05 ns                  register port front end
   ============== ============ ============================== ===========================================

Every clock is within 100 ppm of its nominal frequency. The lane clocks
have 45 to 55% duty cycle at the pins. Lane data are centre-aligned and
valid from 3.5 ns before to 3.5 ns after each edge.

2.2 Resets
----------

The reset pins ``core_rst_n``, ``lane_rst_n`` and ``reg_rst_n`` are active
low and asynchronous at the pins. Each clock domain has its own two-flop
reset synchronizer (``mspa_reset_sync``). Its flops are cleared
asynchronously and release on the domain's clock, and its output is used as
a synchronous reset on control state, valid bits and accumulators only.
Datapath registers and SRAM contents have no reset. This follows the
recommendation of *Reset Is a System Contract* (sections "What the contract
says" and "Reset only what needs it") and the per-domain synchronization of
reset release discussed in *Reset signal recommendation in the OpenCores
HDL modeling guidelines* and *Global Reset paths*.

.. table:: Reset domains

   ============== ================================= ===========================================
   Domain         Reset source                      Synchronized on
   ============== ================================= ===========================================
   core           ``core_rst_n``                    ``core_clk``
   lane K         ``lane_rst_n`` AND ``core_rst_n`` ``lane_clkK``
   lane K, core   ``lane_rst_n``                    ``core_clk`` (lane-in-reset state of the core side)
   register       ``reg_rst_n``                     ``reg_clk``
   ============== ================================= ===========================================

A lane domain resets on either pin, because the lane FIFO must be emptied
when either of its sides is reset. No port accepts a transfer while the
logic behind it is in reset.

The effect of each reset alone is given below.

.. table:: Reset of one domain alone

   ============ ===========================================================================================
   Reset        Effect
   ============ ===========================================================================================
   core         Every core-domain control register, the engines, the packers, the crossbar and the beam
                FIFOs return to their reset state. Sample counts restart at 0, every antenna is invalid,
                beam valid is low until the first epoch after the reset. The lane domains are reset too.
                A register access in progress is abandoned by the core side; if ``reg_req`` is still high
                when the reset ends, the access is carried out again. No register has a read side effect,
                so a repeated access has the same outcome. An access whose ``reg_ack`` rose before
                ``core_rst_n`` fell is complete and is not carried out again.
   lane         The lane capture and FIFO write side stop accepting samples, the core side holds the FIFO
                empty and every antenna is invalid from the first core cycle in which the synchronized
                lane reset is seen. Sample counts, delay buffers and engines keep running. An antenna
                becomes valid again only at an epoch after the reset has ended.
   register     ``reg_ack`` is low from the first ``reg_clk`` edge after ``reg_rst_n`` falls until the
                reset ends. An access that the core side has already taken is completed by the core side.
                After the reset, the front end accepts a new request only when it has seen the core side's
                busy and acknowledge both low through its synchronizer. Core-domain registers keep their
                values.
   ============ ===========================================================================================

2.3 First cycle after a reset
-----------------------------

On the first ``reg_clk`` cycle after ``reg_rst_n`` is released, a request on
``reg_req`` is held off until the synchronized busy and acknowledge are both
low (at most 3 ``reg_clk`` cycles when the core side is idle), then served.
On the first ``core_clk`` cycle after ``core_rst_n`` is released, the
register port core side is ready once its synchronized reset has reached
it (3 ``core_clk`` cycles: the two-flop synchronizer and one distribution
register for each unit, so every unit of the core domain leaves reset in
the same cycle). The register front end sees ``core_rst_n`` through a
reset synchronizer of its own on ``reg_clk``. It drops its request while
that synchronizer is in reset, and takes a request that is still present
again once it has released and the synchronized busy and acknowledge are
both low (at most 4 ``reg_clk`` cycles after ``core_rst_n`` rises). On the
first ``lane_clkK`` cycle after the lane reset is released, samples are
accepted only once the lane side has seen the core side ready through its
synchronizer; samples before that are dropped and are not counted.

2.4 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``,
``test_mode`` and ``scan_en`` are 1, ``core_clk`` runs at 25 MHz, and a
clock mux (``mspa_clock_mux``) in front of each lane tree and the
``reg_clk`` tree selects ``core_clk``. Clock gates (``mspa_clock_gate``,
``sg13g2_slgcp_1``) take ``scan_en`` as test enable. While ``test_mode`` is
1, each engine holds its model table macro disabled (``A_MEN`` low), so
neither shift nor capture reads or writes the table, and the table must be
loaded again after a scan test.

3 Samples, counts and the delay buffer
======================================

3.1 Lane format
---------------

Each lane ``K`` has a forwarded clock ``lane_clkK`` and four data pins
``lane_dataK[3:0]``. The rising edge carries the in-phase nibble I, the
following falling edge the quadrature nibble Q of the same sample. Both are
4-bit two's complement (-8 to 7). A sample is the byte ``{I, Q}``.

3.2 Sample count and words
--------------------------

Each antenna has a 32-bit sample count ``s`` in the core domain. It is 0
after a core reset and increments once for every sample taken from the lane
FIFO. It wraps modulo 2^32 and is never cleared by the epoch or by a lane
reset. Eight consecutive samples form a word. Sample ``s`` is byte ``s[2:0]``
of word ``w = s[31:3]``, at bits ``[8*s[2:0]+7 : 8*s[2:0]]``, with I in the
upper nibble.

The word count ``wc`` (29 bits) of an antenna is the number of words
written into its delay buffer, modulo 2^29. It is sent to every engine
(``buf_word_count``). Word ``w`` is complete once ``wc - w`` (modulo 2^29) is
between 1 and 2^28.

3.3 Delay buffer
----------------

Each antenna has two 512x64 SRAMs. Word ``w`` is stored in bank ``w[0]`` at
address ``w[9:1]``, so the buffer holds the newest 1024 words (8192 samples,
163.84 µs). Writing word ``wc`` overwrites word ``wc - 1024``. One guard
word is kept, so a word is *safe* when ``wc - w`` (modulo 2^29) is between 1
and 1022. An engine reads only safe words.

3.4 Usable delay
----------------

An engine that produces beam sample ``n`` reads four samples of antenna
``a`` ending at position ``m = O_a + n - k_a`` (section 5). With antenna
``b`` at the smallest integer delay ``k_b`` and the engine at the newest
complete word of antenna ``b``, the oldest sample that antenna ``a`` needs
is ``k_a - k_b + 3`` samples older than the newest complete sample, and it
must lie in a safe word. This allows a delay difference of 8172 samples.
The engine trails the newest sample by a few samples while it requests and
receives words, so the integer delay is clamped to **KMAX = 8160 samples
(163.2 µs)**. The 12 samples between 8160 and 8172 are the margin for that
trail. The margin that remains depends on how the words of the two antennas
line up. With the least favourable alignment only about 5 samples are
left, so an antenna at the full KMAX difference can be left out of a sample
while the engine trails (section 5.7).

3.5 Antenna valid state
-----------------------

Each antenna has a valid state in the core domain (register
``ANTENNA_VALID``). It is cleared by a core reset, and cleared at once when

- the antenna's lane is in reset (synchronized lane reset seen in the core
  domain),
- the antenna's bit in ``ANTENNA_ENABLE`` is 0, or
- no word has been written for more than ``TIMEOUT`` core cycles.

It is set only at an epoch, and only for an antenna whose lane is out of
reset, which is enabled, and which has written a word within the last
``TIMEOUT`` cycles. A write of ``COUNT_LOAD`` clears every antenna's valid
state.

3.6 Epoch
---------

``epoch`` is an input synchronous to ``core_clk``. A rising edge, seen on a
registered copy, is an epoch event. The registered copy is not reset, so an
``epoch`` held high across the release of ``core_rst_n`` gives no epoch
until it has fallen and risen again. At the event the top latches every
antenna's sample count into ``EPOCH_COUNT``, updates the antenna valid
states (section 3.5), and sends one ``epoch`` pulse to every engine with the
latched counts and the new valid states, in the same cycle. The latched
counts of two antennas can differ by one sample from their true common
time, because the lanes are asynchronous to the core and to each other.

4 Top units
===========

4.1 Lane receive (``mspa_lane_rx``)
-----------------------------------

The data pins are captured by a rising-edge register (I) and a
falling-edge register (Q), both placed at the pins. A sample is written into
the lane FIFO on the rising edge that follows its falling edge. The lane
side writes only while it is out of reset and has seen the core side ready
through a two-flop synchronizer. A sample that finds the FIFO full is
dropped and sets the sticky status bit ``LANE_OVERFLOW[K]``, which is
synchronized into the core domain.

4.2 Lane FIFO (``mspa_lane_fifo``)
----------------------------------

Eight entries of 8 bits, with 4-bit Gray write and read pointers, each
crossed by a two-flop synchronizer (``mspa_sync``). Every pointer crossing
is timed with a maximum delay of 8.51 ns, the shorter of the two periods.
The core side reads one sample per cycle when the FIFO is not empty and the
lane is out of reset; while the lane is in reset it holds its read pointer
equal to the synchronized write pointer and reports itself empty.

4.3 Packer (``mspa_packer``)
----------------------------

The packer keeps the sample count ``s``, assembles samples into the word
``s[31:3]`` and, when the eighth byte is in, moves the word into a pending
write register. The pending word is written in the next write slot
(section 4.5); the word count ``wc`` increments in the cycle after the
write. A word arrives at most every 8 x 2.35 core cycles and the write
slot recurs every 5 cycles, so one pending register is enough. A
``COUNT_LOAD`` write sets ``s`` to the written value with bits [2:0]
cleared, sets ``wc`` to ``s[31:3]`` and drops a partial word.

4.4 Delay buffer (``mspa_delay_buffer``)
----------------------------------------

Two ``mspa_sram_512x64`` wrappers with registered address, enable and
write data at their pins, and one read-data register for each bank. The
SRAM outputs feed only those registers.

4.5 Crossbar (``mspa_xbar``)
----------------------------

A slot counter repeats a five-cycle frame. In read slot ``k`` (0 to 3),
engine ``e`` is served by antenna ``(e + k) mod 4``; slot 4 is the write
slot, in which every packer with a pending word writes it. No SRAM sees two
accesses in one cycle, so the order of requests never matters at a buffer.

The crossbar timing is given below, counted from the cycle ``c`` in which
the top announces a slot. Each row names the register that is loaded at the
end of that cycle.

.. table:: Buffer read timing

   ======= ========================================================== ======================
   Cycle   Register loaded at the end of the cycle                    Place
   ======= ========================================================== ======================
   c       announcement (``xbar_slot_open``, ``xbar_slot_antenna``)   engine input
   c+1     request (``xbar_req_*``), latency edge 0                   engine request
   c+2     SRAM address, enable and write data after the slot mux     top, at the SRAM pins
   c+3     SRAM read (access cycle of the slot)                       macro
   c+4     read-data register of the bank                             top, at the SRAM pins
   c+5     crossbar output register (``xbar_rsp_*``)                  top, crossbar band
   c+6     response input register                                    engine
   c+7     window register, latency edge 6                            engine
   ======= ========================================================== ======================

The announcement register itself is loaded at the end of cycle ``c-1``, and
the slot's SRAM access is in cycle ``c+3``. In the write slot every packer
with a pending word drives its bank in the same access cycle.

From the engine's request register (edge 0, end of cycle c+1) to its window
register (end of cycle c+7) the read takes 6 core cycles, within the budget
of 7. A request driven without an announced slot, or for another antenna
than announced, is ignored by the top. Every response carries its antenna
(``xbar_rsp_antenna``) and its word index (``xbar_rsp_word``).

4.6 Output FIFO (``mspa_beam_out``)
-----------------------------------

Each beam port has an 8-entry FIFO at the east edge. The engine's registered
beam outputs write it directly. ``beamN_valid`` is high when the FIFO is not
empty; an entry leaves on a cycle with ``beamN_valid`` and ``beamN_ready``
both high. ``beam_space`` is a register: in cycle ``c`` it holds 8 minus the
FIFO occupancy after the write and read of cycle ``c-1``. A write into a
full FIFO is dropped and sets the sticky bit ``BEAM_OVERFLOW[N]``; the
engine's flow control makes this impossible, and the testbench checks it.
``beamN_valid`` is low at the latest from the third ``core_clk`` edge after
``core_rst_n`` falls, because the synchronized reset reaches the beam FIFO
through its synchronizer and one distribution register, and it stays low
until the first epoch after the reset.

4.7 Register port (``mspa_regport``)
------------------------------------

The port uses a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable; the block
raises ``reg_ack`` once the access is done, with ``reg_rdata`` valid for a
read; the master drops ``reg_req``; the block drops ``reg_ack``. The request
level is crossed into the core domain by a two-flop synchronizer, the
address and data are held stable by the handshake and taken by the core
side as qualified data. The core side drives a ``busy`` level (high from
taking a request until the request is seen low again) and an acknowledge
level, both crossed back by two-flop synchronizers.

An access to an engine (addresses 0x800 and above) is passed on the engine's
``cfg_`` port as a one-cycle ``cfg_req`` pulse with ``cfg_we``, ``cfg_addr``
and ``cfg_wdata``, and completes on the engine's one-cycle ``cfg_ack``
pulse, which carries ``cfg_rdata``. At most one ``cfg_`` request is
outstanding in the whole block.

5 Beam engine
=============

5.1 Sample time and origins
---------------------------

Each engine keeps a 32-bit beam sample index ``n`` and, for each antenna
``a``, an origin ``O_a`` and an admission count ``G_a`` (32 bits each). Beam
sample ``n`` of antenna ``a`` is built from the samples ending at position

    ``m_a(n) = O_a + n - k_a(n)``  (modulo 2^32)

where ``k_a(n)`` is the antenna's integer delay (section 5.3).

An engine is *stopped* after a core reset and whenever no antenna is valid.
A stopped engine issues no samples, but a stop or a start drops none of the
samples already issued, which still leave through the beam FIFO (section
5.7). Only a core reset empties the beam FIFOs. At an epoch:

- If the engine is stopped, or if this is the first epoch after a core
  reset, the epoch is a *start*. The index ``n`` is set to ``START_TIME``
  (default 0). Every antenna that the epoch makes valid gets ``O_a =
  EPOCH_COUNT_a - START_TIME`` and ``G_a = EPOCH_COUNT_a``, so that beam
  sample ``START_TIME`` refers to the latched count. Every trim is cleared,
  every active segment is dropped, and the engine runs if any antenna is
  valid.
- Otherwise, an antenna that was valid before the epoch and stays valid
  keeps its origin. An antenna that becomes valid at this epoch (a
  *returning* antenna) gets ``O_a = EPOCH_COUNT_a - E`` and ``G_a =
  EPOCH_COUNT_a``, where ``E = EPOCH_COUNT_v - O_v`` for the lowest-numbered
  antenna ``v`` that was valid before the epoch and stays valid. Its active
  segment and trim are kept. An epoch after which no antenna that was valid
  before stays valid is a start.

The engine's own view of validity follows ``buf_antenna_valid``. An antenna
that loses its valid state is dropped at once. The top raises a valid state
only in the cycle of an epoch pulse.

5.2 Segments
------------

Each antenna has two segment slots in the model table. A slot holds a
start sample and the coefficients of a delay polynomial and a phase
polynomial. The arm bits are flip-flops outside the SRAM (register
``ARM``), cleared by a core reset. Software writes a slot, then arms it.

- Arming a slot while the other slot of the same antenna is armed is
  refused and sets ``STATUS.refused[a]``.
- After arming, the segment controller reads the slot into the antenna's
  next-segment registers (7 words, about 8 to 40 cycles). The slot is
  *fetched* when that is done.
- A fetched slot whose start sample ``S`` satisfies ``S == n`` for a
  sample ``n`` that the engine evaluates is loaded for that sample: its
  coefficients give the polynomials' value at ``n``, it becomes the
  antenna's *active* slot, and its arm bit clears.
- A fetched slot is *late* if, when the engine evaluates sample ``n``,
  ``(S - n) mod 2^32 >= 2^31``. A late slot is not loaded, its arm bit
  clears, ``STATUS.late[a]`` is set, and the current segment continues.
  Start samples are compared modulo 2^32, so a segment must be armed less
  than 2^31 samples (42.9 s) ahead of its start.
- Loading and lateness are judged for every antenna on every evaluated
  sample, whether the antenna is valid or not. The evaluation runs up to
  a few samples ahead of the issue, and further while the engine waits for
  data, so a slot must be fetched at least 64 samples before its start
  sample, and armed less than 2^31 - 64 samples ahead of it, for its
  outcome not to depend on timing. A load or a late slot can show in
  ``ARM``, ``ACTIVE`` and ``STATUS`` up to 64 samples before
  ``SAMPLE_INDEX`` reaches its start sample.
- While the engine is stopped, no slot is loaded or found late, and the
  active slot is kept until the next start. A slot whose start sample the
  evaluation reached before the engine stopped stays loaded although that
  sample is never issued.
- A write to ``ARM`` that sets both slots of one antenna arms slot 0 and
  refuses slot 1. If one slot of the antenna is already armed, a write of
  both bits leaves that slot armed, arms nothing else and sets
  ``STATUS.refused[a]``. Arming an armed slot has no effect. Arm bits are
  kept through a start.
- A configuration write into any of the 32 words of an armed slot or of
  the active slot is refused: the SRAM is not written and ``STATUS.refused[a]`` is set.
- Writing 1 to a bit of ``ARM_CLEAR`` disarms a slot that has not been
  loaded.
- At a start (section 5.1) every antenna's active slot is dropped, so an
  antenna takes part again only when a slot is loaded.

An antenna with no active segment is *unloaded*.

5.3 Polynomial evaluation (``mspa_poly_eval``)
----------------------------------------------

Each polynomial has three 32-bit coefficients ``c0``, ``c1`` (signed) and
``c2`` (signed). Its state is two 48-bit registers ``x0`` and ``x1``. When a
segment is loaded for sample ``S``, ``x0 = {c0, 16'h0}`` and ``x1 = {c1,
16'h0}``. For every following sample the state steps once:

    ``x0 <= x0 + sext48(x1 >>> SH)``
    ``x1 <= x1 + sext48(c2)``

all modulo 2^48, with ``SH = 16`` for the delay and ``SH = 8`` for the
phase. Every sample of the engine steps every loaded antenna, including
discarded samples (section 5.7).

The delay polynomial gives the delay in samples as ``x0[47:16]`` in
unsigned Q13.19 format. Its integer part is ``r = x0[47:35]`` and its
64-phase fraction is ``u = x0[34:29]``. If ``r > KMAX`` then ``k = KMAX``
and ``u = 0``, else ``k = r``. The phase polynomial gives the phase in turns
as ``x0[47:16]``, so ``phi = x0[47:32]`` (16 bits).

.. table:: Coefficient units

   ============ ============================== ==============================
   Coefficient  Delay                          Phase
   ============ ============================== ==============================
   c0           2^-19 sample                   2^-32 turn
   c1           2^-35 sample per sample        2^-40 turn per sample
   c2           2^-51 sample per sample^2      2^-56 turn per sample^2
   ============ ============================== ==============================

5.4 Fractional-delay filter (``mspa_fd_filter``)
------------------------------------------------

The filter uses samples ``x_j = x(m - j)``, ``j = 0 .. 3``, of the antenna.
Its coefficients ``h[u][j]`` are 10-bit signed, scale 256, the cubic
Lagrange interpolator for a delay of ``t = 1 + u/64`` samples on the nodes
0 to 3:

    ``h[u][j] = round(256 * L_j(t))``, round half away from zero, with
    ``L_0 = -(t-1)(t-2)(t-3)/6``, ``L_1 = t(t-2)(t-3)/2``,
    ``L_2 = -t(t-1)(t-3)/2``, ``L_3 = t(t-1)(t-2)/6``.

The output is computed separately for I and Q:

    ``f = (sum_j h[u][j] * x_j + 8) >>> 4``

(arithmetic shift, so ``f`` is in units of 1/16 and fits 9 bits signed).
The filter adds a fixed delay of one sample to every antenna alike.

5.5 Fringe rotator (``mspa_fringe_rotator``)
--------------------------------------------

The rotation angle is ``theta = (phi + T_a) mod 2^16``, where ``T_a`` is the
antenna's trim (section 5.8), and the table index is ``i = theta[15:8]``.
The quarter-wave table holds ``Q[r] = round(511 * sin(2*pi*r/256))`` for
``r = 0 .. 64``. With ``q = i[7:6]`` and ``r = i[5:0]``, ``sin(i)`` is
``Q[r]``, ``Q[64-r]``, ``-Q[r]``, ``-Q[64-r]`` for ``q = 0, 1, 2, 3``, and
``cos(i) = sin((i + 64) mod 256)``. With ``c = cos(i)``, ``s = sin(i)``:

    ``yI = (fI*c + fQ*s + 256) >>> 9``
    ``yQ = (fQ*c - fI*s + 256) >>> 9``

which multiplies by ``exp(-j*2*pi*theta/2^16)``. ``yI`` and ``yQ`` fit 9
bits signed.

5.6 Combiner (``mspa_combiner``)
--------------------------------

Antenna ``a`` *takes part* in sample ``n`` when it is valid, loaded, and
``(m_a(n) - 3 - G_a) mod 2^32 < 2^31`` (all four samples at or after its
admission count). The beam sum is ``SI = sum yI_a`` and ``SQ = sum yQ_a``
over the antennas that take part (0 if none). The outputs are

    ``beam_i = sat8((SI + R) >>> SHIFT)``, likewise ``beam_q``,

with ``SHIFT = CONTROL.shift`` (0 to 3), ``R = 2^(SHIFT-1)`` for
``SHIFT > 0`` and 0 otherwise, and ``sat8`` limiting to -128 .. 127.

5.7 Flow control and overrun
----------------------------

The engine issues samples in order of ``n``. Sample ``n`` can be issued when
every valid antenna ``a`` has its newest needed word complete, where the
newest needed word is ``m_a(n) >> 3`` with ``k_a(n)`` taken as 0 for an
unloaded antenna. So the engine is paced by the real arrival of samples and
never runs ahead of the antennas. An antenna that is not valid is neither
waited for nor added.

Each issued sample is either written into the engine's beam FIFO or
discarded. The engine writes it when the beam FIFO has room. When the FIFO
has no room, the engine waits, unless some antenna taking part has its
oldest needed word ``(m_a(n) - 3) >> 3`` with ``wc - w >= 1020`` (modulo
2^29). It then issues the sample, discards it, and sets the sticky
``STATUS.overrun``. In this way an engine that falls behind steps through
every sample and segment switch without waiting for a word that cannot
become safe. An antenna whose oldest needed word is no longer safe when
sample ``n`` is issued is left out of that sample, and ``STATUS.overrun`` is
set.

The beam FIFO holds 16 entries and drives the engine's ``beam_`` outputs
under the ``beam_space`` credit from the top (section 4.6). The engine sends
a word only when ``beam_space`` as it sees it, less the words it has sent
that this value does not yet reflect, is at least 1. At full rate the
engine issues one sample every ``4 / ANTENNA_PATHS`` cycles.

5.8 Phase estimator (``mspa_phase_estimator``)
----------------------------------------------

Beam samples are grouped into blocks of ``2^L`` samples by ``n``, with ``L =
ESTIMATOR.length`` (4 to 10). Block ``j`` holds the samples with
``(n - START_TIME) >> L == j``. ``START_TIME`` and ``ESTIMATOR.length`` are
changed only while the engine is stopped. For each antenna taking part, the
estimator accumulates

    ``A_a += (yQ_a * SI - yI_a * SQ) >>> 6``

in a 24-bit signed accumulator, which cannot overflow at ``L <= 10``. An
antenna left out of a sample (section 5.7) is not accumulated for it. The
trim used in block ``j + 1`` is

    ``T_a(j+1) = T_a(j) + step * sgn(A_a(j-1))``  (modulo 2^16)

with ``A_a(-1) = 0``, ``step = ESTIMATOR.step``, ``T_a(0) = 0`` and
``sgn(0) = 0``, when ``ESTIMATOR.enable`` is 1 at the block boundary;
otherwise ``T_a(j+1) = T_a(j)``. ``TRIM_a`` changes when the first sample of
a block is issued. The update applies to every antenna, valid or not.
Accumulation goes on while the estimator is disabled, and discarded samples
are accumulated like the others. Each accumulator clears at the start of its
block and is not cleared when its antenna is dropped.
A start clears the trims and the accumulators and begins block 0 at
``n = START_TIME``. Samples issued before the start are not accumulated.

6 Performance
=============

With ``ANTENNA_PATHS = 2``, each engine datapath serves two antennas in turn
and the engine issues one beam sample every 2 core cycles (58.75 MS/s at
117.5 MHz), above the 50 MS/s of the antennas. An engine takes at most one
word of each antenna every 16 cycles; its slot for that antenna recurs
every 5 cycles.

7 Floorplan and derived sizes
=============================

The floorplan, die and engine outline are derived in doc/plan.rst from the
first synthesis.
