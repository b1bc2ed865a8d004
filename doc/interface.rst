=====================================
Georgette-FBC interface specification
=====================================

1 Conventions
=============

Georgette-FBC has two levels. ``fbc_top`` is the chip-level block with the
ports of section 2, and ``fbc_part`` is the partition that serves one stream
and is placed four times under it (section 3). Every register is 32 bits wide
and is addressed by word. Bits that a table does not list read as zero and
ignore writes. Reset values apply after the reset of the register's own
domain. Sample and coefficient formats are those of the specification,
section 4.

A cycle is one period of ``core_clk`` unless it is called a register cycle,
which is one period of ``reg_clk``.

2 Ports of fbc_top
==================

2.1 Clocks and resets
---------------------

The following table lists the clock and reset ports. Both resets are
asserted low and asynchronously, and are released synchronously inside.

=============== ===== ======= ===============================================
Port            Dir   Width   Description
=============== ===== ======= ===============================================
``core_clk``    in    1       Core clock, 125 MHz, southwest corner
``core_rst_n``  in    1       Core domain reset, at least 4 cycles low
``reg_clk``     in    1       Register port clock, 20 MHz, asynchronous
``reg_rst_n``   in    1       Register domain reset, at least 2 register
                              cycles low
=============== ===== ======= ===============================================

2.2 RX stream
-------------

The RX ports are on the west edge and are sampled on ``core_clk``. Stream k
uses bits 12k+11 to 12k. A sample is one valid cycle. A valid in the cycle
that follows an accepted valid of the same stream is dropped and sets
``STATUS.RX_OVERRUN[k]``. A dropped valid carries no frame mark.

=============== ===== ======= ===============================================
Port            Dir   Width   Description
=============== ===== ======= ===============================================
``rx_i``        in    48      In-phase samples, signed
``rx_q``        in    48      Quadrature samples, signed
``rx_valid``    in    4       Sample strobe of each stream
``rx_frame``    in    1       Frame start, valid with ``rx_valid[0]``
=============== ===== ======= ===============================================

2.3 TX stream
-------------

The TX ports are on the east edge and are driven from registers on
``core_clk``. A sample presented at the RX port before clock edge k leaves
the TX port after edge k+7, so the receiver takes it at edge k+8 (8 cycles).
Every accepted RX sample gives exactly one TX sample, muted ones included.

=============== ===== ======= ===============================================
Port            Dir   Width   Description
=============== ===== ======= ===============================================
``tx_i``        out   48      In-phase samples, signed
``tx_q``        out   48      Quadrature samples, signed
``tx_valid``    out   4       Sample strobe of each stream
``tx_dir``      out   1       Direction of the slot of the sample
                              (0 downlink, 1 uplink), and 0 outside a slot
``tx_guard``    out   1       The sample lies in a guard period and is muted
=============== ===== ======= ===============================================

2.4 Register port
-----------------

The register port is on the south edge and is sampled and driven on
``reg_clk``. It uses a four-phase handshake. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises
``reg_ack``, with ``reg_rdata`` valid for a read and zero for a write. The
host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host
must not raise ``reg_req`` again before ``reg_ack`` is low.

=============== ===== ======= ===============================================
Port            Dir   Width   Description
=============== ===== ======= ===============================================
``reg_req``     in    1       Request, held until ``reg_ack``
``reg_we``      in    1       1 for a write
``reg_addr``    in    16      Word address
``reg_wdata``   in    32      Write data
``reg_ack``     out   1       Acknowledge, held until ``reg_req`` falls
``reg_rdata``   out   32      Read data, valid while ``reg_ack`` is high
=============== ===== ======= ===============================================

In normal operation ``reg_ack`` rises within 6 register cycles and 50 cycles
of the rise of ``reg_req`` (700 ns at 20 and 125 MHz), the 40 cycles of a
partition's configuration slave (section 3) included. If ``core_rst_n`` is
asserted during an access, ``reg_ack`` rises within 6 register cycles and 52
cycles of its release (716 ns).

2.5 Test and memory BIST
------------------------

The test ports are on the south edge. ``test_mode``, ``scan_en`` and
``mbist_mode`` are static within a mode. ``scan_in`` bits 2g and 2g+1 feed
the two chains of stagger group g (g = 0 for the top, g = p+1 for
partition p), and ``scan_out`` is numbered alike.

================ ===== ======= ==============================================
Port             Dir   Width   Description
================ ===== ======= ==============================================
``test_mode``    in    1       Scan test
``scan_en``      in    1       Shift (1) or capture (0), taken at the edge
                               that ends phase 3
``scan_in``      in    10      Chain inputs
``scan_out``     out   10      Chain outputs
``test_phase0``  out   1       High in the cycle of stagger phase 0
``mbist_mode``   in    1       Memory BIST mode
``mbist_start``  in    1       Starts the March test (specification,
                               section 6.6)
``mbist_done``   out   1       The March test has ended
``mbist_fail``   out   1       Some macro failed
================ ===== ======= ==============================================

3 Ports of fbc_part
===================

Every functional input of the partition is taken into a register at the
boundary, and every functional output leaves from a register. The clock, the
reset and the four test ports are not registered. The top drives every
functional input from a register and takes every functional output into a
register.

=================== ===== ======= ===========================================
Port                Dir   Width   Description
=================== ===== ======= ===========================================
``clk``             in    1       Partition clock (its stagger group's clock)
``rst_n``           in    1       Reset, asynchronous, synchronized inside
``rx_i``, ``rx_q``  in    12      RX sample
``rx_valid``        in    1       RX strobe
``ref_i``,          in    12      Reference sample (the transmitted sample)
``ref_q``
``ref_valid``       in    1       Reference strobe
``err_i``,          out   12      Cancelled sample
``err_q``
``err_valid``       out   1       Cancelled sample strobe
``tdd_load``        in    1       Preload strobe for the standby bank
``tdd_switch``      in    1       Bank flip strobe
``tdd_dir``         in    1       Direction of the set to preload
``tdd_beam``        in    6       Beam of the set to preload
``tdd_guard``       in    1       Guard level for the sample being ticked
``cfg_req``         in    1       Configuration request, one-cycle pulse
``cfg_we``          in    1       1 for a write
``cfg_addr``        in    12      Partition word address
``cfg_wdata``       in    32      Write data
``cfg_ack``         out   1       Acknowledge, one-cycle pulse
``cfg_rdata``       out   32      Read data, valid with ``cfg_ack``
``mbist_en``        in    1       Take the macros into BIST
``mbist_req``       in    1       BIST access in this cycle
``mbist_we``        in    1       1 for a BIST write, 0 for a read and compare
``mbist_addr``      in    9       BIST address
``mbist_data``      in    1       Data background: every bit of the word
``mbist_clr``       in    1       Clear the fail flags
``mbist_fail``      out   3       Fail flag of the delay line, downlink and
                                  uplink macro
``test_mode``       in    1       Scan test
``scan_en``         in    1       Scan enable, from the top's phase logic
``scan_in``         in    2       Chain inputs
``scan_out``        out   2       Chain outputs
=================== ===== ======= ===========================================

The configuration bus carries one access at a time. The master pulses
``cfg_req`` for one cycle with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
valid, and holds them until it sees ``cfg_ack``. The slave answers every
request with exactly one ``cfg_ack`` pulse, after at least one cycle and at
most 40 cycles.

4 Top registers
===============

Addresses with ``reg_addr[15:12]`` equal to 0 select the top's registers.
Addresses with ``reg_addr[15:12]`` equal to p+1 (1 to 4) select partition p,
with ``reg_addr[11:0]`` as ``cfg_addr``. Every other address reads zero and
ignores writes.

The following table lists the top's registers as they stand from release
1.1. W1C bits are sticky and are cleared by writing 1. A flag that is set in
the cycle of the clearing write stays set.

=========== ============= ===== ============ ================================
Address     Name          Type  Reset        Fields
=========== ============= ===== ============ ================================
0x0000      ID            RO    0xFBC1RRTT   [7:0] TAPS, [15:8] REVISION,
                                             [31:16] 0xFBC1
0x0001      CTRL          RW    0            [0] TIMER_EN
0x0002      STATUS        mix   0            [3:0] RX_OVERRUN (W1C),
                                             [4] BEAM_ERR (W1C),
                                             [8] TIMER_RUN (RO),
                                             [15:12] TX_SAT (W1C)
0x0003      SLOT_LEN      RW    30720        [15:0] samples a slot
0x0004      GUARD_LEN     RW    1024         [15:0] samples of guard
0x0005      LOAD_LEAD     RW    64           [7:0] samples from preload
                                             to boundary
0x0006      SCHED_LEN     RW    20           [8:0] slots in the schedule
0x0007      TIMER_STATE   RO    0            [7:0] schedule index of the
                                             current slot, [8] direction,
                                             [21:16] beam
0x0008 to   GAIN0 to      RW    0x1000       [15:0] gain of stream k,
0x000B      GAIN3                            unsigned, 4096 is 1.0
0x0010      MBIST         RO    0            [12:0] fail flags, [16] done,
                                             [17] running
0x0100 to   SCHED         RW    unknown      schedule entry k:
0x01FF                                       [0] direction, [13:8] beam
=========== ============= ===== ============ ================================

TT in ID is the value of TAPS, and RR is the revision (sections 4.1 and 4.2).
TIMER_RUN is set from the frame mark until TIMER_EN is cleared, and
TIMER_STATE reads zero while the timer does not run. TIMER_STATE moves to the
next slot in the cycle after the slot's last sample is in the RX port
register. The timer uses SLOT_LEN, GUARD_LEN and LOAD_LEAD clamped to at
least 512, 24 and 16, and a SCHED_LEN of 0 or above 256 as 256. Write
SLOT_LEN, GUARD_LEN and LOAD_LEAD only while CTRL.TIMER_EN is 0. The
registers read back as written. The MBIST fail flags are bit 3p for
partition p's delay line, 3p+1 for its downlink macro, 3p+2 for its uplink
macro and bit 12 for the schedule macro.

4.1 Changes of ECO 1 (release 1.1)
----------------------------------

ECO 1 added the TX_SAT flags and the REVISION field, and changed no other
register. In release 1.0, REVISION reads 0 (ID reads 0xFBC10006) and STATUS
bits [15:12] read zero and ignore writes.

``TX_SAT[k]`` is set when stage 2 of the gain stage saturates the I or the
Q part of a valid sample of stream k, that is, when
``(err * GAINk + 2^11) >> 12`` lies outside -2048 to 2047 and the sample
leaves as 2047 or -2048 (specification, section 4). A result of exactly 2047
or -2048 does not saturate. A muted sample, which leaves as zero in a guard
period, never sets a flag, whatever its error and gain. The flag is set at
the clock edge at which the saturated sample enters the TX port register, so
it rises in the cycle in which that sample's ``tx_valid`` is high at the
port. Writing 1 to bit 12+k clears ``TX_SAT[k]``, writing 0 leaves it, and
core reset clears every flag. REVISION reads 1.

4.2 Changes of ECO 3 (release 1.4)
----------------------------------

ECO 3 added the partition's STATUS.ERR_SAT flag (section 5.1) and set
REVISION to 2, so ID reads 0xFBC102TT (0xFBC10206 with six taps). No other
register changed. In releases 1.0 to 1.3 partition STATUS bit 5 reads zero
and ignores writes.

5 Partition registers
=====================

The following table lists the partition's registers at their ``cfg_addr``.

=========== ============= ===== ============ ================================
Address     Name          Type  Reset        Fields
=========== ============= ===== ============ ================================
0x000       CTRL          RW    0x0C00       [0] ADAPT_EN, [12:8] MU_SHIFT
0x001       DELAY         RW    64           [8:0] bulk delay D in samples
0x002       STATUS        W1C   0            [0] RX_OVERRUN,
                                             [1] REF_OVERRUN, [2] BEAM_ERR,
                                             [3] SWITCH_ERR, [4] REF_LATE,
                                             [5] ERR_SAT
0x003       BANKS         RO    0            [0] active loaded,
                                             [1] active direction,
                                             [13:8] active beam,
                                             [16] standby loaded,
                                             [17] standby direction,
                                             [29:24] standby beam,
                                             [31] swap busy: a preload,
                                             write-back or held strobe is
                                             in progress
0x004       SWAP_CYCLES   RO    0            [7:0] cycles of the last swap,
                                             saturating at 255
0x005       INFO          RO    0x09TT       [7:0] TAPS, [15:8] least D
0x800 to    DL_COEF       RW    unknown      downlink set word
0x9FF                                        beam x TAPS + tap:
                                             [15:0] I, [31:16] Q
0xA00 to    UL_COEF       RW    unknown      uplink set word, as DL_COEF
0xBFF
=========== ============= ===== ============ ================================

A sticky STATUS flag that is set in the cycle of the clearing write stays
set. ``err_i`` and ``err_q`` hold their last value between strobes, and
``cfg_rdata`` is zero for a write. A DELAY value below 9 is stored as 9. Writing DELAY clears the tap line
(specification, section 5.2). SWAP_CYCLES counts from the cycle in which
``tdd_switch`` is in the partition's input register to the cycle of the last
write-back write, both included, or to the flip when nothing is written back.

5.1 Error saturation flag
-------------------------

``STATUS.ERR_SAT`` (bit 5, from release 1.4) is set when the canceller clips
the I or the Q part of the error of a ticked sample, that is, when
``rx - est`` lies outside -2048 to 2047 and the error register takes 2047 or
-2048 (specification, section 5.4). A difference of exactly 2047 or -2048
does not set it. During memory BIST the estimate is zero, so no sample can
set it. The flag is set at the clock edge at which the clipped error enters
the partition error register (cycle 3 of the specification's latency
table), four edges before that sample enters the TX port register, and
``err_valid`` is high in the same cycle. Writing 1 to bit 5 clears it,
writing 0 leaves it, a clip in the cycle of the clearing write keeps it set,
and core reset clears it. The register port's reset alone leaves it. The
host reads it at the top's address of partition p's STATUS (cfg 0x002, page
p+1), so a set flag tells that the cancellation of stream p has been lost
for at least one sample.

6 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

+----------------------------------+------------------------------------------+
| Case                             | Outcome                                  |
+==================================+==========================================+
| Register access to a coefficient | The preload or write-back has the macro; |
| SRAM during a preload or         | the register access waits and then       |
| write-back                       | completes unchanged.                     |
+----------------------------------+------------------------------------------+
| Register write to a word of a    | The write reaches the SRAM and not the   |
| set held in a bank               | bank. The bank's next write-back         |
|                                  | overwrites it.                           |
+----------------------------------+------------------------------------------+
| Timer and register port on the   | The timer's read wins the cycle and the  |
| schedule SRAM                    | register access follows in the next      |
|                                  | cycle. The timer uses an entry as it     |
|                                  | stands when its slot's preload point     |
|                                  | passes.                                  |
+----------------------------------+------------------------------------------+
| LMS update and FIR on one tap    | An update is added at a sample tick and  |
|                                  | the FIR reads between ticks, so every    |
|                                  | estimate sees whole updates, as the      |
|                                  | specification's sample rule gives.       |
+----------------------------------+------------------------------------------+
| Switch strobe during a preload   | The switch is held and acts when the     |
| or write-back                    | preload or write-back has ended.         |
+----------------------------------+------------------------------------------+
| Load strobe during a preload     | The preload restarts with the new        |
| or write-back                    | direction and beam, after the write-back |
|                                  | has ended.                               |
+----------------------------------+------------------------------------------+
| Load strobe with a beam of 48 or | It also cancels a running or waiting     |
| more during a preload            | preload.                                 |
+----------------------------------+------------------------------------------+
| Load and switch strobes in the   | The switch is held one cycle, and when   |
| same cycle, or both waiting      | both wait the preload goes first.        |
+----------------------------------+------------------------------------------+
| Two valid strobes in consecutive | The second is dropped and flagged        |
| cycles                           | (RX_OVERRUN, REF_OVERRUN).               |
+----------------------------------+------------------------------------------+
| Register access while core_rst_n | The access waits and completes after the |
| is asserted                      | release, against the reset state.        |
+----------------------------------+------------------------------------------+
| Access in flight in the core     | It still takes effect in the core; its   |
| when reg_rst_n is asserted       | response is dropped, and the port takes  |
|                                  | no new request until the core side is    |
|                                  | idle.                                    |
+----------------------------------+------------------------------------------+
| A saturated sample of stream k   | TX_SAT[k] stays set (added by ECO 1,     |
| enters the TX port register at   | release 1.1).                            |
| the edge at which a STATUS write |                                          |
| that clears TX_SAT[k] takes      |                                          |
| effect                           |                                          |
+----------------------------------+------------------------------------------+
| The canceller clips the error of | ERR_SAT stays set (added by ECO 3,       |
| a sample at the edge at which a  | release 1.4).                            |
| partition STATUS write that      |                                          |
| clears ERR_SAT takes effect      |                                          |
+----------------------------------+------------------------------------------+
| SRAM window access during memory | Reads return zero and writes are         |
| BIST                             | dropped; the access is acknowledged.     |
+----------------------------------+------------------------------------------+
| Load or switch strobe during     | Ignored.                                 |
| memory BIST                      |                                          |
+----------------------------------+------------------------------------------+
