========================================
Power grid of the top: the spine's feed
========================================

1 Failing lines
===============

The project's drop check failed the top's own share of the functional drop
(1.3% of 1.2 V, 15.60 mV at 1x) on VSS, while the total stayed within 2% at
1.25 times the power. Run 20 gave 16.22 mV VDD and 17.69 mV VSS. On the top
of commit 16e2935, rebuilt from its floorplan with the grid as it stood
(layout B0), the check printed::

  Rail  Partition (mV)  Top (mV)  At partition pins (mV)  Sum (mV)  Sum x1.25 (mV)  Sum x1.25 (%)  Verdict
  VDD             1.31     15.09                   11.89     15.09           18.86          1.572  pass
  VSS             1.12     16.67                   12.49     16.67           20.84          1.736  FAIL
  ir drop: func FAIL, worst 20.84 mV (1.736%) at 1.25x power, limit 2.0%

The record Static drop of the top: own solver and sign-off explains why sign-off's ir check reads half as much on
the same grid, and keeps the drop check as the measure.

2 Diagnosis
===========

The drop maps of the record Static drop of the top: own solver and sign-off (doc/pictures/fbc_top_ir_own_vss.png)
put the worst pin of both rails at the west end of the spine, among the RX
port buffers at x = 61 um, y = 1,089 to 1,100 um. The rails there ended at
the core's edge (60 um), and the first TopMetal1 pair of the spine stands at
104.3 um (VDD) and 123.3 um (VSS), so those cells drew their current along
44 and 63 um of 0.44 um Metal1. Elsewhere the spine sat 3 to 4 mV above the
partitions' pins, and most of that is the rails' via stacks. Each stack has
two cuts on each of Via1 to Via4 and TopVia1, about 42 ohm at the kit's
20 ohm a cut. The north-south drop to the partitions (12.5 mV on VSS) rests
on the ring sides and the channel pair, whose widths already fill the 60 um
margin and the 40 um channel, and the die is within 1% of its area goal.

Each change was judged first with the drop check itself, on the final layout
of the top of commit cf76070 (built at 22:15, layout A) with its grid
removed and built again by pdn.tcl, and with the power table of A's sign-off
run. That reproduces the check on A to the hundredth of a mV and takes a few
seconds a try. The following table gives the tries, functional workload at
1x.

============================================== ========= ========= =========
Grid                                           VDD (mV)  VSS (mV)  Stacks
============================================== ========= ========= =========
as built                                       15.18     16.78     2 cuts
rails on to the ring                           14.69     15.66     2 cuts
rails on, 3 columns everywhere                 14.06     14.87     3 cuts
rails on, 4 columns everywhere                 13.73     14.50     4 cuts
rails on, 4 columns in the spine               13.76     14.51     2 and 4
rails on, 6 columns in the spine               13.38     14.11     2 and 6
rails on, 8 columns in the spine               13.24     13.89     2 and 8
============================================== ========= ========= =========

Stacks of four columns everywhere, routed on the top of commit 83758f5,
ended global routing 6 tracks over its adjusted capacity against 4 before,
because the channel's stacks take Metal2 and Metal4 from the port nets.
Only the spine's stacks were therefore widened, and none within 100 um of
the channel, where global routing is tightest. TopMetal2 straps over the
partitions of 20 um (in place of 15) or at a 40 um pitch (in place of 60)
gained 0.24 and 0.36 mV on the layout of commit 83758f5, and at a 40 um pitch
the straps would cover 75% of TopMetal2, over its maximum density of 70%.

3 Fix
=====

flow/fbc_top/pdn.tcl now runs the rails on to the ring
(``-extend_to_core_ring`` on the Metal1 follow-pin stripes), so the spine's
end cells draw from the ring sides. After pdngen it widens every via of the
rails' stacks in the spine to ``spine_via_columns`` columns (4), except
within ``mouth_clearance`` (100 um) of the channel's sides. The TopVia1 via
keeps its TopMetal1 enclosure inside the 17 um strap. The grid stage prints
the count::

  pdn: 6125 vias of the spine's rail stacks widened to 4 columns

The ring, straps, pitches and taps are unchanged, so the taps of
power_taps.txt and signoff/fbc_top.toml [power.sources] stay where they were.

4 Results
=========

The following table compares layout B0 with the same commit built from its
floorplan with the new grid (layout B1). The drop check ran with the power
table of each layout's own sign-off power run, and sign-off's figures are
from its power and ir checks run on each layout.

================================== ================ ================
Figure                             B0               B1
================================== ================ ================
Own check, func, top, VDD          15.09 mV         13.89 mV
Own check, func, top, VSS          16.67 mV (FAIL)  14.51 mV
Own check, func, in all at 1.25x   1.572%, 1.736%   1.447%, 1.512%
Own check, shift, top, VDD, VSS    6.07, 6.38 mV    5.93, 6.24 mV
Own check, shift, in all at 1.25x  0.632%, 0.665%   0.618%, 0.650%
Sign-off ir, VDD, VSS              7.02, 8.36 mV    5.58, 6.33 mV
Power (sign-off)                   151.83 mW        151.83 mW
Global route, edges over capacity  1 track          0
Tightest global-route area         109%             108%
Router violations                  0                0
Flow's final slack, setup, hold    +1.80, +0.14 ns  +1.84, +0.12 ns
================================== ================ ================

The worst functional pin moved from the spine's west end to the rows beside
the schedule SRAM (VSS, 497 um, 1,240 um) and to the south row of the spine
(VDD, 849 um, 1,085 um), as doc/pictures/fbc_top_ir_fixed_vss.png and
doc/pictures/fbc_top_ir_fixed_vdd.png show. The partitions' pins read
12.48 mV on VSS, unchanged, so the margin now left at the top is 1.09 mV on
VSS. Sign-off's routing, drc, grid, antenna, lvs and slack checks, run on
B1 without the rest of sign-off, passed: 0 violations of the router's
checker, 0 opens and 0 shorts, 0 markers of the 862 rules of the kit's deck,
LVS clean with the partition and the SRAM as black boxes, and a worst slack
of +1.924 ns setup and +0.123 ns hold over every mode and corner. The same
change on the top of commit cddf1a9 gave 13.85 and 14.50 mV and passed
sign-off's routing and drc checks there too. The trial analysis on B1's
placed design (``make fbc_top-ir-trial``, 8.2 mW of the top at an input
activity of 0.2) reads 11.18 mV VDD and 11.74 mV VSS.

.. figure:: ../doc/pictures/fbc_top_ir_fixed_vdd.png

   VDD, own check, layout B1 (commit 16e2935 with the new grid), power table
   of B1's sign-off power run. Worst 13.89 mV.

.. figure:: ../doc/pictures/fbc_top_ir_fixed_vss.png

   VSS, own check, layout B1 (commit 16e2935 with the new grid), power table
   of B1's sign-off power run. Worst 14.51 mV.

The drop check's bad input (tests/ir_drop/heavy_partitions.sh) still fails
on B1, at 57.25 mV (4.771%). ``python3 checks/ir_table.py`` gives the table
of both levels and both solvers from these outputs.

5 Not checked
=============

Sign-off's other checks (clocks, electrical, crossings, macros and the
rest) did not run on B1, nor did the other own checks, and the kit's deck
ran with its density rules off, as sign-off runs it. Sign-off's slack check
did not run on B0, so the table compares the flow's own final reports. The
trial analysis was not run on B0.
