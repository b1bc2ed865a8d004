=============================================================
Partition final layout, GDS and sign-off (runs 14, 15, 16)
=============================================================

1 Runs
======

Runs 14, 15 and 16 took the partition netlist of run 8 from the floorplan
to the final database, its GDS and its views, each stage on six threads in
under a minute, and then ran the whole sign-off command on the result (15 to
19 minutes with six jobs). Run 14 was the first layout with SRAM clock taps,
antenna repair, fill and a GDS. Run 15 added the placement padding and the
routing adjustment of section 3. Run 16 rebuilt it after the scan stitch
learnt to end each chain on a flop with reset, and is the layout in force.

2 SRAM clock lead
=================

The first layout hung each SRAM clock pin straight on the branch of the tree
whose arrival came nearest 0.7 ns ahead of the registers. Only the root
branch was early enough, and its load of four clock pins at the far end of
the partition slowed every register behind it. The clock stage measured its
target before that load, so the lead came out too large::

  cts: registers at 1.126 ns, SRAM target 0.426 ns
  cts: registers at 1.409 ns, SRAM clock pins at 0.467 0.467 0.531 0.531 0.607 0.607 ns after repair

The placement estimate also prices long clock wires far above extraction
(registers at 1.41 ns against 1.16 ns extracted), while the estimate on
global routes came within 45 ps of extraction. Extracted, run 10 had the
SRAMs 0.76 to 0.91 ns ahead.

Each SRAM now gets a tap buffer of its own that drives both of its clock
pins, placed beside the nearest sink of the branch that feeds it, so that
the tree sees one more short load. The branch and the tap size
(sg13g2_buf_8 or sg13g2_buf_16) are chosen by trial, each judged on a global
route. The clock port's own net is a candidate too, because in run 15 the
root branch alone left the coefficient SRAMs 0.64 ns ahead. The script is
the partition's own and is called from the shared clock tree script for the
partition alone. Run 16 chose::

  sram_clock: u_delay_ram.u_macro tap sg13g2_buf_8 on clknet_0_clk, pins at 0.370 ns, 138 registers at 1.118 ns, lead 0.748 ns
  sram_clock: u_dl_ram.u_macro tap sg13g2_buf_8 on clknet_0_clk, pins at 0.439 ns, 93 registers at 1.126 ns, lead 0.687 ns
  sram_clock: u_ul_ram.u_macro tap sg13g2_buf_8 on clknet_0_clk, pins at 0.415 ns, 93 registers at 1.146 ns, lead 0.731 ns

The registers counted are those that drive the macro's inputs or capture
its outputs. The final stage reports the lead from the extracted layout in
reports/7_final.sram.rpt.

3 Global routing overflow
=========================

Run 14 routed clean in detail but left overflow on global routing, in the
same place as run 10::

  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (777.6, 345.6) (806.4, 374.4) um: 101% of what detailed routing can fill

The area lies above the uplink SRAM. Its cells are mostly the coefficient
banks' multiplexers, with 0.41 pins a square micron against 0.12 to 0.33 in
the rest of the logic. Two sites of padding on each side of the cells of
``u_coef_banks`` brought the overflow down to one track. That track lay
beside the via stacks under a TopMetal1 strap, where upright capacity falls
from 17 to 11 tracks a gcell edge, so global routing now counts 40% of
Metal2 (adjustment 0.6, from 0.65). Longer congestion rounds of the global
router changed nothing. Run 15 ends with no overflow::

  Total           623089        208975           33.54%             0 /  0 /  0

4 Antennas, fill and GDS
========================

On the global routes the antenna check and the repair found nothing that a
jumper could not mend, so no diode was placed. Detailed routing then found
44 nets over the ratio, mended them with jumpers and ended with no
violation, and the antenna check found none on the final database. Fill is sg13g2_fill_1 and sg13g2_fill_2 alone, placed after
routing, and global_connect joins their rails. The database and DEF are
written before extraction.

The GDS is streamed from the final DEF by KLayout with the platform's layer
map, every LEF given by its full path, and the kit's standard cell GDS and
the SRAM GDS merged in. Ports carry pin shapes on datatype 2 and labels on
datatype 25. The stream stops when a placed cell has no layout: with the
SRAM GDS left out it reported ``no layout for 1 cells`` and exited 1.

5 Views
=======

Each corner's view is written in a session of its own, from the SDC without
its driving cells, with the extraction of the final layout scaled as
sign-off scales it (capacitance times 1.12 for slow, 1.00 for typical, 0.88
for fast). The clock to output of ``err_valid`` at the smallest load is
1.37, 0.85 and 0.57 ns at the slow, typical and fast corners.
``make fbc_part-handoff`` gathers the GDS, LEF, Liberty, netlist, SPEF and
SDC files in build/fbc_part/handoff.

6 Sign-off
==========

The following table gives the worst slack of the whole sign-off run on run
16 in every mode and corner, in ns. The shift and capture modes run the 40 ns
test clock.

======== ============== ============== ============== ============== ============== ==============
Mode     Setup slow     Hold slow      Setup typical  Hold typical   Setup fast     Hold fast
======== ============== ============== ============== ============== ============== ==============
func     +0.796         +0.288         +3.525         +0.170         +4.802         +0.085
shift    +26.190        +0.288         +26.834        +0.170         +27.202        +0.085
capture  +24.889        +0.288         +26.008        +0.170         +26.653        +0.085
mbist    +0.796         +0.288         +3.525         +0.170         +4.802         +0.085
======== ============== ============== ============== ============== ============== ==============

The worst hold path runs from the input ``tdd_guard`` to its port register.
Hold into the SRAM inputs at the fast corner has 0.118, 0.214 and 0.095 ns
to spare (delay line, downlink and uplink), from the flow's own session on
the scaled extraction.

The verdict was SIGNOFF OPEN, with 27 checks passed, DRC clean on 862 rules
and LVS clean over 122,498 instances, 30,326 nets and 191 ports. The one
failing check was gatesim. Its 24 items failed at 4 ns from the random start
state of seed 2 and from all ones, on assertions of the top's RTL that fired
before the reset synchronizers had seen a clock edge, so the layout was not
involved. Once the assertions were held off during reset and the bench's
power-up reset fell after time zero, gatesim passed all 24 items on the same
netlists, and its pending row was removed. The run recorded its figures in
runs/signoff.csv. The scan shift and reset X simulations of the final
netlists passed on run 16.

7 Before and after
==================

The following table compares the first routed layout (run 10, with its
sign-off run of the record on the first layout) with runs 15 and 16.

============================== ============ ============ ============
Figure                         Run 10       Run 15       Run 16
============================== ============ ============ ============
Setup WNS, sign-off (ns)       +0.785       +0.852       +0.796
Hold WNS, sign-off (ns)        +0.093       +0.093       +0.085
Global routing overflow        18           0            0
Router violations              0            0            0
Antenna violations             0            0            0
SRAM lead, slow (ns)           0.76 to 0.91 0.64 to 0.74 0.68 to 0.73
Hold buffers                   106          173          126
Hold buffer share of area      not measured 0.54%        0.37%
Utilization                    65%          64.7%        64.9%
Cell area (um2)                424,388      424,314      426,088
Power, workload (mW)           36.5         33.3         33.3
Static drop, VDD               0.09%        0.13%        0.09% (1.04 mV)
Clock latency, skew (ns)       1.10, 0.059  n/a          1.11, 0.062
DRC markers                    not run      0            0
LVS                            not run      clean        clean
============================== ============ ============ ============

The die is 1,022.40 x 1,016.82 um in all three. Hold buffers follow the SRAM
lead, because a smaller lead leaves more of the macros' input hold to
buffers.

8 Empty rows
============

The routed picture (doc/pictures/fbc_part_routed.png) shows rows that hold
only fill in the strip east of the uplink SRAM and along the west edge. They
were measured in the final DEF of the partition as rebuilt from commit
83758f5, whose cell area (426,088 um2) and design area (665,248 um2) equal
those of runs 16 and 17, with a script that sums each row's cells outside the
fill cells. The following table gives the figures.

====================== ================== ================== ==== ================ ==============
Region                 x (um)             y (um)             Rows Row area (um2)   Only fill (um2)
====================== ================== ================== ==== ================ ==============
East of the uplink     876.96 to 1,019.04 3.78 to 215.46     56   30,075           18,050
SRAM
West edge              3.36 to 187.20     215.46 to 430.92   57   n/a              24,324
Whole core             3.36 to 1,019.04   3.78 to 1,013.04   267  747,700          321,611
====================== ================== ================== ==== ================ ==============

Nothing keeps cells out of these places. The rows are there, and the DEF's
only placement blockage is the 20 um gap between the two coefficient SRAMs
(x 420 to 440 um). The uplink SRAM's 20 um halo takes the rows between its
east edge (x 856.64 um) and the strip, and no halo reaches into the strip
itself. All 189 signal pins stand on the
north edge between x 430.56 and 972.96 um, and the SRAM pins run along the
macros' edges that face the logic, so no net pulls a cell into the southeast
corner or to the west edge.

The empty rows are free area left by the outline. The core is sized for 62%
at the floorplan, and after the tree and repair the cells fill 57.0% of the
rows. Global placement spreads them to its target density of 0.68, so they
need about 626,600 um2 of the 747,700 um2 of rows, and the placer leaves the
rest where no net draws cells. In the strip east of the uplink SRAM, the 24
rows from y 3.78 to 94.50 um hold no cell at all.

The strip east of the uplink SRAM is the first candidate for area recovery
after release, with 30,075 um2 of rows, of which 18,050 um2 hold no cell.
The west edge adds 24,324 um2. A narrower core would remove the strip, since
the two coefficient SRAMs and their gap span only 853.28 um of the 1,015.68 um
core width.

9 Not checked
=============

The SRAM lead of run 10 was measured on nominal extraction, those of runs
15 and 16 on slow extraction (reports/7_final.sram.rpt). The tap choice is
judged on global routes before hold repair and legal placement, which moved
the leads by up to 20 ps. The views' antenna figures come from the router's
abstract and were not checked against the kit's antenna deck at the top.
