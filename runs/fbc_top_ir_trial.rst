==========================================
Trial drop analysis of the top's grid
==========================================

1 Run
=====

checks/ir_trial.tcl solved the static drop of both rails of the top's grid on
the placed design of run 7, fed at the six taps of each rail alone. Each
partition drew an estimated 30 mW at its TopMetal1 pins, and the top's own
cells drew 8.2 mW from their Liberty power at the typical corner, with an
input activity of 0.2 and no clock tree yet. The top's share of the drop is
1.3% of 1.2 V, 15.6 mV.

The partitions are loads, not conductors. The script cuts each supply strap
of the partition's abstract into pieces of 30 um, so every TopMetal2 strap of
the top still lands on the partition while no current runs along the
partition's own straps from north to south.

2 Widths
========

The ring sides on TopMetal1 and the channel pair are the only north-south
conductors, and they set most of the drop. The table below gives the worst
drop of each rail for the grids that were tried at 30 mW a partition, the
last being the one chosen. The widths are those of one rail's shape, and the
spine pitch is that of the TopMetal1 pairs.

========= ============ ================ ============== ======== ========
Ring (um) Channel (um) Spine pitch (um) TopMetal2 (um) VDD (mV) VSS (mV)
========= ============ ================ ============== ======== ========
10        8            140              10 every 60    25.82    26.45
20        14           70               15 every 60    13.05    13.61
25        14           70               15 every 60    11.26    11.81
26        17           140              15 every 60    11.29    11.83
26        17           70               10 every 60    10.63    11.17
26        17           70               15 every 60    10.44    10.99
========= ============ ================ ============== ======== ========

The ring takes 59 of the 60 um margin (2 um from the core, two sides of
26 um, 5 um apart, the spacing that TopMetal2 needs beside wide lines), and
no side exceeds the 30 um that TopMetal1 and TopMetal2 take without slits.
The channel pair takes the 40 um channel with 1.9 um to each partition and
2 um between its straps. A pitch of 70 um in the spine gains 0.8 mV over
140 um on the cells of the spine, and wider TopMetal2 straps gain little, so
they stay at 15 um to leave TopMetal2 room for signals. The worst point is
always in the spine near the die's centre, farthest from every tap along the
north-south conductors. The summary of the chosen grid reads::

  Partition power   30.0 mW each (estimate)
  Top power         8.2 mW at activity 0.20
  Budget            15.6 mV (1.3% of 1.20 V)
  VDD  worst 10.44 mV (0.87%), at partition pins 9.57 mV: pass
  VSS  worst 10.99 mV (0.92%), at partition pins 10.06 mV: pass

The VSS ring lies outside the VDD ring, so its straps run farther, and it
drops 0.5 mV more.

3 Partition power
=================

The drop scales with the partitions' current, and 30 mW is the plan's
estimate. An estimate of the partition's first routed layout from Liberty
alone, at the typical corner with its extracted wires, gave 106 to 117 mW for
input activities of 0.05 to 0.2. Some 47 mW of that is the flip-flops' clock
pins and the tree, which hardly depend on activity, so the partition's power
is likely well above 30 mW. The workload's own power is not known yet. The
table below gives the chosen grid at higher partition power.

============== ============== ============== ==============
Partition (mW) VDD (mV)       VSS (mV)       Within 15.6 mV
============== ============== ============== ==============
30             10.44          10.99          yes
50             15.92          16.77          no
110            32.35          34.15          no
============== ============== ============== ==============

The grid meets the top's share up to about 45 mW a partition, and at 50 mW the
script fails on both rails, as it should. Two trials with a larger ring
margin, on the narrower channel pair of 14 um, gave at 50 mW a partition 12.16
mV with a margin of 100 um (die 5.58 mm2) and 9.48 mV with 140 um (5.97 mm2).
Such a ring needs two straps a side to stay under 30 um. With the partitions'
straps taken as conductors, as a sign-off that reads the partition's abstract
is likely to take them, the chosen grid gave 7.66 mV at 30 mW and 11.42 mV at
50 mW, against 10.99 and 16.77 mV as loads.

4 Open
======

The ring margin stays at 60 um as planned. Whether it must grow waits for the
workload's power of both levels. Shift mode (50% toggle) and the clock tree's
power were not analyzed, and the figures rest on the abstract of the
partition's first layout and on an estimated power, so they are estimates.
