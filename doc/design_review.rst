===========================
Georgette-FBC design review
===========================

1 Scope
=======

The plan of the design was reviewed before any design work by reviewers who
had no part in it and had only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show,
each with its failing case. A second review of the plan followed later with
the same rules. The plan was fixed as the tables below give, and the
specification and the interface specification state the result. No
requirement was eased.

2 First review
==============

The following table lists the findings of the first review.

+------+--------+-------------------------------+-------------------------------+----------------------------+
| No.  | Sev.   | Failing case                  | Fix                           | Covered by                 |
+======+========+===============================+===============================+============================+
| DR-1 | high   | The error of sample n is      | Each estimate keeps the       | Bench runs workload and    |
|      |        | ready several cycles after    | reference of the tap that its | tdd: TX and coefficient    |
|      |        | its estimate started, while   | error will update, so the LMS | read-back equal the model  |
|      |        | the tap line has moved on, so | pairs err[m] with the         | bit for bit.               |
|      |        | the LMS paired it with a      | reference that produced       |                            |
|      |        | newer reference and the taps  | estimate m (specification,    |                            |
|      |        | converged to the wrong lag.   | sections 5.3 and 5.5).        |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-2 | high   | Three downlink slots with     | Swap at every change of       | Bench run tdd: per-slot    |
|      |        | beams 3, 7 and 12: swapping   | direction or beam, two banks, | beam changes, read-back of |
|      |        | only at direction switches    | preload of the standby bank,  | every set against the      |
|      |        | cancels slots 2 and 3 with    | flip at the switch strobe,    | model; FIGURE swap_cycles. |
|      |        | beam 3's set, and the         | write-back to the set's own   |                            |
|      |        | write-back used the new       | direction and beam (sections  |                            |
|      |        | beam's address.               | 5.6 and 6.3).                 |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-3 | medium | One March C- over 512         | The schedule macro's collar   | Memory BIST simulation on  |
|      |        | addresses: the 256-word macro | masks its enables and         | the final netlist (not run |
|      |        | decodes 8 bits, so address    | compares at addresses 256 and | yet); bench run mbist on   |
|      |        | 256 reads word 0 and a good   | above (section 6.6).          | RTL.                       |
|      |        | chip fails.                   |                               |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-4 | high   | A free-running phase counter  | scan_en is registered, and    | Scan shift simulation on   |
|      |        | lets the tester drop scan_en  | the gate pattern and the scan | the final netlist moving   |
|      |        | after some groups' edges, so  | enable of the flops change    | scan_en at each phase      |
|      |        | groups shift unequally; the   | only at phase 0 after an idle | (passes); capture mode     |
|      |        | scan enable was never timed.  | rotation; the enable is       | timed with scan_en free.   |
|      |        |                               | timed in capture mode         |                            |
|      |        |                               | (section 6.7).                |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-5 | high   | mbist_mode rises while the    | The collar forces both        | Bench run mbist under full |
|      |        | delay line macro is accessed  | enables low one cycle either  | traffic; assertions in the |
|      |        | every cycle, so A_BIST_EN     | side of each A_BIST_EN change | SRAM wrappers.             |
|      |        | changes with A_MEN high,      | (section 5.8).                |                            |
|      |        | which the datasheet forbids.  |                               |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-6 | high   | Registering every partition   | Clock, reset and test ports   | Scan shift simulation with |
|      |        | port put a register on        | are not registered at the     | each chain's length equal  |
|      |        | scan_in and scan_en, so a     | boundary (interface           | to its flop count (not run |
|      |        | chain lost a bit and the      | specification, section 3).    | yet).                      |
|      |        | capture pulse found scan_en   |                               |                            |
|      |        | still high.                   |                               |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-7 | medium | After reset at D = 511 the    | The delay line returns zero   | Bench runs resets (random  |
|      |        | first reads return power-up   | below its base and the LMS    | start, mid-traffic reset,  |
|      |        | data that the LMS adds into a | waits for valid taps; beams   | then the model from the    |
|      |        | bank; an unwritten schedule   | of 48 and above are ignored   | first sample) and beam.    |
|      |        | word gives a beam above 47    | and flagged; the timer is     |                            |
|      |        | and overwrites another set.   | idle until enabled (sections  |                            |
|      |        |                               | 5.2, 5.6 and 6.3).            |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-8 | low    | The phase counter took the    | The counter is reset by       | Scan shift simulation from |
|      |        | synchronized reset, which     | core_rst_n directly and       | a random start state (not  |
|      |        | test_mode holds released, so  | returns to one phase from any | run yet).                  |
|      |        | it kept its power-up state.   | state (section 6.7).          |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-9 | high   | The spine reached 62% only by | Spine of 2,280 x 266 um, die  | Floorplan check in CI      |
|      |        | counting the channels, which  | of 2,400 x 2,606 um,          | (utilization by region and |
|      |        | hold no logic; alone it       | utilization measured at the   | channel widths).           |
|      |        | started at 72% and grew past  | floorplan with scan flops     |                            |
|      |        | 90%.                          | (section 9).                  |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-10| medium | With TopMetal1 owned by the   | Shares of 0.3% for the        | Trial grid analysis of the |
|      |        | partitions, the top carries   | partition and 1.3% for the    | top; sign-off ir at both   |
|      |        | north-south current only in   | top; the ring takes the whole | levels; own shift-mode     |
|      |        | its ring and channels, about  | margin; taps over the ring    | analysis.                  |
|      |        | 10 to 12 mV against a share   | sides and the channel         |                            |
|      |        | of 11.5 mV.                   | (section 11).                 |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-11| medium | The SRAM inputs need about    | SRAM clock pins tapped about  | Hold-buffer share script;  |
|      |        | 0.85 ns of hold at the slow   | 0.7 ns early (section 10).    | sign-off hold at both      |
|      |        | corner, and one delay cell on |                               | corners (both pass).       |
|      |        | each input costs most of the  |                               |                            |
|      |        | 2% hold-buffer budget.        |                               |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+

3 Second review
===============

The following table lists the cases of the second review and what became of
them.

+-------+--------+-------------------------------+-------------------------------+----------------------------+
| No.   | Sev.   | Failing case                  | Fix or reason                 | Covered by                 |
+=======+========+===============================+===============================+============================+
| DR-12 | high   | The first swap after reset    | Each bank keeps a loaded      | Bench run tdd, case        |
|       |        | writes back a bank that was   | flag, cleared by reset; only  | first_swap: the beam-0 set |
|       |        | never loaded, to direction 0  | a loaded bank is written      | is read back unchanged.    |
|       |        | and beam 0, over a good set.  | back, and the first slot      |                            |
|       |        |                               | after enabling always loads   |                            |
|       |        |                               | and swaps (sections 5.6 and   |                            |
|       |        |                               | 6.3).                         |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-13 | medium | If muting stops tx_valid, or  | A muted sample is a zero with | Bench run tdd, case        |
|       |        | acts after the reference tap, | tx_valid high, and the zero   | guard_fill: D = 100 and a  |
|       |        | the delay line holds stale or | is the reference (section     | 600-sample guard, the      |
|       |        | untransmitted samples for D   | 6.2).                         | samples after the guard    |
|       |        | samples after the guard.      |                               | equal the model.           |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-14 | high   | A reset of one clock domain   | Level handshake with command  | Bench run resets: each     |
|       |        | alone can hang the register   | registers that hold the       | reset alone, at its least  |
|       |        | port or complete a new read   | request, an acknowledge       | length, in every cycle of  |
|       |        | with an old acknowledge.      | synchronizer that resets to   | a transfer.                |
|       |        |                               | busy, and stated minimum      |                            |
|       |        |                               | lengths (sections 6.4 and 7). |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-15 | high   | The tester cannot see the     | test_phase0 shows phase 0,    | Scan shift simulation on   |
|       |        | stagger phase, and a scan     | and the scan enable of the    | the final netlist moving   |
|       |        | enable that changes in        | flops changes only at phase 0 | scan_en at each phase      |
|       |        | mid-rotation lets some groups | after an idle rotation        | (make gate-sims, passes).  |
|       |        | capture over their pattern.   | (section 6.7).                |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-16 | medium | Insertion delay taken from    | Port budgets count from the   | Sign-off port budgets and  |
|       |        | the TX output budget leaves   | mean clock arrival at the     | port-register skew at      |
|       |        | almost nothing, and RX inputs | registers (section 10), so    | both corners, after the    |
|       |        | with a 0 ns minimum delay     | the tree's insertion is not   | tree (top layout run 13:   |
|       |        | need hold delay.              | in the budget; an early TX    | slack and clocks pass,     |
|       |        |                               | branch would break the        | port skew 0.092 ns).       |
|       |        |                               | port-register skew bound.     |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
