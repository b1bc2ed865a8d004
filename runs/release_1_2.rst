=============
Release 1.2
=============

1 Run
=====

Release 1.2 is commit c02fe45: release 1.1 with the current density check
of both levels, the channel rule judged on the final layouts, and the
decoupling table. No layout changed. It was built from a clean checkout of
that commit in a folder of its own with ``make signoff``, which rebuilt
release 1.0 and then ECO 1, signed off the partition, the release 1.0 top
and the ECO 1 top, and ran the own checks (now eight, with the current
density check) and the final-netlist simulations on both tops. Each
configuration was then judged by ``signoff run --release`` on the same
build, from a checkout of the same commit beside the locked limits, the
three runs side by side on four threads each. ``make handoff
HANDOFF_RUN=43-45`` and the bad-input tests of the own checks, the
final-netlist simulations and the hand-off check followed on that build.

The following table gives each step with its verdict and time. Times of the
steps inside ``make signoff`` are taken from the files that each step wrote
last, so they are rounded to the minute.

==================================== ==================================== ======== ============
Step                                 Verdict                              Started  Time
==================================== ==================================== ======== ============
make signoff: synthesis and layout   release 1.0 and ECO 1 to GDS, views  07:12    about 2 min
  partition sign-off (run 43)        SIGNOFF PASS, 29 checks              07:14    about 17 min
  release 1.0 top sign-off (run 44)  SIGNOFF PASS, 30 checks              07:31    11 min 10 s
  ECO 1 top sign-off (run 45)        SIGNOFF PASS, 31 checks              07:42    11 min 36 s
  own checks, release 1.0            passed, all eight                    07:54    about 12 min
  final-netlist simulations, 1.0     passed                               08:06    about 2 min
  own checks, ECO 1                  passed, all eight                    08:08    about 14 min
  final-netlist simulations, ECO 1   passed                               08:22    about 2 min
  make signoff in all                exit 0                               07:12    71 min 26 s
signoff run --release, fbc_part      SIGNOFF PASS, 30 checks (run 46)     08:00    15 min 56 s
signoff run --release, fbc_top       SIGNOFF PASS, 31 checks (run 47)     08:00    13 min 3 s
signoff run --release, fbc_top_eco1  SIGNOFF PASS, 32 checks (run 48)     08:00    13 min 51 s
make handoff                         read-back check PASS, 0 faults       08:28    1 min 49 s
make own-checks-test                 PASS, 12 bad inputs caught           08:31    4 min 59 s
make gate-sims-test                  PASS, 3 bad inputs caught            08:36    19 s
make handoff-check-test              PASS, every bad copy caught          08:36    1 min 9 s
==================================== ==================================== ======== ============

All times are of 24 December on the same machine. The release runs ran
while the own checks of ``make signoff`` still ran, on a build whose layouts
no later step changed. CI (``.ci/run``) ran on commit c02fe45 in a clean
copy with an empty home folder and passed in 18 minutes 47 seconds, beside
the release run. The lock check was not applicable in the clean checkout's
runs 43 to 45, which have no lock folder beside them, and passed in runs 46
to 48.

2 Checksums
===========

The routed DEFs of the release build give the following SHA-256. All three
equal release 1.1's (record on release 1.1, section 2), so ``make`` still
rebuilds releases 1.0 and 1.1 byte for byte.

========== ================================== ==================================================================
Level      File                               SHA-256
========== ================================== ==================================================================
fbc_part   build/fbc_part/7_final.def         762d2a8c0e00a8eba42dc689a7a9d2613c92678d34c14fcf8a10bc19c003b44d
fbc_top    build/fbc_top/7_final.def          5e60c3ff13b979569db622c71972770577ab9e9f9a01a5231b00f2a9b7432a21
ECO 1 top  build/fbc_top_eco1/7_final.def     73ced8c50121cb60d8ec2a424ce35156e0f085bcf1fbb34a3edba0d1ded99775
========== ================================== ==================================================================

Every file of both hand-off folders equals release 1.1's byte for byte.

3 Figures
=========

The following lines are the verdicts as the sign-off command printed them.

.. code-block:: text

   SIGNOFF PASS fbc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS fbc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 32 passed; not applicable: rebuilt, faults

The layouts are release 1.1's, and so are every figure of sign-off and of
the seven earlier own checks (record on release 1.1, section 3). The own
checks printed, on the ECO 1 top:

.. code-block:: text

   flat timing: PASS, worst setup +0.796 ns (func slow), worst hold +0.095 ns (func fast), port registers at most 0.081 ns from the mean (func slow TX, flat mean), limit 0.3
   clock tree: PASS, insertion 2.616 ns (slow, limit 5.1), skew 0.589 ns (slow, limit 0.7)
   stagger: PASS, least distance 7.656 ns from tclk_top to tclk_p0 (slow), limit 6.0
   hold buffers: PASS, highest share 0.602% (fbc_top), limit under 2.0%
   ir drop: func PASS, worst 18.36 mV (1.530%) at 1.25x power, limit 2.0%
   ir drop: shift PASS, worst 7.65 mV (0.637%) at 1.25x power, limit 2.0%
   current density: fbc_top func in build/own_checks_eco1/current/func: worst 8.43% of the limit, pass
   current density: fbc_part func in build/own_checks_eco1/current/func/u_part2: worst 4.82% of the limit, pass
   current density: fbc_top shift in build/own_checks_eco1/current/shift: worst 4.24% of the limit, pass
   current density: fbc_part shift in build/own_checks_eco1/current/shift/u_part2: worst 2.30% of the limit, pass
   current density: PASS
   signal current: fbc_part: worst 26.51% of the limit, pass
   signal current: fbc_top: worst 15.10% of the limit, pass
   signal current: PASS
   regions: PASS
   antenna strict: 0 markers on 0 instances in build/fbc_top_eco1/7_final.gds (KLayout 646 s on 3 threads)
   gate-sims: PASS (scan mbist xcheck, seed 1)

On the release 1.0 top the current density check gave 8.42% (functional) and
the signal check 14.86% at the top, every other figure as above. The tables
of the current density check from this build equal those of the run record
Current density of both levels line for line, and the picture there is
drawn from this build (``make eco1-current-picture``).

The region check read the final layouts too. The south channel holds 165
buffers, one delay buffer (``max_length1994``), four partition diodes and
9,337 fill cells, and the north channel 9,953 fill cells, in the release 1.0
and the ECO 1 top alike. Every master is one that the channel rule admits.

4 Bad inputs
============

``make own-checks-test`` ran all twelve bad inputs of the own checks on this
build's release 1.0 top and caught each. The two new current density inputs
gave 168.43% (limits divided by 20) and 214.78% (the tap via cut to one cut),
and the new region inputs named ``_1113_`` in the south channel and
sg13g2_nand2_1 and _2 on the list. ``make gate-sims-test`` caught its three
bad inputs and ``make handoff-check-test`` its bad copies of the hand-off
folders.

5 Not run
=========

No ECO was run, because no figure of the current density check exceeded
its limit. Nothing failed in the release run. What stays open is listed in
the integration notes, section 12.
