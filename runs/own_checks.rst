==========================================
Own checks beside the sign-off command
==========================================

1 Checks
========

The sign-off command times each level on its own and the top on the
partition's timing views, and it measures neither the clock tree across the
hierarchy nor the drop of both levels together. Eight short checks of the
project cover the requirements that it leaves out. Each prints a table and
ends with a verdict line, and each fails when its target is missed, when an
input is missing or when a report line cannot be read. ``make own-checks``
runs all eight, and every one runs even when another fails.

The following table lists the checks with the figure that each judges.

============= ======================== ===========================================
Target        Scripts                  Judged
============= ======================== ===========================================
flat-timing   flat_timing.tcl, .py     setup and hold at slow, typ and fast in
                                       every mode, with both levels' netlists and
                                       parasitics, and the RX and TX port
                                       registers within 0.3 ns of the flat and
                                       the top's own mean clock arrival
clock-check   flat_timing.tcl,         insertion from ``core_clk`` at most 5.1 ns
              clock_tree.py            and skew at most 0.7 ns over all flops
stagger-check flat_timing.tcl,         shift edges of any two stagger groups at
              stagger.py               least 6 ns apart
hold-check    hold_buffers.tcl         hold buffers under 2% of cell area at each
                                       level and over the whole design
ir-check      ir_drop.tcl              2% a rail at 1.25 times the power, with the
                                       shares 0.3% and 1.3% at the workload's own
                                       power
current-check current_density.tcl,     every wire and via of both grids and every
              .py, signal_current.tcl, clock and signal net at or below the kit's
              .py, grid_model.tcl      current limit at 1.25 times the power (run
                                       record Current density of both levels)
region-check  floorplan_check.tcl,     utilization of each region and width of
              regions.py               the channels in the placed design, and the
                                       cells in the channels in the placed design
                                       and the final layout
antenna-check antenna_strict.py        no marker of the kit's antenna deck, made
                                       strict at run time, on the top's GDS with
                                       the partitions and SRAMs merged in
============= ======================== ===========================================

The timing checks share one session of the layout tool for each view, mode
and corner (36 sessions, about 4 s each). The flat view links the top's final
netlist with the partition's final netlist and reads each level's parasitics,
the partition's once for each of ``u_part0`` to ``u_part3``. The views
session is the top as the sign-off command times it, on the partition's
Liberty view of that corner, and the part session the partition alone. Each
session reads the nominal extraction scaled to its corner as sign-off scales
it (1.12 at slow, 0.88 at fast). Until commit 79c46fa every corner read the
nominal wires, which left the fast corner's hold up to 75 ps off at the
ports; the figures of run 20 below were made so. Each session also reads
back the port budgets' reference that the constraints computed. Paths into and out of the partitions are those
through the partition's pins, clock aside.

Clock arrivals are taken at the clock pin of every flip-flop. SRAM clock pins
are left out, because they are tapped early on purpose. Insertion delay is
the mean of the early and late arrival, so that the 5% derates of the
constraints cancel. The clock check counts the flops that ``core_clk`` alone
reaches in functional mode, which leaves out the 87 flops of the register
domain behind its clock mux. The stagger check takes each group's latest
late arrival against the next group's earliest early arrival in shift mode,
over the 40 ns rotation.

Hold buffers are known by the name that the repair gives them (``holdN``).
The repair's own count in the level's logs is shown beside it and agreed at
both levels. Cell area leaves out fill cells, macros and partitions.

The drop check solves the partition's grid fed at its TopMetal1 pins, then
the top's grid fed at its six taps a rail with each partition as a load of
the partition's power. The partition's straps are cut into pieces at the top,
as in the trial drop analysis, so that they carry no current of the top. The
partition's own drop is added to the top's drop at the partition's pins, and
the larger of that sum and the top's worst drop is the rail's total. Static
drop is linear in the load currents, so each level is solved at its own power
and the total is scaled by 1.25. Functional power is the bench's workload as
the sign-off run computed it for each instance (its power table), or the
flow's input activity of 0.2 where a level has no sign-off run. Scan shift
toggles every net at half the rate of the 40 ns shift clock.

The region check runs the floorplan check on the placed design of each level
and reads its utilization and channel lines, so nothing is measured twice.
Since release 1.2 it also runs the channel part of that check on each level's
final layout, because the clock tree, repair, fill and ECO stages place cells
of their own. The cells that a channel may hold are a setting of the check,
which confirms their functions in the kit's Liberty at every run.

2 Inputs
========

The run of 23 December 2026 (16:22) read copies of the following databases,
taken while both levels were being rebuilt.

=================== ===================================== ==================
Input               Stage                                 Written
=================== ===================================== ==================
fbc_part            7_final (DEF, netlist, parasitics),   23 Dec, 15:57
                    4_place for the regions
fbc_part views      LEF and Liberty, slow, typ and fast   23 Dec, 15:56
fbc_part power      sign-off run's instance table,        23 Dec, 16:06
                    33.18 mW
fbc_top             7_final (DEF, netlist, parasitics),   23 Dec, 16:20
                    4_place for the regions, supply taps
=================== ===================================== ==================

The top had no sign-off run yet, so its own cells drew the flow's input
activity in the functional workload (``OWN_FUNC_POWER_fbc_top=activity``).
The make defaults take both levels' sign-off tables, which ``make signoff``
writes before these checks run.

3 Results
=========

Every check passed. The following table gives the flat timing against the
top timed on the partition's views. Slack is in ns, and no endpoint failed.

======== ====== ====== ======== ========= ========= ========== ======== =========
Mode     Corner Check  WNS flat WNS views Into flat Into views Out flat Out views
======== ====== ====== ======== ========= ========= ========== ======== =========
func     slow   setup  +0.927   +1.765    +2.397    +2.446     +2.500   +2.526
func     fast   hold   +0.063   +0.097    +0.278    +0.277     +0.140   +0.170
shift    slow   setup  +2.805   +2.805    +4.761    +4.594     +4.959   +4.875
shift    fast   hold   +0.097   +0.097    +0.531    +0.107     +0.652   +1.168
capture  slow   setup  +2.805   +2.805    +2.864    +3.140     +24.949  +23.753
capture  fast   hold   +0.097   +0.097    +0.278    +0.107     +0.140   +0.170
mbist    slow   setup  +0.927   +1.765    +2.397    +2.446     +2.500   +2.526
mbist    fast   hold   +0.063   +0.097    +0.278    +0.277     +0.140   +0.170
======== ====== ====== ======== ========= ========= ========== ======== =========

The flat setup figure of +0.927 ns lies inside a partition, whose own run
gives +0.90 ns. The worst flat hold (+0.063 ns) is 34 ps below the views'
figure, so the partition's models are slightly optimistic on hold. At the
boundary the two views agree within 50 ps in functional mode. In shift the
views give +0.107 ns into the partitions where the flat design has +0.531 ns,
because the views carry the partition's whole clock latency into one arc.

The following table gives the clock tree over all 12,219 flops of
``core_clk``.

====== ============== ============== =========== ================= =================
Corner Min (ns)       Max (ns)       Skew (ns)   Top flops (ns)    Partitions (ns)
====== ============== ============== =========== ================= =================
slow   1.958          2.189          0.231       2.096 to 2.189    1.958 to 2.019
typ    1.262          1.391          0.129       1.341 to 1.391    1.262 to 1.300
fast   0.868          0.955          0.087       0.914 to 0.955    0.868 to 0.891
====== ============== ============== =========== ================= =================

Insertion delay is 2.19 ns against the limit of 5.1 ns and the budget of
3.5 ns, and skew 0.23 ns against 0.7 ns and the planned 0.35 ns. The
partitions' flops arrive about 0.13 ns before the top's.

The least distance between the shift edges of two groups was 7.613 ns at the
slow corner (``tclk_top`` to ``tclk_p0``), 7.771 ns at typ and 7.851 ns at
fast, against 6 ns. Every group spreads its edge over 0.11 to 0.26 ns.

The following table gives the hold buffers.

============ ===== ========== ======= ============ ======
Level        Hold  Hold (um2) Cells   Cells (um2)  Share
============ ===== ========== ======= ============ ======
fbc_part     131   1,660      29,982  424,800      0.391%
fbc_top      52    659        14,154  239,827      0.275%
Whole design 576   7,299      134,082 1,939,028    0.376%
============ ===== ========== ======= ============ ======

The following table gives the static drop of each rail. Level drops are at
the workload's own power, against 3.6 mV (0.3%) for the partition and
15.6 mV (1.3%) for the top, and the total is at 1.25 times the power,
against 24 mV (2%).

======== ==== ========== ========= =========== =============== =========
Workload Rail Power (mW) Partition Top (mV)    Total at 1.25x  Share
                         (mV)                  (mV)
======== ==== ========== ========= =========== =============== =========
func     VDD  140.8      1.21      11.62       14.56           1.213%
func     VSS  140.8      1.14      12.48       15.60           1.300%
shift    VDD  66.1       0.43      6.50        8.12            0.677%
shift    VSS  66.1       0.46      6.82        8.53            0.711%
======== ==== ========== ========= =========== =============== =========

Each partition drew 33.2 mW in the functional workload and 13.8 mW in shift,
and the top's own cells 8.1 mW and 10.9 mW. Note that the flow's input
activity alone gives the partition 113 mW in the functional workload, and
with it the functional total was 50.0 mV (4.2%) on an earlier layout. That
activity is therefore no stand-in for the bench's workload at the partition.

The following table gives the regions of the placed design, measured by the
floorplan check.

======== ====== =========== ============= ==========
Level    Region Utilization Planned       Channels
======== ====== =========== ============= ==========
fbc_part core   63.7%       62.0 +- 4.0%
fbc_top  spine  65.4%       62.0 +- 4.0%  39.84 um
                                          and 39.84
======== ====== =========== ============= ==========

4 Bad inputs
============

Each check was seen to fail once on a bad input made from the same layouts.
``make own-checks-test`` makes and runs them, each from tests/ under the
check's name.

=============================== ============================================ =====================================
Test                            Bad input                                    Verdict
=============================== ============================================ =====================================
flat_timing/resistive_wires     partition wire resistance 50 times larger    func slow setup -0.189 ns, 128
                                                                             endpoints
clock_tree/late_partition       u_part3's flops 0.8 ns later                 skew 0.851 ns
stagger/early_group             ``tclk_p1``'s flops 2.5 ns earlier           5.248 ns from ``tclk_p0``
hold_buffers/renamed_buffers    repair buffers named as hold buffers         4.947% at the partition
ir_drop/heavy_partitions        partitions of 150 mW in shift                57.84 mV (4.82%) at 1.25x
regions/wide_channel            u_part1 moved 10 um east                     channel 49.84 um
regions/logic_in_channel        a NAND of the spine (``_1113_``) moved into  breach named in the final south
                                the final south channel                      channel
regions/gate_on_list            sg13g2_nand2_* added to the permitted        sg13g2_nand2_1 and _2, two inputs
                                buffers                                      each
current_density/small_limits    every current limit of the kit's LEF         top grid 168.63%, partition nets
                                divided by 20                                530.16%
current_density/one_cut         the top's VDD tap via at the channel strap   TopVia2 214.99%
                                given one cut of 104
=============================== ============================================ =====================================

The last four tests came with release 1.2 (commit c02fe45); their figures are
from runs on the release 1.1 layouts.

A missing top power table and a power table of another layout both stop the
drop check with the file named.

5 Not checked
=============

One extraction serves every corner at both levels, because the kit's rules
are nominal only. Until commit 79c46fa the flat sessions read it unscaled at
every corner; since then they scale capacitance by 1.12 and 0.88 for the slow
and fast corners, as the sign-off command does. The drop solver takes the
layers' sheet and via resistance from the kit's technology LEF, as it states
in its log (the text here once said the flow's RC settings, which it never
read), and it gave the partition 1.21 mV where the sign-off run gave
0.98 mV. The top's functional power rests
on the input activity until its own sign-off run exists. Dynamic drop was not
analysed, and current density only since release 1.2.

6 Results on the sign-off layouts
=================================

``make signoff`` ran every check again on the partition of run 17 and the top
of run 20, with both levels' sign-off power tables (33.30 mW a partition and
18.9 mW of the top's own cells). The results above are from earlier layouts.
The following table gives the new ones.

================== ==================================================== =======
Check              Result                                               Verdict
================== ==================================================== =======
Flat timing        setup +1.002 ns (func slow); hold -0.008 ns (func    fail
                   and mbist fast, rx_i[34] to its port register, one
                   endpoint); views give +0.075 ns on the same path
Clock tree         insertion 2.563 ns, skew 0.584 ns (slow)             pass
Stagger            7.337 ns, tclk_top to tclk_p0 (slow)                 pass
Hold buffers       0.367% (partition), 126 and 44 cells                 pass
IR drop, func      1.69% VDD, 1.84% VSS at 1.25x; the top's own part    fail
                   16.22 and 17.69 mV at 1x against its 15.60 mV
IR drop, shift     0.68% at 1.25x                                       pass
Regions            partition 63.9%, spine 65.3%, channels 39.84 um      pass
================== ==================================================== =======

The flat hold miss is on a port path. The flat session takes the port
budgets' reference from the mean clock arrival of all 12,306 flops, and
sign-off at the top from the top's own 1,926, so the two place the RX input
delay 79 ps apart. The functional drop rose from the 15.60 mV of section 3
because the top's own cells draw 18.9 mW in the sign-off power table, where
the earlier run had estimated 8.1 mW. Both misses stand in signoff/pending.
