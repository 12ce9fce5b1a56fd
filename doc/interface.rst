.. ===========================================================================
.. interface.rst -- ports, registers and ordering rules
.. ===========================================================================

==========================================
Cavansite-MSPA interface
==========================================

1 Top-level ports
=================

The ports of ``mspa_top`` are listed below by interface and edge. Every
input is driven by an ``sg13g2_buf_4`` and every output drives 10 fF.

.. table:: Ports of mspa_top

   ======================== ===== ====== ======= ================================================
   Port                     Dir   Width  Edge    Function
   ======================== ===== ====== ======= ================================================
   ``lane_clkK``            in    1      west    forwarded lane clock, K = 0 to 3
   ``lane_dataK``           in    4      west    I on the rising edge, Q on the falling edge
   ``lane_rst_n``           in    1      west    lane reset, active low, asynchronous
   ``beamN_i``              out   8      east    beam N in-phase, N = 0 to 3
   ``beamN_q``              out   8      east    beam N quadrature
   ``beamN_valid``          out   1      east    beam N sample valid
   ``beamN_ready``          in    1      east    beam N sample accepted
   ``core_clk``             in    1      west    core clock, 117.5 MHz, at mid-height
   ``core_rst_n``           in    1      south   core reset, active low, asynchronous
   ``epoch``                in    1      south   station epoch strobe, synchronous to core_clk
   ``reg_clk``              in    1      south   register port clock, 25 MHz
   ``reg_rst_n``            in    1      south   register port reset, active low, asynchronous
   ``reg_req``              in    1      south   access request, four-phase
   ``reg_we``               in    1      south   write when 1
   ``reg_addr``             in    12     south   word address
   ``reg_wdata``            in    32     south   write data
   ``reg_ack``              out   1      south   access done, four-phase
   ``reg_rdata``            out   32     south   read data, valid while reg_ack is high
   ``test_mode``            in    1      south   1 in shift mode
   ``scan_en``              in    1      south   scan shift enable
   ``scan_in``              in    8      south   scan chain inputs
   ``scan_out``             out   8      south   scan chain outputs
   ======================== ===== ====== ======= ================================================

Timing at the ports is given in section 4.

2 Engine ports
==============

Every input and output of ``mspa_engine`` is registered inside the engine.
``rst_n`` is the core domain's synchronized reset, used synchronously.

.. table:: Ports of mspa_engine

   ======================== ===== ====== ======= ================================================
   Port                     Dir   Width  Edge    Function
   ======================== ===== ====== ======= ================================================
   ``core_clk``             in    1      west    core clock, at mid-height of the edge
   ``rst_n``                in    1      west    synchronous reset, active low
   ``test_mode``            in    1      west    1 in shift mode, holds the model table disabled
   ``scan_en``              in    1      west    scan shift enable
   ``scan_in``              in    2      west    scan chain inputs
   ``scan_out``             out   2      west    scan chain outputs
   ``xbar_slot_open``       in    1      west    a read slot is announced
   ``xbar_slot_antenna``    in    2      west    antenna of the announced slot
   ``xbar_req_valid``       out   1      west    word request
   ``xbar_req_antenna``     out   2      west    antenna of the request
   ``xbar_req_word``        out   10     west    word index w[9:0]
   ``xbar_rsp_valid``       in    1      west    word response
   ``xbar_rsp_antenna``     in    2      west    antenna tag of the response
   ``xbar_rsp_word``        in    10     west    word index tag of the response
   ``xbar_rsp_data``        in    64     west    word
   ``buf_word_count``       in    116    west    word count wc of antenna a at [29a+28 : 29a]
   ``buf_antenna_valid``    in    4      west    antenna valid states
   ``epoch``                in    1      west    one-cycle epoch pulse
   ``epoch_count``          in    128    west    latched sample count of antenna a at [32a+31 : 32a]
   ``cfg_req``              in    1      west    one-cycle configuration request
   ``cfg_we``               in    1      west    write when 1
   ``cfg_addr``             in    9      west    word address within the engine
   ``cfg_wdata``            in    32     west    write data
   ``cfg_ack``              out   1      west    one-cycle acknowledge
   ``cfg_rdata``            out   32     west    read data, valid with cfg_ack
   ``beam_i``               out   8      east    beam in-phase
   ``beam_q``               out   8      east    beam quadrature
   ``beam_valid``           out   1      east    beam word into the top's FIFO
   ``beam_space``           in    4      east    free entries of the top's FIFO
   ======================== ===== ====== ======= ================================================

3 Registers
===========

3.1 Map
-------

Addresses are 32-bit word addresses on ``reg_addr``. An address with no
register reads 0 and ignores writes. Bits without a field read 0 and ignore
writes. COUNT_LOAD reads 0. No register has a read side effect.

.. table:: Address map

   ================= ===================================================
   Address           Contents
   ================= ===================================================
   0x000 to 0x0FF    top registers
   0x800 + 0x200*N   engine N (N = 0 to 3), 512 words, offsets below
   ================= ===================================================

3.2 Top registers
-----------------

The top registers are listed below. RW1C bits are cleared by writing 1.

.. table:: Top registers

   ======== ================= ====== ========= ===============================================
   Address  Name              Access Reset     Fields
   ======== ================= ====== ========= ===============================================
   0x000    ID                RO     4D535041  block identifier
   0x001    ANTENNA_ENABLE    RW     0xF       [3:0] antenna enable
   0x002    ANTENNA_VALID     RO     0x0       [3:0] antenna valid state
   0x003    TIMEOUT           RW     0x0400    [15:0] core cycles without a word before an antenna is invalid
   0x004    STATUS            RW1C   0x00      [3:0] LANE_OVERFLOW, [7:4] BEAM_OVERFLOW
   0x005    COUNT_LOAD        WO     --        write loads every sample count with the value, bits [2:0] cleared
   0x008+a  SAMPLE_COUNT_a    RO     0         [31:0] sample count of antenna a
   0x00C+a  EPOCH_COUNT_a     RO     0         [31:0] count latched at the last epoch
   ======== ================= ====== ========= ===============================================

3.3 Engine registers
--------------------

Offsets are within the engine's 512 words.

.. table:: Engine registers

   ========= ============== ====== ======= =================================================
   Offset    Name           Access Reset   Fields
   ========= ============== ====== ======= =================================================
   0x000     MODEL_TABLE    RW     --      256 words in the SRAM, layout in section 3.4
   0x100     CONTROL        RW     0x2     [1:0] SHIFT of the combiner output
   0x101     ESTIMATOR      RW     0x1060  [0] enable, [7:4] L (4 to 10, other values act as the nearest and read back as written), [15:8] step
   0x102     ARM            RW1S   0x00    [2a+s] arm bit of antenna a, slot s
   0x103     ARM_CLEAR      W1C    --      writing 1 disarms that slot; reads 0
   0x104     STATUS         RW1C   0x000   [3:0] refused, [7:4] late, [8] overrun
   0x105     ACTIVE         RO     0x000   [3:0] loaded, [7:4] active slot (valid only where the loaded bit is set), [8] running, [12:9] valid view
   0x106     SAMPLE_INDEX   RO     0       [31:0] index n of the next sample to issue, kept while the engine is stopped
   0x107     START_TIME     RW     0       [31:0] index n at a start
   0x108+a   TRIM_a         RO     0       [15:0] phase trim of antenna a
   0x10C+a   ORIGIN_a       RO     0       [31:0] origin O_a
   0x110+a   ADMIT_a        RO     0       [31:0] admission count G_a
   ========= ============== ====== ======= =================================================

3.4 Model table layout
----------------------

Antenna ``a``, slot ``s``, word ``i`` is at offset ``0x40*a + 0x20*s + i``.
Words 7 to 31 of a slot are plain storage.

.. table:: Segment slot words

   ====== =============== ================================================
   Word   Name            Format
   ====== =============== ================================================
   0      START           start sample S, modulo 2^32
   1      DELAY_C0        unsigned Q13.19 samples
   2      DELAY_C1        signed, 2^-35 sample per sample
   3      DELAY_C2        signed, 2^-51 sample per sample^2
   4      PHASE_C0        2^-32 turn
   5      PHASE_C1        signed, 2^-40 turn per sample
   6      PHASE_C2        signed, 2^-56 turn per sample^2
   ====== =============== ================================================

4 Port timing
=============

The port budgets below count from the mean clock arrival at the registers,
except for the lane data, which count against the lane clock pin.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 35 10 55

   * - Ports
     - Mode
     - Budget
   * - ``lane_dataK``
     - func
     - input 3.5 ns min and 6.5 ns max from the opposite edge of ``lane_clkK``, on both edges, against the clock pin
   * - ``beamN_i``, ``beamN_q``, ``beamN_valid``
     - func
     - output delay 3.8 ns
   * - ``beamN_ready``
     - func
     - input delay 4.3 ns
   * - ``epoch``
     - func
     - input delay 3.4 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - func
     - input delay 20 ns on ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - func
     - output delay 18 ns on ``reg_clk``

5 Ordering and contention
=========================

Requests that can meet on one address or resource have the outcomes below.

.. table:: Outcomes of contending requests

   ================================================ ========================================================
   Case                                             Outcome
   ================================================ ========================================================
   configuration write and segment fetch on the     Order free. A fetch reads only an armed slot, and a write
   model table in the same cycle                    into an armed slot is refused, so either order gives the
                                                    same table and the same next segment.
   configuration read and segment fetch             The fetch goes first; the read waits at most 7 cycles.
   write into an armed slot or the active slot      Refused: the SRAM keeps its word, STATUS.refused[a] is set,
                                                    the access is acknowledged normally.
   arming a slot while the other slot is armed      Refused: the arm bit stays 0, STATUS.refused[a] is set.
   ARM and ARM_CLEAR on a slot being loaded         The load in that sample wins; ARM_CLEAR then has no effect.
   two engines and a packer on one delay buffer     Impossible: each SRAM has one owner in each cycle of the
                                                    five-cycle frame (spec section 4.5).
   register access during a core reset              Not accepted until the reset ends; if reg_req is still high,
                                                    it is carried out once the core side is ready. An access
                                                    whose reg_ack rose before core_rst_n fell is complete and
                                                    is not carried out again.
   register access during a register reset          reg_ack is low from the first reg_clk edge after
                                                    reg_rst_n falls until the reset ends; an access the core
                                                    side has taken completes in the core domain and its
                                                    acknowledge is discarded.
   access in the first cycle after a reset ends     Served once the synchronized handshake is idle (spec
                                                    section 2.3).
   beam FIFO full                                   The engine stops issuing, or discards on overrun (spec
                                                    section 5.7). The top FIFO never overflows.
   epoch during a backlog                           Origins of valid antennas are kept; the epoch takes effect
                                                    in the cycle it is seen, whatever n the engine has reached.
   ================================================ ========================================================
