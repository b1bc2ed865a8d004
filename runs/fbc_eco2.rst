====================================================
ECO 2: spare and decoupling cells in both levels
====================================================

ECO 2 puts clusters of spare cells and the kit's decoupling cells into the
fill of the routed layouts of both levels: the partition of releases 1.0 to
1.2 and the ECO 1 top of releases 1.1 and 1.2. No cell of the design moves,
no size changes and no logic changes. The RTL, ECO 1 and their scripts stay
as they are, so ``make`` still rebuilds releases 1.0 and 1.1 byte for byte.
The change is a script per level (``make fbc_part-eco2 fbc_top-eco2``,
eco/eco2.mk), and each level has its own sign-off configuration,
signoff/fbc_part_eco2.toml and signoff/fbc_top_eco2.toml. The specification
gives the rules in sections 9.1 (spare cells) and 11 (decoupling cells).

1 Decoupling cells and rule M1.b
================================

The flow's fill stage placed plain filler only, with a comment that the
kit's decoupling cells break rule M1.b, and no run showed it. The test
(tests/decap_fill/run.sh, mode ``every``) took a copy of the released
partition's final database, removed its 92,393 filler cells (16,346 runs of
fill), put sg13g2_decap_8 and then sg13g2_decap_4 into every run of fill
where they fit, blind to the routing, and filled the rest with plain
filler. No other cell moved. That gave 18,547 decap_8 and 6,759 decap_4.
The layout was streamed as the flow streams it, and the kit's deck
(run_drc.py of the kit, without density and extra rules, four processes) ran
on it in 1,270 s. The same deck ran on the released partition's GDS.
tests/decap_fill/markers.py sorted every marker by the shapes that it
touches. The following table gives what fired.

======= ====================== ======= ======================================
Source  Rule                   Markers Where
======= ====================== ======= ======================================
deck    M1.b                   6,726   a decap's Metal1 against a routed
                                       Metal1 wire or Via1 landing of a
                                       signal net
deck    M1.a                   97      the same, a Metal1 notch between them
deck    M1.e                   1       the same
deck    metal1_pin_Offgrid     1,536   the SRAMs' pins; the released
                                       partition gives the same 1,536
router  Metal Spacing/Metal1   6,330   a decap's VDD or VSS Metal1 against
                                       a signal net's wire or via landing
router  Short/Metal1           20,713  a decap's Metal1 under a signal
                                       net's Metal1 wire
======= ====================== ======= ======================================

Of the M1.b markers, 2,896 face both a wire and a Via1 landing, 2,231 a
landing alone and 1,564 a wire alone; 35 of them touch the Metal1 of a
neighbouring standard cell as well, always together with a routed wire or
landing. No marker of any rule has a decoupling cell without a routed shape
at it: none lies inside a decoupling cell alone (markers.py's cause ``decap
only``) and none between a decoupling cell and an abutting cell alone (cause
``neighbour``). The first lines of the marker
table (build folder of the test, markers.tsv) read::

  deck  M1.b  509.901 304.705 511.055 304.840  routing  decap_4926:sg13g2_decap_8  Metal1 wire; landing of Via1_XY
  deck  M1.b  762.675 966.080 763.295 966.120  routing  decap_24122:sg13g2_decap_8,decap_24123:sg13g2_decap_4  Metal1 wire
  deck  M1.b  533.035 793.040 533.135 793.215  routing  decap_21178:sg13g2_decap_8  Metal1 wire; landing of Via1_XY
  router  Metal Spacing/Metal1  6.420 565.400 6.575 565.430  u_fir_bank.g_set\[0\].u_cmul._0838_ VDD  routing  decap_14141:sg13g2_decap_8,decap_14142:sg13g2_decap_8  landing of Via1_XY

The router of this flow routes signal nets on Metal1 (148,941 Metal1 shapes
in the partition's routed DEF) and crosses fill freely, because plain filler
draws no Metal1 but its rails. A decoupling cell draws Metal1 on its supply
nets across its body, so on a site that a signal wire crosses, it breaks the
spacing to that wire. The cause is the pair of a decap and a routed wire,
not the cell itself. ECO 2 therefore keeps that pair apart: a decap goes
only where no signal net's Metal1 wire, patch or Via1 landing, widened by
the Metal1 spacing of 0.22 um, reaches into the row's inner band
(flow/common/eco_sites.py), and plain filler takes the rest. No fault is
drawn into the decoupling cells, so none of their sites keeps filler for
that reason. A trial partition filled this way (17,785 decaps and two spare
clusters) passed the sign-off command's routing and DRC checks before the
ECO's configurations were set. The flow's comment
(flow/fbc_part.cfg.tcl) now says what the test showed.

2 Method
========

Each level's ECO runs in four stages on the level's routed release
database, and saves a database after each.

1. Spare sites (flow/common/eco_sites.py ``spares``). The free sites of the
   routed layout are the filler sites, less those within Metal1 spacing of
   a signal net's Metal1 or Via1, less the plain channels of the top. Each
   cluster of the plan (section 3) is packed round its planned centre, its
   widest cell (the flop, 16.8 um) first and the rest within 30 um of it.
2. Spares (flow/common/eco2_spares.tcl). The filler is removed, the spare
   cells are created on their sites with every released cell locked, each
   cluster's inputs are tied to its four tie cells at most eight pins each,
   and the tie nets are routed by incremental global and detailed routing.
   The released scan chain list is kept.
3. Decap sites (eco_sites.py ``decaps``) on the routed spare stage, with the
   clock tree's buffers and the busiest cells of the functional workload
   (eco/eco2/busy_LEVEL.txt, made by flow/common/decap_priority.py from the
   release 1.2 power tables) listed for the report.
4. Finish (flow/common/eco2_finish.tcl). Decoupling cells on their sites,
   plain filler on the rest, placement check, antenna check, final database,
   GDS (the top merges the ECO 2 partition), extraction and reports.

The top's ECO starts from the ECO 1 top's routed database and takes the ECO
2 partition's GDS and views. The partition's abstract must stay the
release's (``make eco2-part-abstract`` compares the LEF byte for byte).

3 Spare plan
============

flow/common/spare_plan.py makes the plan of a level from its routed release
DEF (eco/eco2/spares_fbc_part.tsv and spares_fbc_top.tsv, generated, with
the command in their headers). It places one or more clusters at weighted
centres of the named units (the partition's register block, swap control
and LMS update; the top's register port, configuration master, gain stage
and timer), then adds clusters on a grid until every point of the logic area
lies within the reach of a whole cluster as packed, with 5 um in hand. The
reach is 165 um for every gate (specification, section 9.1). The plan was
packed into the same free sites as the ECO places them, and ``make
eco2-spare-check`` judges the cover again on the final layouts.

A first plan, made before the packing knew that the flop needs a free run of
16.8 um clear of Metal1, left points 210.8 um (partition) and 172.6 um (top)
from a whole cluster once placed. The planner now packs into the Metal1-aware
sites, which gave 42 and 23 clusters.

.. image:: ../doc/pictures/spares_fbc_part.png
   :width: 60%

.. image:: ../doc/pictures/spares_fbc_top.png
   :width: 60%

The maps (``make eco2-spare-map``) show each cluster's cells in white, the
placed centre in amber (placed for a unit) or green (grid), and the reach of
165 um round the centre.

4 How the sign-off command sees the spares
==========================================

``signoff help logic`` and the reports of the partition's first run (run 49)
were read before the goals were fixed. The structure check found 0
unlisted constant outputs, unread inputs and undriven nets: a spare cell's
outputs are open, so they form no net, and its inputs are driven by its tie
cells. The equivalence check compared 2,595 of 2,595 registers of the
synthesized netlist; the spare flops, which the synthesized netlist lacks
and which drive nothing, are not among them. The crossing check found 0
registers whose clock pin can switch without a clock of the SDC, because
each spare flop's clock is tied low. The constraint check found 0 register
clock pins without a clock for the same reason. The scan configuration
([[inserted]], ``scan_en`` held at 0) is unchanged: the spare flops are on
no chain, and the frozen check's clock tree and logic items flag exactly
the spare flops (42 and 23 changes), which ``frozen.except =
["spare_*_sdfrbpq_*"]`` lets off, with the reason that they are new
registers that drive nothing, held in reset with their clock low. No other
allow entry was added, and no check was set aside for the design's own
cells.

5 Frozen figures and goals
==========================

The goals were committed with the plan in commit 65af86a, before the first
run of either configuration. A trial partition with two clusters, made
before the plan was final, had shown how the command counts: 32 cells
added, 0 removed, 14 nets rerouted for 8 tie nets, with the filler removed
and decoupling cells placed, so neither counts. The goals follow from the
plan: cells added at most 16 a cluster; nets rerouted at most twice the tie
nets (4 a cluster), allowing as many rerouted neighbours as new nets.

============== ========= =============== ========= ===============
Figure         Partition Goal            Top       Goal
============== ========= =============== ========= ===============
cells_moved    0         0               0         0
cells_resized  0         0               0         0
cells_removed  0         0               0         0
cells_added    672       at most 672     368       at most 368
nets_rerouted  271       at most 336     144       at most 184
============== ========= =============== ========= ===============

The partition's figures are from runs 49 and 51, the top's from run 52. The
router's own count gave 168 new tie nets and 103 released nets with changed
wires in the partition, and 92 and 52 in the top (a comparison of the nets
of the DEFs before and after, by the wires of each net).

6 Before and after
==================

Release 1.2's figures are those of its release run (runs 43 and 45 and its
own checks). ECO 2's are from runs 51 and 52 and from the own checks on the
build at commit 128df97 (``make eco2-own-checks``, all eight passed). The
top's timing in run 52 does not depend on the failed checks.

==================================== ================= =================
Figure                               Release 1.2       ECO 2
==================================== ================= =================
Setup, slow, partition / top (ns)    +0.796 / +0.906   +0.794 / +0.906
Hold, fast, partition / top (ns)     +0.085 / +0.124   +0.085 / +0.124
Hold, typical, partition (ns)        +0.170            +0.170
Flat setup, slow (own, ns)           +0.796            +0.785
Flat hold, fast / typical (own, ns)  +0.095 / +0.162   +0.095 / +0.162
Static drop, func, 1.25x (own)       1.530%            1.531%
Static drop, shift, 1.25x (own)      0.637%            0.642%
Static drop, partition (sign-off)    0.087%            0.203%
Current density, grid func,          4.82% / 8.43%     4.82% / 8.44%
partition / top
Current density, clock nets          26.51% / 15.10%   26.55% / 15.10%
Current density, other nets          13.26% / 9.08%    13.27% / 9.08%
Hold buffers, partition / top        0.367% / 0.602%   0.367% / 0.602%
Power, partition (mW)                33.303            33.319
==================================== ================= =================

The sign-off drop of the partition rose from 0.087% to 0.203% (VDD, 1.04 to
2.43 mV); VSS stayed at 0.96 to 0.98 mV. The grid did not change: the grid
comparison (checks/grid_compare.py, ``make eco2-grid-check``, a step of the
ECO 2 own checks) finds all 20,985 VDD and VSS wires, vias and pin shapes of
the partition and all 15,109 of the top equal to the release's, and their via
definitions too. Its test (tests/grid_compare/via_removed.sh) fails it on a
copy of the ECO 2 partition's DEF with one VSS Via4 array removed, and on one
with a VDD via moved by one database unit.

Run 57 read the released partition's drop again (power and drop checks
alone), so that both solutions could be compared node by node with run 53's.
The sign-off solver builds its Metal1 network from the rails and from the
supply pin shapes of the cells on them. A fill cell of the release
(sg13g2_fill_2) has only a rail-wide pin; a decoupling cell's VDD pin has,
besides its rail, three Metal1 fingers 0.26 to 0.94 um wide that reach 1.8
to 2.5 um into the cell. The network grew from 146,104 to 229,555 resistors
(Metal1 alone from 131,767 to 215,218). The worst VDD point moved from
(440.6, 877.0) um to (444.0, 929.9) um. On the rail at y = 929.88 um, five
sg13g2_decap_8 cells (decap_15659 to decap_15663, x = 495.4 to 512.2 um)
now lie between the worst point and the rail's Via1 stack at x = 508.4 um.
Run 53's current file leads the 42 uA of that rail section through nodes at
y = 929.14 and 930.56 um, inside decap_15659's fingers, rather than along the
rail, and the drop rises by 1.64 mV over those 14 um, against 0.03 mV in
run 57: about 41 ohm, where the rail's own resistance is about 4 ohm. An
unchanged register there (u_est_store.store_est_q[2][13]) went from 0.70 to
2.39 mV. In the layout the rail is continuous: its special wire is the
release's, and the decoupling cells' own rails abut along it. The own drop
check, which judges the block (integration notes, section 6.1) and adds the
top's and the partition's drops at 1.25 times the power, moved by 0.001%;
its partition figures were not compared node by node. The rise is therefore the sign-off solver's reading of the decoupling cells'
pins, not a change of the grid, and the ECO script stands. Run 78
confirmed it: the same ECO 2 partition DEF with its 17,138 decoupling cells
taken out (checks/strip_decaps.py, in a scratch copy of the build of commit
6c1e9fd, ``signoff run -j 8 signoff/fbc_part_eco2.toml --only power,ir``)
read 0.0869% (VDD, 1.04 mV at clkbuf_leaf_222_clk, the release's worst
point) and 0.0803% (VSS), the release's figures, with the spare cells still
in; its power was 33.307 mW. The figure with the decoupling cells stays far
under the partition's 0.3% share.

7 Runs that failed or were cut
==============================

- Run 49, the partition's first run of its configuration, passed every
  check but the record check, because runs/signoff.csv had no row for the
  new configuration. Run 51 repeated it with ``--record`` and gave SIGNOFF
  PASS; its report was later overwritten (see below), and run 49's report,
  on the same layout, gives the figures.
- Run 50, the top's first run, was stopped in its DRC check after 70
  minutes, once it was clear that it would fail the record check the same
  way, and run 52 repeated it with ``--record``.
- Run 52, the top with ``--record``, ran 3 hours 3 minutes and gave SIGNOFF
  FAIL: 28 checks passed, the frozen and goals checks among them, and three
  failed. In DRC, one of the deck's processes (extra2) was killed by the
  kernel's out-of-memory killer (``klayout exited with -9``; the kernel log
  shows two klayout processes of 4.9 and 7.5 GB killed at that time), while
  the stray runs below held memory. LVS (``inside/fbc_part: nothing shows
  that this macro is clean``) and the level check (``fbc_part: no run of its
  own has judged this GDS``) found no passing report of the partition,
  because a stray run had emptied run 51's folder. Its power figure (18.85
  mW) is the top's own cells alone, since the partitions count with their
  own run's power, so its figures were not kept in runs/signoff.csv.
  make signoff now starts each top only after its partition's run has
  ended, and holds the ECO 2 top to five threads.
- Run 53 repeated the partition without ``--record`` (four threads, 49
  minutes, 19:16 to 20:05 UTC on 24 December) and gave ``SIGNOFF PASS
  fbc_part_eco2: 31 passed; not applicable: rebuilt, levels, faults``, its
  record check comparing with the committed row. Run 54, the top with
  ``--record`` after it (eight threads, started 20:05 UTC), ended with the
  working session at 20:20 UTC in its DRC check, after 27 checks had
  passed.
- Run 55 (24 December, 21:19 to 21:28 UTC, six threads) judged the top with
  ``--record`` and every check but DRC and mutants, after run 53: SIGNOFF
  PARTIAL with 29 checks passed, LVS and the level check among them, and
  the top's 16 figures written to runs/signoff.csv (power 152.125 mW, the
  partitions counted; commit 3d41d5a).
- Run 56 (21:19 to 21:33 UTC, eight threads) judged the top's DRC alone:
  PASS, 3 of 3 items, in 14 minutes 16 seconds, with the partition a black
  box passed in run 53's report. The largest deck process took 1.33 GB. Run
  52's DRC had no passing partition report to read, so its deck worked
  through all four partitions' decoupling cells; that is why it took 2
  hours 53 minutes and processes of 4.9 and 7.5 GB.
- Run 57 (21:23 to 21:30 UTC, two threads) read the released partition's
  power and drop again for the comparison in section 6 (33.303 mW, VDD drop
  1.04 mV, 0.087%).
- A dry run of ``make signoff`` (make -n) in the working build executed its
  recursive steps and started four sign-off runs, which were stopped; they
  emptied the report folders of run 51. At the same time an own check's
  make call rebuilt the release top of that build with the ECO 2
  partition's views, because ECO2_OWN passed PART_VIEW_DIR; the own checks
  of that build then failed on a tie cell in a channel of the wrongly
  rebuilt top. ECO2_OWN no longer passes PART_VIEW_DIR (commit 128df97),
  and a clean build of that commit rebuilt all three release DEFs byte for
  byte (762d2a8c, 5e60c3ff and 73ced8c5, the first 8 hex digits of their
  SHA-256) and both ECO 2 DEFs equal to those of runs 51 and 52 (fbf8b9ca,
  591dad30); all figures of section 6 are from that build.

CI (``.ci/run``) ran on commit 302a2b0 in a clean copy with an empty home
folder, with the ECO 2 partition, its netlist proof and the proof's bad
inputs among its steps, and passed in 34 minutes 12 seconds (beside run
54).

8 Not done
==========

- The release run of release 1.3 was not part of this record. It was made
  later (runs 68 to 77, commit 9187613, record on release 1.3) and gave
  SIGNOFF PASS on all five configurations; run 72 is the ECO 2 top's first
  whole passing run. Before it the ECO 2 top had none: run 52 failed, runs
  50 and 54 were cut, and runs 55 and 56 together passed every check but
  mutants, in two runs.
- ``make own-checks-test`` on the build at commit 128df97 caught 12 of its
  15 bad inputs; the three current density cases need the release sign-off
  runs' power tables, which that build did not have, so they did not run
  there. They ran in the release 1.2 run, and all 15 were caught in the
  release 1.3 run.
- The decap test of section 1 was made on the partition only, not on the
  top. The top's ECO 2 layout did not pass the sign-off DRC check in run 52:
  that check failed when a deck process was killed (section 7). Until run
  56, on 24 December, no DRC run had judged the top's ECO 2 layout in full,
  and the decoupling cells' Metal1 clearance at the top rested on the
  placement rule alone (no signal Metal1 or Via1 within 0.22 um). Run 56's
  DRC passed it, with the partition judged by its own run 53.
