======================================================
Clean routing and clock trunk of the top (runs 12, 13)
======================================================

1 Runs
======

Runs 12 and 13 took the top netlist of run 9 through every layout stage to
the final database and its GDS, on four threads in about a minute. Run 12
used the views of the partition's first layout, run 13 those of its rebuilt
layout, whose outline is unchanged (1,022.40 x 1,016.82 um), so the die
stays 2,204.64 x 2,358.72 um. Their timing comes from the sign-off command's
slack, electrical and clock checks, at every mode and corner, with the
partitions timed by their views.

2 Cause of the router violations
================================

Run 11 left 129 router violations and 4,621 tracks of global overflow. The
congestion report put almost all of the overflow in two places: the south
channel (about 110 tracks every 50 um of its length, all vertical) and the
spine beside the schedule SRAM, which stood a quarter of the way from the
west end::

  Vertical 15 22 7 1087.2000 496.8000 1094.4000 504.0000
  Horizontal congestion capacity:20 usage:32 congestion:12 (684.0, 1108.8)

At mid-height of the channel 118 nets crossed six gcells with 86 tracks
between them. The stock adjustment of 0.65 on Metal2 left each gcell about
5 of its 15 Metal2 tracks. The SRAM stood over the pins of ``u_part0`` and
``u_part2`` (x = 490 to 820 um), with 22 um of rows above and below it, so
every net into those partitions squeezed past it.

The TopMetal1 faults at the core's west edge were detours out of that
congestion. ``net378``, whose four pins lie in the spine at y = 1,181 to
1,188 um, ran west to x = 59 um, down Metal4 in the ring margin, east on
TopMetal2 over ``u_part0`` and up the channel. It dropped from TopMetal2 to
TopMetal1 in the 2 um slot between the VDD ring side (x = 32 to 58 um) and
the TopMetal1 obstruction over the partition (from x = 60 um). A wire there
shorts the ring and breaks spacing to the obstruction at once, and the
global router had counted the slot as a track. The 1.9 um slots between the
channel straps and the partitions gave the violations at x = 1,082 um.

3 Fix
=====

The floorplan and grid changes are these:

- The SRAM stands in the spine's northwest corner, flush with the core's
  west edge and below ``u_part2``, with its pins south to 63 um of rows. The
  partitions' pin fields now face the full height of the spine.
- The rows clear the SRAM by its 20 um halo, and the SRAM's macro grid spans
  the halo. With rows beside the SRAM, its Metal5 straps reached the next
  TopMetal1 strap over the rails' via stacks, and 12 TopVia1 cuts overlapped.
- An obstruction on TopMetal1 covers the ring margins and both channels, so
  that signals use TopMetal1 only in the spine and cannot drop from TopMetal2
  into the ring or the channel straps.
- The layer adjustments of the top are 0.1 on Metal2, 0.2 on Metal3, 0.05 on
  Metal4 and 0.1 on Metal5. With Metal2 at 0.15 alone the channel cleared and
  114 tracks stayed in the spine beside the TopMetal1 pairs, whose rail via
  stacks take horizontal tracks.

Global routing of run 13 ends with one track over the adjusted capacity at
the channel's mouth, where real tracks are free, and detailed routing with
no violation::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  Total          1075749        154483           14.36%             0 /  1 /  1
  [INFO DRT-0199]   Number of violations = 0.

4 Clock tree
============

``core_clk`` enters at the southwest corner. Four fixed ``sg13g2_buf_16``
stand in the south channel's rows at y = 60, 427, 798 and 1,164 um, and the
last drives the five group gates, which the floorplan fixes within 12 um of
the die's centre, and the test clock controller's own registers. The tree
builder keeps the trunk and builds below it with a skew bound of 0.15 ns.
It balances the top's branches against the partitions' clock pins by the
``max_clock_tree_path`` of their views, so the top's own branches carry the
partitions' internal latency. The wire from the pin to the first buffer
(about 1,130 um) has no rows to stand on and stays unbuffered. The following
table gives the arrivals of run 13 from the flow's extraction at nominal RC.

============================== ========== ==========
Point                          Slow (ns)  Fast (ns)
============================== ========== ==========
Group gate of the top, CLK     0.84       0.38
Partition clk pins             1.10-1.12  0.49-0.50
Partition registers, estimate  2.03-2.08  0.89-0.92
Top registers of core_clk      2.05-2.16  0.90-0.94
Schedule SRAM clock pins       1.32       0.59
============================== ========== ==========

The partition registers are estimated from the pin arrival and the view's
``max_clock_tree_path`` (0.92 to 0.96 ns slow, 0.40 to 0.42 ns fast), so the
flat spread is about 0.15 ns against 0.7 ns and the insertion delay about
2.2 ns against 5.1 ns. Flat timing across the hierarchy was not run here.

The SRAM's clock pins hang on the branch that the placement estimate puts
0.7 ns ahead of the registers. Extracted, the branch of run 12 led by
0.99 ns at the slow corner, that of run 13 by 0.83 ns. Two trials on run 12
were dropped: judging the branch on a global route gave 0.81 ns, but the
repair that followed stripped the buffers of three ports, and aiming the
estimate at 0.4 ns gave 0.49 ns on another branch.

Repair after the tree removes the buffers of inputs with room on their
paths, which left ``mbist_mode``, ``mbist_start`` and ``reg_req`` without
one in run 13's first pass, and the electrical check failed::

  fail port_buffers: 3 ports meet logic with no buffer or pad between: mbist_mode, mbist_start, reg_req

The tree stage now puts a buffer back on every port that repair stripped
(75 in run 13), before the diodes go in.

5 Antennas
==========

Before global routing the top places an ``sg13g2_antennanp`` beside each
partition input and beside each gate that a partition drives (756 diodes).
Repair on the global routes and the detailed router added 4 diodes and 96
jumpers, and the final check found no violation. The kit's stricter antenna
deck was not run on the GDS.

6 Results
=========

The following table compares the runs.

=============================== ========== ========== ==========
Figure                          Run 11     Run 12     Run 13
=============================== ========== ========== ==========
Global overflow (tracks)        4,621      1          1
Router violations               129        0          0
Setup WNS, sign-off (ns)        n/a        +1.773     +1.815
Hold WNS, sign-off (ns)         n/a        +0.085     +0.108
Top's clock latency (ns)        2.26       2.27       2.15
Top's clock skew (ns)           1.02       0.066      0.119
Port register skew (ns)         n/a        0.052      0.092
Clock slew at typical (ps)      n/a        38.8       37.2
SRAM clock lead, slow (ns)      0.73       0.99       0.83
Hold buffers                    11         55         54
Cell area (um2)                 238,631    242,943    243,926
=============================== ========== ========== ==========

Run 11's latency and skew are the flow's own figures after the tree, its
lead is that of the placement estimate. The later latency, skew and slew
are the sign-off command's, over the top's own registers. Cell area counts
diodes and leaves out fill, SRAM and partitions. Every mode met setup at the
slow corner and hold at the fast one, the worst hold being in capture mode.

7 Whole sign-off run
====================

A whole sign-off run on run 13 started at 16:49, while the partition's GDS,
LEF and Liberty were being rebuilt (16:50). Its layout checks (placement,
grid, antenna, routing, macros), crossings, parasitics, corners, every
timing check, power and static drop passed. The following items failed::

  fail gds/macros: 1 macros differ from their own GDS files: fbc_part
  fail outputs: 4 of 138 outputs differ from the RTL: tx_valid[0], tx_valid[1], tx_valid[2], tx_valid[3]
  fail synth/test=workload: ... Assertion failed in fbc_tb.dut.u_u_part0.u_delay_line.wait_never_meets_read

The first comes from the partition's rebuild during the run. The second
fails on the placed netlist as well, so the layout stages add nothing to it.
The third is the partition's own gate-level fault. Each has a row in the
list of open sign-off items. The top must be laid out again on the
partition's final views and GDS before the next whole run.

8 Not checked
=============

Flat timing across the partitions, the stricter antenna deck and the drop
in shift mode were not run on these layouts. The one track of global
overflow remains.
