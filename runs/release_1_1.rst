=============
Release 1.1
=============

1 Run
=====

Release 1.1 is commit 7be4455: release 1.0 with ECO 1 on its routed top. It
was built from a clean checkout of that commit in a folder of its own with
``make signoff``, which rebuilt release 1.0 and then ECO 1, signed off the
partition, the release 1.0 top and the ECO 1 top, and ran the own checks and
final-netlist simulations on both tops. ``make handoff HANDOFF_RUN=37-39``
followed. Each configuration was then judged by ``signoff run --release`` on
the same build from the project's own checkout, which holds the locked
limits beside it, the three runs side by side on four threads each.

The following table gives each step with its verdict and time.

==================================== ==================================== ======== ============
Step                                 Verdict                              Started  Time
==================================== ==================================== ======== ============
make signoff: synthesis and layout   release 1.0 and ECO 1 to GDS, views  04:58    1 min 26 s
  partition sign-off (run 37)        SIGNOFF PASS, 29 checks              05:00    16 min 32 s
  release 1.0 top sign-off (run 38)  SIGNOFF PASS, 30 checks              05:16    12 min 9 s
  ECO 1 top sign-off (run 39)        SIGNOFF PASS, 31 checks              05:28    14 min 9 s
  own checks, release 1.0            passed, all seven                    05:43    14 min 19 s
  final-netlist simulations, 1.0     passed                               05:57    2 min 56 s
  own checks, ECO 1                  passed, all seven                    06:00    14 min 54 s
  final-netlist simulations, ECO 1   passed                               06:15    2 min 48 s
  make signoff in all                exit 0                               04:58    79 min 16 s
make handoff                         read-back check PASS, 0 faults       06:05    1 min 3 s
signoff run --release, fbc_part      SIGNOFF PASS, 30 checks (run 40)     05:47    18 min 25 s
signoff run --release, fbc_top       SIGNOFF PASS, 31 checks (run 41)     05:47    15 min 33 s
signoff run --release, fbc_top_eco1  SIGNOFF PASS, 32 checks (run 42)     05:47    16 min 22 s
==================================== ==================================== ======== ============

All times are of 24 December on the same machine. The release runs and
``make handoff`` ran while the own checks of ``make signoff`` still ran, on a
build whose layouts no later step changed; the hand-off wrote only the ECO 1
top's views beside them. CI ran on commit 7be4455 in a clean copy and passed in 20
minutes 20 seconds, beside the release run. The lock check was not
applicable in the clean checkout's runs 37 to 39, which have no lock folder
beside them, and passed in runs 40 to 42. The checks rebuilt and faults had
nothing to judge, frozen nothing at the partition and the release 1.0 top,
and levels nothing at the partition.

2 Checksums
===========

The routed DEFs of the release build give the following SHA-256, which the
sign-off runs recorded. Both release 1.0 levels equal release 1.0's (record
on release 1.0, section 4), and the ECO 1 top equals that of sign-off run 36.

========== ================================== ==================================================================
Level      File                               SHA-256
========== ================================== ==================================================================
fbc_part   build/fbc_part/7_final.def         762d2a8c0e00a8eba42dc689a7a9d2613c92678d34c14fcf8a10bc19c003b44d
fbc_top    build/fbc_top/7_final.def          5e60c3ff13b979569db622c71972770577ab9e9f9a01a5231b00f2a9b7432a21
ECO 1 top  build/fbc_top_eco1/7_final.def     73ced8c50121cb60d8ec2a424ce35156e0f085bcf1fbb34a3edba0d1ded99775
========== ================================== ==================================================================

3 Figures
=========

The following lines are the verdicts and figures as the sign-off command
printed them.

.. code-block:: text

   SIGNOFF PASS fbc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS fbc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 32 passed; not applicable: rebuilt, faults
   fbc_part      setup +0.796 ns, hold +0.085 ns, 33.30 mW, cell area 426,088 um2
   fbc_top       setup +2.049 ns, hold +0.124 ns, 151.89 mW, cell area 244,677 um2
   fbc_top_eco1  setup +0.906 ns, hold +0.124 ns, 152.05 mW, cell area 247,245 um2
   fbc_top_eco1  cells_added 301, cells_removed 63, cells_resized 0, cells_moved 0, nets_rerouted 775

The following table gives the ECO 1 top's worst slack by mode (run 39) and
the flat timing of the ECO 1 top with its four partitions (own check).

======== ============ ============ ========== ============ ===========
Mode     Setup slow   Setup fast   Hold fast  Flat setup   Flat hold
                                              slow         fast
======== ============ ============ ========== ============ ===========
func     +0.906       +3.266       +0.124     +0.796       +0.095
shift    +3.141       +4.535       +0.124     +3.148       +0.095
capture  +2.579       +4.535       +0.124     +2.394       +0.095
mbist    +0.906       +3.266       +0.124     +0.796       +0.095
======== ============ ============ ========== ============ ===========

Flat setup in the functional modes is the partition's own path (+0.796 ns),
as in release 1.0. Hold at the typical corner is +0.217 ns at the top and
+0.162 ns flat in every mode.

The own checks printed, first on the release 1.0 top and then on the ECO 1
top:

.. code-block:: text

   flat timing: PASS, worst setup +0.796 ns (func slow), worst hold +0.095 ns (func fast), port registers at most 0.070 ns from the mean (func slow TX, flat mean), limit 0.3
   clock tree: PASS, insertion 2.611 ns (slow, limit 5.1), skew 0.585 ns (slow, limit 0.7)
   stagger: PASS, least distance 7.660 ns from tclk_top to tclk_p0 (slow), limit 6.0
   hold buffers: PASS, highest share 0.608% (fbc_top), limit under 2.0%
   ir drop: func PASS, worst 18.33 mV (1.527%) at 1.25x power, limit 2.0%
   ir drop: shift PASS, worst 7.62 mV (0.635%) at 1.25x power, limit 2.0%
   regions: PASS
   antenna strict: 0 markers on 0 instances in build/fbc_top/7_final.gds (KLayout 737 s on 3 threads)
   gate-sims: PASS (scan mbist xcheck, seed 1)

   flat timing: PASS, worst setup +0.796 ns (func slow), worst hold +0.095 ns (func fast), port registers at most 0.081 ns from the mean (func slow TX, flat mean), limit 0.3
   clock tree: PASS, insertion 2.616 ns (slow, limit 5.1), skew 0.589 ns (slow, limit 0.7)
   stagger: PASS, least distance 7.656 ns from tclk_top to tclk_p0 (slow), limit 6.0
   hold buffers: PASS, highest share 0.602% (fbc_top), limit under 2.0%
   ir drop: func PASS, worst 18.36 mV (1.530%) at 1.25x power, limit 2.0%
   ir drop: shift PASS, worst 7.65 mV (0.637%) at 1.25x power, limit 2.0%
   regions: PASS
   antenna strict: 0 markers on 0 instances in build/fbc_top_eco1/7_final.gds (KLayout 754 s on 3 threads)
   gate-sims: PASS (scan mbist xcheck, seed 1)

The scan shift simulation shifted the release 1.0 top's chain 1 at 952
flops and the ECO 1 top's at 960, the eight new registers more, and every
other chain at its unchanged length (chain 0 951, partition chains 1,297).

4 Hand-off views
================

``make handoff`` wrote the partition's folder and the release 1.1 top's
from the ECO 1 database, and its read-back check passed with no fault: every
LEF and Liberty pin equals the netlist's ports at every corner (317 top and
189 partition ports), the top's GDS holds the four partitions and all 13
SRAMs, each of the eight SDC files reads back, the checksums match, and the
top's 180 arcs at its RX, TX and register ports lie within 4.34 ps of flat
timing (limit 10 ps). Against release 1.0's set, every file of the
partition's folder is the same byte for byte. In the top's folder the LEF is
the same, and the GDS, netlist, Liberty, SPEF and SDC files changed. The SDC
files differ only in the register that resolves the port budgets'
reference, which the new registers moved.

5 Not run
=========

The release run did not repeat the own checks' bad-input tests (``make
own-checks-test``, ``make gate-sims-test``, ``make handoff-check-test``);
each was run once on its own, as the check's record gives. The ECO's
layout check (``make layout-check-eco1``) was seen to fail on a copy of the
ECO's reports with one router violation added, and on one with a negative
setup slack. Nothing failed in the release run, so it leaves no next work of
its own.
