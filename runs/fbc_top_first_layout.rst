====================================================
First floorplan and placement of the top (runs 6, 7)
====================================================

1 Run
=====

Runs 6 and 7 took the top netlist at TAPS 6 (12,019 cells, 1,926 flip-flops)
from build/fbc_top/synth/fbc_top.v through the floorplan, the power grid and
placement, with the partition represented by the abstract and timing views of
its first full-size layout (1,022.40 x 1,016.82 um). Placement was timed at
the slow corner with the functional SDC, 5% derates and 0.25 ns of setup
uncertainty. The two runs differ only in how long the spine fence holds.

2 Floorplan
===========

The spine's height follows from the top's cells with every flip-flop counted
as its scan twin, at 62% of the spine less the SRAM and its 20 um halo. The
die follows from the partition's size, the 40 um channel and the 60 um ring
margin. The table below gives the figures of the floorplan.

============================== =====================================
Figure                         Value
============================== =====================================
Cells with scan twins (um2)    216,389
Spine (um)                     2,084.64 x 204.12
Channels (um)                  two of 39.84 x 1,016.82
Die (um)                       2,204.64 x 2,358.72 (5.20 mm2)
Spine utilization, floorplan   61.3%
Schedule SRAM                  R0, at mid-height, a quarter from west
Scan flops                     1,903, with 23 kept plain
============================== =====================================

The spine is lower than the planned 266 um because the top has 12,019 cells
against the 16,000 of the plan. The four partitions stand in the corners of
the core (u_part0 R0, u_part1 MY, u_part2 MX, u_part3 R180), so their clock
pins meet at the die's centre. The plain flops are the test clock
controller's and the first stages of the synchronizers.

3 Cause
=======

A first trial with soft blockages over the channels left 41 cells of logic
in the south channel: the register port's input stage, the register clock
mux and the first stages of the reset synchronizers, which the placer pulls
towards their pins on the south edge. The floorplan therefore fences every
cell of the netlist into the spine. The fence holds the logic, but in run 6
it also held through legalization, so every buffer and tie cell that
placement added and that fell inside the spine was pushed out of it. The
floorplan check failed on the south channel::

  floorplan check: channel_cells          FAIL u_part0 to u_part1: 391 cells,
    65 not buffers {u_sched.u_sched_ram.u_macro_2054 (sg13g2_tiehi)} ...

The 65 tie cells of the SRAM's constant pins were legalized 1,330 um away,
and the TX port buffers went to the channels too, so the worst path was an
output at +0.17 ns::

  max displacement         1332.6 u
  tx_q[31] (output)                       3.75    3.58    0.17 (MET)

4 Fix
=====

Run 7 drops the fence right after global placement, before the scan stitch
and the buffers (three lines in the shared placement script, not yet in the
repository; the run used a copy). The table below compares the two runs.

=============================== =========== ===========
Figure                          Run 6       Run 7
=============================== =========== ===========
Setup WNS at placement (ns)     +0.17       +1.57
Setup TNS (ns)                  0.00        0.00
Largest legalizing move (um)    1,333       158
Cells in the south channel      391         185
Of them not buffers             65          0
Spine utilization, placed       64.2%       64.9%
Floorplan check                 1 fault     pass
=============================== =========== ===========

In run 7 the worst paths are the partial products of the gain stage at
+1.57 ns, then the configuration master's read data and the SRAM read at
+1.75 and +1.88 ns. The goal of -0.4 ns is met with room. The south channel
holds the port buffers and repeaters of the register, test and reset ports
only, and the north channel is empty.

5 Not checked
=============

The clock tree, routing and the flat timing across the partitions were not
run. The placement slack rests on the partition's timing views and on ideal
clocks, and the partition has been rebuilt since, so the die and the tap
positions will move with its new size.
