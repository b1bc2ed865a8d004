======================================
ECO 1 on the routed top of release 1.0
======================================

1 Change
========

ECO 1 adds the sticky STATUS.TX_SAT[3:0] flags, set when stage 2 of the gain
stage saturates a valid, unmuted sample of a stream, and sets ID.REVISION to
1 (interface specification, section 4.1). The change was made as the
requirements prescribe for an ECO. The released RTL, bench, model and cases
stay as they are, and ``make`` still rebuilds both release 1.0 databases
byte for byte. The RTL, model and bench changes are patches in eco/eco1/,
which ``make eco1-sources`` applies to a copy under build/eco1/src, where the
patched model generates the cases again. The layout change is a script on
the routed top of release 1.0 (``make fbc_top-eco1``), and the ECO has its
own sign-off configuration, signoff/fbc_top_eco1.toml. The partitions did not
change.

The patched RTL adds eight registers, ``u_gain.stage2_sat[3:0]`` and
``u_cfg_master.tx_sat_flags[3:0]``, and changes the next state of five,
``u_cfg_master.access_rdata[8]`` and ``[15:12]``, the read data bits of
REVISION and TX_SAT. eco/eco1/changed.txt lists the five.

2 Method
========

The top is synthesized again from the patched RTL (12,092 cells, 68 more
than release 1.0's 12,024). No tool computes a functional patch, so
flow/fbc_top/eco_cones.py finds it. It matches ports, registers and macros
of the new netlist to those of the netlist written from the released
database by name, and simulates both netlists on the same 4,096 random
patterns from those points, in eight blocks whose inputs lean to 0 or 1 so
that wide decodes fire too. A net of the new netlist whose values equal
those of a released net, with at least 64 ones and 64 zeros, stands for that
net. The fan-in cones of the new registers are copied back to such nets and
to registers, ports and macros. The changed registers' inputs differ from
the released logic only on rare patterns (a read of one address), so their
cones stop at registers, ports, macros and nets already matched. The script
fails if a register that eco/eco1/changed.txt does not list changes on the
patterns. Four of the five listed registers did not change on the patterns,
so the list, not the simulation, named them. Whether the matches are right
is decided by the equivalence proof of the final netlist against the patched
RTL (section 5).

flow/fbc_top/eco_patch.tcl then works on the released final database.

1. Fill is removed. Each changed register's D input is cut, and every gate
   that then drives nothing is swept, back through its inputs.
2. The copied gates and registers are created, the new registers as scan
   flops. Each starts at the mean of the released drivers and patch cells
   that it connects to, and is legalized with every released cell locked.
3. Each released net that the patch reads is joined on the net of its buffer
   tree whose driver is nearest and which has a sink to spare. Ten
   connections on six nets had none, and the repair buffered those nets.
4. The new registers join the clock (section 3) and scan chain 1 (section 4).
5. The nets whose pins changed lose their wires and are routed again
   incrementally.

flow/fbc_top/eco_repair.tcl repairs the patched logic in the functional and
then the shift mode, with every released cell and net held by dont_touch,
except the six nets above. It sizes the patched gates for setup with a
margin of 1.3 ns and restores the top's hold margin of 0.1 ns.
flow/fbc_top/eco_finish.tcl refills and writes the final database, the GDS
inputs with the released partitions and SRAMs, the extraction and the
reports.

The following table gives the cones as eco_cones.py reported them
(build/fbc_top_eco1/reports/eco_cones.rpt). The level's gates are the
address decode, which synthesis keeps at the top of the hierarchy.

============= ============ ========= ============= =====
Unit          Gates copied New flops Changed flops Swept
============= ============ ========= ============= =====
(level)       34           0         0             6
u_cfg_master  151          4         5             57
u_gain        99           4         0             0
Total         284          8         5             63
============= ============ ========= ============= =====

The six swept cells at the level are repair buffers of the released layout
on the old read data paths.

3 Clock, scan and fanout
========================

The tree builder had filled 236 of the 246 leaves of ``core_clk`` to the
fanout limit of 8, and no leaf with a sink to spare lay within 60 um of a
new register. The script therefore copies the nearest leaf buffer, on the
same parent net and beside it, and hangs the new registers on the copy. Three
copies serve the eight registers.

============================= ========================= ===================
Leaf copy                     Parent net                Registers
============================= ========================= ===================
clkbuf_leaf_134__0969__eco1   clknet_5_19__f__0969_     tx_sat_flags[3:0],
                                                        stage2_sat[2]
clkbuf_leaf_141__0969__eco1   clknet_5_20__f__0969_     stage2_sat[0]
clkbuf_leaf_160__0969__eco1   clknet_5_23__f__0969_     stage2_sat[1], [3]
============================= ========================= ===================

Each new register stands in chain 1 (``scan_in[1]`` to ``scan_out[1]``)
ahead of the chain register nearest to it, which it now feeds. Chain 1 grew
from 952 to 960 flops, exactly the eight new registers, and every other chain
kept its length.

========= =================== ============= =============
Chain     Stagger group       Release 1.0   Release 1.1
========= =================== ============= =============
0         0 (top)             951           951
1         0 (top)             952           960
2 to 9    1 to 4 (partitions) 1,297         1,297
========= =================== ============= =============

4 Frozen figures and goals
==========================

The configuration's [frozen] table starts from the released top's DEF and
keeps outline, pins, ports, placement and clock tree. The 63 swept gates are
excepted from placement, and the eight registers and three leaf copies from
the clock tree. The goals were set from the patch before the sign-off runs.
The following table gives the figures of sign-off runs 36 and 39, which
agree.

=============== ========== ============================================
Figure          Runs 36/39 Goal and reason
=============== ========== ============================================
cells_added     301        at most 330: 292 copied cells, up to 4 leaf
                           copies and 10% for repair buffers
cells_removed   63         at most 63: the swept gates of the cone report
cells_resized   0          none set
cells_moved     0          0: no released cell may move
nets_rerouted   775        at most 900: 532 nets on the patch's pins, and
                           the router reroutes up to half as many again
=============== ========== ============================================

The 301 added cells are the 292 copied gates and registers, the three leaf
copies and six buffers of the repair. The ECO stage's own count of nets
routed again was 532 in the patch and 28 in the functional repair; the
router moved the other wires around them.

5 Timing and proof
==================

The worst paths through the patched logic, from the finish stage's report
(build/fbc_top_eco1/reports/7_final_eco_paths.rpt, slow and fast corners
loaded together), are the following.

======= ===== ================================= ================================ ==========
Corner  Check From                              To                               Slack (ns)
======= ===== ================================= ================================ ==========
slow    setup u_gain.partial_high[46]           u_gain.stage2_sat[1]             +0.821
slow    setup u_gain.partial_low[159]           u_gain.stage2_sat[3]             +0.968
slow    setup u_reg_port.access_addr[12]        u_cfg_master.access_rdata[14]    +1.051
fast    hold  u_gain.stage2_sample[70]          u_gain.tx_q[34]                  +0.169
fast    hold  u_cfg_master.access_rdata[15]     u_cfg_master.access_rdata[12]    +0.187
======= ===== ================================= ================================ ==========

The two hold paths pass nets that the patch loads. The second is a scan
path, from a changed register to the next register of its chain.

The stage 2 clipping event reads the released adder's nets and adds six
gates behind them, so it is now the top's worst setup path. The margin of
1.3 ns in the repair sized those gates and took the path from +0.666 to
+0.821 ns in the flow's report, and sign-off runs 36 and 39 gave +0.906 ns. The
equivalence proof (``make equiv-fbc_top_eco1``, in the CI run of commit
7be4455) found the ECO's routed netlist equivalent to the patched RTL,
registers free, with the scan enable held low. Sign-off's equiv check proved it against the resynthesized netlist
register by register, and its RTL comparison rests 188 of 6,603 points on
random simulation, the same gain stage partial products as in release 1.0.

6 Before and after
==================

The following table compares the release 1.0 top (sign-off run 38) with
the ECO 1 top (sign-off run 39), and both with their own checks.

================================= ============= =============
Figure                            Release 1.0   Release 1.1
================================= ============= =============
Setup, slow, func and mbist (ns)  +2.049        +0.906
Setup, slow, shift (ns)           +3.150        +3.141
Setup, slow, capture (ns)         +2.619        +2.579
Hold, fast, every mode (ns)       +0.124        +0.124
Hold, typical, every mode (ns)    +0.217        +0.217
Flat setup, slow, func (ns)       +0.796        +0.796
Flat hold, fast (ns)              +0.095        +0.095
Cell area (um2)                   244,677       247,245
Placed cells                      15,051        15,289
Spine utilization, final layout   67.8%         68.4%
Power (mW)                        151.89        152.05
Sign-off IR drop                  0.535%        0.536%
Own IR, functional, in all, 1.25x 1.527%        1.530%
Own IR, scan shift, in all, 1.25x 0.635%        0.637%
Clock insertion, slow (ns)        2.611         2.616
Clock skew, slow (ns)             0.585         0.589
Stagger (ns)                      7.660         7.655
Hold buffers, top                 0.608%        0.602%
Strict antenna markers            0             0
Mutants, all and control          26/30, 16/20  26/30, 16/20
Coverage, lines and branches      98.8%, 98.7%  98.9%, 98.7%
================================= ============= =============

Both releases' figures here come from the release run of release 1.1 (runs
37 to 39 and the own checks of the same build). Flat setup in the
functional modes is the partition's own path in both. Before the repair's
setup margin of section 2 was set, the flat run on the ECO top gave +0.666
ns on the stage 2 clipping path.

7 Runs that failed
==================

Run 33, the first sign-off of the ECO top without the bench, failed two
checks. Sign-off's reader could not open the router's database
(``incompatible database schema revision 0.139 > 0.129``), so [frozen] now
starts from the released DEF. Its parasitics check found 35 nets without
parasitics, all on the new registers, whose names the script had written
with bare bus brackets, which a DEF reader takes as bus bits. The script now
escapes them as the released database does.

Run 34 failed the design check, because the patched bench had 13 runs
against sign-off's 12. The bench gained ``+then=NAME``, which plays a second
case from a fresh power-up, and first_swap and delay_change now share one
run. Its bench and simulations on the netlists failed on the unpatched
bench's ID, and [frozen] failed on the 63 swept cells and 11 clock tree
changes, which are now excepted. Run 35 judged only frozen and goals and
passed both. Run 36, a whole run with ``--record``, gave SIGNOFF PASS with 31
checks, and the release run repeated it on the same layout (run 39).

The own checks on the ECO top first failed two checks. The drop check found
no power table of the ECO top's sign-off, because that trial run wrote its
report elsewhere; run on that table it passed. The region check read the
ECO's final layout and failed on the spine's utilization after the tree,
repair and ECO (68.4%, and 67.8% in release 1.0's final layout), which the
62% target does not judge. The ECO places nothing again, so the check now
reads the release's placed top. The same reading showed one delay buffer
(``max_length1994``, sg13g2_dlygate4sd2_1 on ``scan_in[2]``) in the south
channel, which release 1.0's tree stage placed there. The channel rule names
buffers and inverters, and the region check reads only the placed design,
so the cell was never judged. It is listed as an open item in the
integration notes.

The reset X check expected REVISION 0. It now takes the revision to expect
(``GATE_REVISION``), and fails with 0 on the ECO netlist.

Each of the ECO's own checks was seen to fail on a bad input once, outside
the release run. eco_cones.py stopped with ``u_cfg_master.access_rdata[8]
changes on pins ['D'] but is not listed as changed`` when that register was
left out of eco/eco1/changed.txt. The equivalence proof of the release 1.0
top's final netlist against the patched RTL gave NOT-EQUIVALENT, with the
difference at ``reg_rdata[8]``, the REVISION bit. ``make layout-check-eco1``
failed on a copy of the ECO's reports with one router violation added, and
on one with a negative setup slack.

8 Not done
==========

The matches of section 2 rest on simulation until the equivalence proof
confirms them, and the list of changed registers was written by hand from
the RTL patch. The leaf copies add three cells to the released clock tree.
The delay buffer in the south channel stays as release 1.0 placed it.
