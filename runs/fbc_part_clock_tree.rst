======================================
Partition clock tree depth (runs 3, 4)
======================================

1 Run
=====

Runs 3 and 4 took the first partition netlist (TAPS 8, 2,999 flip-flops)
through the whole layout flow at full size, with the scan flops in and the
SRAM clock pins hung on an early branch. Only the clock tree settings differ.

2 Cause
=======

With sg13g2_buf_4 in the buffer list and a buffer distance of 100 um (taken as
151 um, the least that the tree builder accepts), the tree had 18 levels and
an insertion delay of 2.1 ns, above the 1.8 ns that the clocking plan gives
the partition tree::

  [INFO CTS-0017]     Max level of the clock tree: 18.
  [INFO CTS-0901]  Latency 2114.3 - 2148.5 ps, skew 34.2 ps, ...

The deep tree comes from short repeater spans of weak buffers. The fanout
limit of 8 in the cell library already sets the cluster size, so the levels
above the leaves only carry the clock across the block.

3 Fix
=====

The tree is built from sg13g2_buf_8 and sg13g2_buf_16 alone, with buffers up
to 400 um apart and a skew bound of 0.15 ns. The table below compares the two
runs. Tree figures are from the tree builder, slacks from the flow's own
reports at the slow and fast corners.

========================= ============== ==============
Figure                    Run 3          Run 4
========================= ============== ==============
Tree buffers              551            478
Tree levels               18             8
Insertion delay (ns)      2.11 to 2.15   1.11 to 1.19
Skew (ns)                 0.034          0.078
Setup WNS after CTS (ns)  +0.69          +0.63
Setup WNS, extracted (ns) +0.54          +0.70
Hold WNS, extracted (ns)  +0.06          +0.06
========================= ============== ==============

The skew bound is an option of the router's own tree builder, so it is passed
by the tool setup and not by the flow script. On the later netlist of run 6
the tree met 39 ps of skew without it.
