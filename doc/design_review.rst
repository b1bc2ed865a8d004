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
|      |        | the tap line has moved on, so | pairs err[m] with the         | bit for bit (sign-off run  |
|      |        | the LMS paired it with a      | reference that produced       | 20, on the RTL and the     |
|      |        | newer reference and the taps  | estimate m (specification,    | final netlists).           |
|      |        | converged to the wrong lag.   | sections 5.3 and 5.5).        |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-2 | high   | Three downlink slots with     | Swap at every change of       | Bench run tdd: per-slot    |
|      |        | beams 3, 7 and 12: swapping   | direction or beam, two banks, | beam changes, read-back of |
|      |        | only at direction switches    | preload of the standby bank,  | every set against the      |
|      |        | cancels slots 2 and 3 with    | flip at the switch strobe,    | model, FIGURE swap_cycles  |
|      |        | beam 3's set, and the         | write-back to the set's own   | 12 (sign-off run 20).      |
|      |        | write-back used the new       | direction and beam (sections  |                            |
|      |        | beam's address.               | 5.6 and 6.3).                 |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-3 | medium | One March C- over 512         | The schedule macro's collar   | Memory BIST simulation on  |
|      |        | addresses: the 256-word macro | masks its enables and         | the final netlists of runs |
|      |        | decodes 8 bits, so address    | compares at addresses 256 and | 17 and 20 (make gate-sims, |
|      |        | 256 reads word 0 and a good   | above (section 6.6).          | passes on all 13 macros);  |
|      |        | chip fails.                   |                               | bench run mbist (sign-off  |
|      |        |                               |                               | run 20).                   |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-4 | high   | A free-running phase counter  | scan_en is registered, and    | Scan shift simulation on   |
|      |        | lets the tester drop scan_en  | the gate pattern and the scan | the final netlists of runs |
|      |        | after some groups' edges, so  | enable of the flops change    | 17 and 20 moving scan_en   |
|      |        | groups shift unequally; the   | only at phase 0 after an idle | at each phase (make        |
|      |        | scan enable was never timed.  | rotation; the enable is       | gate-sims, passes);        |
|      |        |                               | timed in capture mode         | capture mode timed with    |
|      |        |                               | (section 6.7).                | scan_en free (sign-off run |
|      |        |                               |                               | 20).                       |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-5 | high   | mbist_mode rises while the    | The collar forces both        | Bench run mbist under full |
|      |        | delay line macro is accessed  | enables low one cycle either  | traffic and assertions in  |
|      |        | every cycle, so A_BIST_EN     | side of each A_BIST_EN change | the SRAM wrappers          |
|      |        | changes with A_MEN high,      | (section 5.8).                | (sign-off run 20); the     |
|      |        | which the datasheet forbids.  |                               | enable rule at every macro |
|      |        |                               |                               | in the memory BIST         |
|      |        |                               |                               | simulation of runs 17 and  |
|      |        |                               |                               | 20.                        |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-6 | high   | Registering every partition   | Clock, reset and test ports   | Scan shift simulation with |
|      |        | port put a register on        | are not registered at the     | each chain's length equal  |
|      |        | scan_in and scan_en, so a     | boundary (interface           | to its flop count (951,    |
|      |        | chain lost a bit and the      | specification, section 3).    | 952 and 8 of 1,297) on the |
|      |        | capture pulse found scan_en   |                               | final netlists of runs 17  |
|      |        | still high.                   |                               | and 20 (make gate-sims,    |
|      |        |                               |                               | passes).                   |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-7 | medium | After reset at D = 511 the    | The delay line returns zero   | Bench runs resets (random  |
|      |        | first reads return power-up   | below its base and the LMS    | start, mid-traffic reset,  |
|      |        | data that the LMS adds into a | waits for valid taps; beams   | then the model from the    |
|      |        | bank; an unwritten schedule   | of 48 and above are ignored   | first sample) and beam     |
|      |        | word gives a beam above 47    | and flagged; the timer is     | (sign-off run 20).         |
|      |        | and overwrites another set.   | idle until enabled (sections  |                            |
|      |        |                               | 5.2, 5.6 and 6.3).            |                            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-8 | low    | The phase counter took the    | The counter is reset by       | Scan shift simulation from |
|      |        | synchronized reset, which     | core_rst_n directly and       | a random start state on    |
|      |        | test_mode holds released, so  | returns to one phase from any | the final netlists of runs |
|      |        | it kept its power-up state.   | state (section 6.7).          | 17 and 20 (make gate-sims, |
|      |        |                               |                               | passes).                   |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-9 | high   | The spine reached 62% only by | Spine of 2,280 x 266 um, die  | Own region check on run    |
|      |        | counting the channels, which  | of 2,400 x 2,606 um,          | 20: partition 63.9%, spine |
|      |        | hold no logic; alone it       | utilization measured at the   | 65.3%, channels 39.84 um.  |
|      |        | started at 72% and grew past  | floorplan with scan flops     | The die became 2,204.64 x  |
|      |        | 90%.                          | (section 9).                  | 2,358.72 um                |
|      |        |                               |                               | (specification, section    |
|      |        |                               |                               | 12).                       |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-10| medium | With TopMetal1 owned by the   | Shares of 0.3% for the        | Trial grid analysis of the |
|      |        | partitions, the top carries   | partition and 1.3% for the    | top (run 7); sign-off ir   |
|      |        | north-south current only in   | top; the ring takes the whole | at both levels (runs 17    |
|      |        | its ring and channels, about  | margin; taps over the ring    | and 20, 0.087% and 0.72%); |
|      |        | 10 to 12 mV against a share   | sides and the channel         | own shift-mode analysis    |
|      |        | of 11.5 mV.                   | (section 11).                 | (run 20, 0.68%). The own   |
|      |        |                               |                               | functional analysis of run |
|      |        |                               |                               | 20 misses the top's share  |
|      |        |                               |                               | and is pending.            |
+------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-11| medium | The SRAM inputs need about    | SRAM clock pins tapped about  | Own hold-buffer check (run |
|      |        | 0.85 ns of hold at the slow   | 0.7 ns early (section 10).    | 20, 0.367% at most);       |
|      |        | corner, and one delay cell on |                               | sign-off hold at both      |
|      |        | each input costs most of the  |                               | corners (runs 17 and 20,   |
|      |        | 2% hold-buffer budget.        |                               | both pass).                |
+------+--------+-------------------------------+-------------------------------+----------------------------+

3 Second review
===============

The following table lists the cases of the second review and what became of
them.

+-------+--------+-------------------------------+-------------------------------+----------------------------+
| No.   | Sev.   | Failing case                  | Fix or reason                 | Covered by                 |
+=======+========+===============================+===============================+============================+
| DR-12 | high   | The first swap after reset    | Each bank keeps a loaded      | Bench run first_swap: the  |
|       |        | writes back a bank that was   | flag, cleared by reset; only  | beam-0 set is read back    |
|       |        | never loaded, to direction 0  | a loaded bank is written      | unchanged (sign-off run    |
|       |        | and beam 0, over a good set.  | back, and the first slot      | 20).                       |
|       |        |                               | after enabling always loads   |                            |
|       |        |                               | and swaps (sections 5.6 and   |                            |
|       |        |                               | 6.3).                         |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-13 | medium | If muting stops tx_valid, or  | A muted sample is a zero with | Bench run guard_fill: D =  |
|       |        | acts after the reference tap, | tx_valid high, and the zero   | 100 and a 600-sample       |
|       |        | the delay line holds stale or | is the reference (section     | guard, the samples after   |
|       |        | untransmitted samples for D   | 6.2).                         | the guard equal the model  |
|       |        | samples after the guard.      |                               | (sign-off run 20).         |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-14 | high   | A reset of one clock domain   | Level handshake with command  | Bench run resets: each     |
|       |        | alone can hang the register   | registers that hold the       | reset alone, at its least  |
|       |        | port or complete a new read   | request, an acknowledge       | length, in every cycle of  |
|       |        | with an old acknowledge.      | synchronizer that resets to   | a transfer (sign-off run   |
|       |        |                               | busy, and stated minimum      | 20).                       |
|       |        |                               | lengths (sections 6.4 and 7). |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-15 | high   | The tester cannot see the     | test_phase0 shows phase 0,    | Scan shift simulation on   |
|       |        | stagger phase, and a scan     | and the scan enable of the    | the final netlists of runs |
|       |        | enable that changes in        | flops changes only at phase 0 | 17 and 20 moving scan_en   |
|       |        | mid-rotation lets some groups | after an idle rotation        | at each phase (make        |
|       |        | capture over their pattern.   | (section 6.7).                | gate-sims, passes).        |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-16 | medium | Insertion delay taken from    | Port budgets count from the   | Sign-off port budgets and  |
|       |        | the TX output budget leaves   | mean clock arrival at the     | port-register skew at both |
|       |        | almost nothing, and RX inputs | registers (section 10), so    | corners, after the tree    |
|       |        | with a 0 ns minimum delay     | the tree's insertion is not   | (run 20: slack and clocks  |
|       |        | need hold delay.              | in the budget; an early TX    | pass, port-register skew   |
|       |        |                               | branch would break the        | including test_phase0      |
|       |        |                               | port-register skew bound.     | 0.446 ns). The skew of the |
|       |        |                               |                               | RX and TX port registers   |
|       |        |                               |                               | alone is given in the      |
|       |        |                               |                               | specification's results    |
|       |        |                               |                               | (section 12).              |
+-------+--------+-------------------------------+-------------------------------+----------------------------+

4 Review of release 2.0
=======================

The plan of the clock-gated derivative (specification, section 15) was
reviewed under the same rules before its RTL was written. The following
table lists the findings, under the numbers that continue the earlier
reviews.

+-------+--------+-------------------------------+-------------------------------+----------------------------+
| No.   | Sev.   | Failing case                  | Fix                           | Covered by                 |
+=======+========+===============================+===============================+============================+
| DR-17 | medium | The released SRAM clock       | Every SRAM clock pin stays on | A check after the clock    |
|       |        | script hangs each macro's     | an ungated branch of ``clk``, | tree (make                 |
|       |        | clock on the earliest clock   | and the tap search is         | cg-sram-clock-check) that  |
|       |        | net of any kind. With gates   | restricted to ungated nets    | fails when a macro clock   |
|       |        | in the tree, a tap can land   | (specification, section       | pin is reached through a   |
|       |        | below the tap line's gate     | 15.6).                        | functional gate, seen to   |
|       |        | (enable tick), so the delay   |                               | fail on a bad input;       |
|       |        | SRAM is clocked only on tick  |                               | memory BIST and workload   |
|       |        | edges, loses every write in   |                               | simulations on the final   |
|       |        | other cycles and fails March  |                               | partition netlist.         |
|       |        | C-, while timing stays clean. |                               |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-18 | medium | The first saving estimate     | The gating rule is the        | make power-gating under    |
|       |        | counted the load enables of   | estimate's (at least 4 bits,  | the rule; sign-off power   |
|       |        | registers that load on every  | core clock domain, under half | of the first routed        |
|       |        | edge, which the gating rule   | of the edges), the load       | partition read against its |
|       |        | excluded, took groups of the  | enables are part of the plan, | goal before the top is     |
|       |        | register clock domain, and    | the margins are stated, and   | built, then the top's.     |
|       |        | subtracted the gates' power   | the first routed partition's  |                            |
|       |        | twice. Recomputed, a          | power is read before the top  |                            |
|       |        | partition reaches 29.1 to     | is built (section 15.7).      |                            |
|       |        | 29.6 mW against 30.0 mW.      |                               |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+
| DR-19 | medium | The enable's setup is checked | Gates of 8 to 32 flops placed | Clock-gating check slack   |
|       |        | at the gate's clock pin,      | among them; deep enables      | at every gate from         |
|       |        | which leads the flops by the  | (address decodes of the       | ``--early`` on the first   |
|       |        | gate's delay and the tree     | register port path, the gain  | placed top and from        |
|       |        | below it, about 0.3 to 0.6 ns | and timer register writes)    | sign-off at the slow       |
|       |        | against the removed           | registered so that they start | corner; flat timing at the |
|       |        | multiplexer. The top's worst  | at a flop (section 15.6).     | slow corner.               |
|       |        | paths (+0.502 ns, flat        |                               |                            |
|       |        | +0.442 ns) end at the         |                               |                            |
|       |        | register port's read data     |                               |                            |
|       |        | through the page decode, a    |                               |                            |
|       |        | group that is gated.          |                               |                            |
+-------+--------+-------------------------------+-------------------------------+----------------------------+

The following table gives the result of each row's check on the
derivative as built (run record on release 2.0).

===== ======================================================================
No.   Result
===== ======================================================================
DR-17 ``make cg-sram-clock-check``: all 6 SRAM clock pins of the partition and
      both of the top reach the clock port through buffers, their tap and, at
      the top, the stagger group gate alone, after the clock tree and in the
      final layouts. Its bad input, the delay SRAM's tap moved below the
      canceller's gate, fails it (``make sram-clock-test``). Memory BIST and
      the workload pass on the final netlists (``make cg-gate-sims``, sign-off
      gate-level simulation in runs 109 and 111).
DR-18 ``make power-gating`` under the rule gives 51 groups a partition (3.669
      mW) and 26 at the top (1.603 mW), the two register clock groups left
      out. The first routed partition read 25.788 mW against 30.0 mW (run 106)
      before the top was built, and the signed-off levels 25.673 mW and
      116.764 mW against 30.0 and 137.0 mW (runs 109 and 111).
DR-19 Gates clock 5 to 32 flops each and stand within 68 um of their flops'
      centre after the tree. The command selects of the configuration master
      are registers. ``--early`` on the placed top passed its constraint
      checks, but it does not time slack, so the enable slack at every gate
      comes from ``make cg-clock-gates``: at least +2.444 ns at placement and
      +2.092 ns on the final top at the slow corner, +2.492 ns in the
      partition. Sign-off's slack check, which includes the gating checks,
      passed in every mode and corner (runs 109 and 111), and flat timing
      gives +0.510 ns at the slow corner.
===== ======================================================================
