==================================================
Release 2.0: the clock-gated derivative, both levels
==================================================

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
XX
=== ============= ========== ============================================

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
0        ``wb_started`` set in BIST           It is read only with ``wb_phase``,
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

Extra benches do not count at a release, so ``--release`` will judge the
mutants by the locked bench alone, which misses two of this draw.

XX
