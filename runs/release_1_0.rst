=============
Release 1.0
=============

1 Run
=====

Release 1.0 is commit 1316aa0. It was built from a clean checkout of that
commit in a folder of its own, with ``make signoff`` followed by ``make
handoff HANDOFF_RUN=29-30``, and each level was then judged by ``signoff run
--release`` on the same build from the project's own checkout, which holds
the locked limits beside it. The routed DEFs of both levels equal those of
the closure run (commit dca9ff2) byte for byte. The GDS files differ from
the closure run's only in their header, which no longer holds dates.

The following table gives each step with its verdict and time.

=================================== ====================================== =========== =============
Step                                Verdict                                Started     Time
=================================== ====================================== =========== =============
make signoff: synthesis and layout  both levels to GDS and views            00:51       1 min
  partition sign-off (run 29)       SIGNOFF PASS, 29 checks                00:53       15 min 26 s
  top sign-off (run 30)             SIGNOFF PASS, 30 checks                01:08       10 min 21 s
  own checks                        passed, all seven                      01:18       11 min 41 s
  final-netlist simulations         passed                                 01:30       1 min 58 s
  make signoff in all               exit 0                                             40 min 22 s
make handoff                        read-back check PASS, 0 faults         01:32       42 s
signoff run --release, fbc_part     SIGNOFF PASS, 30 checks (run 31)       01:49       8 min 26 s
signoff run --release, fbc_top      SIGNOFF PASS, 31 checks (run 32)       01:58       7 min 6 s
=================================== ====================================== =========== =============

All times are of 24 December on the same machine, read from the files that
each step wrote last. The lock check was not
applicable in the clean checkout's runs 29 and 30, which have no lock
folder beside them, and passed in the release runs 31 and 32. The checks
frozen, rebuilt and faults had nothing to judge, and levels nothing at the
partition.

2 Figures
=========

The following lines are the verdicts and figures as the sign-off command
printed them.

.. code-block:: text

   SIGNOFF PASS fbc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS fbc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 31 passed; not applicable: frozen, rebuilt, faults
   fbc_part  setup +0.796 ns, hold +0.085 ns, 33.30 mW, cell area 426,088 um2
   fbc_top   setup +2.049 ns, hold +0.124 ns, 151.89 mW, cell area 244,677 um2

The own checks printed:

.. code-block:: text

   flat timing: PASS, worst setup +0.796 ns (func slow), worst hold +0.095 ns (func fast), port registers at most 0.070 ns from the mean
   clock tree: PASS, insertion 2.611 ns (slow, limit 5.1), skew 0.585 ns (slow, limit 0.7)
   stagger: PASS, least distance 7.660 ns from tclk_top to tclk_p0 (slow), limit 6.0
   hold buffers: PASS, highest share 0.608% (fbc_top), limit under 2.0%
   ir drop: func PASS, worst 18.33 mV (1.527%) at 1.25x power, limit 2.0%
   ir drop: shift PASS, worst 7.62 mV (0.635%) at 1.25x power, limit 2.0%
   regions: PASS
   antenna strict: 0 markers on 0 instances in build/fbc_top/7_final.gds (KLayout 588 s on 3 threads)
   gate-sims: PASS (scan mbist xcheck, seed 1)

3 Hand-off views
================

``make handoff`` wrote both folders, and its read-back check passed with no
fault: every LEF and Liberty pin equals the netlist's ports at every corner,
the top's GDS holds the four partitions and all 13 SRAMs, each of the eight
SDC files reads back, the checksums match, and the top's 180 arcs at its RX,
TX and register ports lie within 4.33 ps of flat timing (limit 10 ps). The
following table lists the views.

=========== ============================================== =================================================
Level       Files                                          Sizes
=========== ============================================== =================================================
fbc_part    GDS, LEF, netlist, Liberty and SPEF at slow,   GDS 44.3 MB, LEF 84 kB, Liberty 0.63 MB a corner,
            typ and fast, SDC of func, shift, capture and  SPEF 46.7 MB a corner
            mbist, MANIFEST, SHA256SUMS
fbc_top     the same set                                   GDS 66.1 MB, LEF 191 kB, Liberty 1.05 to 1.08 MB,
                                                           SPEF 22.7 MB a corner
=========== ============================================== =================================================

4 Checksums
===========

Sign-off runs 29 to 32 recorded the SHA-256 of the routed DEFs that they
judged. A later build of release 1.0 is the same layout when its DEFs give
these sums.

========== ============================== ==================================================================
Level      File                           SHA-256
========== ============================== ==================================================================
fbc_part   build/fbc_part/7_final.def     762d2a8c0e00a8eba42dc689a7a9d2613c92678d34c14fcf8a10bc19c003b44d
fbc_top    build/fbc_top/7_final.def      5e60c3ff13b979569db622c71972770577ab9e9f9a01a5231b00f2a9b7432a21
========== ============================== ==================================================================

5 Not run
=========

CI ran on commit 1316aa0 on a clean copy and passed in 9 minutes 46 seconds.
The release run did not repeat the own checks' bad-input tests (``make
own-checks-test``, ``make gate-sims-test``, ``make handoff-check-test``);
each was run once on its own, as the check's record gives. Nothing failed in
the release run, so it leaves no next work of its own.
