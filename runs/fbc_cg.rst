====================================================
Release 2.0: the clock-gated derivative, both levels
====================================================

Release 2.0 is release 1.4's function with functional clock gates, built
again at both levels from synthesis (specification, section 15). Its
sources are release 1.4's with the patch set of cg/, which the build
applies to a copy (``make cg-sources``). Each level runs the released
stage scripts in build/cg/LEVEL, and the spare and decoupling plan of ECO 2
then makes the final layout in build/LEVEL_cg, which the sign-off
configurations signoff/fbc_part_cg.toml and signoff/fbc_top_cg.toml judge.
The power goals of those configurations (at most 30.0 and 137.0 mW) were
committed in b77f35a, before their first run.

1 Gates
=======

Three gating patches were written side by side from the plan of section 15,
one for the partition's datapath, one for its control and one for the top,
each against the locked bench. Every gated group lost its hold multiplexer,
and the gates' test enable is the level's scan enable. The first patches of
the register units failed the locked bench: MU_SHIFT and DELAY read 0 and
not 12 and 64 after power-up, and the top's gains 0 and not 0x1000. The
bench holds reset low from time zero, a simulator applies an asynchronous
reset only on its edge, and the closed gates kept the flops at their
power-up values. Every gate over flops with a reset is therefore also open
while that reset is asserted (specification, section 15.6).

The following table gives the gates as built, from ``make cg-clock-gates``
on the final layouts of commit 0562346.

============ ===== ===== ================ ================================
Level        Gates Flops Flops a gate     Gate to its flops' centre
============ ===== ===== ================ ================================
Partition    69    1,417 5 to 32          67.9 um at most (after the tree)
Top          40    748   5 to 32          21.9 um at most (after the tree)
============ ===== ===== ================ ================================

At placement the gates lay up to 588 um (partition) and 674 um (top) from
their flops' centre, because the placer does not weigh clock nets. The tree
builder moves each gate to its sinks, so the distances above hold from the
clock tree stage on.

2 Runs
======

The following table lists the sign-off runs of the derivative.

=== ============= ========== ============================================
Run Configuration Commit     Result
=== ============= ========== ============================================
106 fbc_part_cg   e4a31bc    SIGNOFF FAIL: rtl (error), mutants, record
107 fbc_part_cg   0562346    stopped: coverage could not build the
                             directed runs
108 fbc_part_cg   477843f    SIGNOFF FAIL: mutants (24 of 30); first run
                             with ``--record``
109 fbc_part_cg   e4be9fa    SIGNOFF PASS, 30 checks, 37 min
110 fbc_top_cg    e4be9fa    SIGNOFF FAIL: mutants (the directed runs did
                             not build on the flat netlist); 29 checks
                             passed, first run with ``--record``
111 fbc_top_cg    222c20b    SIGNOFF PASS, 31 checks, 32 min
112 fbc_part_cg   c30f818    SIGNOFF PASS, 30 checks, 32 min
120 fbc_part_cg   95392a9    SIGNOFF PASS, 30 checks, 59 min (release run,
                             ``make signoff``)
121 fbc_top_cg    95392a9    SIGNOFF PASS, 31 checks, 28 min (release run)
122 fbc_part_cg   95392a9    SIGNOFF PASS, 30 checks, 20 min, ``--release``
123 fbc_top_cg    95392a9    SIGNOFF PASS, 31 checks, 14 min, ``--release``
=== ============= ========== ============================================

Runs 108 to 123 judged the layouts of commit 0562346, which the later
commits did not change; they changed the directed runs and the
configurations' lists of them. Runs 120 to 123 belong to the release run
(record on release 2.0), with the derivative's bench in place of the
development bench. A whole run of the top before run 110,
without DRC, LVS and the level check, passed the other 27 checks.

3 Run 106: an array on two clocks
=================================

Run 106 passed every layout, timing, power and drop check of the first
partition, at 25.788 mW against the goal of 30.0 mW, and failed three
others::

    ERROR rtl      error run: read_slang: these cells are in no Liberty file
                   and no [[macro]]: $mem_v2
    FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught
                   fail control: 60 % (at least 70), 12 of 20 caught
    ERROR record   runs/signoff.csv has no row for fbc_part_cg

The FIR bank's slot pipe is an array of five stages. The gating patch had
put its first stage, with the start tap, under a gate on tick, while the
other four stages load on every edge, so the array had writes on two clocks
and the RTL reader kept it as a memory. The same memory stopped the mutant
check's analysis, which in release 1.4 set aside 8 partition mutants that
change only a RAM's idle pins (run 94), so more survivors counted. The slot
pipe and start tap went back to release 1.4's code (5 bits, a saving of
6.5 uW in the estimate), and the partition has 69 gates. The record check
fails on any configuration's first run, which must run with ``--record``.

4 Mutants and the directed runs
===============================

The locked bench caught 24 of the 30 mutants that the derivative's RTL
draws over all modules at the top (``make bench-fbc_top_cg`` on e4a31bc),
against 26 required, and 24 of 30 with 13 of 20 in control logic at the
partition (run 108). Runs 109 to 112 added a development bench
(tests/bench/fbc_extra_tb.sv, listed as an extra bench), which extra benches
count for but a release does not.

Release 2.0's bench patch (cg/bench.patch) therefore adds four runs to
fbc_tb itself. The bench holds at most twelve runs, so each follows a
passing run of the locked bench in the same simulation, from a fresh
power-up (``+next=NAME``). No run, check, tolerance, watchdog, case or
expected value of the locked bench changes. The following table gives the
runs and the mutants that only they catch.

=========== ========== ============================================ ================
Run         Follows    Mutant caught                                Specification
=========== ========== ============================================ ================
swap_wait   beam       partition 1: a load that waits for a         5.6
                       write-back never starts its preload; gate
                       mutant u_cg_waiting held shut
error_hold  mirror     partition 11: the error register's gate      5.4, 6.2
                       held open
timer_reads capture    top 8: ``entry_valid`` stuck at 0 on the     6.3
                       fetch path
bist_load   saturation partition 102: load strobes not ignored in   5.6, 5.8
                       memory BIST
=========== ========== ============================================ ================

swap_wait writes SLOT_LEN 64 samples longer in each of 16 slots, aimed so
that the write lands between the slot's switch strobe and its last sample.
The preload point then falls within the write-back and the timer sends the
load again. A write took 12 to 18 core cycles to reach the timer in the
simulator, so the writes start 14 cycles ahead of the switch sample's take
and can land at most one cycle before the last sample, where the timer
model would part from the design. In the RTL simulation of the bench's run
(behind beam, which fixes the timing) 10 of the 16 writes landed inside the
window and the other 6 before the switch, which then moves instead. error_hold checks that ``tx_i`` and ``tx_q`` hold between
strobes with the timer off, which the specification now states (section
6.2). The first error run read the partitions' ports through the hierarchy.

The check of the bench alone, ``signoff run --only
design,bench,gatesim,coverage,mutants`` with its own output folder on the
sources of commit 98040d3 (four threads each), gave the following results.

============= ============= ============= ================ ============ ===============
Configuration All mutants   Control logic Lines, branches  Bench time   Mutants' time
============= ============= ============= ================ ============ ===============
fbc_part_cg   26 of 30      14 of 20      99.14%, 98.65%   56 s         957 s
fbc_top_cg    26 of 30      16 of 20      99.17%, 98.82%   49 s         867 s
============= ============= ============= ================ ============ ===============

Every run passed on the RTL and on the synthesized and final netlists
(gatesim, 24 of 24 items at each level). The sign-off command notes that
the runs take over 40 s together (56 s and 49 s, against 44 s and 58 s in
runs 112 and 111). Each run stays far under the bench's 40 s limit a run.

The development bench also held two runs that planted a stuck bit in the
kit's behavioural SRAM through a bind: ``mbist`` (the fail flag must rise
with done) and ``coef_map`` (a word pattern around the bit). The sign-off
command's design check fails a bench that reaches inside the design (its
first try reported 13 places at the partition and the bind at the top), so
these runs were not moved into fbc_tb, and the extra bench was removed.
Their mutants stay survivors. Partition 13 (bit 0 of the downlink macro's
address inverted at the macro) only permutes words that the function reads
and writes alike. Partition 97 (the BIST write enable inverted) and top 7
(the drain condition of ``mbist_fail`` inverted) change nothing while the
macro has no fault. Top 30 (partition 3's BIST write enable stuck at 1)
survived the development bench too.

The other survivors are the following. Top 1 and 9 are explained in the
table below. Partition 7 is the ``tdd_load`` input register without reset,
which loads the port on every edge and so holds its value from the first
edge. Partition 17 (``issue_tap[0]`` stuck at 0 in the last-tap compare)
lets a preload issue past its last tap, but preload_done ends it three
cycles later, before those words return, and no swap or window access can
take the macro while the preload is active. Partition 23 (``held_age[3]``
stuck at 0) changes SWAP_CYCLES only for a switch held 8 cycles or more.
The timer sends a switch at least 12 samples after a load, so that needs a
switch aimed a few samples after a load that waits for a write-back, which
takes two timed SLOT_LEN writes in one slot. No run makes it, so it stays a
survivor that a port could show.

======== =================================== ======================================
Survivor Change                              Why no output can change
======== =================================== ======================================
1        reference write in every            It writes the next reference, not yet
         cycle without a tick                written, at its own address, which
                                             reads as not written until then.
9        tap compare bit 1 in bank 0,        Slot 3 serves odd samples and the tap
         tap 0                               is the sample count modulo 6, so slot 3
                                             never updates tap 2.
======== =================================== ======================================

5 Clock gate mutants
====================

``make cg-gate-mutants`` (checks/gate_mutants.py) holds each functional
gate's enable at 1, its enable at 0 and its test enable at 1, one gate and
one kind at a time, and runs the bench's runs in order until one fails. A
gate in a partition changes in all four partitions, since they are one
design. A mutant that the bench misses runs the same runs again with every
port of the design compared with release 1.4's RTL in every cycle
(tests/gate_mutants/fbc_lockstep.sv). The following table gives the pass on
the sources of commit 95392a9, with the derivative's bench (section 4): 109
gates and 327 mutants, three at a time, in 92 minutes beside the release
run.

============== ======= ============ ============== ======== ======
Kind           Mutants Bench caught Ports compared Survived Listed
============== ======= ============ ============== ======== ======
Enable at 1    109     63           0              46       46
Enable at 0    109     107          2              0        0
Test enable 1  109     63           0              46       46
============== ======= ============ ============== ======== ======

Every mutant is caught or listed, and the campaign passes. An enable held
at 1, or a test enable, only makes a register load on more edges. Most
gated registers then load a value that nothing reads before their next real
load, or the same value again, so no port changes. cg/gate_mutants.txt gives
that reason for each of the 92 listed survivors, for example that the
configuration master's read data is read only in the cycle after the
partition's acknowledge. The compared ports caught the swap control's held
age and swap age gates held shut (SWAP_CYCLES reads wrong). Without a mutant
the derivative's ports equal release 1.4's in every cycle of all 12 runs
outside scan test and core reset, which adds to the bench's account of the
top's RTL comparison. The reasons of the list come from reading the RTL and
from the compared runs, not from a proof.

The first pass, on the sources of commit 0562346 with the locked bench
alone, left three survivors unlisted. Two are now caught or listed:

- The swap control's waiting load held shut (mutant 254) made a load strobe
  during a write-back later preload a stale set. The bench's swap_wait run
  now catches it, and the canceller's error gate held open is caught by
  error_hold instead of by the compared ports.
- The timer's fetch address gate held open, as enable or as test enable
  (mutants 319 and 321), loads ``fetch_addr`` while a request waits.
  ``fetch_addr`` is read only in a grant cycle, and outside memory BIST a
  request is granted in the cycle after ``fetch_addr`` was loaded for it, so
  only a request that waits through BIST can meet a newer ``wanted_addr``.
  The two designs then hold different entries for a few cycles after BIST,
  read from a schedule macro that BIST leaves to be written again
  (specification, section 5.8), so only a value that the specification does
  not define can change. Both are listed with this argument. It comes from
  reading the RTL and is not a proof.

The campaign's bad input, a reduced design with one survivor left off the
list and one caught mutant on it, fails it as it must (``make
cg-gate-mutants-test``).

6 Overflow and gates at placement
=================================

The partition's global routing ends with 8 tracks of overflow on 7 gcell
edges in release 2.0, where release 1.4's ended with none, and detailed
routing clears it with no violation. ``make cg-overflow`` routes the post-CTS
database again with the settings of flow/common/route.tcl and four threads
(cg/analysis/overflow_edges.tcl) and gave the same 8 tracks on 7 edges and a
congestion report equal to the flow's byte for byte. The router gives the
layer of each edge only in its totals: Metal2 carries 7 tracks of vertical
overflow and Metal3 one of horizontal overflow. The following table gives
the edges, with densities in 20 um windows around each (release 1.4's
partition at the same place in brackets). Across the die the median window
density is 0.655 and the 90th percentile 0.763.

==== ==================== ============ ================== ========== ==============
Edge Edge line (um)       Layer        Capacity, usage    Strap      Density
==== ==================== ============ ================== ========== ==============
E1   x 446.4, y 468-475   Metal3       22, 17 (1 over)    no         0.60 (0.64)
E2   y 424.8, x 432-439   Metal2       12, 14 (2 over)    yes        0.69 (0.78)
E3   y 403.2, x 396-403   Metal2       16, 17 (1 over)    beside     0.44 (0.77)
E4   y 468.0, x 439-446   Metal2       18, 18 (1 over)    no         0.60 (0.57)
E5   y 468.0, x 468-475   Metal2       12, 13 (1 over)    yes        0.58 (0.57)
E6   y 475.2, x 454-461   Metal2       18, 19 (1 over)    no         0.57 (0.77)
E7   y 475.2, x 468-475   Metal2       12, 13 (1 over)    yes        0.53 (0.61)
==== ==================== ============ ================== ========== ==============

All seven lie in an 80 um spot near the die's centre, where the placer put
the coefficient banks' read multiplexers beside the swap control's select
logic. Their pin density is 0.14 to 0.26 pins/um2 around the edges,
against a die median of 0.133. In release 1.4 the banks sat in the east,
and the same spot held FIR logic with 0.06 to 0.13 pins/um2 at six of the
seven edges. Most nets crossing the edges are repair buffer nets of six to
eight pins. Three edges lie under TopMetal1 supply straps, whose via stacks
cut the vertical capacity from 18 to 12 tracks. E2 also carries the clock
net that feeds both coefficient SRAMs' tap buffers, whose non-default rule
counts three tracks, and those two extra tracks are exactly its overflow.
No SRAM, halo, clock gate or blockage lies within 40 um of an edge, and the
windows' cell density (0.44 to 0.69) is close to the die's median, so it is
not crowding of cells. Release 1.4 used more Metal2 in all (41,212 tracks against
37,088); release 2.0's residue only lands where straps cut the capacity.
Picture: doc/pictures/fbc_part_cg_metal2_demand.png.

Each change below was tried on a scratch copy and judged at global route.

=========================================================== ============ ============== ====================
Change                                                      Overflow     Wire length    Setup at global route
=========================================================== ============ ============== ====================
none                                                        8 on 7       1,989,545 um   +0.62 ns
Metal2 adjustment 0.55 instead of 0.6 (45% counted)         0            1,989,855 um   +0.63 ns
region adjustment 0.5 on Metal2 over the spot               27 on 21     1,992,656 um   +0.62 ns
Metal2 obstruction over the spot                            4 on 4       1,985,895 um   +0.60 ns
two sites of padding on the spot's 406 cells, legalized     3 on 3       1,989,401 um   +0.63 ns
placed again with padding on the swap control               8 on 6       2,016,656 um   +0.94 ns
placed again under a 50% placement blockage over the spot   7 on 7       2,014,184 um   +0.84 ns
=========================================================== ============ ============== ====================

No placement or blockage change removes it. Each moves the spot elsewhere
(the delay SRAM's corner for the two placed again) or makes it worse.
Counting Metal2 at 45% removes it, for 0.02% more wire, but its cost in
detailed routing time was not measured. The layout was not changed for the
release: a change would need its own development sign-off, the detailed
router already clears the 8 tracks with no violation, and the router
reports free tracks on every one of the 7 edges. It stays open with its
figure.

The clock gates sit far from their flops at placement, because the placer
does not weigh clock nets, and the tree builder then moves every gate to the
centre of its flops (all 69 in the partition, up to 599 um, and all 40 at
the top). ``make cg-gate-stages`` times each gate's enable at the three
stages, slow corner, as ``make cg-clock-gates`` does (ideal clocks at
placement). The following table gives the results.

========== ======== ============================ ==================== ===================
Level      Stage    Distance max, median (um)    Enable setup worst,  Enable hold worst
                                                 median (ns)          (ns)
========== ======== ============================ ==================== ===================
partition  placed   587.8, 94.0                  +3.307, +5.061       +0.397
partition  tree     67.9, 11.2                   +2.518, +4.107       +0.858
partition  final    67.9, 11.2                   +2.492, +4.251       +0.879
top        placed   673.5, 84.3                  +2.444, +5.315       +0.489
top        tree     21.9, 8.3                    +2.321, +4.412       +0.971
top        final    21.9, 8.3                    +2.092, +4.290       +0.976
========== ======== ============================ ==================== ===================

From placement to the final layout the median enable slack falls by 0.809
ns in the partition and 1.016 ns at the top. Most of it is the tree: the
flops that launch an enable sit deeper in it than the gate (median latency
+1.376 ns against +0.818 ns for the gate in the partition, +2.560 against
+1.905 at the top). The enable wire grows too, because the tree moves the
gate away from its enable logic: by a median 0.32 ns (partition) and
0.71 ns (top) for gates moved over 100 um. A trial that put each partition
gate at its flops' centre before the tree (cg/analysis/gate_pull.tcl) made
the enable wires 3.3 times as long at placement and the worst enable slack
+3.047 ns, and after the tree +2.389 ns against +2.518, with 0.12 ns more
tree latency and the design's setup slack down from +0.65 to +0.60 ns. The
placed figure only becomes more realistic, the tree already does the move,
and the enables keep over 2 ns at both levels, so such a step is not worth
a later run.

7 Figures
=========

The following table gives the main figures of release 2.0 beside release
1.4's. Sign-off figures are from runs 109 and 111 (release 1.4: runs 94 and
98), and the own checks (``make cg-own-checks``) and proofs ran on the same
layouts.

============================== ==================== ====================
Figure                         Release 1.4          Release 2.0
============================== ==================== ====================
Power, partition               33.335 mW            25.673 mW
Power, chip                    152.187 mW           116.764 mW
Setup, partition / top / flat  +0.785 / +0.502 /    +0.649 / +1.379 /
                               +0.442 ns            +0.510 ns
Hold, partition / top / flat   +0.085 / +0.124 /    +0.081 / +0.112 /
                               +0.095 ns            +0.062 ns
Enable setup at the gates      \-                   +2.492 / +2.092 ns
Insertion, skew (slow)         2.617 ns, 0.697 ns   2.803 ns, 0.581 ns
Stagger distance               7.554 ns             7.503 ns
Hold buffers                   0.367%, 0.602%       0.345%, 0.773%
Drop at 1.25x, own             1.531% func,         1.147% func,
                               0.642% shift         0.658% shift
Drop, sign-off                 0.203%, 0.538%       0.098%, 0.377%
Current density, grid          4.82%, 8.44%         4.70%, 8.08%
Current density, signal nets   26.56%, 15.10%       45.08%, 19.00%
Die, partition                 1,039,600 um2        1,009,700 um2
Die, top                       5,200,100 um2        5,066,400 um2
Cells at synthesis, partition  26,714                24,652
Cells at synthesis, top        12,092                11,094
Leaf nets at 8 sinks           320 of 326           0 of 416
RX to TX latency, swap         8 cycles, 12 cycles  8 cycles, 12 cycles
============================== ==================== ====================

The partition's signal current rose from 26.56% to 45.08% of the limit
because a gate's output net carries the clock of up to 32 flops on a
single wire, where a leaf buffer drove at most 8. The top's insertion
rose by 0.19 ns with the gates in the tree, within the 5.1 ns limit. The
die shrank by 2.9% (partition) and 2.6% (top), because the floorplan
derives the outline from the synthesized area, which lost the hold
multiplexers.

8 Report excerpts
=================

The last lines of the two signed-off runs on the final configuration::

    SIGNOFF PASS fbc_part_cg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fbc_top_cg: 31 passed; not applicable: frozen, rebuilt, faults
    (top) power_mw=116.76 setup_slack_ns=1.3791 hold_slack_ns=0.11248
    (partition) power_mw=25.673 setup_slack_ns=0.64896 hold_slack_ns=0.081209

The clock gates at placement, after the tree and on the final layouts
(``make cg-clock-gates``)::

    fbc_part 4_place at slow, 69 gates, worst enable setup 3.307 ns
    69 gates of 5 to 32 flops, farthest flop centre 587.8 um
    fbc_part 5_cts at slow, 69 gates, worst enable setup 2.518 ns
    69 gates of 5 to 32 flops, farthest flop centre 67.9 um
    fbc_part 7_final at fast, 69 gates, worst enable hold 0.317 ns
    fbc_top 4_place at slow, 40 gates, worst enable setup 2.444 ns
    fbc_top 7_final at slow, 40 gates, worst enable setup 2.092 ns
    fbc_top 7_final at fast, 40 gates, worst enable hold 0.349 ns

The partition's tree report after the clock tree stage, whose skew counts
the SRAM clock pins that lead the registers on purpose (specification,
section 10); the own clock check over the flops alone gives 0.581 ns::

    0.30         network latency u_ul_ram.u_macro/A_CLK
           1.47 network latency u_swap_ctrl.ram_din[25]$_DFF_P_/CLK
    0.30    1.47 latency
            1.17 skew

9 Continuous integration
========================

``.ci/run`` passed in a clean copy with an empty home folder on commit
f295815 in 928 s, beside the mutant campaign's three jobs, and on commit
178afd2 in 749 s, alone on the machine. The release 2.0 lanes build both
levels through detailed routing, prove the last netlists and the
partition's RTL against release 1.4, run ``--early`` on both placed levels,
the floorplan check and the SRAM clock check's bad input, and the bench
with coverage and mutants (734 s, the longest lane). A first run on commit
ec73f32 failed the floorplan check, whose scan group trace did not pass
through a functional gate, and was stopped; f295815 fixed the trace. With
the derivative's bench, ``.ci/run`` passed on commit 2364f4b in 732 s, the
bench lane of the release 2.0 top taking 720 s.

10 Not done
===========

The release run from clean checkouts was made on commit 95392a9 and passed
(record on release 2.0). The top's RTL was not proved equal to release
1.4's (integration notes, section 12), so the bench stands for it. The two
directed runs that planted a stuck bit in an SRAM model are not part of the
bench, and their four mutants stay survivors (section 4). The layout change
that would clear the partition's overflow at global route was not made, and
its cost in detailed routing was not measured (section 6).
