==================================
Georgette-FBC design specification
==================================

1 Design
========

Georgette-FBC is the feedback canceller of a four-stream 5G NR TDD smart
repeater, built in IHP SG13G2 with a 125 MHz core clock. The repeater
amplifies one TDD carrier in both directions. Part of its transmitted signal
leaks from the transmit panel into the receive panel, and the canceller
removes that leakage from the received samples before the gain stage. Each
stream carries one complex sample (12-bit I and Q with a valid strobe) at
most every second cycle, so 61.44 Msps fits with 1.7% to spare.

The leakage is estimated by a complex FIR filter whose input is the
transmitted signal, delayed by a programmable bulk delay. The filter adapts
by LMS and refreshes one tap per sample. Each beam and direction keeps its
own coefficient set in SRAM, and the partition swaps the active set wherever
the slot schedule changes the direction or the beam.

The design has two levels. The partition ``fbc_part`` serves one stream and
is hardened once and placed four times as ``u_part0`` (southwest, stream 0),
``u_part1`` (southeast), ``u_part2`` (northwest) and ``u_part3`` (northeast).
The top ``fbc_top`` holds the RX and TX ports, the gain stage, the slot and
guard timer with its schedule SRAM, the register port, the memory BIST
controller and the test clock controller. The ports and registers are given
in the interface specification.

2 Sizes
=======

The number of taps ``TAPS`` is a constant of the package ``fbc_pkg`` and
is never overridden, because the hardened partition must match its RTL. The
accepted range is 4 to 10. ``ceil(TAPS/2)`` complex multiplier sets serve the
FIR, each computing two taps a sample, one a cycle. The value in force and
the cell counts that chose it are given in section 12.

3 Data flow and latency
=======================

A sample of stream k passes the registers below on its way from the RX port
to the TX port. Cycle 0 is the cycle in which the sample is in the RX port
register.

===== =========================== =========================================
Cycle Register                    Work
===== =========================== =========================================
0     RX port register (top)      overrun filter
1     RX spine register (top)     carries the sample to the partition
2     partition input register    sample tick: the estimate is subtracted
3     partition error register    rounded and saturated error, to the top
4     gain input register (top)
5     gain stage 1 (top)          partial products
6     gain stage 2 (top)          final sum, rounding, saturation, mute
7     TX port register (top)      drives ``tx_*``
===== =========================== =========================================

A sample presented at the RX port before clock edge k is taken into the RX
port register at edge k and into the TX port register at edge k+7, so the
latency is 8 cycles against the limit of 9. The TX port register's sample
also goes back to the partition as its reference, through one reference
spine register (cycle 8) and the partition's reference input register
(cycle 9).

4 Number formats
================

Samples (``rx``, ``ref``, ``err``, ``tx``) are signed 12-bit integers in
two's complement. A coefficient is a complex number whose I and Q parts are
signed 16-bit integers c with the value c / 2^15. All rounding below is half
up (add half an LSB, then shift right arithmetically), and saturation clips
to the range of the result's width. The formulas are exact integer
arithmetic. ``sat12`` clips to -2048 to 2047 and ``sat16`` to -32768 to
32767.

The estimate of sample m is::

  acc_i = sum over k of (c_i[k] * x_i[m-D-k] - c_q[k] * x_q[m-D-k])
  acc_q = sum over k of (c_i[k] * x_q[m-D-k] + c_q[k] * x_i[m-D-k])
  est   = (acc + 2^14) >> 15          (18-bit signed, never clipped)

where x is the reference stream and k runs from 0 to TAPS-1. The error is::

  err = sat12(rx - est)

The LMS product of sample m for tap k = m mod TAPS, with s = MU_SHIFT, is::

  g_i   = err_i * x_i[m-D-k] + err_q * x_q[m-D-k]
  g_q   = err_q * x_i[m-D-k] - err_i * x_q[m-D-k]
  delta = (g + 2^(s-1)) >> s          (delta = g when s = 0)
  c[k]  = sat16(c[k] + delta)

so the update adds mu times err times the conjugate of the reference, with
mu = 2^-s in coefficient units of 2^-15. The gain stage computes, with G the
unsigned 16-bit gain of the stream::

  tx = sat12((err * G + 2^11) >> 12)

5 Partition
===========

5.1 Sample tick
---------------

The partition counts its accepted RX samples from 0 after reset. The cycle in
which sample n is in the partition input register is the tick of sample n.
A valid in the cycle after an accepted valid is dropped and sets
STATUS.RX_OVERRUN. Reference samples are counted alike, and a dropped one
sets STATUS.REF_OVERRUN. In the system the reference of index j is the TX
sample made from RX sample j, because the top passes every sample, muted
ones as zeros.

5.2 Delay line
--------------

Reference sample j is written to address j mod 512 of the delay line SRAM.
The macro has one port. A write that meets a read in the same cycle waits one
cycle, which is always enough because each stream strobes at most every
second cycle.

Behind the SRAM a tap line holds the TAPS reference samples of one
estimate. At the tick of sample n the tap line takes the word that was read
at the previous tick, so it then holds x[m-D] to x[m-D-TAPS+1] for the
sample m = n+3 that the FIR starts on, and the read for index n+4-D is
issued. The read data lands in the register beside the macro one cycle
later.

A tap value is zero, and marked invalid, when its reference index r is
below the base. The base is the RX sample count at the last reset, DELAY
write or exit from memory BIST. Writing DELAY also clears the tap line at
the next tick. The new value acts from the cycle after the request is in the
partition's input register, and the base counts a tick in that cycle.
Estimates already started keep the old delay and taps, and their LMS updates
are kept.
A tap whose reference has not yet been written (r at or above the count of
written references) is zero as well and sets STATUS.REF_LATE. No SRAM word is
used unless it was written after the base.

The least bulk delay follows from the loop. Reference j is in the reference
input register 7 cycles after the tick of sample j (section 3), and is
written at the latest one cycle later, so a read issued 9 cycles after the
tick of sample j returns it. The read for index r = n+4-D is issued at the
tick of sample n, at least 2(n-r) = 2(D-4) cycles after the tick of sample r.
2(D-4) >= 9 gives D >= 9, so DELAY is clamped to at least 9. With that
bound the reference is always written in time, for any spacing of the
samples of two cycles or more.

5.3 FIR bank and estimate
-------------------------

The FIR starts at every tick. Multiplier set s reads tap 2s in the first
cycle after the tick and tap 2s+1 in the second, with the coefficient of the
same tap from the bank that the FIR uses (section 5.6). Each set is a complex
multiplier of two stages (partial products with reduction, then the final
adder). The products of all sets are summed, the two cycles' sums are added,
and the estimate is rounded and stored at the end of the fifth cycle after
the tick at the latest. When TAPS is
odd the last set's second tap is zero.

Estimates run three samples ahead: the FIR started at the tick of sample n
computes the estimate of sample n+3 and stores it in slot (n+3) mod 4 of a
four-entry estimate store. With ticks at least 2 cycles apart, the tick of
sample n+3 comes at least 6 cycles later, after the estimate is stored. Each
entry also keeps the tap index k = (n+3) mod TAPS, the reference of that tap
in the estimate's tap line, the bank that the FIR read, and whether every tap
was valid. This is the reference pipeline of the LMS, so the product pairs
err[m] with the reference that produced estimate m. After reset every entry
is zero and marked invalid.

5.4 Canceller
-------------

At the tick of sample m the partition takes entry m mod 4 and computes
err[m] = sat12(rx[m] - est[m]) (section 4). err[m] is in the partition error
register in the next cycle, which drives ``err_i``, ``err_q`` and
``err_valid``. From release 1.4 a clip of the I or the Q part, a difference
outside -2048 to 2047, sets STATUS.ERR_SAT at the same edge (interface
specification, section 5.1).

5.5 LMS update
--------------

At the tick of sample m, an update from err[m] is made for tap
k = m mod TAPS if all of these hold:

- CTRL.ADAPT_EN is 1 and the partition is not in memory BIST;
- ``tdd_guard`` is 0 in the tick cycle;
- every tap of estimate m was valid;
- the active bank is loaded (section 5.6);
- the bank that estimate m used is the bank that the FIR started at this same
  tick reads.

MU_SHIFT is taken at the tick of sample m. The product is pipelined over
three cycles after the error register. The update is added to tap k of the
bank that estimate m used at the tick of sample m+3, in the same clock edge
at which that tick's FIR is about to read the bank. So estimate m contains
every update from samples up to m-6 and none later, whatever the spacing of
the samples. If the bank has been flipped out before that tick, the update
is added as soon as it is ready. Updates made within three samples touch
different taps, because TAPS is at least 4.

5.6 Coefficient banks and swap
------------------------------

Two banks of TAPS registers hold 16-bit I and Q each. The active bank feeds
the FIR and takes the LMS updates. The standby bank is preloaded for the
next slot. Each bank keeps the direction and beam it was loaded from and a
loaded flag, cleared by reset and on entry to memory BIST. The active bank
is all zero and not loaded after reset, so the first estimates are zero and
adaptation waits for the first swap.

A flip and an ignored load leave a bank's recorded direction and beam
unchanged. A ``tdd_load`` strobe with a beam of 48 or more is ignored, sets
STATUS.BEAM_ERR and clears the standby bank's loaded flag. Otherwise the
standby bank's flag is cleared and TAPS words beam x TAPS + k are read from
the macro of the strobe's direction (downlink or uplink), one a cycle, into
the standby bank. When the last word is in, the bank records the direction
and beam and its flag is set.

A ``tdd_switch`` strobe flips the banks if the standby bank is loaded, and
otherwise sets STATUS.SWITCH_ERR and leaves the banks alone. The flip takes
effect at the end of the strobe's cycle, or one cycle later when the strobe
falls in the first FIR read cycle after a tick, so that no estimate mixes
the banks. Estimates started at ticks at or after the strobe's cycle use the
new bank. The old bank is then written back to its own direction and beam,
if its flag is set, once the updates made for it have been added. Updates
from samples whose estimate used the old bank but whose tick follows the
flip are dropped (section 5.5).

The top issues ``tdd_switch`` so that it reaches the partition input
register one cycle after the tick of slot sample SLOT_LEN-4, and the new set
then serves every sample of the new slot. Samples SLOT_LEN-3 to SLOT_LEN-1
are still cancelled with the old set, and their updates are dropped, so the
set written back contains the updates of samples up to SLOT_LEN-4.

A swap takes TAPS+6 cycles from the strobe to the last write-back write
(12 at TAPS = 6) when an LMS update of the old bank is in flight at the
strobe, because the write-back starts in the cycle after the last update has
been added, against the limit of 32. With the stream running and no update
in flight (ADAPT_EN 0, for example) it takes TAPS+3 cycles (9 at TAPS = 6).
With no traffic it takes TAPS+2 cycles, and one or two when nothing is
written back.
Updates that a flip makes due together are added in the same cycle, since
they touch different taps. A switch strobe during a
preload or write-back is held until it has ended. A load strobe during a
preload or write-back restarts the preload, after the write-back. The swap
control has priority over register access on the two coefficient macros.

5.7 Configuration slave
-----------------------

The slave decodes ``cfg_addr`` as the interface specification lists. An
access to a coefficient macro waits for any preload or write-back and for the
macro's read latency, and is answered within 40 cycles.

5.8 BIST collar
---------------

While ``mbist_en`` is high the collar owns the three macros. On its rise the
collar forces the functional enables low, sets each macro's A_BIST_EN one
cycle later and accepts BIST accesses from the second cycle after that. On
its fall the collar stops BIST accesses, clears A_BIST_EN one cycle later
and releases the functional port two cycles after that. So A_MEN and
A_BIST_MEN are both low one cycle either side of every A_BIST_EN change, as
the macro's datasheet requires. A BIST read is compared with the data
background when its data is in the register beside the macro, and a
mismatch sets that macro's fail flag until ``mbist_clr``.

The partition counts as in BIST from the cycle in which ``mbist_en`` is in
its input register until the collar releases the functional port, at least
6 cycles. While in BIST, RX samples still tick and are cancelled with zero
taps (and LMS updates still pending are dropped), the
LMS is frozen, reference writes are dropped, load and switch strobes are
ignored, and SRAM window accesses read zero and drop writes. Both banks'
loaded flags are cleared on entry. The banks keep their coefficients. On
exit the base of the delay line is set to the RX sample count (section 5.2).
Memory BIST destroys the contents of every macro, so the schedule and the
coefficient sets must be written again.

5.9 Reset
---------

``rst_n`` is synchronized by two stages on ``clk``, and the synchronized
reset is held released while ``test_mode`` is high. While the partition is in
reset it accepts no RX sample, reference, strobe or configuration request.

6 Top
=====

6.1 RX port and spine
---------------------

The RX port register takes every stream's sample and strobe and applies the
overrun rule (interface specification, section 2.2). One spine register
carries the samples to the partitions. The RX port accepts nothing until both
its own reset and every partition's reset have been released; the top's
reset synchronizer has three stages against the partitions' two for this
reason.

6.2 Gain stage and TX port
--------------------------

The gain stage multiplies each partition's error by GAINk in two pipeline
stages with the rounding and saturation of section 4. A sample whose RX
sample fell in a guard period (section 6.3) is muted: it leaves as zero with
``tx_valid`` high and ``tx_guard`` high, and it is also the reference that
returns to the partition, so the delay line holds zeros for the muted time.
``tx_dir`` gives the direction of the sample's slot. The stage's registers
and the TX registers load on every edge, so between strobes ``tx_i`` and
``tx_q`` hold the last sample of each stream as long as GAINk and the guard
level do not change, because each partition's error register loads only at a
tick (section 5.4).

From release 1.1 (ECO 1), stage 2 also reports each stream whose valid,
unmuted sample it saturated, on the I or the Q part. The configuration master
keeps these events as the sticky STATUS.TX_SAT flags (interface
specification, section 4.1), so that the host can back GAINk off. The event
is registered beside the stage 2 sample and sets the flag at the next edge.
Release 1.0 has neither the events nor the flags.

6.3 Slot and guard timer
------------------------

The timer counts the samples of stream 0 at the RX port register. The four
streams are expected to strobe together. With CTRL.TIMER_EN low the timer is
idle and sends no strobe. After TIMER_EN is set the timer reads schedule
entry 0 and waits for a sample with ``rx_frame`` high, which is sample 0 of
slot 0. Later frame marks are ignored until the timer is enabled again. A
write of 1 while TIMER_EN is 1 changes nothing.

Every slot has SLOT_LEN samples, numbered 0 to SLOT_LEN-1. At slot sample
SLOT_LEN-LOAD_LEAD the timer reads the entry of the next slot (slot+1, or 0
where slot+1 is SCHED_LEN or more), and the next slot takes the index of
that entry. If its direction or beam differs from the current slot's, the
timer sends ``tdd_load`` with the new direction and beam, and sends
``tdd_switch`` at slot sample SLOT_LEN-4. If the direction differs, samples
0 to GUARD_LEN-1 of the new slot are a guard period. A GUARD_LEN above
SLOT_LEN guards the whole slot and no more. An entry with a beam of 48 or
more sets STATUS.BEAM_ERR whenever the timer reads it for the next slot or
for slot 0, whether or not a load is sent. The timer sends such a load as
any other, and the partitions ignore it, so the switch finds no loaded
standby bank and the active set stays.

The timer fetches the next slot's entry early and follows register writes to
it, so the entry is used as it stands at the preload point. After a SCHED_LEN
write the next slot's entry is fetched again, and it is ready five cycles
after the register has taken the new length. A SCHED_LEN write less than
five cycles before a preload point therefore takes effect one slot later. A
write after a preload point acts from the next one.

The first slot after the timer is enabled always loads, switches and
guards: the load is sent at sample 0, the switch at sample 16 (so the set
serves samples 20 onwards), and samples 0 to GUARD_LEN-1 are guarded. The
least GUARD_LEN of 24 covers this.

A sample is guarded if it lies in such a guard period, or if the timer is
enabled and still waits for the frame mark. Guarded samples are muted at the
TX port and their LMS updates are dropped. TIMER_EN should be changed while
the streams pause, since a sample that meets the change in flight is guarded
or not as its cycle decides.

A frame mark that reaches the RX port register in the first five cycles in
which TIMER_EN is 1 comes before entry 0 has been read. It is ignored, and
slot 0 starts at the next frame mark. These cycles end before the CTRL
write's ``reg_ack`` rises (section 6.4).

The timer works on the sample in the RX port register. The strobes, the
direction, the beam and the guard level pass through the same number of
registers to every partition (timer output register, TDD spine register and
the partition input register), so each strobe reaches the partitions in the
cycle after the tick of the sample that set it. As each stream-0 sample
passes, the timer drives the guard level of the next sample, so the guard
level at the tick of sample m is the guard of sample m.

6.4 Register port and crossing
------------------------------

The register domain runs on ``reg_clk``, or on the top's stagger clock in
test mode through a clock mux. A request is taken into command registers on
``reg_clk``, which hold it for the whole access and have no reset, and a
request level crosses into the core domain by a two-stage synchronizer. The
core side performs the access when it sees the request level high and its
acknowledge level low, and raises its acknowledge level when done. The
acknowledge level crosses back by a two-stage synchronizer whose stages reset
to the busy value. The register side raises ``reg_ack`` when it sees the
acknowledge, then waits for ``reg_req`` to fall, lowers its request level and
waits for the acknowledge level to fall before it takes the next request. A
write takes effect before the core side raises its acknowledge level, and so
more than two register cycles before ``reg_ack`` rises.

A core reset alone clears the core side. A request level that is still high
afterwards is performed again, so an access pending at a core reset
completes after the release, against the reset state. An acknowledge that
the register side's synchronizer took before the reset is still answered,
at one of the first two register clock edges after the reset is asserted
(or the third, where the assertion meets the edge that samples the
acknowledge), and ``reg_rdata`` then gives the word read before the reset. After a core
reset the core side therefore answers no access until it has seen at least
two register clock edges after the release, at most 3 register cycles and 7
cycles after it. An access that completes sooner takes effect unanswered and
is performed again, so a write pending at a core reset takes effect without
waiting for those edges. ``reg_rdata`` is then a whole word, either the value
read before the reset or the one read again. A register reset alone clears
the register side. An access already in the core still takes effect,
its response is dropped, and the port takes no new request until it has seen
the core side idle through its synchronizer.

6.5 Configuration master
------------------------

The master decodes the address (interface specification, section 4), runs
top-local accesses in one cycle and partition accesses over the
configuration bus, and returns zero for unmapped reads.

6.6 Memory BIST controller
--------------------------

``mbist_mode`` and ``mbist_start`` are synchronized on ``core_clk``. While
``mbist_mode`` is high the controller drives ``mbist_en`` to every collar,
the schedule macro's included, and the collars are ready 8 cycles after
``mbist_en`` rises. A start clears the fail flags and runs March C- on all 13
macros in parallel over addresses 0 to 511: up (w0); up (r0, w1);
up (r1, w0); down (r0, w1); down (r1, w0); up (r0). That is 5,120 access
cycles. The schedule macro's collar masks its enables and compares for
addresses 256 and above, because that macro decodes eight address bits. At
the end ``mbist_done`` rises and ``mbist_fail`` gives the OR of the 13 fail
flags. Both hold until the next start or reset. The flags stay readable in
the MBIST register.

Every ``mbist_start`` pulse that is still high when ``mbist_mode`` rises, or
that rises later while ``mbist_mode`` is high, is held until the collars are
ready. ``mbist_done`` then rises 5,139 cycles after the first ``core_clk``
edge that samples ``mbist_start`` high, or 5,147 cycles after the first edge
that samples ``mbist_mode`` high if that is later. A start 8 or more cycles
after ``mbist_mode`` finds the collars ready and gives 5,139 cycles, and a
start raised with ``mbist_mode`` gives 5,147. A fall of ``mbist_mode`` during
the test aborts it and leaves ``mbist_done`` low.

6.7 Test clock controller
-------------------------

A one-hot phase counter of five states runs on the ungated ``core_clk``. It
is reset by ``core_rst_n`` directly, is not scanned, and returns to a single
phase from any state within five cycles. ``test_phase0`` is high in phase 0.

Five clock gates with test enable make the clock of each stagger group: the
top (group 0) and partitions 0 to 3 (groups 1 to 4). In functional mode the
test enable holds every gate open. In test mode the gate pattern is chosen
once a rotation, at the start of phase 0:

- shift rotation: gate g opens in phase g, so the shift edges of two groups
  are 8 ns apart;
- capture rotation: every gate opens in phase 0;
- idle rotation: no gate opens.

A group's pulse is the clock edge at the end of its phase cycle.
``scan_en`` is registered on ``core_clk``, and the level taken at the edge
that ends phase 3 decides the kind of the next rotation. At the start of each
phase 0 the controller compares it with the scan enable that drives the scan
flops. If it differs, the rotation is idle, and the flops' scan enable takes
the new value at the end of that idle phase 0. The flops therefore see it
8 ns after the last pulse of the previous rotation and a whole 40 ns before
the next pulse. The
following rotations are shift rotations while ``scan_en`` is high and
capture rotations while it is low. Every group therefore shifts the same
number of times, however the tester places ``scan_en``, and the tester uses
``test_phase0`` to count rotations. The scan enable reaches the partitions'
``scan_en`` ports and the top's scan flops through a buffer tree, and is
timed in capture mode.

7 Resets
========

The following table gives each reset's minimum length and what it does alone.

============== ============ =================================================
Reset          Minimum      Alone
============== ============ =================================================
``core_rst_n`` 4 cycles     Clears the top's core domain, the partitions and
                            the phase counter. Streams are dropped while it
                            is low and for the three cycles of release. A
                            pending register access completes after release.
``reg_rst_n``  2 register   Clears the register side of the crossing and
               cycles       ``reg_ack``. An access in flight still takes
                            effect, and the port waits for the core side to
                            be idle before it takes a request.
============== ============ =================================================

Four cycles cover the two and three synchronizer stages and the pulse width
that the flops need. Two register cycles cover the acknowledge synchronizer
on ``reg_clk``. SRAM contents survive both resets but are never read before
they are written (section 5.2), and the schedule is read only after the timer
is enabled.

8 Test modes
============

The modes hold their static inputs as listed below.

======= =========== ========= ============ ================================
Mode    test_mode   scan_en   mbist_mode   Clocks
======= =========== ========= ============ ================================
func    0           0         0            core_clk 8 ns, reg_clk 50 ns
shift   1           1         0            core_clk 8 ns, tclk_top and
                                           tclk_p0 to tclk_p3 at 40 ns,
                                           rising at 0, 8, 16, 24, 32 ns
capture 1           timed     0            core_clk 8 ns, every tclk_* at
                                           40 ns, rising together
mbist   0           0         1            core_clk 8 ns, reg_clk 50 ns
======= =========== ========= ============ ================================

To enter scan test, hold ``core_rst_n`` low for at least 4 cycles with
``core_clk`` running, raise ``test_mode`` and ``scan_en``, release
``core_rst_n`` and wait one idle rotation (10 cycles) before loading. Leave by
lowering ``test_mode`` with ``core_rst_n`` and ``reg_rst_n`` both low, and
hold each for its minimum length afterwards, because the chains leave
unknown state in both clock domains. To run memory BIST, raise
``mbist_mode``, wait 8 cycles, pulse ``mbist_start`` for at least 3 cycles and
wait for ``mbist_done``. Clear CTRL.TIMER_EN before raising ``mbist_mode``,
because a running timer would load sets from the destroyed words after the
exit.

Every scan chain stays inside one stagger group, two chains a group, so no
chain needs a lockup latch. The test clock controller's registers and the
first stages of synchronizers end no chain.

9 Floorplan
===========

The partitions sit in a 2 x 2 array around a horizontal spine that holds the
top's own logic, because the RX samples enter on the west edge, leave as TX on
the east edge and visit every partition on the way. Each partition has its
ports on its north edge (in its own frame) with ``clk`` at the east end of
that edge. The instances are placed as ``u_part0`` R0 (southwest),
``u_part1`` MY (southeast), ``u_part2`` MX (northwest) and ``u_part3`` R180
(northeast), so that every partition faces the spine and all four clock
pins lie at the die centre.

Inside the partition the two coefficient SRAMs stand side by side along the
south edge, orientation MX with their pins towards the logic. The delay line
SRAM stands at the west end of the north edge, orientation R0, near the
reference input. The multiplier sets fill the middle, with the coefficient
banks between them and the coefficient SRAMs.

Utilization is the standard-cell area, scan flops included, plus the area
of the macros, over the core area of the region. It starts at 62% at the
floorplan for the partition and for the spine. The plan's first areas use 19 um2 a cell,
which the first synthesis replaces (section 12). The two channels between
the partition columns are plain channels and do not count.

A plain channel holds only cells without logic or state for the nets that
pass through it. These are buffers, inverters and delay buffers (the port
buffers and repeaters of any stage), the antenna diodes of the partitions'
pins, and fill and decoupling cells. No logic gate, flop, latch, clock gate,
multiplexer, tie cell or macro may stand in a channel. Every instance whose
outline overlaps a channel counts, whatever its LEF class, in the placed
design and in the final layout of each level, because the clock tree,
repair, fill and ECO stages add cells of their own.

The following table derives the outline from the plan's cell estimates.

============ ================================= ============ =================
Region       Content                           Area at 62%  Outline
============ ================================= ============ =================
fbc_part     28,000 cells (532,000 um2), three 1.244 mm2    1,120 x 1,110 um
             SRAMs of 79,720 um2 with halos
Spine        16,000 cells (304,000 um2), one   0.607 mm2    2,280 x 266 um
             SRAM of 49,488 um2 with a 20 um
             halo
Channels     port buffers and repeaters                     two of 40 x
                                                            1,110 um
Die          partitions, spine, channels and                2,400 x 2,606 um
             a 60 um ring on each side                      (6.25 mm2)
============ ================================= ============ =================

The die width is 60 + 1,120 + 40 + 1,120 + 60 = 2,400 um and its height
60 + 1,110 + 266 + 1,110 + 60 = 2,606 um, within the limit of 7 mm2. The
south channel carries the 112 register, test and reset nets from the south
edge up to the spine on Metal2 and Metal4. Partitions route signals on Metal1
to Metal5 and use TopMetal1 for their grid. The top may use every layer up to
TopMetal2.

The following picture shows the southern half of the top up to the spine's
north edge, with the power grid and the signal wires left out (layout built
at commit dca9ff2, ``make fbc_top-spine-picture``). The partitions are grey
and the schedule SRAM brown in the spine's northwest corner. The spine's
cells are coloured by unit in data-flow order: the RX port (red) at the west
end, the slot and guard timer (orange), the gain stage (blue) over the
eastern half up to the TX port at the east end, with the configuration
master (green), register port (violet), schedule (yellow), memory BIST
controller (cyan) and test clock controller (white) between them. Clock
wires are magenta: the trunk runs from ``core_clk`` at the southwest corner
along the south margin, up the south channel to the group clock gates at the
die centre, and the tree spreads from there along the spine.

.. image:: pictures/fbc_top_spine.png
   :width: 100%

9.1 Spare cells
---------------

Both levels carry clusters of spare cells for a later metal-only fix, which
changes wires and vias but no base layer. A fix of this design is most
likely in the register port's decode, in status and control registers, in
the coefficient swap and LMS control of the partition and in the gain stage
of the top. Such fixes gate an enable or a decode with one more term, invert
or select a signal, compare two bits, or add a status bit. Each cluster
holds the 16 cells of the following table (eco/eco2/spare_cluster.tsv).

================== ===== ===================================================
Cell               Count Use in a fix
================== ===== ===================================================
sg13g2_nand2_1     2     one more term in a decode or an enable
sg13g2_nor2_1      2     the same with the other polarity
sg13g2_inv_1       2     a polarity change, or a NAND and NOR made AND and OR
sg13g2_buf_2       1     a load taken off a net, or a repeater to a far sink
sg13g2_mux2_1      1     a select, a bypass or a saturation value
sg13g2_a21oi_1     1     set or clear terms of a control register
sg13g2_o21ai_1     1     the same with the other polarity
sg13g2_xor2_1      1     a compare of two bits, or an inversion under control
sg13g2_sdfrbpq_1   1     a new status or control bit, the scan flop with
                         asynchronous reset that the design's registers use
sg13g2_tielo       4     the cluster's own tie cells
================== ===== ===================================================

Every input of a spare cell, the flop's clock, reset, scan enable and scan
input included, is tied low by the cluster's tie cells, at most eight pins a
tie cell, so each spare flop is held in reset with its clock low. Outputs
stay open. The spare cells join no clock tree and no scan chain, and the
scan chains of the hand-off are those of the release. A fix that uses a
spare flop joins it to the clock and, where the test coverage matters, to a
chain. Instance names start with ``spare_``, then the cluster and the cell,
for example ``spare_c07_nand2_0``, so that a query finds every spare.

A fix on a path takes the path's driver to a spare cell and the spare cell's
output back to the sink. It may add at most 1.0 ns, 12.5% of the 8 ns
period, to the path. flow/common/spare_reach.py derives from this budget
how far each spare gate may stand from the path: at the slow corner, with
the flow's wire resistance and capacitance (2.07 ohm and 0.194 fF a micron,
the nominal capacitance times 1.12), it adds the driver's delay into the
wire to the spare, the spare's delay into the wire back, and the sink's
delay at the spare's slew, less the path's own gate. The slowest gate is
sg13g2_o21ai_1, which adds 1.0 ns at 166 um each way, so the reach is 165 um
(Manhattan) for every spare gate. The other gates reach 185 um (a21oi_1) to
325 um (buf_2), and a flop, which ends one path and starts another, 525 um.

Every point of each level's logic area, the rows outside the macros'
halos on a 5 um grid, lies within the reach of a whole cluster, where each
cell of the cluster is judged at its own reach. One pocket is the exception:
at the top's west end the RX port fills the rows below the schedule SRAM
(60 to 100 um east, 1,077 to 1,142 um north) and leaves no free site, so its
points are held to 185 um, at which a fix adds at most about 1.1 ns. No
cluster stands in a plain channel (section 9). About 2% of a level's cells
are spares, and where the likely fixes are the clusters stand closer. The
plan (flow/common/spare_plan.py, eco/eco2/spares_LEVEL.tsv) places a
cluster for each of the named units and completes the cover with a grid,
each packed into the free sites of the routed layout clear of its Metal1
wires and Via1 landings. ``make eco2-spare-check`` judges the cover on the
final layouts. The following table gives the result on the ECO 2 layouts
(that check on the build of sign-off runs 49 to 52).

========= ======== ============ ===================== ===========================
Level     Clusters Spare cells  Farthest point        Clusters within reach of a
                                                      cell, on average
========= ======== ============ ===================== ===========================
fbc_part  42       672 (2.23%)  162.2 um of 165       register block 3.88, swap
                                                      control 3.31, LMS 2.67,
                                                      other cells 2.28
fbc_top   23       368 (2.41%)  157.2 um of 165;      register port 2.85, timer
                                RX pocket 176.0 of    2.67, configuration master
                                185                   2.16, gain stage 2.16,
                                                      other cells 2.03
========= ======== ============ ===================== ===========================

The percentages are of the level's cells without fill, decoupling and spare
cells (30,102 and 15,289). The chip holds 4 x 672 + 368 = 3,056 spare cells.

ECO 3 (section 12.5) used 15 spare cells of the partition in 8 clusters and
5 of the top in 3, and left the rest tied. A fix that lands far from its
register block crosses the level through buf_2 repeaters of the clusters on
the way, each within its 325 um. The cover of the spares left is judged by
cell type (``make eco3-spare-check``): every type still reaches every logic
point of the top, while in the partition the a21oi_1, nor2_1 and o21ai_1
near clusters c03 and c37, which the fix used up, leave points 202.2, 212.7
and 174.7 um from the nearest unused one against 185, 190 and 165 um. A
later fix there can build those functions from the nand2_1, inv_1 and
mux2_1 that remain. Every leaf net of the partition's clock tree holds the
fanout limit of 8 sinks but five far from the fix, so a used spare flop
takes its clock from a branch net one buffer above the leaves, one buffer
delay early.
The gain stage, which fills most of the spine, is only slightly denser than
the rest. The own checks count spare cells apart from the design's own cells
in hold buffer shares, cell counts and utilization, so that no target is met
or missed by them (section 12.4).

10 Clocking
===========

``core_clk`` enters at the southwest corner, where the chip's clock
generator sits. Its trunk runs to the die centre, where the five group clock
gates of the test clock controller stand and where the clock pins of the
four partitions meet. The top's own flops get branches from the centre that
are padded to the partitions' internal latency.

The following table gives the budget of insertion delay from the
``core_clk`` pin, against the limit of 5.1 ns.

==================== ========
Segment              Budget
==================== ========
Trunk to the centre  1.3 ns
Group clock gate     0.2 ns
Partition tree       1.8 ns
Margin               0.2 ns
Total                3.5 ns
==================== ========

The planned skew across all flops is 0.35 ns against 0.7 ns. The top builds
its tree against the latency in the partition's timing views, and flat
timing across the hierarchy confirms the result.

The SRAM clock pins are tapped about 0.7 ns ahead of the registers that
drive and capture them. The macros need about 0.85 ns of hold on their inputs
at the slow corner, and their input paths have several nanoseconds of setup
slack, so the early clock removes most hold buffers there and adds the same
time to the 6.45 ns read path, which ends in the register beside the macro.
The partition's SRAMs lead by 0.68 to 0.73 ns at slow. The top's schedule
SRAM stands in the northwest corner of the spine, below the top group's
gate at the die centre, and the chain of four repeaters between them takes
about 0.6 ns, so its lead is 0.33 ns at slow and 0.12 ns at fast. The
plan's 0.7 ns is not reached there. The early clock is not needed either:
the worst hold at its inputs is +0.132 ns at fast (``A_DIN[2]``) and its read
path keeps +2.215 ns of setup at slow (own timing session on the partition's
views, layout of ``make signoff`` at commit dca9ff2).

Port budgets count from the mean clock arrival of ``core_clk`` at the
block's registers, all of them, the partitions' included. The following
table gives that reference from the ``core_clk`` pin at each corner, and the
mean over the top's own registers, from which the top's sign-off counts. The
RX and TX port registers stand at the west and east ends of the spine, and
their clock arrivals must lie within 300 ps of both. Every RX, TX and
register port path meets setup and hold in every mode and corner against
either reference.

======= ==================== ==================== ===========================
Corner  All registers (ns)   Top's own (ns)       RX and TX registers (ns)
======= ==================== ==================== ===========================
slow    2.069                2.125                2.111 to 2.139
typ     1.295                1.330                1.321 to 1.339
fast    0.864                0.883                0.877 to 0.890
======= ==================== ==================== ===========================

The figures are from the own flat timing sessions on the layouts of
``make signoff`` at commit dca9ff2, with corner-scaled wires (run record Port timing across the
hierarchy).

In shift mode the five gates open in turn, so the shift edges of two groups
are 8 ns apart against the required 6 ns. The ``reg_clk`` domain moves to the
top's group clock through a clock mux in test mode.

11 Power
========

The partition's grid has Metal1 rails, Metal5 stripes across its SRAMs (whose
supply pins run upright on Metal4) and TopMetal1 stripes that form its block
pins. The top has a ring of TopMetal1 and TopMetal2 in the 60 um margin,
TopMetal2 stripes across the whole die that land on the partitions'
TopMetal1 pins, and TopMetal1 stripes in the spine and the channels. The
supply enters at six taps per rail on TopMetal2, three on the north edge and
three on the south edge, over the west ring side, the channel and the east
ring side.

The requirement is at most 2% static drop per rail at 1.25 times the power of
each workload. Static drop scales with current, so at the workload's own
power the limit is 2% / 1.25 = 1.6%. The drops of the two levels add, and
the share is 0.3% for ``fbc_part`` and 1.3% for ``fbc_top`` (3.6 mV and
15.6 mV of 1.2 V). The partition is fed at all its TopMetal1 pins, so its own
drop is small, while the top carries the current of every partition from the
edges. The scan shift workload (50% toggle) is held to the same shares.

The current in every wire and via of both grids must stay at or below the
kit's limit in both workloads at 1.25 times their power. The limits are the
DC average current densities of the SG13G2 Process Specification (section
2.15), which the kit's technology LEF repeats: 1 mA/um of width on Metal1,
2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1 and 16 mA/um on
TopMetal2, and 0.4 mA a cut on Via1 to Via4, 1.4 mA on TopVia1 and 10 mA on
TopVia2. They hold for 11 years at 105 C. The partition is judged fed where
the top's vias land on its pins, and the top with its partitions as loads,
fed at its six taps a rail. Every clock and signal net is held to the same
limits at the average current that its edges draw at 1.2 V and 1.25 times,
from its load at the slow corner and its rate: twice a period of the fastest
clock that a clock net carries in any mode, and the functional workload's
rate for other nets. The whole current of a net is set against the narrowest
wire and the via of fewest cuts of that net. The kit gives no RMS, peak or
temperature-derated limit.

The limits hold at 105 C, and the slow corner is 125 C. Black's equation
gives the lifetime as A J^-n exp(Ea / kT), so at equal lifetime and failure
share a limit J at 105 C becomes J exp(-(Ea / nk)(1/378.15 K - 1/398.15 K))
at 125 C. The kit gives neither the current exponent n nor the activation
energy Ea. The estimate takes n = 2 (J. R. Black, "Electromigration - A
Brief Survey and Some Recent Results", IEEE Transactions on Electron
Devices, vol. ED-16, no. 4, 1969) and Ea = 0.95 eV for Al-0.5%Cu lines (the
kit's metal is aluminium, SG13G2 Process Specification, section 1; its
alloy was not read), with a range of 0.60 to 1.10 eV (abstracts of a symposium paper
of the University of Rhode Island and of an IBM Research paper in the
Journal of the Electrochemical Society, whose authors and years were not
read). The 125 C limit is then 0.481 times the kit's, 0.630 to 0.428 times
over the range (checks/current_derate.py). These figures are an estimate,
and the source of Ea stays open (section 12.3).

Both levels fill their free sites with the kit's decoupling cells,
sg13g2_decap_8 and then sg13g2_decap_4, wherever one fits with no signal
net's Metal1 wire or Via1 landing within the Metal1 spacing of 0.22 um of
its row's inner band. A decoupling cell next to such a shape breaks rule
M1.b of the kit's deck; on its own or beside another cell it does not (run
record on ECO 2, section 1). Plain filler takes the sites that are left.
Each decoupling cell counts as the gate-oxide capacitance over the drawn
gate area of its transistors in the kit's CDL netlist, with the thin-oxide
thicknesses of the SG13G2 Process Specification, section 2.16 (2.65 nm for
NMOS, 2.45 nm for PMOS): 39.13 fF for sg13g2_decap_8 and 19.57 fF for
sg13g2_decap_4. No capacitance is claimed for other cells, the wells or the
grid. Section 12.4 gives the count, capacitance and leakage per level.

12 Sizes and results
====================

The first synthesis counted the partition's cells at each value of TAPS, as
the following table gives (runs 1 to 3 of the run records). TAPS = 6 is the
value nearest the planned 28,000 cells, so it is the package's value.

===== ======== ========
TAPS  Cells    Note
===== ======== ========
4     20,395
5     25,710
6     26,714   chosen
7     31,814
8     32,826   planned
9     37,666
10    38,388
===== ======== ========

The top's own logic has 12,024 cells against the estimate of 16,000. Its gain
stage (8,070 cells at TAPS = 8) is most of it. No function was added or cut to
reach either size. The outlines follow from these areas at 62%: the partition
is 1,022.40 x 1,016.82 um and the die 2,204.64 x 2,358.72 um (5.20 mm2).

12.1 Hold
---------

The following table gives the worst hold slack in ns of each mode and corner,
with the number of endpoints under 0.1 ns, for the partition alone, the top on
the partition's timing views (as sign-off times it) and the flat design with
all four partitions (own timing sessions on the layouts of ``make signoff``
at commit dca9ff2, printed by ``make hold-table``).

======= ====== ========= ======== =========== ======== ====== ========
Mode    Corner Partition < 0.1 ns Top (views) < 0.1 ns Flat   < 0.1 ns
======= ====== ========= ======== =========== ======== ====== ========
func    slow   +0.278    0        +0.370      0        +0.279 0
func    typ    +0.162    0        +0.220      0        +0.162 0
func    fast   +0.087    5        +0.125      0        +0.095 4
shift   slow   +0.278    0        +0.370      0        +0.278 0
shift   typ    +0.162    0        +0.220      0        +0.162 0
shift   fast   +0.087    5        +0.125      0        +0.095 4
capture slow   +0.278    0        +0.370      0        +0.278 0
capture typ    +0.162    0        +0.220      0        +0.162 0
capture fast   +0.087    5        +0.125      0        +0.095 4
mbist   slow   +0.278    0        +0.370      0        +0.279 0
mbist   typ    +0.162    0        +0.220      0        +0.162 0
mbist   fast   +0.087    5        +0.125      0        +0.095 4
======= ====== ========= ======== =========== ======== ====== ========

The endpoints under 0.1 ns at fast are the data inputs of the partition's
SRAMs, which the partition's hold margin of 0.05 ns leaves at +0.087 ns. In
shift mode the five stagger groups pulse 8 ns apart, so hold between groups
is long. The following table gives the least hold slack between any two
groups at each corner.

====== ========== ========== ========== ==========
Corner From       To         Flat (ns)  Views (ns)
====== ========== ========== ========== ==========
slow   tclk_p0    tclk_top   +8.759     +8.760
typ    tclk_p0    tclk_top   +8.445     +8.446
fast   tclk_top   tclk_p3    +8.259     +8.283
====== ========== ========== ========== ==========

The following table gives the worst hold slack in ns in shift mode of the
paths into and out of the partitions, at the top (flat and on the views) and
at the partition's own ports.

====== ======= ======== ======== ======== ========= =========
Corner In flat In views In alone Out flat Out views Out alone
====== ======= ======== ======== ======== ========= =========
slow   +1.626  +0.674   +0.327   +1.667   +2.825    +0.429
typ    +0.943  +0.349   +0.173   +0.940   +1.666    +0.247
fast   +0.554  +0.158   +0.087   +0.555   +1.043    +0.139
====== ======= ======== ======== ======== ========= =========

The following table gives the hold buffers of each level and their share of
the cell area, fill cells and macros aside, against the limit of 2%.

=========================== ==== ========== ======= =========== ======
Level                       Hold Hold (um2) Cells   Cells (um2) Share
=========================== ==== ========== ======= =========== ======
fbc_part                    126  1,562      30,102  426,088     0.367%
fbc_top                     148  1,462      14,287  240,519     0.608%
Whole design (4 partitions) 652  7,711      134,695 1,944,872   0.396%
=========================== ==== ========== ======= =========== ======

12.2 Static drop
----------------

The following table gives the static drop of each rail for the functional
workload (the bench's full adaptation on all four streams, 33.30 mW a
partition and 151.9 mW in all) and for scan shift at 50% toggle, at the
workload's own power (1x) and at 1.25 times it, from the own solver and from
sign-off's ir check. Sign-off solves the functional workload only. The own
solver adds the partition's own drop to the top's drop at the partition's
pins; sign-off's figure in all adds both levels' worst drops. The layouts are
those of ``make signoff`` at commit dca9ff2, with its sign-off runs 25
(partition, whose layout equals run 17's) and 26 (top), printed by
checks/ir_table.py.

========  ===============  ====  =============  ===========  =========  ================  ==============  =======
Level     Workload         Rail  Limit          Own 1x (mV)  Own 1.25x  Sign-off 1x (mV)  Sign-off 1.25x  Verdict
========  ===============  ====  =============  ===========  =========  ================  ==============  =======
fbc_part  functional       VDD   0.3% at 1x     1.31         0.137%     1.04              0.108%          pass
fbc_top   functional       VDD   1.3% at 1x     13.57        1.414%     5.53              0.576%          pass
in all    functional       VDD   2.0% at 1.25x  13.57        1.414%     6.57              0.684%          pass
fbc_part  functional       VSS   0.3% at 1x     1.12         0.117%     0.96              0.100%          pass
fbc_top   functional       VSS   1.3% at 1x     14.66        1.527%     6.42              0.669%          pass
in all    functional       VSS   2.0% at 1.25x  14.66        1.527%     7.38              0.769%          pass
fbc_part  scan shift, 50%  VDD   0.3% at 1x     0.45         0.047%     not solved        not solved      pass
fbc_top   scan shift, 50%  VDD   1.3% at 1x     5.93         0.617%     not solved        not solved      pass
in all    scan shift, 50%  VDD   2.0% at 1.25x  5.93         0.617%     not solved        not solved      pass
fbc_part  scan shift, 50%  VSS   0.3% at 1x     0.55         0.058%     not solved        not solved      pass
fbc_top   scan shift, 50%  VSS   1.3% at 1x     6.10         0.635%     not solved        not solved      pass
in all    scan shift, 50%  VSS   2.0% at 1.25x  6.10         0.635%     not solved        not solved      pass
========  ===============  ====  =============  ===========  =========  ================  ==============  =======

The following pictures map the own solver's functional drop over the top for
VDD and VSS at 1x, with the partitions as loads at their pins (exploratory
build of the grid at commit 16e2935 with the change of commit 6c4049f, whose
grid the final layout shares). The worst drop lies at the spine's west end.

.. image:: pictures/fbc_top_ir_fixed_vdd.png
   :width: 49%

.. image:: pictures/fbc_top_ir_fixed_vss.png
   :width: 49%


12.3 Current density
--------------------

The following table gives the worst wire or via of each level and workload,
at 1.25 times the power, and the worst clock and other net, in percent of the
kit's limit. The figures are from ``make current-check`` at commit c02fe45 on
the partition and the ECO 1 top of release 1.1 (run record Current density of
both levels), and the release run of release 1.2 (runs 43 to 45) gave the same.

========= ============== =========== ================ ========= =======
Level     Item           Worst layer Place (um)       Limit (%) Verdict
========= ============== =========== ================ ========= =======
fbc_part  grid, func     Metal1      810.76, 714.42   4.82      pass
fbc_part  grid, shift    Metal1      659.56, 1009.26  2.30      pass
fbc_part  clock nets     Metal1      623.04, 746.34   26.51     pass
fbc_part  other nets     Metal1      710.16, 693.42   13.26     pass
fbc_top   grid, func     TopMetal1   1092.82, 59.77   8.43      pass
fbc_top   grid, shift    Via1        1111.82, 90.72   4.24      pass
fbc_top   clock nets     Metal5      1372.32, 1181.04 15.10     pass
fbc_top   other nets     Metal5      1777.44, 1081.29 9.08      pass
========= ============== =========== ================ ========= =======

The top's worst piece is the south end of the VDD channel strap, which
carries its tap's 21.5 mA into the spine. The partition's worst nets are
clock leaves and its worst grid piece is a Metal1 rail between two via
stacks.

12.4 ECO 2
----------

ECO 2 (section 9.1 and 11, run record on ECO 2) added spare and decoupling
cells to the routed layouts of both levels with every released cell in
place. The sign-off configurations keep the released outline, pins, ports,
placement, clock tree and logic ([frozen]), with the spare flops alone
excepted from the clock tree and logic items, because they are new
registers that join no tree. The goals were set from the plan before the
first run. The following table gives the frozen figures of the release
1.3 run (sign-off runs 69 and 72, on the same layouts byte for byte as the
development runs 51 and 52, which gave the same figures). Both levels gave
SIGNOFF PASS there and with ``--release`` (runs 74 and 77; record on
release 1.3).

================ ==================== ======== ==================== ========
Figure           Partition goal       Measured Top goal             Measured
================ ==================== ======== ==================== ========
cells_moved      0                    0        0                    0
cells_resized    0                    0        0                    0
cells_removed    0                    0        0                    0
cells_added      at most 672          672      at most 368          368
nets_rerouted    at most 336          271      at most 184          144
================ ==================== ======== ==================== ========

The sign-off command counts neither filler nor decoupling cells, so the
cells added are the spare cells alone. The following table gives the
figures before (release 1.2) and after ECO 2. Sign-off figures are the
runs' (release 1.2 runs 43 and 45, release 1.3 runs 69 and 72); own figures
are the own checks on each release run's build.

================================= ================= =================
Figure                            Release 1.2       ECO 2
================================= ================= =================
Setup, slow, partition / top      +0.796 / +0.906   +0.794 / +0.906
Hold, fast, partition / top       +0.085 / +0.124   +0.085 / +0.124
Flat setup / hold (own)           +0.796 / +0.095   +0.785 / +0.095
Power, partition / chip (mW)      33.30 / 152.05    33.32 / 152.12
Static drop, func / shift, 1.25x  1.530% / 0.637%   1.531% / 0.642%
Sign-off drop, partition / top    0.087% / 0.536%   0.203% / 0.538%
Current density, worst (own)      26.51%            26.55%
Hold buffers, partition / top     0.367% / 0.602%   0.367% / 0.602%
Clock insertion / skew (slow)     2.616 / 0.589 ns  2.616 / 0.589 ns
Stagger distance                  7.656 ns          7.656 ns
Utilization, partition, own / all 64.90% / 64.90%   64.90% / 84.71%
================================= ================= =================

The chip's power is run 72's figure, which counts each partition with its
own run's 33.32 mW.
The partition's sign-off drop rose because the sign-off solver reads
current through the decoupling cells' Metal1 pin fingers; the grid is
unchanged shape for shape (run record on ECO 2, section 6).

Flat setup slack fell by 11 ps and the partition's own by 2 ps. The
router rerouted 271 released nets of the partition round the tie wires,
which changes their coupling, but the worst paths before and after were not
compared, so the cause is not shown. Own figures count spare and decoupling cells apart: the hold
buffer shares and the own utilization are the design's own cells only.

12.5 ECO 3
----------

ECO 3 (section 9.1, run record on ECO 3) makes STATUS.ERR_SAT of the
partition and REVISION 2 of the top by rewiring spare cells of the ECO 2
layouts, 15 of the partition and 5 of the top. Every cell, fill and
decoupling cell keeps its place and size, and the sign-off configurations
hold base layers, placement, outline, pins, ports and the clock tree
([frozen]), with the partition's used spare flop excepted from the clock
tree item because it joins a branch of it, and hold the TopMetal layers and
their vias unchanged. The goals were set from the fix plans before the
first run. The following table gives the frozen figures of development runs
81 and 82 (commit ad73dac), both SIGNOFF PASS, which the release run of
release 1.4 (commit ac69eb1) gave again in runs 94 and 98 and, with
``--release``, in runs 101 and 105.

================ ==================== ======== ==================== ========
Figure           Partition goal       Measured Top goal             Measured
================ ==================== ======== ==================== ========
cells_added      0                    0        0                    0
cells_removed    0                    0        0                    0
cells_moved      0                    0        0                    0
cells_resized    0                    0        0                    0
nets_rerouted    at most 46           46       at most 19           19
================ ==================== ======== ==================== ========

The fix routes only on Metal1 to Metal3, but the router rebuilds each net
that it touches, and the old wiring of 9 nets a level on Metal4 and of 1
(partition) and 4 (top) on Metal5 goes with it, so the mask set is Metal1 to
Metal5 with Via1 to Via4. The top's setup slack fell from +0.906 to +0.502
ns because the ID decode loads the top page net, and skew over all flops
rose to 0.697 ns because the flag's flop takes its clock one buffer above
the leaves. Drop, current density, power and hold are unchanged to the
reports' precision.

12.6 Release 2.0
----------------

Release 2.0 (section 15) was built again from synthesis at both levels and
signed off in development runs 109 (partition) and 111 (top), on the
layouts of commit 0562346. The following table gives its figures beside
release 1.4's (integration notes, section 6.6, and the run record on
release 2.0).

======================== ==================== ====================
Figure                   Release 1.4          Release 2.0
======================== ==================== ====================
Power, partition, chip   33.335, 152.187 mW   25.673, 116.764 mW
Clock gates              5 (stagger groups)   4 x 69 + 40 + 5
Setup, flat, slow        +0.442 ns            +0.510 ns
Insertion, skew, slow    2.617, 0.697 ns      2.803, 0.581 ns
Die, partition           1,039,600 um2        1,009,700 um2
Die, top                 5,200,100 um2        5,066,400 um2
======================== ==================== ====================

13 Verification plan
====================

The self-checking testbench drives ``fbc_top`` and compares the TX streams
and register read-backs with the reference model. Its runs are listed in the
testbench's own documentation. The model computes the partition in samples
with the rules of sections 4 to 6.3, and its expected data is kept in
tests/cases/.

14 RTL freeze
=============

The RTL is frozen at commit f20695d. The first whole sign-off runs and the
simulations on the final netlists asked for no functional change, only
disable conditions on six assertions, and line and branch coverage of the
top's bench is 98.8% and 98.7%. From this commit on, a change to rtl/ needs
a reason from a report, a review or a failing test, written in its commit
message and in the run records.

Release 1.1 changes the RTL only by the patch of ECO 1 (eco/eco1/rtl.patch,
section 6.2 and the interface specification, section 4.1), which the build
applies to a copy. The reason is a request from the system side: the host
could not tell when the gain stage clipped a stream. rtl/ stays as release
1.0 froze it.

Release 1.4 adds the patch of ECO 3 (eco/eco3/rtl.patch on the sources of
release 1.1, sections 5.4 and 12.5 and the interface specification,
sections 4.2 and 5.1). The reason is again a request from the system side:
the host could not tell when the canceller's error was clipped, which means
that the cancellation of that stream was lost. The patch adds the
partition's STATUS.ERR_SAT and sets REVISION to 2, and the fix is made by
rewiring placed spare cells alone (section 9.1).

Release 2.0 adds the patch set of cg/ (section 15) on the sources of release
1.4. The reason is the power breakdown of release 1.4 (integration notes,
section 6.5), which showed 1,422 of the partition's 2,596 register bits
loading on fewer than half of the edges with no functional clock gate,
against a goal 10% under release 1.4's power.

15 Release 2.0
==============

Release 2.0 is the clock-gated derivative of release 1.4. Its function,
ports, pin sides and order, levels, clocks, modes, test architecture and
SRAMs with their wrappers are those of release 1.4 (ECO 1 and ECO 3
included), and ID.REVISION reads 3. Both levels are built again from
synthesis. The sources are release 1.4's with the patches of cg/, which the
build applies to a copy, and the released sources and layouts stay as they
are.

15.1 Clock gating rule
----------------------

A register group of the core clock domain gets a functional clock gate
when it holds at least 4 bits and loads on fewer than half of its edges in
the workload run of the testbench (power breakdown of release 1.4,
integration notes, section 6.5). Each gate is an ``fbc_clock_gate``, the
wrapper of the kit's latch-based gate ``sg13g2_slgcp_1``. The gate's enable
is the group's load condition with every synchronous clear and every load
forced by reset, BIST or a mode change folded in, and the register's own
hold multiplexer is removed. Asynchronous resets are unchanged.

A group of more than 32 flops gets one gate for each 8 to 32 flops, split
by bit range under one enable, so that placement can put each gate among
its flops. A group of 4 to 7 bits gets one gate of its own.

15.2 Gates of the partition
---------------------------

The following table gives the partition's gated groups. The share is the
fraction of clock edges on which the group loads in the workload run of
release 1.4. In it the sample tick (``tick``) comes on 43.2% of the edges,
because samples arrive at 61.44 Msps on a 125 MHz clock.

============ ================================== ===== ============================== ====== =====
Unit         Registers                          Bits  Enable                         Share  Gates
============ ================================== ===== ============================== ====== =====
delay line   tap data and valid, 6 taps         150   tick                           43.2%  6
delay line   RX count and word valid            10    tick                           43.2%  1
delay line   wait address and word              33    reference sample accepted      43.2%  2
delay line   word hold                          24    SRAM read issued two cycles    43.2%  1
                                                      earlier
delay line   reference count                    9     reference sample accepted      43.2%  1
delay line   fill count                         10    BIST, delay write, or tick     6.0%   1
                                                      while not full
FIR bank     even sums, I and Q                 66    last phase of the tap pair     43.2%  3
canceller    error, I and Q                     24    tick                           43.2%  1
estimates    estimate of slot 0 to 3, I and Q   4x36  estimate write to the slot     10.8%  4x2
estimates    tap, reference, bank and valid     4x29  metadata write to the slot     10.8%  4x1
             of slot 0 to 3
estimates    read slot and lead tap             5     tick                           43.2%  1
LMS          update of slot 0 to 3              4x38  stage 2 valid for the slot     7.7%   4x2
LMS          operands, error and reference      50    capture valid                  43.2%  2
LMS          capture of reference, tap, bank,   35    tick                           43.2%  2
             slot and shift
coefficients bank 0 and 1, tap 0 to 5           12x32 standby load of the tap, or    0.0 to 12x1
                                                      an LMS update hit               5.2%
swap         SRAM write data, per macro         2x32  write-back or window write     0.1%   2x1
swap         SRAM address, per macro            2x9   preload, write-back or window  0.1%   2x1
swap         preload tap and address            12    preload start or issue         0.0%   1
swap         write-back tap and address         12    flip or write-back issue       0.0%   1
swap         held age, swap cycles, swap age    3x8   their counting conditions      0 to   3x1
                                                                                     2.2%
swap         preload, waiting and bank          4x7   the load of each               0.0%   4x1
             direction and beam
registers    read data                          32    read capture                   0.1%   1
registers    DELAY                              9     write to DELAY                 0.0%   1
registers    CTRL.ADAPT_EN and MU_SHIFT         6     write to CTRL                  0.0%   1
============ ================================== ===== ============================== ====== =====

These are 50 groups with 1,417 of the partition's 2,596 register bits under
69 gates. The rule also takes the FIR bank's slot pipe and start tap (5
bits, tick), which stay ungated: the first stage of the slot pipe shares its
array with four stages that load on every edge, and an array on two clocks
is read as a memory with two write clocks, which the sign-off's RTL reader
cannot map to registers.

15.3 Gates of the top
---------------------

The following table gives the top's gated groups of the core clock domain.
Accesses of the register port are rare in the workload, so most of these
groups load on under 1% of the edges.

============ ================================== ===== ============================== ====== =====
Unit         Registers                          Bits  Enable                         Share  Gates
============ ================================== ===== ============================== ====== =====
reg. port    access command                     49    access taken into the core     0.8%   2
reg. port    core read data                     32    access done, request held      0.8%   1
cfg. master  command of partition 0 to 3        4x45  access start on its page       0.1%   4x2
cfg. master  access read data                   32    read data returned             0.8%   1
cfg. master  GAIN0 to GAIN3                     4x16  write to the register          0.0%   4x1
cfg. master  partition read data capture        4x32  acknowledge of the partition   load   4x1
                                                                                     enable
schedule     pending access                     41    access start                   0.2%   2
timer        SLOT_LEN and GUARD_LEN             2x16  write to the register          0.0%   2x1
timer        LOAD_LEAD and SCHED_LEN            8, 9  write to the register          0.0%   2x1
timer        schedule entry                     15    entry fill                     0.0%   1
timer        fetch and flight address           2x8   fetch issue and grant          0.0%   2x1
timer        load and upcoming beam             2x7   their slot events              0.0%   2x1
timer        slot, slot beam                    9, 7  slot boundary                  36.2%  2x1
timer        clamps and indices derived from    73    a setting written in the       load   3
             the settings                             cycle before                   enable
cfg. master  command selects (new)              14    access taken into the core     0.8%   1
MBIST        write, address and data            11    test running                   0.0%   1
MBIST        March address, drain count         9, 5  their counting conditions      0.0%   2x1
============ ================================== ===== ============================== ====== =====

The 26 groups of the rule hold 533 of the top's register bits under 32
gates. The load enables add 201 bits under 7 gates, and the registered
command selects (section 15.6) 14 bits under one more, so the top has 40
gates over 748 bits. The register clock domain's two groups (the register
port's request and response registers on ``reg_clk``) meet the rule but are
not gated (section 15.4).

The load enables are the second change of the power breakdown. The
configuration master captures each partition's read data on every edge,
although it is used only after that partition's acknowledge, and the
timer's clamps and indices are computed from its settings on every edge.
The read data of a partition now loads only with that partition's
acknowledge, which is the only cycle in which it is used, and the clamps
load in the cycle after a setting is written. Their reset values are the
clamps of the settings' reset values. The SRAM
wrappers' read data registers, which the breakdown also named, are not
changed, because the wrappers stay as released. Operand enables on the
multiplier pipelines, the breakdown's third change, are left out: section
15.7 shows the margin without them.

15.4 Registers that are never gated
-----------------------------------

The following registers keep a free-running clock, whatever their
activity:

* the synchronizers and reset synchronizers, whose stages must sample on
  every edge;
* the test clock controller and its five stagger group gates, which make
  the clocks of the groups;
* the register clock domain, whose 20 MHz clock is asynchronous to the
  core and gains little;
* the SRAM wrappers and every SRAM clock pin, because a macro clocked below
  a gate would lose each write and BIST access in the cycles that the gate
  blocks (section 15.6);
* the pipelines and valid bits that load on every edge (RX port, gain
  stage, multipliers, state machines with a next-state every cycle).

15.5 Test enable, reset, modes and BIST
---------------------------------------

The test enable of every functional gate is the level's scan enable as its
scan flops see it: the partition's ``scan_en`` port, and at the top the
test clock controller's registered enable. Every gate is open in shift,
so the chains shift through gated flops as through any other. In capture
and in every other mode the gates follow their enables, so capture tests
the enable logic.

The following table gives what each event does to the gates.

========================== =====================================================
Event                      Gates
========================== =====================================================
Asynchronous reset         Every gated flop is reset through its own reset pin,
                           and every gate over flops with a reset is also open
                           while that reset is asserted. Every enable is a
                           function of reset flops or of ports held during
                           reset, so it is known in the first cycle after
                           reset.
Configuration write        The written register's gate opens for the write
                           cycle alone.
Direction switch and swap  The swap control's and coefficient banks' gates open
                           for the cycles of the flip, write-back and preload.
BIST entry and exit        Every load that BIST forces (delay line clears, LMS
                           and swap state) is in the enable of its group, so
                           those gates open while BIST holds them.
Scan shift                 Open through the test enable.
========================== =====================================================

15.6 Clock tree
---------------

Placement puts each gate among its flops, and the tree builder takes the
gates as tree cells below ``clk``, balancing gated and ungated sinks to one
insertion delay. The enable is checked at the gate's clock pin, which leads
its flops by the gate's own delay and the tree below it. In the slow
library the gate's clock to output delay is 0.36 to 0.66 ns at 39 to 108 fF
and its enable setup 0.09 to 0.31 ns, so an enable loses about 0.3 to 0.6
ns against the removed multiplexer. The configuration master therefore
decodes the held command of the register port in the cycle that takes it
into the core, so that its gain, timer setting, partition and schedule
selects are registers, and each write enable is one of them with the access
strobe. The partition's configuration slave decodes its register writes
from its input registers in about five levels of logic, which the
partition's slack carries.

The reset term of the gates is there for simulation. A simulator applies an
asynchronous reset only on its falling edge, and the reset synchronizers'
outputs are low from power-up, so without the term a closed gate would keep
its flops at their power-up values through reset, while without gates the
clock edges during reset had cleared them. In silicon the reset pin acts
alone, and the term only opens the gate while the flops are held.

Every SRAM clock pin hangs on a tap buffer on an ungated branch of ``clk``.
The SRAM clock script chooses each tap among the ungated clock nets only,
and a check after the clock tree fails when a macro clock pin is reached
through a functional gate.

The leaf clusters of the tree leave room for one more sink, so that a
spare flop can join a leaf buffer within the fanout limit of 8 (run
record on ECO 3, section 9). Skew across all flops, gated ones included,
must stay within 0.7 ns and insertion within 5.1 ns.

15.7 Outline and power goal
---------------------------

The floorplan scripts derive the outline from the synthesized area at the
starting utilization of 62%, as for release 1.4, and the die areas stay at
or under release 1.4's (1,050,000 um2 a partition, 5,250,000 um2 the top).
The spare and decoupling cells of ECO 2 are placed again by the same plan.

The power goal is sign-off's functional figure, at most 30.0 mW a
partition and 137.0 mW for the chip, 10% under release 1.4's 33.335 and
152.187 mW. The estimate of the integration notes, section 6.5, in the
lower of the two timers' readings and net of the gates' own power, gives
the clock gates 3.5 mW a partition and about 15 mW for the chip. Sign-off's
reading of the flops' clock pins gives the registers 5.25 mW more a
partition, and a gated flop saves its share of it, so the saving in
sign-off's figure is larger. The first routed partition's sign-off power
is read against its goal before the top is built, and the operand enables
are added only if it misses.
