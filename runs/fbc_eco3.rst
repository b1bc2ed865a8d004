==========================================================
ECO 3: STATUS.ERR_SAT and REVISION 2 from the spare cells
==========================================================

ECO 3 is a small functional change made as a metal fix is made on a real
block: by rewiring spare cells that ECO 2 placed, with no cell added,
removed, moved or resized and every layer below Metal1 as released. The
partition gains STATUS.ERR_SAT, a sticky flag that is set when the canceller
clips the error of a ticked sample, and the top's ID.REVISION reads 2
(interface specification, sections 4.2 and 5.1). The change is a patch on
the sources of release 1.3 (eco/eco3/), a fix plan for each level
(eco/eco3/fix_LEVEL.tsv), five stages on each level's ECO 2 database
(eco/eco3.mk) and a sign-off configuration for each level,
signoff/fbc_part_eco3.toml and signoff/fbc_top_eco3.toml.

1 Patch and reference
=====================

eco/eco3/rtl.patch adds the clip event to the canceller (``err_sat``, the
ticked difference of I or Q outside -2048 to 2047), widens the partition's
sticky STATUS to six bits and sets REVISION to 2. The build applies it, with
the model and bench patches of the testbench, to a copy of the release 1.3
sources (``make eco3-sources``), and synthesizes the copy of each level as
the reference of the proofs and of sign-off (``make eco3-synth``). The
patched bench and its new run are described in section 7.

2 Mapping onto the spares
=========================

No tool maps a functional change onto spare cells, so the plan was derived
by hand from the ECO 2 netlists. A net-by-net simulation of each level's
netlist (random patterns, with the inputs of the saturation logic steered to
the clipping limits) found the nets that already carry the terms the patch
needs:

================== ===================================== ======================
Term               Net                                   Condition
================== ===================================== ======================
I above 2047       ``u_canceller._157_``                 equal while ticked
I below -2048      ``u_canceller._140_``                 equal while ticked
Q above 2047       ``u_canceller._319_``                 equal while ticked
Q below -2048      ``u_canceller._301_``                 equal while ticked
tick, inverted     ``net2477``                           always
STATUS write       ``u_regs._202_``                      always
STATUS address     ``u_regs._007_``                      always
read, not write    ``u_regs._022_`` inverted             at the STATUS address
ID address, low    ``u_cfg_master._0080_``               always
top page           ``_1022_``                            always
ready and start    ``u_cfg_master.eco10045_`` inverted   always
================== ===================================== ======================

With these, the partition needs 15 spare cells and the top 5. The
partition's clip detection and its flag sit beside the canceller (cluster
c03), and the clearing write and the read data beside the register block
(c30 and c37), about 700 um away. The flag's event path arrives 1.2 ns
before the clock edge, so the flag's flop stands beside the canceller and
the two slow signals cross: the clearing write goes north through two buf_2
repeaters (c21, c08) and the flag south through three (c12, c23, c32). At
the top, two NAND, NOR and inverter terms form the ID read in the ready
phase (c20), which clears read data bit 8 through an a21oi (c11) and sets
bit 9 through an o21ai (c10). Each rewired register's old data input net
loses its last load; its driver is left with its output open. Both rewired
netlists were proved equal to the patched RTL before the layout was routed.

Every clock leaf net of the partition near cluster c03 holds the fanout
limit of 8 sinks (320 of 325 leaf nets do), so the flag's flop takes the
clock from ``clknet_6_31__f_clk``, the branch net above the leaf buffers,
which had 7 loads. Its clock arrives one leaf buffer earlier than its
neighbours', and timing includes it. Its reset is ``net4307``, the core
reset of its neighbours ``err_q[0]`` and ``err_q[2]``, and its scan enable
``net4507``. It joins scan chain 2g+1 of each partition ahead of
``u_canceller.err_q[0]``, whose scan input it now drives, after
``mbist_req_q``, so that chain grows from 1,297 to 1,298 flops.

3 Stages
========

Each level runs in five stages, and each saves its database.

1. Rewire (flow/common/eco3_rewire.tcl): the plan's connections on the
   ECO 2 database. Nets left without a pin are removed with their wires.
2. Hold (flow/common/eco3_def.py ``hold``): a copy of the DEF in which
   every other net is a special net whose wires and vias are fixed shapes,
   and the changed nets have no wiring.
3. Route (flow/common/eco3_route.tcl): global and detailed routing of the
   changed nets alone, on Metal1 to Metal3, past the held shapes.
4. Splice (``eco3_def.py splice``): the changed nets' wiring into the
   rewired DEF, and the same wiring as database commands.
5. Finish (flow/common/eco3_finish.tcl): the rewired database takes the
   wiring, and the final DEF's nets must equal the spliced DEF's. GDS,
   extraction and reports follow, then the views.

The held copy forced two changes to the way the router sees shapes. The
database stores a rectangle as a centre line, so a via patch with two odd
sides is drawn as two overlapping rectangles that cover it exactly, and a
5 nm patch grows by one grid step onto its own net's metal. Before that the
router reported 2,747 violations among the held shapes alone and stopped
early. Three violations remained on the changed nets: two repeaters' output
pins lay under another net's Metal2 wire, and the flag flop's Q pin was hemmed
in. The plan releases those four neighbours to the router (its last rows),
after which both levels routed with no violation (``make
layout-check-eco3``).

4 Spares used
=============

The following tables give every spare cell of the fix with its cluster and
place, its longest connection against the reach of the specification
(section 9.1: the connection is judged at the reach of the spare that
drives it, or of the spare that it loads where an existing cell drives
it), and the worst setup (slow corner) and hold (fast corner) slack of the
paths through its output. ``make eco3-table`` made them on the layouts of
commit f5af48c, with the flow's extraction scaled to each corner, in the
functional mode.

Partition (longest connection 94% of its reach):

========== ======= ============ ============ ========== ========== =========
Spare cell Cluster Place (um)   Longest (um) Reach (um) Setup (ns) Hold (ns)
========== ======= ============ ============ ========== ========== =========
nor2_0     c03     611.5, 933.7 56.5         190        +0.813     +0.672
nor2_1     c03     603.4, 907.2 40.0         190        +0.724     +0.654
a21oi_0    c03     599.5, 918.5 92.5         185        +0.724     +0.654
inv_0      c03     605.3, 926.1 13.3         255        +0.724     +0.654
nand2_0    c03     597.6, 918.5 298.9        215        +2.819     +0.350
nand2_1    c03     607.2, 933.7 24.7         215        +0.724     +0.350
sdfrbpq_0  c03     601.9, 918.5 302.2        525        +5.076     +0.213
nand2_0    c30     506.4, 340.2 141.5        215        +2.819     +0.711
buf_0      c21     493.4, 468.7 259.0        325        +2.819     +0.711
buf_0      c08     491.5, 725.8 298.9        325        +2.819     +0.711
buf_0      c12     677.3, 691.7 306.5        325        +5.076     +0.620
buf_0      c23     654.2, 408.2 306.5        325        +5.076     +0.620
buf_0      c32     606.2, 287.3 169.0        325        +5.076     +0.620
nand2_0    c37     517.4, 230.6 145.5        215        +4.300     +0.614
o21ai_0    c37     511.2, 245.7 98.6         165        +2.685     +0.467
========== ======= ============ ============ ========== ========== =========

The c03 nand2_0 stands 298.9 um from the c08 repeater that drives it,
within the repeater's reach of 325 um. Top (longest connection 102% of its
reach):

========== ======= ============== ============ ========== ========== =========
Spare cell Cluster Place (um)     Longest (um) Reach (um) Setup (ns) Hold (ns)
========== ======= ============== ============ ========== ========== =========
nand2_0    c20     881.3, 1100.0  182.7        215        +2.963     +0.653
nor2_0     c20     879.4, 1122.7  167.5        190        +2.963     +0.580
inv_0      c20     902.9, 1111.3  217.3        255        +2.963     +0.642
a21oi_0    c11     772.3, 1183.1  187.8        185        +1.731     +0.575
o21ai_0    c10     1052.2, 1179.4 217.3        165        +0.500     +0.344
========== ======= ============== ============ ========== ========== =========

The o21ai's longest connection is its input from the c20 inverter, judged
at the inverter's reach of 255 um. The a21oi stands 187.8 um from the driver
of its A2 input, 2.8 um beyond its reach of 185 um (finding 1 of section 9).

The following table gives the existing pins of the plan whose slack moved
most, before (ECO 2 layout) and after, from the same runs.

================================================ ============== ==============
Pin                                              Setup (ns)     Hold (ns)
================================================ ============== ==============
partition ``u_regs.cfg_rdata[5]`` D              +3.657, +2.685 +0.324, +0.467
partition ``u_canceller.err_q[0]`` SCD           +6.988, +6.739 +0.170, +0.213
partition ``u_regs._450_`` X (STATUS write)      +4.126, +2.819 +0.600, +0.633
partition ``u_canceller._666_`` X (Q above)      +1.211, +0.724 +0.533, +0.547
top ``u_cfg_master.access_rdata[9]`` D           +1.450, +0.500 +0.274, +0.344
top ``_1145_`` Y (top page)                      +1.048, +0.442 +0.406, +0.447
top ``u_cfg_master.access_rdata[8]`` D           +1.851, +1.731 +0.491, +0.575
================================================ ============== ==============

The top page net ``_1022_`` is driven by a nor4_1 that now sees 0.073 pF,
with a slow-corner slew of 1.91 ns, so the top's worst setup path
(``access_rdata[14]``, +0.442 ns) passes through it. The fix adds at most
0.95 ns to a path (``access_rdata[9]``), within the 1.0 ns of the spare
rule. The partition's worst new path is the flag flop's data input at
+0.724 ns, with the flop's earlier clock.

5 Mask set
==========

The following table gives each layer that the fix changes, with the reason
and the number of nets with changed shapes on it, from a comparison of each
net's wiring in the ECO 2 and ECO 3 DEFs. Run 79's frozen check, which held
Metal1 to Metal3 by mistake (section 6), counted 41, 41, 46, 45 and 45 nets
on Metal1, Via1, Metal2, Via2 and Metal3 of the partition, where it counts
a net by its pin landings.

============ ========= === ===================================================
Layer        Partition Top Reason
============ ========= === ===================================================
Metal1       43        19  pin landings of the rewired pins, and the old
                           tie and data wires taken off them
Via1         43        19  the same
Metal2       46        19  the fix's wires (2,769 and 970 um)
Via2         45        17  the fix's wires
Metal3       45        17  the fix's wires (2,059 and 1,850 um)
Via3         9         9   old wiring of rebuilt nets taken away
Metal4       9         9   old wiring of rebuilt nets taken away
Via4         1         4   old wiring of rebuilt nets taken away
Metal5       1         4   old wiring of rebuilt nets taken away
============ ========= === ===================================================

The fix routes only on Metal1 to Metal3. The router rebuilds every net that
the plan touches, so the wires of those nets on Metal4 and Metal5 (tie nets
of the used spares, the STATUS write, the clock branch and the reset net in
the partition; the top page, the write flag, the data inputs of bit 8 and
the removed net in the top) are taken away, which changes Via3 to Metal5 as
well. A router that added a branch to an existing net would have left those
four layers as released and given a mask set of five; this flow has none, a
test that kept the old wiring as the router's start still rebuilt it (finding
2). TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and the frozen
tables hold them.

6 Sign-off runs and frozen figures
==================================

The goals were committed with the plans in commit 8576c40, before the first
run of either configuration, and derived from the plans (the configurations'
comments give the sums). The following table gives the runs of ECO 3 on the
development build, in the rehearsal and in the release run of release 1.4.

=== ============= ========== ============================================
Run Configuration Commit     Verdict
=== ============= ========== ============================================
79  fbc_part_eco3 8576c40    ``--only logic,timing,layout,decks``: FAIL,
                             frozen only, 22 checks passed
80  fbc_top_eco3  a61efdc    ``--only logic,timing,layout``: FAIL, frozen
                             only, 20 checks passed
81  fbc_part_eco3 ad73dac    SIGNOFF PASS, 29 checks, 14 min 21 s
82  fbc_top_eco3  ad73dac    SIGNOFF PASS, 30 checks, 11 min 1 s
83  fbc_part_eco3 ad73dac    ``--release``: SIGNOFF PASS, 30 checks,
                             32 min 23 s beside other runs
84  fbc_top_eco3  ad73dac    ``--release``: SIGNOFF PASS, 31 checks,
                             25 min 9 s beside other runs
87  fbc_part_eco3 11846c1    in ``make signoff``: SIGNOFF PASS, 31 checks
91  fbc_top_eco3  11846c1    in ``make signoff``: SIGNOFF PASS, 32 checks
94  fbc_part_eco3 ac69eb1    release run, in ``make signoff``: SIGNOFF
                             PASS, 31 checks, 25 min 41 s
98  fbc_top_eco3  ac69eb1    release run, in ``make signoff``: SIGNOFF
                             PASS, 32 checks, 19 min 10 s
101 fbc_part_eco3 ac69eb1    release run, ``--release``: SIGNOFF PASS, 31
                             checks, 23 min 15 s
105 fbc_top_eco3  ac69eb1    release run, ``--release``: SIGNOFF PASS, 32
                             checks, 15 min 28 s
=== ============= ========== ============================================

Runs 79 and 80 failed the frozen check on the layers that the fix changes.
The first configurations listed the layers that may change under
``layers``, while the command holds the layers that the key names; run 79
showed Metal1 to Metal3 changed on 41 to 46 nets, and run 80 Via3, Metal4,
Via4 and Metal5 changed as well. The tables now hold TopVia1 to TopMetal2,
the layers outside the mask set (section 5). Runs 81 and 82 ran with
``--record`` from a second worktree of commit ad73dac and wrote their
figures to runs/signoff.csv (commit 5b0db1e); their lock check was not
applicable there because that worktree has no locked limits beside it, and
runs from the project's own folder judge it.

Runs 85 to 91 rehearsed the release run: ``make signoff`` from a clean
checkout of commit 11846c1 in a folder beside the project's locked limits
(so the lock check ran), with the memory sampled every 5 s. It rebuilt every
level, gave SIGNOFF PASS on all seven configurations, and passed the own
checks of every release, the final-netlist simulations of all four tops and
every ECO check, the ECO 3 spare cover as the listed miss, in 90 min 3 s
(exit 0). The machine used at most 30.06 GB of its 47, with runs 83 and 84
beside it; the largest process was a 3.58 GB python3. The routed DEFs of
releases 1.0 to 1.3 came out equal to the earlier builds byte for byte
(SHA-256 762d2a8c, 5e60c3ff, 73ced8c5, fbf8b9ca, 591dad30), and the ECO 3
DEFs (1ad01015 and 749ad2e2) equal those of the development build and of a
clean CI build. This was not the release run. That was made from the
release commit ac69eb1 in the first hour of the next session, with
``signoff run --release`` beside it (runs 92 to 105, record on release 1.4),
and runs 94 and 98 gave the frozen figures of the following table again.

============== =============== ======== =============== ========
Figure         Partition goal  Run 81   Top goal        Run 82
============== =============== ======== =============== ========
cells_added    0               0        0               0
cells_removed  0               0        0               0
cells_moved    0               0        0               0
cells_resized  0               0        0               0
nets_rerouted  at most 46      46       at most 19      19
============== =============== ======== =============== ========

7 Before and after
==================

ECO 2's figures are those of the release 1.3 run (runs 69 and 72 and its own
checks). ECO 3's are from runs 81 and 82 and from ``make eco3-own-checks``
on the layouts of commit a61efdc, with the power tables of runs 81 and 82
(every own check passed; the drop and current checks ran again once the
tables were in place, after a first attempt had not found them).

==================================== ================= =================
Figure                               ECO 2             ECO 3
==================================== ================= =================
Setup, slow, partition / top (ns)    +0.794 / +0.906   +0.785 / +0.502
Hold, fast, partition / top (ns)     +0.085 / +0.124   +0.085 / +0.124
Flat setup, slow (own, ns)           +0.785            +0.442
Flat hold, fast / typical (own, ns)  +0.095 / +0.162   +0.095 / +0.162
Clock insertion / skew, slow (own)   2.616 / 0.589 ns  2.617 / 0.697 ns
Stagger distance (own)               7.656 ns          7.554 ns
Power, partition / chip (mW)         33.32 / 152.12    33.33 / 152.19
Static drop, func / shift, 1.25x     1.531% / 0.642%   1.531% / 0.642%
Sign-off drop, partition / top       0.203% / 0.538%   0.203% / 0.538%
Current density, grid, part / top    4.82% / 8.44%     4.82% / 8.44%
Current density, nets, part / top    26.55% / 15.10%   26.56% / 15.10%
Hold buffers, partition / top        0.367% / 0.602%   0.367% / 0.602%
Coverage, lines / branches (top)     98.9% / 98.7%     98.85% / 98.68%
Mutants, all / control (top)         26 of 30 / 16/20  26 of 30 / 16/20
==================================== ================= =================

The top's setup fell by 0.40 ns: the top page net ``_1022_`` gained the
ID decode's NAND, about 100 um away, and its nor4_1 driver now drives
0.073 pF with a 1.91 ns slew, so ``access_rdata[14]`` and ``[9]`` read
+0.442 and +0.500 ns at the slow corner (section 4). Skew over all flops
rose from 0.589 to 0.697 ns against the limit of 0.7 ns, because the flag's
flop is clocked one leaf buffer early (section 2); it is the latest item to
pass by the smallest margin (finding 3). The stagger distance fell for the
same reason and stays above its 6 ns limit. The partition's clock branch
``clknet_6_31__f_clk`` carries 24.02% of its current limit.

8 Proofs and simulations
========================

The following table gives the proofs, simulations and own checks of the fix
with their results, on the development build.

======================================================== ======================================== =======================================
Check                                                    Result                                   Target
======================================================== ======================================== =======================================
Rewired netlists against the patched RTL, before routing equivalent at both levels                equiv-fbc_part_eco3, equiv-fbc_top_eco3
Final netlists against the patched RTL (CI on a411eb2)   equivalent at both levels                equiv-fbc_part_eco3, equiv-fbc_top_eco3
Outside the fix against the ECO 2 netlists               equal, 2,637 and 1,962 registers paired  equiv-eco3-netlists
One extra changed gate outside the fix                   proved different at both levels          eco3-netlists-test
Sign-off equivalence and RTL checks                      pass in runs 81 and 82                   signoff run
Scan shift on the final netlists                         every chain at its length, 2g+1 at 1,298 eco3-gate-sims
Memory BIST and reset X check                            pass, ID 0xFBC10206                      eco3-gate-sims
Supply grid against ECO 2                                equal, 20,985 and 15,109 shapes          eco3-grid-check
Router violations of the held routing                    0 at both levels                         layout-check-eco3
Spare cover of the spares left, by type                  top passes, partition misses three types eco3-spare-check
Hand-off views from the ECO 3 databases                  180 arcs within 4.33 ps                  make handoff
======================================================== ======================================== =======================================

9 Findings and open items
=========================

1. The top's a21oi in c11, which replaces the NAND of read data bit 8,
   stands 187.8 um from the driver of its A2 input, 2.8 um beyond the
   a21oi's reach of 185 um. The old path already ran 290 um through a NAND
   between the two; the bit's setup slack went from +1.851 to +1.731 ns.
2. The mask set is nine layers, not five: the router rebuilds whole nets,
   so the old Metal4 and Metal5 wiring of the nets that the fix touches is
   taken away. Keeping the old wiring as the router's start did not keep it.
3. The flag's flop joins a branch net above the leaves, because the
   partition's clock tree filled its leaves to the fanout limit. Its clock is
   one buffer early, which takes skew to 0.697 ns against 0.7 ns. The spare
   plan gives no leaf room for its flops (specification, section 9.1).
4. In the partition the spare cover by type misses the a21oi_1 (202.2 um
   against 185), nor2_1 (212.7 against 190) and o21ai_1 (174.7 against 165)
   near clusters c03 and c37, which the fix used up. signoff/pending lists it
   as fbc_part_eco3-spare-cover.
5. The canceller and the register block lie about 700 um apart, so the fix
   used five buf_2 repeaters from clusters on the way, one a cluster.
6. The top page net ``_1022_`` now carries the ID decode's NAND in c20,
   about 100 um from its driver, so the nor4_1 ``_1145_`` drives 0.073 pF
   at a slow-corner slew of 1.91 ns, and the top's worst setup paths
   (``access_rdata[14]`` and ``[9]``) pass through it. No spare cell lies
   near the driver (the nearest buffer, spare_c20_buf_0, is 77 um away at
   the far end of the branch), so a metal fix cannot split the load. A
   later base-layer change makes ``_1145_`` a sg13g2_nor4_2. Estimated on
   the routed wires at the slow corner (``make eco3-whatif``), the slew
   falls to 1.00 ns and the two paths go from +0.442 and +0.500 ns to
   +1.238 and +1.296 ns, and the top's worst setup becomes +0.820 ns. The
   nor4_2 is 2.88 um wider and its row has 1.44 um of fill beside it, so
   its neighbours in the row move.
7. The skew over all flops has 3 ps left against its limit (0.697 ns
   against 0.7 ns, own clock check, slow corner), and the flag's flop of
   each partition is the earliest of the 12,231 flops. A later metal fix
   gives the flop a leaf buffer of its own: the unused spare_c03_buf_0
   (buf_2), 22 um from the flop, goes between ``clknet_6_31__f_clk`` and
   the flop's clock pin. Estimated in the same way, the flop's insertion
   delay in the partition grows from 0.943 to 1.086 ns, inside the
   partition's spread of 1.050 to 1.104 ns, the flop's data input gains
   0.114 ns of setup slack (+0.724 to +0.838 ns), and the skew over all
   flops returns to 0.589 ns, as in ECO 2 (latencies of the own flat
   session with the flag flops shifted by 0.143 ns). The new net has no
   extracted wire in the estimate. The fix spends c03's last buffer and
   adds a cell to the clock tree, so the frozen clock tree of the next
   ECO excepts it as it does the flop. A base-layer change instead keeps
   one leaf at seven sinks near every cluster with a spare flop, as
   finding 3 asks of the spare plan.