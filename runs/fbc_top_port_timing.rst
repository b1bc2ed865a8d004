===================================
Port timing across the hierarchy
===================================

1 Failing lines
===============

The port budgets count from the mean clock arrival of ``core_clk`` at the
block's registers. The top's sign-off takes that mean over the top's own
flops, and the flat run of the own checks over every flop of the block,
partitions included. On the layout of run 20 the two readings placed the RX
input delay 79 ps apart at fast, and the flat run missed hold on one port
path (Own checks beside the sign-off command, run 20):

.. code-block:: text

   hold/func/fast     +0.075 ns  rx_i[34] to u_rx_port.port_i[34]  (sign-off, views)
   flat func fast     -0.008 ns  rx_i[34] to u_rx_port.port_i[34]  (flat run)

The own flat sessions were then extended to every view, mode and corner,
with the wires scaled to the corner as sign-off scales them, and with the RX
and TX port registers held within 0.3 ns of both readings of the mean
(Own checks beside the sign-off command, section 1). On a rebuild of run 20's layout (commit
83758f5, byte-identical routed DEFs) that check failed three ways:

.. code-block:: text

   func  fast  hold  -0.021 ns, 4 endpoints  (flat, rx_valid[1] to u_rx_port.port_valid[1])
   func  typ   hold  -0.004 ns, 1 endpoint   (flat)
   func  slow  TX port registers 0.383 ns from the flat mean (0.024 ns from the top's own)

2 Diagnosis
===========

The flat arrivals showed the top's own flops 0.36 ns later than the
partitions' flops at slow and 0.12 ns at fast (means 2.487 against 2.128 ns
and 1.006 against 0.883 ns over all flops). The tree stage logs the cause:
its register mean rose from 2.247 ns after the tree to 2.522 ns after the
SRAM clock fix-ups.

The schedule SRAM's clock pins are hung on a branch below the top group's
gate, and a chain of three repeaters carries that branch along the spine to
the SRAM in the northwest corner. The chain was built from the SRAM back
towards the branch, and its last repeater stood a third of the way from the
branch's driver, so the branch drove about 290 um of wire and a buf_16 input.
That branch lies high in the tree, and every top register below it arrived
later. The partitions' clock pins hang on other gates and did not move, so
the top's own flops drifted away from the partitions'.

3 Fix
=====

The chain now starts with a small repeater (buf_4) placed at the branch's
driver, so the branch sees one input pin. The chain's own delay is measured
and its input is hung on the branch that meets the lead with that delay
(flow/fbc_top/clock_fixups.tcl). The top's register mean after the tree stage
fell to 2.214 ns. Moving the first trunk buffer off the south channel's end
(Global overflow at the south channel) took the top's flops a further 20 to 90 ps
earlier.

A buffer on each partition clock pin was tried first, to bring the
partitions' flops level with the top's own. With buf_2 they ended 0.12 ns
late at slow, with buf_4 0.07 ns late, and once the trunk had moved the
buf_4 overshot to 0.12 ns, so the buffers were taken out again (cddf1a9).
Without them the two readings of the mean are 46 ps apart at slow, 21 ps at
typ and 5 ps at fast.

The new ECO stage (ECO stage on the routed databases) then restores 0.1 ns of hold on the
routed top in functional and shift mode.

4 Results
=========

The following table compares the own flat sessions on run 20's layout
(commit 83758f5) and on the layout built at commit 12baf0e, both with
corner-scaled wires.

====================================== ================ ================
Figure                                 Run 20 layout    12baf0e layout
====================================== ================ ================
Flat hold, func fast                   -0.021 ns (4)    +0.095 ns
Flat hold, func typ                    -0.004 ns (1)    +0.162 ns
Views hold, func fast                  +0.081 ns        +0.130 ns
Views hold, shift fast                 +0.081 ns        +0.138 ns
Mean, flat / top's own, slow           2.128 / 2.487 ns 2.066 / 2.112 ns
Mean, flat / top's own, fast           0.883 / 1.006 ns 0.861 / 0.866 ns
RX registers from the flat mean, slow  0.376 ns         0.054 ns
TX registers from the flat mean, slow  0.383 ns         0.056 ns
RX and TX registers from the top mean  at most 0.024 ns at most 0.026 ns
Flat setup, func slow                  +0.796 ns        +0.796 ns
====================================== ================ ================

The schedule SRAM's clock now leads the top's registers by 0.32 ns at the
tree stage, where the plan gave about 0.7 ns. Its gate lies at the die
centre and the chain of four repeaters to the northwest corner takes
0.6 ns, so the lead cannot reach the plan without moving the SRAM or its
gate. Section 10 of the specification now gives the lead with the measured
hold slack at the SRAM's inputs.

5 Not checked
=============

The partition clock-buffer trials were judged by the own flat sessions with
nominal wires only, before the sessions scaled them. The readings of the mean
differ by the partitions' own spread of latency, which the top cannot change.
