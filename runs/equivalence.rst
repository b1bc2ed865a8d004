======================================
Equivalence of the TAPS = 6 netlists
======================================

1 Runs
======

The partition's synthesized netlist (run 4) was proved against its RTL first,
then the top's (run 5), then the netlists of the partition's final layout and
of the top's placed and routed layouts. The SRAMs and, at the top, the partitions were compared at their
pins. The log lines of each attempt are kept with the tool notes.

2 Cause and fix
===============

The first attempt on the partition was refused because the script wrote the
list of inputs of the job on one line, which the checker does not read. The
script now writes one input a line.

The second attempt ended without an answer. The checker's pulse guard found
a flip-flop of the netlist with no partner of its own in the RTL,
u_regs.mu_shift[2]. That register resets to 1, and the kit has no flip-flop
with a preset, so synthesis keeps its complement in a reset flip-flop. Every
register with a reset value of 1 is built so. The guard was turned off at
both levels, as the top needs anyway for its two asynchronous clocks, and
pulses on clocks and resets rest on sign-off's crossing check and on timing.
Holding test_mode at 0 also gave a proof with the guard on, but it would leave
the reset bypass of test mode out of the comparison.

The top's placed netlist then ended without an answer, because its scan
flops take their enable from the test clock controller's register, which
powers up at random, while the RTL has no scan. With the resets named the
proof had not ended after 30 minutes and was stopped. The copy of a netlist
that the proof reads now has every scan flop's enable tied low, beside the
scan_en port held at 0, so scan is left out of the comparison as in sign-off's
functional mode. The placed top was then proved in 13 seconds to differ from
the RTL at reg_rdata[13]: the register port's RTL had changed after that
netlist was synthesized, and the netlist of the CI run below, made from the
current RTL, is equivalent.

3 Results
=========

The following table gives the verdicts before and after the fix.

=========================== ================ =====================
Netlist                     Before           After
=========================== ================ =====================
fbc_part, synthesized       no answer        equivalent, 5 s
fbc_top, synthesized        not run          equivalent, 3 s
fbc_part, final layout      not run          equivalent, 12 s
fbc_top, placed             no answer        differs (older RTL)
fbc_top, routed (CI run)    not run          equivalent, 5 s
=========================== ================ =====================

The layout netlists were compared with scan_en and every scan enable held at
0 and with scan_out taken off both designs, and their fill cells were
dropped.

4 Faulty netlist
================

A copy of the partition's synthesized netlist in which one NAND gate of the
canceller was turned into a NOR gate was reported not equivalent, with exit
code 1.

5 Not checked
=============

Glitches on clocks and resets are not looked for, nor is the scan logic. The
top's final layout does not exist yet, so its routed netlist was the last one
proved.
