=============================================================
Partition final layout, GDS and sign-off (runs 14, 15, 16)
=============================================================

1 Runs
======

Runs 14 and 15 took the partition netlist of run 8 from the floorplan to the
final database, its GDS and its views, each stage on six threads in under a
minute, and then ran the whole sign-off command on the result (17 and 15
minutes with six jobs). Run 14 was the first layout with SRAM clock taps,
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
route. The clock port's own net is a candidate too, because the root branch
alone left the coefficient SRAMs 0.64 ns ahead. The stage scripts are the
partition's own and are called from the shared clock tree script for the
partition alone::

  sram_clock: u_delay_ram.u_macro tap sg13g2_buf_16 on clknet_0_clk, pins at 0.415 ns, 138 registers at 1.070 ns, lead 0.655 ns
  sram_clock: u_dl_ram.u_macro tap sg13g2_buf_8 on clk, pins at 0.374 ns, 93 registers at 1.085 ns, lead 0.711 ns
  sram_clock: u_ul_ram.u_macro tap sg13g2_buf_8 on clk, pins at 0.362 ns, 93 registers at 1.111 ns, lead 0.748 ns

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

The following table gives the worst slack of sign-off run 15 in every mode
and corner, in ns. The shift and capture modes run the 40 ns test clock.

======== ============== ============== ============== ============== ============== ==============
Mode     Setup slow     Hold slow      Setup typical  Hold typical   Setup fast     Hold fast
======== ============== ============== ============== ============== ============== ==============
func     +0.852         +0.315         +3.483         +0.176         +4.830         +0.093
shift    +26.269        +0.315         +26.879        +0.176         +27.230        +0.093
capture  +24.371        +0.315         +25.666        +0.176         +26.406        +0.093
mbist    +0.852         +0.315         +3.483         +0.176         +4.830         +0.093
======== ============== ============== ============== ============== ============== ==============

The worst hold path runs from the input ``rx_i[11]`` to its port register.
Hold into the SRAM inputs at the fast corner has 0.099, 0.300 and 0.135 ns
to spare (delay line, downlink and uplink), from the flow's own session on
the scaled extraction.

Every check passed but gatesim. Its 24 items fail at 4 ns from the random
start state of seed 2 and from all ones, on assertions of the top's RTL that
fire before the reset synchronizers have seen a clock edge. That item stands
in signoff/pending, and the layout is not involved. The run recorded its
figures in runs/signoff.csv.

7 Before and after
==================

The following table compares the first routed layout (run 10, its sign-off
run of the record on the first layout) with run 15.

============================== ================ ================
Figure                         Run 10           Run 15
============================== ================ ================
Setup WNS, sign-off (ns)       +0.785           +0.852
Hold WNS, sign-off (ns)        +0.093           +0.093
Global routing overflow        18               0
Router violations              0                0
Antenna violations             0                0
SRAM lead, slow (ns)           0.76 to 0.91     0.64 to 0.74
Hold buffers                   106              173
Hold buffer share of area      not measured     0.54%
Utilization                    65%              64.7%
Cell area (um2)                424,388          424,314
Power, workload (mW)           36.5             33.3
Static drop, VDD               0.09%            0.13% (1.54 mV)
DRC markers                    not run          0
LVS                            not run          clean
============================== ================ ================

The die is 1,022.40 x 1,016.82 um in both. Hold buffers rose because the
smaller SRAM lead leaves more of the macros' input hold to buffers.

8 Not checked
=============

The SRAM lead of run 10 was measured on nominal extraction, that of run 15
on slow extraction. The tap choice is judged on global routes before hold
repair and legal placement, which moved the delay line SRAM's lead from
0.655 to 0.637 ns. The views' antenna figures come from the router's
abstract and were not checked against the kit's antenna deck at the top.
