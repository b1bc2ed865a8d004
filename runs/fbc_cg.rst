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
=== ============= ========== ============================================

Runs 108 to 112 judged the layouts of commit 0562346, which the later
commits did not change; they changed the directed runs and the
configurations' lists of them. A whole run of the top before run 110,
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
against 26 required. tests/bench/fbc_extra_tb.sv adds two directed runs,
which both sign-off configurations list as extra benches. Its ``mbist``
run plants a stuck bit in one macro, requires ``mbist_fail`` to rise with
``mbist_done`` and not before, and returns to function with swaps. Its
``timer`` run reads the schedule at register clocks of 50 to 72 ns while the
timer waits for the frame mark. They catch survivors 7 (``mbist_fail``
update) and 8 (``entry_valid`` stuck at 0). Each passes on release 1.4's RTL
too. The other four cannot change an output:

======== =================================== ======================================
Survivor Change                              Why no output can change
======== =================================== ======================================
0        ``wb_started`` set in BIST          It is read only with ``wb_phase``,
                                             which BIST clears and only a flip sets,
                                             and the flip clears ``wb_started``.
1        reference write in every            It writes the next reference, not yet
         cycle without a tick                written, at its own address, which
                                             reads as not written until then.
9        tap compare bit 1 in bank 0,        Slot 3 serves odd samples and the tap
         tap 0                               is the sample count modulo 6, so slot 3
                                             never updates tap 2.
18       ``pending_wdata`` not reset         Every access start loads it before the
                                             SRAM write or the timer reads it.
======== =================================== ======================================

Run 108 showed the same at the partition: 24 of 30, with survivors 11 (the
error registers' gate held open) and 13 (an address bit of the downlink
coefficient SRAM inverted). Two more runs catch them: ``error_hold``
requires each partition's error to hold between strobes (interface
specification, section 5) and reads the partitions' ports through the
hierarchy, and ``coef_map`` writes a word pattern around a planted stuck
bit, which must show in that word alone. The other survivors cannot change
an output, or need a setting written within a few cycles of a swap, which
the timer's clamps prevent. With these runs the partition caught 26 of 30
and 14 of 20 in control logic (run 109), and the top 27 and 16 (run 111).
The error run reads scopes that the top's flat mutated netlist has not, so
it is compiled only in the partition's configuration (run 110 failed
there). Extra benches do not count at a release, so ``--release`` will
judge the mutants by the locked bench alone, which catches 24 (partition)
and 25 (top) of these draws.

5 Clock gate mutants
====================

``make cg-gate-mutants`` (checks/gate_mutants.py) holds each functional
gate's enable at 1, its enable at 0 and its test enable at 1, one gate and
one kind at a time, and runs the locked bench's runs in order until one
fails. A gate in a partition changes in all four partitions, since they are
one design. A mutant that the bench misses runs the same runs again with
every port of the design compared with release 1.4's RTL in every cycle
(tests/gate_mutants/fbc_lockstep.sv). The following table gives the pass on
the sources of commit 0562346, 109 gates and 327 mutants, three at a time in
82 minutes.

============== ======= ============ ============== ======== ======
Kind           Mutants Bench caught Ports compared Survived Listed
============== ======= ============ ============== ======== ======
Enable at 1    109     62           1              46       45
Enable at 0    109     106          2              1        0
Test enable 1  109     62           1              46       45
============== ======= ============ ============== ======== ======

An enable held at 1, or a test enable, only makes a register load on more
edges. Most gated registers then load a value that nothing reads before
their next real load, or the same value again, so no port changes.
cg/gate_mutants.txt gives that reason for each of the 90 listed survivors,
for example that the configuration master's read data is read only in the
cycle after the partition's acknowledge. The compared ports caught the
canceller's error gate held open (the error changes between strobes) and
the swap control's held age and swap age gates held shut (SWAP_CYCLES reads
wrong). Without a mutant the derivative's ports equal release 1.4's in every
cycle of all 12 runs outside scan test and core reset, which adds to the
bench's account of the top's RTL comparison. The reasons of the list come
from reading the RTL and from the compared runs, not from a proof.

Three survivors are not listed, because each can change an output in a
case that no run reaches. With the swap control's waiting load held shut, a
load strobe during a write-back later preloads the power-up set; the timer
does this only if a setting is written just after a swap. With the timer's
fetch address gate held open (as enable or as test enable), a fetch that
waits during memory BIST takes the newer address and skips the refetch,
which can move a schedule access or a preload by a cycle just after BIST.
Each needs a new directed run. The campaign therefore fails, and stands as
a listed miss in signoff/pending (cg-gate-mutants). Its bad input, a reduced design with one
survivor left off the list and one caught mutant on it, fails it as it must
(``make cg-gate-mutants-test``).

6 Figures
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

7 Report excerpts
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

8 Continuous integration
========================

``.ci/run`` passed in a clean copy with an empty home folder on commit
f295815 in 928 s, beside the mutant campaign's three jobs, and on commit
178afd2 in 749 s, alone on the machine. The release 2.0 lanes build both
levels through detailed routing, prove the last netlists and the
partition's RTL against release 1.4, run ``--early`` on both placed levels,
the floorplan check and the SRAM clock check's bad input, and the bench
with coverage and mutants (734 s, the longest lane). A first run on commit
ec73f32 failed the floorplan check, whose scan group trace did not pass
through a functional gate, and was stopped; f295815 fixed the trace.

9 Not done
==========

The release run from clean checkouts was not made in this job. The top's
RTL was not proved equal to release 1.4's (section 2 of the integration
notes' open items), and the directed runs are not part of the locked bench.
