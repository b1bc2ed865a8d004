==================
Georgette-FBC runs
==================

1 Runs
======

The following table lists every run of the flow, with the last stage that it
reached. Synthesis slack is the synthesis tool's estimate of the layout at the
slow corner (8 ns), before scan, clock tree and repair. Area is the standard
cell area without the SRAMs.

=== ========== ==== ========== ======== ===== ====== ======== ===== ==========
No. Level      TAPS Stage      WNS (ns) TNS   Hold   Overflow DRC   Area (um2)
=== ========== ==== ========== ======== ===== ====== ======== ===== ==========
1   fbc_part   8    synthesis  +0.07    0.0   n/a    n/a      n/a   430,623
2   fbc_top    8    synthesis  +0.04    0.0   n/a    n/a      n/a   188,481
3   fbc_part   4-10 synthesis  see 2    0.0   n/a    n/a      n/a   see 2
4   fbc_part   6    synthesis  +0.06    0.0   n/a    n/a      n/a   356,693
5   fbc_top    6    synthesis  +0.004   0.0   n/a    n/a      n/a   188,378
6   fbc_top    6    placement  +0.17    0.0   n/a    n/a      n/a   230,662
7   fbc_top    6    placement  +1.57    0.0   n/a    n/a      n/a   230,662
8   fbc_part   6    synthesis  +0.06    0.0   n/a    n/a      n/a   356,693
9   fbc_top    6    synthesis  +0.03    0.0   n/a    n/a      n/a   188,238
10  fbc_part   6    final      +0.93    0.0   +0.09  18       0     424,388
11  fbc_top    6    routing    +1.69    0.0   +0.10  4,621    129   238,631
12  fbc_top    6    final      +1.773   0.0   +0.085 1        0     242,943
13  fbc_top    6    final      +1.815   0.0   +0.108 1        0     243,926
14  fbc_part   6    sign-off   +0.90    0.0   +0.07  13       0     424,800
15  fbc_part   6    sign-off   +0.85    0.0   +0.09  0        0     424,314
16  fbc_part   6    sign-off   +0.80    0.0   +0.08  0        0     426,088
17  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
18  fbc_top    6    sign-off   +1.598   0.0   +0.053 5        0     245,902
19  fbc_top    6    sign-off   +1.650   0.0   +0.039 not kept 1     244,313
20  fbc_top    6    sign-off   +1.090   0.0   +0.068 4        0     244,695
21  fbc_top    6    sign-off   +1.923   0.0   +0.005 1        0     242,840
22  fbc_top    6    sign-off   +1.801   0.0   +0.132 1        0     243,860
23  fbc_top    6    sign-off   +1.924   0.0   +0.123 0        0     243,737
24  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
25  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
26  fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
27  fbc_top    6    stopped    n/a      n/a   n/a    0        n/a   244,677
28  fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
29  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
30  fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
31  fbc_part   6    release    +0.796   0.0   +0.085 0        0     426,088
32  fbc_top    6    release    +2.049   0.0   +0.124 0        0     244,677
33  ECO 1 top  6    sign-off   +0.774   0.0   +0.124 n/a      0     247,220
34  ECO 1 top  6    sign-off   +0.756   0.0   +0.124 n/a      0     247,225
35  ECO 1 top  6    frozen     n/a      n/a   n/a    n/a      n/a   n/a
36  ECO 1 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     247,245
37  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
38  fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
39  ECO 1 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     247,245
40  fbc_part   6    release    +0.796   0.0   +0.085 0        0     426,088
41  fbc_top    6    release    +2.049   0.0   +0.124 0        0     244,677
42  ECO 1 top  6    release    +0.906   0.0   +0.124 n/a      0     247,245
43  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
44  fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
45  ECO 1 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     247,245
46  fbc_part   6    release    +0.796   0.0   +0.085 0        0     426,088
47  fbc_top    6    release    +2.049   0.0   +0.124 0        0     244,677
48  ECO 1 top  6    release    +0.906   0.0   +0.124 n/a      0     247,245
49  ECO 2 part 6    sign-off   +0.794   0.0   +0.085 n/a      0     434,166
50  ECO 2 top  6    stopped    n/a      n/a   n/a    n/a      n/a   n/a
51  ECO 2 part 6    sign-off   +0.794   0.0   +0.085 n/a      0     434,166
52  ECO 2 top  6    sign-off   +0.906   0.0   +0.124 n/a      n/a   251,668
53  ECO 2 part 6    sign-off   +0.794   0.0   +0.085 n/a      0     434,166
54  ECO 2 top  6    cut        n/a      n/a   n/a    n/a      n/a   n/a
55  ECO 2 top  6    partial    +0.906   0.0   +0.124 n/a      n/a   251,668
56  ECO 2 top  6    DRC only   n/a      n/a   n/a    n/a      0     n/a
57  fbc_part   6    drop only  n/a      n/a   n/a    n/a      n/a   n/a
58  fbc_part   6    cut        n/a      n/a   n/a    n/a      n/a   n/a
59  ECO 2 part 6    cut        n/a      n/a   n/a    n/a      n/a   n/a
60  fbc_top    6    cut        n/a      n/a   n/a    n/a      n/a   n/a
61  ECO 1 top  6    cut        n/a      n/a   n/a    n/a      n/a   n/a
62  ECO 2 top  6    cut        n/a      n/a   n/a    n/a      n/a   n/a
63  fbc_part   6    cut        n/a      n/a   n/a    n/a      n/a   n/a
64  ECO 2 part 6    cut        n/a      n/a   n/a    n/a      n/a   n/a
65  fbc_top    6    cut        n/a      n/a   n/a    n/a      n/a   n/a
66  ECO 1 top  6    cut        n/a      n/a   n/a    n/a      n/a   n/a
67  ECO 2 top  6    cut        n/a      n/a   n/a    n/a      n/a   n/a
68  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
69  ECO 2 part 6    sign-off   +0.794   0.0   +0.085 n/a      0     434,166
70  fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
71  ECO 1 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     247,245
72  ECO 2 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     251,668
73  fbc_part   6    release    +0.796   0.0   +0.085 0        0     426,088
74  ECO 2 part 6    release    +0.794   0.0   +0.085 n/a      0     434,166
75  fbc_top    6    release    +2.049   0.0   +0.124 0        0     244,677
76  ECO 1 top  6    release    +0.906   0.0   +0.124 n/a      0     247,245
77  ECO 2 top  6    release    +0.906   0.0   +0.124 n/a      0     251,668
78  ECO 2 part 6    drop only  n/a      n/a   n/a    n/a      n/a   n/a
79  ECO 3 part 6    sign-off   +0.785   0.0   +0.085 n/a      0     434,166
80  ECO 3 top  6    sign-off   +0.502   0.0   +0.124 n/a      n/a   251,668
81  ECO 3 part 6    sign-off   +0.785   0.0   +0.085 n/a      0     434,166
82  ECO 3 top  6    sign-off   +0.502   0.0   +0.124 n/a      0     251,668
83  ECO 3 part 6    release    +0.785   0.0   +0.085 n/a      0     434,166
84  ECO 3 top  6    release    +0.502   0.0   +0.124 n/a      0     251,668
85  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
86  ECO 2 part 6    sign-off   +0.794   0.0   +0.085 n/a      0     434,166
87  ECO 3 part 6    sign-off   +0.785   0.0   +0.085 n/a      0     434,166
88  fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
89  ECO 1 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     247,245
90  ECO 2 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     251,668
91  ECO 3 top  6    sign-off   +0.502   0.0   +0.124 n/a      0     251,668
92  fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
93  ECO 2 part 6    sign-off   +0.794   0.0   +0.085 n/a      0     434,166
94  ECO 3 part 6    sign-off   +0.785   0.0   +0.085 n/a      0     434,166
95  fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
96  ECO 1 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     247,245
97  ECO 2 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     251,668
98  ECO 3 top  6    sign-off   +0.502   0.0   +0.124 n/a      0     251,668
99  fbc_part   6    release    +0.796   0.0   +0.085 0        0     426,088
100 ECO 2 part 6    release    +0.794   0.0   +0.085 n/a      0     434,166
101 ECO 3 part 6    release    +0.785   0.0   +0.085 n/a      0     434,166
102 fbc_top    6    release    +2.049   0.0   +0.124 0        0     244,677
103 ECO 1 top  6    release    +0.906   0.0   +0.124 n/a      0     247,245
104 ECO 2 top  6    release    +0.906   0.0   +0.124 n/a      0     251,668
105 ECO 3 top  6    release    +0.502   0.0   +0.124 n/a      0     251,668
106 2.0 part   6    sign-off   +0.877   0.0   +0.084 not kept 0     419,750
107 2.0 part   6    stopped    n/a      n/a   n/a    8        n/a   417,780
108 2.0 part   6    sign-off   +0.649   0.0   +0.081 8        0     417,780
109 2.0 part   6    sign-off   +0.649   0.0   +0.081 8        0     417,780
110 2.0 top    6    sign-off   +1.379   0.0   +0.112 1        0     246,340
111 2.0 top    6    sign-off   +1.379   0.0   +0.112 1        0     246,340
112 2.0 part   6    sign-off   +0.649   0.0   +0.081 8        0     417,780
113 fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
114 ECO 2 part 6    sign-off   +0.794   0.0   +0.085 n/a      0     434,166
115 ECO 3 part 6    sign-off   +0.785   0.0   +0.085 n/a      0     434,166
116 fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
117 ECO 1 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     247,245
118 ECO 2 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     251,668
119 ECO 3 top  6    sign-off   +0.502   0.0   +0.124 n/a      0     251,668
120 2.0 part   6    sign-off   +0.649   0.0   +0.081 8        0     417,780
121 2.0 top    6    sign-off   +1.379   0.0   +0.112 1        0     246,340
122 2.0 part   6    release    +0.649   0.0   +0.081 8        0     417,780
123 2.0 top    6    release    +1.379   0.0   +0.112 1        0     246,340
124 2.1 part   6    sign-off   +0.649   0.0   +0.081 8        0     417,780
125 2.1 top    6    sign-off   +1.197   0.0   +0.117 1        0     246,691
126 2.1 top    6    bench      n/a      n/a   n/a    1        n/a   246,691
127 2.1 part   6    bench      n/a      n/a   n/a    8        n/a   417,780
128 2.1 top    6    bench      n/a      n/a   n/a    1        n/a   246,691
129 fbc_part   6    sign-off   +0.796   0.0   +0.085 0        0     426,088
130 ECO 2 part 6    sign-off   +0.794   0.0   +0.085 n/a      0     434,166
131 ECO 3 part 6    sign-off   +0.785   0.0   +0.085 n/a      0     434,166
132 fbc_top    6    sign-off   +2.049   0.0   +0.124 0        0     244,677
133 ECO 1 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     247,245
134 ECO 2 top  6    sign-off   +0.906   0.0   +0.124 n/a      0     251,668
135 ECO 3 top  6    sign-off   +0.502   0.0   +0.124 n/a      0     251,668
136 2.1 part   6    sign-off   +0.649   0.0   +0.081 8        0     417,780
137 2.1 top    6    sign-off   +1.197   0.0   +0.117 1        0     246,691
138 2.1 part   6    release    +0.649   0.0   +0.081 8        0     417,780
139 2.1 top    6    release    +1.197   0.0   +0.117 1        0     246,691
=== ========== ==== ========== ======== ===== ====== ======== ===== ==========

Runs 49 to 52 are the sign-off runs of the ECO 2 layouts on the development
build (run record on ECO 2). Run 49 passed every check but the record check
(no row yet), run 51 repeated it with ``--record`` and gave SIGNOFF PASS,
run 50 was stopped, and run 52 failed DRC, LVS and the level check for
causes outside the layout (run record on ECO 2, section 7). Run 53 repeated
the partition without ``--record`` and gave SIGNOFF PASS with 31 checks, the
record check among them. The area counts the spare cells, not the
decoupling cells. Run 54 repeated the top after it and ended with its
session in the DRC check. Run 55 judged the top with ``--record`` and every
check but DRC and mutants (29 passed, SIGNOFF PARTIAL) and wrote its row of
runs/signoff.csv; run 56 judged its DRC alone and passed it in 14 minutes,
with the partition a black box passed in run 53. Run 57 read the released
partition's power and drop again, for the comparison of the sign-off drop in
the run record on ECO 2, section 6.

Runs 58 to 67 were the first release run of release 1.3, on commit dfcb4a8;
they ended, or had not yet started, when their machine was shut down, and
no result of them was kept. Runs 68 to 77 are the release run of release 1.3 (section 15).

Runs 8 and 9 synthesized the RTL after its last changes to the register port,
the schedule SRAM wrapper and the partition's ports, and are the netlists in
force. The partition's netlist did not change in size, and the top gained 10
cells. Every synthesis self-check proved each step from the design as read
to the netlist.

Runs 10 and 11 are the layout of the CI run on a clean copy of the project,
which took 4 minutes 36 seconds on four cores. Their slack is the flow's own
report at the slow corner (after global routing at the top), overflow is the
global router's count of tracks, and DRC is the detailed router's count. Area
is the standard cell area after the clock tree, without the SRAMs and
partitions. The top's 129 violations (85 shorts and 40 spacing faults on
TopMetal1 at the west core edge) are listed as pending, and its die was
2,204.64 x 2,358.72 um (5.20 mm2).

Runs 12 and 13 are the top's layout after the fixes of the record on its
clean routing, on the views of the partition's first and rebuilt layouts.
Their slack is the sign-off command's over every mode and corner, with the
partitions timed by their views, and their area counts the antenna diodes.

Runs 14 to 16 took the partition to its GDS and views and through the whole
sign-off run, whose setup slack at the slow corner and hold slack at the fast
corner the table gives. Run 16 is the partition's layout in force, and the
record of the partition's final layout gives its figures.

2 Choice of TAPS
================

Run 3 synthesized the partition once for each accepted value of TAPS, from
the same RTL as run 4, with only the package constant changed. The following
table gives the counts. Counted cells leave out buffers and ties, as the
sign-off size limit does.

==== ====== ======= ====== ======== ========== ==============
TAPS Cells  Counted Flops  Buffers  Area (um2) Slack (ns)
==== ====== ======= ====== ======== ========== ==============
4    20,395 19,498  2,170  897      279,688    +0.007
5    25,710 24,849  2,506  861      343,100    +0.08
6    26,714 25,722  2,595  992      356,693    +0.06
7    31,814 30,718  2,910  1,096    417,756    +0.09
8    32,826 31,554  2,999  1,272    430,623    +0.07
9    37,666 36,305  3,333  1,361    488,931    +0.02
10   38,388 36,761  3,422  1,627    503,282    +0.13
==== ====== ======= ====== ======== ========== ==============

TAPS = 6 was chosen because its 26,714 cells lie nearest the planned 28,000
cells a partition. The count rises in steps at odd values, where a further
multiplier set is added, and the coefficient banks and LMS grow with every
tap.

3 Cell counts by unit
=====================

The following table gives the partition's cells by unit in runs 4 and 8,
which are equal, with the TAPS = 8 count of run 1 beside it.

============== ====== ====== ======== ========== ============
Unit           Cells  Flops  Buffers  Area (um2) Run 1 cells
============== ====== ====== ======== ========== ============
u_fir_bank     11,508    762      239    140,501       15,402
u_coef_banks    5,184    384      278     65,475        6,876
u_lms           4,467    431      114     59,152        4,426
u_est_store     1,308    265       93     22,417        1,344
u_swap_ctrl     1,265    188       96     19,356        1,338
u_delay_line      871    250       54     17,579        1,044
u_canceller       372     25        1      4,761          373
u_regs            307     59       15      5,156          295
SRAM wrappers     281     96       57      6,302          281
u_bist_collar     156     11        8      1,981          151
u_rst_sync          2      2        0         98            2
partition own     993    122       37     13,914        1,294
Total          26,714  2,595      992    356,693       32,826
============== ====== ====== ======== ========== ============

The following table gives the top's own cells by unit in run 9. The four
partitions are black boxes there.

================ ====== ====== ======== ==========
Unit             Cells  Flops  Buffers  Area (um2)
================ ====== ====== ======== ==========
u_gain            8,101    690      286    104,093
u_cfg_master      1,427    423       83     29,388
u_timer           1,041    254       17     19,722
u_reg_port          570    172       49     11,790
u_sched             247    101       28      6,254
u_mbist             243     59        6      4,526
u_rx_port           208    205        0     10,070
u_tcc                56     17        0      1,274
u_core_rst_sync       3      3        0        147
u_reg_rst_sync        2      2        0         98
u_reg_clk_mux         1      0        0         20
top own             125      0       17        856
Total            12,024  1,926      486    188,238
================ ====== ====== ======== ==========

The top's own logic is 12,024 cells against the planned 16,000, and the
partition's 26,714 against 28,000. Both lie within the sign-off size limits
(56,000 and 32,000 cells, buffers and ties aside).

4 Early checks
==============

The early sign-off run judges the constraints of every mode and corner on a
netlist or a placed DEF, with ideal clocks. The following table gives its
results after the fixes of the record on early checks and crossings. The
placed DEFs are those of the CI run.

========= ======================= ===== =========== ========== ===== =========
Level     Input                   Lock  Constrained Exceptions SDC   Endpoints
========= ======================= ===== =========== ========== ===== =========
fbc_part  synthesized netlist     2/2   33/33       3/3        38/38 13,706
fbc_part  placed DEF              2/2   33/33       3/3        38/38 26,684
fbc_top   synthesized netlist     2/2   33/33       3/3        39/39 12,583
fbc_top   placed DEF              2/2   33/33       3/3        39/39 22,102
========= ======================= ===== =========== ========== ===== =========

Every verdict was SIGNOFF PARTIAL, the best that an early run gives. The top
was judged with the views of the routed partition, so the paths into and out
of the partitions were timed. Taps were not judged, because the kit needs
none.

5 Crossings
===========

The crossing check needs a DEF, so it was run on the routed layouts of the
CI run. The partition passed 7 of 7 items and the top 18 of 18, in every
mode: both resets, the request and acknowledge synchronizers, the command and
read data registers as qualified data, mbist_mode and mbist_start. The
entries for the test modes, for the partitions' reset pins and for the test
clock controller's direct reset are taken on their reason and are not
verified.

6 Equivalence
=============

The following table gives the proofs of the netlists against the RTL.

========= ===================== ========== ======== ===============
Level     Netlist               Verdict    Time (s) Held inputs
========= ===================== ========== ======== ===============
fbc_part  synthesized (run 8)   equivalent 5        none
fbc_top   synthesized (run 9)   equivalent 3        none
fbc_part  final layout (run 10) equivalent 12       scan enable 0
fbc_top   routed (run 11)       equivalent 5        scan enable 0
========= ===================== ========== ======== ===============

The SRAMs and, at the top, the four partitions were compared at their pins,
and fill cells were dropped as cells without function. A copy of the
partition's netlist with one NAND gate in the canceller turned into a NOR
gate was reported not equivalent (exit 1), so the proof does fail on a faulty
netlist. Pulses on clocks and resets and the scan logic were not compared, as
the record on equivalence explains.

7 CI run
========

The following table gives the steps of the CI run on a clean copy of the
project.

================= ======================================================
Step              Result
================= ======================================================
bench             both levels passed (13 and 14 items), 62.5 Msps, latency
                  8 cycles, swap 12 cycles
synthesis         runs 8 and 9
layout            runs 10 and 11, both levels routed
layout check      passed, with the top's router violations pending
early             both placed DEFs, nothing failed
floorplan check   failed, with an error in its own script after the
                  partition's orientation and utilization items
equivalence       both last netlists equivalent
================= ======================================================

8 Sign-off runs
===============

Runs 17 to 20 are whole sign-off runs of the layouts that ``make signoff``
built from a clean checkout. Their slack is sign-off's worst setup slack at
the slow corner and hold slack at the fast corner, DRC is the kit's deck
count (router violations were 0 in each), and overflow is the global
router's. The global routing log of run 19 was overwritten by run 20, so its
overflow is not kept. The partition passed in run 17 and the top in run 20, as the
records on the sign-off of each level give. runs/signoff.csv holds the
figures of runs 17 and 20 as the sign-off command wrote them with
``--record``.

9 Closure runs
==============

Runs 21 and 22 are whole sign-off runs of the top on the partition of run 17,
whose routed DEF was rebuilt byte for byte. Run 21 took the layout built at
commit cf76070, with the schedule SRAM's clock chain fed from its branch's
driver, a buffer on each partition clock pin and the south channel's
overflow fixes. It failed the final-netlist simulation of the resets run,
where scan shift set ``mbist_done`` during the scan test and the bench judged
it, and its shift-mode hold fell to 0.005 ns on ``scan_in[2]`` into
``u_part0``. The bench then judged the BIST flags outside scan test only, the
partition clock buffers were taken out and the ECO stage was added with a
pass in each of functional and shift mode. Run 22 took the layout built at
commit 12baf0e and passed every check but the record of figures, which still
held run 20's. Its area counts the ECO stage's hold buffers. The records on
port timing across the hierarchy, on the ECO stage and on the global overflow
at the south channel give the trials between runs 20 and 22.

Run 23 took the top built at commit 2ffeefc, with the grid of the record on
the spine's feed (rails on to the ring, four-column via stacks in the spine)
and the congestion report cleared before each global route. It passed all 30
checks and its figures were written to runs/signoff.csv with ``--record``.
Global routing ended with no overflow. Run 24 is the partition's whole
sign-off on this machine's first rebuild, at commit 83758f5, whose routed
DEF equals run 17's byte for byte and is unchanged by the ECO stage. It
passed 30 checks, two more than run 17, whose lock and goals checks had
nothing to judge: the configuration now includes the locked limits, with the
die-area goal that the specification gained at the RTL freeze.

10 Closure run
==============

Runs 25 and 26 are the whole sign-off runs of ``make signoff`` from a clean
checkout of commit dca9ff2, in 31 minutes 38 seconds. The partition gave
SIGNOFF PASS with 29 checks. Its lock check had nothing to judge, because the
clone had no lock folder beside it. The top passed 29 checks and failed the
record of figures, which still held run 23's (732 excepted endpoints against
776). The own checks (flat timing, clock, stagger, hold buffers, drop of both
workloads, regions) and the simulations on the final netlists (scan shift,
memory BIST, reset X check) all passed in the same run. The strict antenna
check was committed after the run's checkout, so it was run beside it on the
same layout, built again byte for byte in the working build, and found no
marker. Run 27 was a sign-off of that rebuilt top with ``--record``, stopped
when its LVS found no sign-off of the partition's GDS, which a later make had
streamed again with new header dates; the stream now writes none. Run 28
repeated the top's sign-off with ``--record`` in the closure run's own clone
and gave SIGNOFF PASS with 29 checks, and its figures are in runs/signoff.csv.

11 Release 1.0
==============

Runs 29 to 32 are the release run of commit 1316aa0, which the record on
release 1.0 gives in full. ``make signoff`` from a clean checkout gave SIGNOFF
PASS at both levels (runs 29 and 30), and ``signoff run --release`` on the
same build gave SIGNOFF PASS at both levels (runs 31 and 32). The layouts
equal the closure run's byte for byte.

12 ECO 1
========

Runs 33 to 36 are the sign-off runs of the ECO 1 top
(signoff/fbc_top_eco1.toml), which the run record on ECO 1 gives in full.
The ECO routes incrementally on the routed release 1.0 top, so it has no
global routing overflow of its own. Run 33 judged the layout without the
bench and failed on the frozen start, which sign-off's reader could not open
as a database, and on 35 nets whose new names it read as bus bits. Run 34
failed the design check on 13 bench runs, the bench on the unpatched bench
and frozen on the changes not yet excepted. Run 35 judged frozen and goals
only and passed both. Run 36, a whole run with ``--record`` on the layout of
commit 30280f0 and the bench of commit 73bac01, gave SIGNOFF PASS with 31
checks, and its figures are in runs/signoff.csv.

13 Release 1.1
==============

Runs 37 to 42 are the release run of commit 7be4455, which the record
on release 1.1 gives in full. ``make signoff`` from a clean checkout rebuilt
release 1.0 and then ECO 1, and gave SIGNOFF PASS on the partition (run 37),
the release 1.0 top (run 38) and the ECO 1 top (run 39). ``signoff run
--release`` on the same build gave SIGNOFF PASS on all three (runs 40 to
42). The
routed DEFs of both release 1.0 levels equal release 1.0's byte for byte.

14 Release 1.2
==============

Runs 43 to 48 are the release run of commit c02fe45, which the record on
release 1.2 gives in full. The layouts are release 1.1's byte for byte, so
the figures of the table are too. ``make signoff`` from a clean checkout gave
SIGNOFF PASS on the partition (run 43), the release 1.0 top (run 44) and the
ECO 1 top (run 45), with every own check passing, the new current density
check among them. ``signoff run --release`` on the same build gave SIGNOFF
PASS on all three (runs 46 to 48).

15 Release 1.3
==============

Runs 68 to 77 are the release run of commit 9187613, which the record on
release 1.3 gives in full. ``make signoff`` from a clean checkout rebuilt
releases 1.0 and 1.1 and both ECO 2 layouts, every routed DEF equal to the
earlier builds' byte for byte, and gave SIGNOFF PASS on the partition (run
68), the ECO 2 partition (run 69), the release 1.0 top (run 70), the ECO 1
top (run 71) and the ECO 2 top (run 72), with every own check passing on all
three tops, the grid comparison among them. ``signoff run --release`` from
a second clean checkout of the same commit gave SIGNOFF PASS on all five
(runs 73 to 77). Runs 69 and 72 judged the same layouts as runs 51 and 52
and gave the same figures; run 72 is the first whole passing run of the
ECO 2 top.

Run 78 judged the ECO 2 partition's power and drop alone, on a scratch copy
of its DEF with the decoupling cells taken out (checks/strip_decaps.py),
and read the release's 0.087%, which confirms the cause of the drop rise
that the run record on ECO 2 gives in section 6.

16 ECO 3
========

Runs 79 to 82 judged ECO 3 (run record on ECO 3). Runs 79 (partition, all
but the function group) and 80 (top, logic, timing and layout) failed only
the frozen check, whose tables first named the layers that may change,
while the command holds the layers that they name. Runs 81 and 82, whole
runs with ``--record`` on commit ad73dac, gave SIGNOFF PASS on the ECO 3
partition and top with every frozen figure within its goal: no cell added,
removed, moved or resized, and 46 and 19 nets rerouted against goals of at
most 46 and 19. Runs 83 and 84 repeated them with ``signoff run --release``
from the same worktree and also passed. Runs 85 to 91 are a rehearsal of
the release run, not the release: ``make signoff`` from a clean checkout of
commit 11846c1 beside the project's locked limits, which rebuilt every
level, signed off all seven configurations (SIGNOFF PASS, the lock and
record checks among them), and passed every own check, final-netlist
simulation and ECO check in 90 min 3 s. Every routed DEF of releases 1.0 to
1.3 came out equal to the earlier builds byte for byte.

17 Release 1.4
==============

Runs 92 to 105 are the release run of commit ac69eb1, which the record on
release 1.4 gives in full. ``make signoff`` from a clean checkout rebuilt
every level, each routed DEF equal to the earlier builds' byte for byte, and
gave SIGNOFF PASS on the partition (run 92), the ECO 2 partition (run 93),
the ECO 3 partition (run 94), the release 1.0 top (run 95), the ECO 1 top
(run 96), the ECO 2 top (run 97) and the ECO 3 top (run 98), with every own
check, final-netlist simulation and ECO check passing on all four tops.
``signoff run --release`` from a second clean checkout of the same commit
gave SIGNOFF PASS on all seven (runs 99 to 105). Runs 94 and 98 judged the
same layouts as runs 81 and 82 and gave the same figures.

18 Release 2.0
==============

Runs 106 to 111 judged release 2.0, the clock-gated derivative (run record
on release 2.0). Run 106, the first whole run of the partition, passed every
layout, timing, power and drop check at 25.788 mW, and failed the RTL
comparison, because an array of the FIR bank had writes on two clocks and
stayed a memory, and with it the mutants' set-aside analysis. The array went
back to release 1.4's code. Run 107 was stopped when its coverage could not
build the directed runs, and run 108, the first with ``--record``, failed
only the mutants (24 of 30). Two more directed runs caught survivors 11 and
13, and run 109 gave SIGNOFF PASS with 30 checks. Run 110, the top's first
with ``--record``, failed only the mutants, whose flat netlist lacked the
partitions' scopes that one directed run reads; with that run limited to the
partition's configuration, run 111 gave SIGNOFF PASS with 31 checks, and
run 112 repeated the partition's on the same configuration as run 111's
commit and passed with 30 checks. The
global routing of the flow left 8 tracks of overflow on 7 gcell edges in the
partition and 1 at the top, and detailed routing ended with no violation at
both levels.

19 Release 2.0 release run
==========================

Runs 113 to 123 are the release run of commit 95392a9, which the record on
release 2.0 gives in full. ``make signoff`` from a clean checkout rebuilt
every level, each routed DEF equal to the earlier builds' byte for byte, and
gave SIGNOFF PASS on all nine configurations: the partitions of releases
1.0, ECO 2 and ECO 3 (runs 113 to 115), the tops of releases 1.0, ECO 1,
ECO 2 and ECO 3 (runs 116 to 119), and the release 2.0 partition and top
(runs 120 and 121), with every own check, final-netlist simulation, proof
and ECO check passing. ``signoff run --release`` from a second clean
checkout gave SIGNOFF PASS on the release 2.0 partition (run 122) and top
(run 123). The release 2.0 runs judged the same layouts as runs 109, 111 and
112 and gave the same figures; their bench now holds the four directed runs,
and the mutants and coverage are the bench's alone.

20 Release 2.1
==============

Runs 124 to 128 judged release 2.1, which mends four faults of release
2.0's top, on the development build (run record on release 2.1). Run 124
signed off the partition, whose layout is release 2.0's, with the first
bench of the mends and release 2.0's figures. Run 125, the new top's first
whole run with ``--record``, passed every check but the mutants (25 of 30):
a new mutant of the mends, the core side's register clock toggle seen
inverted, survived. Run 126 ran the bench checks alone with reset_read at
slower register clocks and still missed it, because sign-off's mutants run
on a netlist without the port's assertion. Run 127 checked the partition's
bench alike, and run 128, with reset_read's check at the ports, caught 26
of 30 and 16 of 20.

Runs 129 to 139 are the release run of commit d8963b4. ``make signoff`` from
a clean checkout rebuilt every level, each routed DEF of releases 1.0 to 2.0
equal to the earlier builds' byte for byte, and gave SIGNOFF PASS on all
nine configurations: the partitions of releases 1.0, ECO 2 and ECO 3 (runs
129 to 131), the tops of releases 1.0, ECO 1, ECO 2 and ECO 3 (runs 132 to
135), and the release 2.1 partition and top (runs 136 and 137), with every
own check, final-netlist simulation, proof and ECO check passing.
``signoff run --release`` from a second clean checkout gave SIGNOFF PASS on
the release 2.1 partition (run 138) and top (run 139). The release 2.1 runs
judged the same layouts as runs 124 and 125 and gave the same figures.

