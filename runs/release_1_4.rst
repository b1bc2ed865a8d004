=============
Release 1.4
=============

1 Run
=====

Release 1.4 is commit ac69eb1: release 1.3 with ECO 3, which makes the
partition's STATUS.ERR_SAT and the top's ID.REVISION 2 from spare cells of
the ECO 2 layouts (run record on ECO 3). The release run was made in two
clean checkouts of that commit beside the locked limits, each with its own
build folder, side by side on one machine of 15 cores and 47 GB, and was
started in the first minute of its session before any other work:

- Checkout A ran ``make signoff``, which rebuilt releases 1.0 and 1.1 and
  the ECO 2 and ECO 3 layouts, signed off all seven configurations (the
  three partitions side by side, then the four tops side by side, each top
  after its partition), ran the four sets of own checks side by side, the
  final-netlist simulations of the four tops, the netlist proofs of ECO 2
  and ECO 3 and both spare checks. ``make handoff HANDOFF_RUN=92-98`` and
  every bad-input test followed on the same build.
- Checkout B rebuilt the same layouts, waited until A's four tops had
  ended, and then ran ``signoff run --release`` on every configuration in
  three lanes: the partition on 5 threads and then the release 1.0 and
  ECO 1 tops on 3 each, the ECO 2 partition and then the ECO 2 top on 4,
  and the ECO 3 partition and then the ECO 3 top on 4.

The following table gives each step with its verdict and time. All times
are of 25 December (UTC). Start times and durations of A's sign-off runs
and own checks are those of their log files; steps inside ``make signoff``
that write no log of their own are rounded to the minute.

========================================= ==================================== ======== ============
Step                                      Verdict                              Started  Time
========================================= ==================================== ======== ============
A: make signoff, synthesis and layout     releases 1.0, 1.1, ECO 2, ECO 3      05:24:36 3 min 0 s
  partition sign-off (run 92)             SIGNOFF PASS, 30 checks              05:27:36 28 min 18 s
  ECO 2 partition sign-off (run 93)       SIGNOFF PASS, 31 checks              05:27:36 24 min 25 s
  ECO 3 partition sign-off (run 94)       SIGNOFF PASS, 31 checks              05:27:36 25 min 41 s
  release 1.0 top sign-off (run 95)       SIGNOFF PASS, 31 checks              05:55:56 23 min 28 s
  ECO 1 top sign-off (run 96)             SIGNOFF PASS, 32 checks              05:55:56 24 min 32 s
  ECO 2 top sign-off (run 97)             SIGNOFF PASS, 32 checks              05:55:56 18 min 43 s
  ECO 3 top sign-off (run 98)             SIGNOFF PASS, 32 checks              05:55:56 19 min 10 s
  own checks, release 1.0 top             passed, all eight                    06:20:30 15 min 23 s
  own checks, ECO 1 top                   passed, all eight                    06:20:30 14 min 49 s
  own checks, ECO 2 top                   passed, all eight and the grid       06:20:30 16 min 27 s
  own checks, ECO 3 top                   passed, all eight and the grid       06:20:30 16 min 33 s
  final-netlist simulations, four tops,   passed; ECO 3 spare cover a listed   06:37    about 10 min
  ECO proofs and spare checks             miss (section 4)
  make signoff in all                     exit 0                               05:24:36 82 min 29 s
A: make handoff                           read-back check PASS, 0 faults       06:47:05 51 s
A: make own-checks-test                   PASS, 15 bad inputs caught           06:47:56 3 min 42 s
A: make gate-sims-test                    PASS, 3 bad inputs caught            06:51:38 23 s
A: make handoff-check-test                PASS, 4 bad copies caught            06:52:01 1 min 34 s
A: make spare-plan-test                   PASS, 1 bad plan caught              06:53:35 18 s
A: make equiv-netlists-test               PASS, 3 cases judged rightly         06:53:53 18 s
A: make grid-compare-test                 PASS, via removed and via moved      06:54:11 3 s
A: make eco3-netlists-test                PASS, extra gate proved different    06:54:14 6 s
A: make eco3-spare-test                   PASS, all spares used caught         06:54:20 40 s
B: build of the same layouts              exit 0, DEFs as A's                  05:24:38 2 min 57 s
B: signoff run --release, fbc_part        SIGNOFF PASS, 30 checks (run 99)     06:20:36 15 min 29 s
B: signoff run --release, fbc_part_eco2   SIGNOFF PASS, 31 checks (run 100)    06:20:36 20 min 20 s
B: signoff run --release, fbc_part_eco3   SIGNOFF PASS, 31 checks (run 101)    06:20:36 23 min 15 s
B: signoff run --release, fbc_top         SIGNOFF PASS, 31 checks (run 102)    06:36:05 17 min 14 s
B: signoff run --release, fbc_top_eco1    SIGNOFF PASS, 32 checks (run 103)    06:36:05 17 min 55 s
B: signoff run --release, fbc_top_eco2    SIGNOFF PASS, 32 checks (run 104)    06:40:56 15 min 7 s
B: signoff run --release, fbc_top_eco3    SIGNOFF PASS, 32 checks (run 105)    06:43:51 15 min 28 s
========================================= ==================================== ======== ============

The whole release run took 94 minutes 43 seconds, from 05:24:36 to
06:59:19; A ended at 06:55:00. Both checkouts lie beside the locked limits,
so the lock check ran and passed in all fourteen runs. The record check
compared each run with runs/signoff.csv and passed in all fourteen (18 of
18 items each), so no row of runs/signoff.csv was added or changed: the
rows of runs 81 and 82 already held the ECO 3 figures. CI (``.ci/run``)
then ran on commit 50994ae, which adds only the records and the power
analysis to ac69eb1 and changes no input of the layouts, in a clean copy
with an empty home folder on the idle machine, and passed in 8 minutes 47
seconds; the ECO 3 top's bench run, 515 seconds, was its longest step.

``--release`` runs the kit's DRC deck without its extra rules on designs of
over 10,000 cells (590 rules against the 862 of runs 92 to 98, which ran
them all); runs 92 to 98 are the ones that judged every rule. Neither kind
checks density. Every run of both kinds notes that the kit's extraction
rules are nominal, so that each corner scales one extraction.

2 Memory
========

A memory plan was written before the start: A as committed, B's release
runs only after A's four tops, three lanes of at most 5 threads, an
expected peak of 31 GB and a ceiling of 40 GB, with B to be stopped above
42 GB. A sampler read the machine's used memory and every process's
resident size every 5 seconds over the whole run (1,152 samples). The
machine used at most 23.29 GB of its 47 GB (06:34:53, when A's four sets of
own checks ran beside B's three partition runs), so B was never stopped.
The largest processes were a Python process of 3.66 GB (06:29:41; the
sampler keeps command names only, and the sign-off command and the own
current density check both run as python3), an OpenROAD process of 3.57 GB
(06:31:02, inside a sign-off run), KLayout at 2.64 GB (06:35:03, a DRC deck
or the own antenna check), the bench's compiler at 1.36 GB and a
place-and-route session at 1.23 GB. The kernel log holds no out-of-memory
event.

3 Checksums
===========

The routed DEFs of both builds give the following SHA-256, equal in A and
B. The release DEFs equal those of releases 1.1 to 1.3 (record on release
1.3, section 3), and both ECO 3 DEFs and GDS files equal those of the
development build that runs 81 to 84 judged and of the rehearsal of
``make signoff`` (runs 85 to 91), and the ECO 3 DEFs equal those of the
CI build of commit 79f99a6, so ``make`` rebuilds every released layout byte
for byte.

============== ================================== ==================================================================
Level          File                               SHA-256
============== ================================== ==================================================================
fbc_part       build/fbc_part/7_final.def         762d2a8c0e00a8eba42dc689a7a9d2613c92678d34c14fcf8a10bc19c003b44d
fbc_top        build/fbc_top/7_final.def          5e60c3ff13b979569db622c71972770577ab9e9f9a01a5231b00f2a9b7432a21
ECO 1 top      build/fbc_top_eco1/7_final.def     73ced8c50121cb60d8ec2a424ce35156e0f085bcf1fbb34a3edba0d1ded99775
ECO 2 part     build/fbc_part_eco2/7_final.def    fbf8b9ca5d311c72e2a9ced912f785f57bc3421c011c92f755263e35c54cefe5
ECO 2 top      build/fbc_top_eco2/7_final.def     591dad3048f9f9cd47a5796503ee4c7a324010c092ef44eb0f9e60bfc5ee0feb
ECO 3 part     build/fbc_part_eco3/7_final.def    1ad01015ca6768d67958a8f90f3c5130ffebf5bd245ad139d1a0ab6a377bad27
ECO 3 top      build/fbc_top_eco3/7_final.def     749ad2e2245e8d85a37ae322a3089ba3585c7873b93ba4d26b57c28544abea6f
ECO 3 part     build/fbc_part_eco3/7_final.gds    2f73e9ed9e6299cd1119b1e34cc76bf674a5f96f8d7a9be0b07f3aee1f53de47
ECO 3 top      build/fbc_top_eco3/7_final.gds     eab6ba56a5d03af4c0dc97065c63e2176a8ff6e77c401c48d18e90a5a09018c9
============== ================================== ==================================================================

Both hand-off folders of A (from the ECO 3 databases) were compared file by
file with those of the development build (``make handoff`` in the
development checkout at commit 14222f6, 07:02): all 70 files are present
in both, and every GDS, LEF, netlist, timing model, SPEF and SDC is equal
byte for byte. The MANIFEST differs in its commit, run and date lines, and
with it its line in SHA256SUMS. The read-back logs differ only in the
tool's wall time and memory lines.

4 Figures
=========

The following lines are the verdicts as the sign-off command printed them,
runs 92 to 98 and then 99 to 105.

.. code-block:: text

   SIGNOFF PASS fbc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_part_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbc_part_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_top_eco3: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_part_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbc_part_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_top_eco3: 32 passed; not applicable: rebuilt, faults

The main figures, from each run's report (the ``--release`` runs gave the
same):

============== ========== ========= ========= ========== ================= ================
Configuration  Run        Setup, ns Hold, ns  Power, mW  Drop, VDD / VSS   Frozen: added,
                                                                           rerouted
============== ========== ========= ========= ========== ================= ================
fbc_part       92, 99     +0.796    +0.085    33.30      0.087% / 0.080%   n/a
fbc_part_eco2  93, 100    +0.794    +0.085    33.32      0.203% / 0.081%   672, 271
fbc_part_eco3  94, 101    +0.785    +0.085    33.33      0.203% / 0.081%   0, 46
fbc_top        95, 102    +2.049    +0.124    151.89     0.461% / 0.535%   n/a
fbc_top_eco1   96, 103    +0.906    +0.124    152.05     0.462% / 0.536%   301, 775
fbc_top_eco2   97, 104    +0.906    +0.124    152.12     0.494% / 0.538%   368, 144
fbc_top_eco3   98, 105    +0.502    +0.124    152.19     0.495% / 0.538%   0, 19
============== ========== ========= ========= ========== ================= ================

The top's power counts each partition with its own run's figure. Both ECO 3
runs removed, moved and resized no cell and met their goals of at most 46
and 19 rerouted nets. Coverage on the ECO 3 top is 98.85% of lines and
98.68% of branches, and mutants 26 of 30 and 16 of 20 in control.

The own checks printed, on the ECO 3 top:

.. code-block:: text

   flat timing: PASS, worst setup +0.442 ns (func slow), worst hold +0.095 ns (func fast), port registers at most 0.081 ns from the mean (func slow TX, flat mean), limit 0.3
   clock tree: PASS, insertion 2.617 ns (slow, limit 5.1), skew 0.697 ns (slow, limit 0.7)
   stagger: PASS, least distance 7.554 ns from tclk_top to tclk_p0 (slow), limit 6.0
   hold buffers: PASS, highest share 0.602% (fbc_top), limit under 2.0%
   ir drop: func PASS, worst 18.37 mV (1.531%) at 1.25x power, limit 2.0%
   ir drop: shift PASS, worst 7.70 mV (0.642%) at 1.25x power, limit 2.0%
   current density: fbc_top func in build/own_checks_eco3/current/func: worst 8.44% of the limit, pass
   signal current: fbc_part: worst 26.56% of the limit, pass
   signal current: fbc_top: worst 15.10% of the limit, pass
   regions: PASS
   antenna strict: 0 markers on 0 instances in build/fbc_top_eco3/7_final.gds (build/own_checks_eco3/antenna/antenna.lyrdb, KLayout 766 s on 3 threads)
   grid fbc_part: PASS: 20985 shapes equal, 7 via definitions equal
   grid fbc_top: PASS: 15109 shapes equal, 23 via definitions equal

The own checks of the release 1.0, ECO 1 and ECO 2 tops printed the figures
of release 1.3's record (section 4), all but the antenna deck's time. The final-netlist simulations passed
on all four tops. On the ECO 3 top every chain shifted at its listed length,
chain 2g+1 of each partition at 1,298 flops, and the reset X check read ID
0xfbc10206 with no unknown output. The ECO 3 netlist proofs found both
netlists equal to the ECO 2 netlists outside the fix (2,637 and 1,962
registers paired), the layout check found 0 router violations at both
levels, and the ECO 3 spare check passed the top (0 faults) and reported
the partition's cover by type as the listed miss of signoff/pending
(fbc_part_eco3-spare-cover). The hand-off read-back passed with 180 arcs
within 4.33 ps of flat timing.

5 Bad inputs
============

``make own-checks-test`` ran all 15 bad inputs on A's build and caught each
(flat timing, clock tree, stagger, hold buffers, drop, current density,
regions and antennas, as listed in release 1.3's record, section 5).
``make gate-sims-test`` caught its three (scan bypass, a stuck BIST bit, a
cut reset), ``make handoff-check-test`` its four bad copies, ``make
spare-plan-test`` the plan with one cluster left out, ``make
equiv-netlists-test`` the spare that drives a net and the swapped gate while
passing the spares alone, and ``make grid-compare-test`` the partition with
one VSS Via4 array removed and with one VDD via moved. Of the tests that
ECO 3 added, ``make eco3-netlists-test`` proved a netlist with one extra
changed gate outside the fix different, and ``make eco3-spare-test``
failed a plan in which every spare is marked used.

6 Not run, failed or cut
========================

Nothing failed or was cut in this release run. The ``--release`` runs did
not run the kit's extra DRC rules, which runs 92 to 98 ran, and no run
checked density. The partition's spare cover by type after ECO 3 stays a
listed miss. What stays open is listed in the integration notes, section
12.
