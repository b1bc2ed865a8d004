=============
Release 2.0
=============

1 Run
=====

Release 2.0 is commit 95392a9: release 1.4's function with 69 functional
clock gates in each partition and 40 at the top, built again from synthesis
at both levels (run record on release 2.0, the clock-gated derivative), with
the derivative's bench of four more runs (section 4 of that record). The
release run was made in two clean checkouts of that commit beside the
locked limits, each with its own build folder, side by side on one machine
of 15 cores and 47 GB. It started at 14:36:41, 46 minutes into its session:

- Checkout A ran ``make signoff``, which rebuilt releases 1.0 and 1.1, the
  ECO 2 and ECO 3 layouts and the derivative, signed off all nine
  configurations (the four partitions side by side, then each top after its
  partition), ran the five sets of own checks side by side, the
  final-netlist simulations of the five tops, the ECO proofs, the spare
  checks, the derivative's proofs and its gate simulations with their bad
  inputs. ``make handoff HANDOFF_RUN=113-121`` (the derivative's databases)
  and every bad-input test followed on the same build.
- Checkout B built the derivative's two levels, waited until A's nine
  sign-off runs had ended, and then ran ``signoff run --release`` on
  fbc_part_cg and then on fbc_top_cg, on 6 threads each.

The clock gate mutant campaign of the development build (three simulator
jobs, section 5 of the derivative's record) ran beside both until 15:57.

The following table gives each step with its verdict and time. All times
are of 25 December (UTC). Start times and durations of A's sign-off runs
and own checks are those of their log files.

========================================= ==================================== ======== ============
Step                                      Verdict                              Started  Time
========================================= ==================================== ======== ============
A: make signoff, synthesis and layout     releases 1.0, 1.1, ECO 2, ECO 3,     14:36:41 4 min 8 s
                                          release 2.0
  partition sign-off (run 113)            SIGNOFF PASS, 30 checks              14:40:49 36 min 26 s
  ECO 2 partition sign-off (run 114)      SIGNOFF PASS, 31 checks              14:40:49 32 min 38 s
  ECO 3 partition sign-off (run 115)      SIGNOFF PASS, 31 checks              14:40:49 34 min 37 s
  release 2.0 partition sign-off (120)    SIGNOFF PASS, 30 checks              14:40:49 59 min 7 s
  release 1.0 top sign-off (run 116)      SIGNOFF PASS, 31 checks              15:17:17 34 min 12 s
  ECO 1 top sign-off (run 117)            SIGNOFF PASS, 32 checks              15:17:17 35 min 23 s
  ECO 2 top sign-off (run 118)            SIGNOFF PASS, 32 checks              15:17:17 28 min 21 s
  ECO 3 top sign-off (run 119)            SIGNOFF PASS, 32 checks              15:17:17 29 min 5 s
  release 2.0 top sign-off (run 121)      SIGNOFF PASS, 31 checks              15:39:59 27 min 36 s
  own checks, release 1.0 top             passed, all eight                    16:07:37 15 min 5 s
  own checks, ECO 1 top                   passed, all eight                    16:07:37 15 min 35 s
  own checks, ECO 2 top                   passed, all eight and the grid       16:07:37 17 min 5 s
  own checks, ECO 3 top                   passed, all eight and the grid       16:07:37 17 min 11 s
  own checks, release 2.0 top             passed, all eight and the SRAM       16:07:37 16 min 26 s
                                          clock check
  final-netlist simulations, proofs and   passed; ECO 3 spare cover a listed   16:24    about 14 min
  spare checks of every release           miss
  make signoff in all                     exit 0                               14:36:41 121 min 46 s
A: make handoff                           read-back check PASS, 0 faults       16:38:27 53 s
A: make own-checks-test                   PASS, 15 bad inputs caught           16:39:20 4 min 31 s
A: make gate-sims-test                    PASS, 3 bad inputs caught            16:43:51 22 s
A: make handoff-check-test                PASS, 4 bad copies caught            16:44:13 1 min 20 s
A: make spare-plan-test                   PASS, 1 bad plan caught              16:45:33 21 s
A: make equiv-netlists-test               PASS, 3 cases judged rightly         16:45:54 19 s
A: make grid-compare-test                 PASS, via removed and via moved      16:46:13 4 s
A: make eco3-netlists-test                PASS, extra gate proved different    16:46:17 5 s
A: make eco3-spare-test                   PASS, all spares used caught         16:46:22 39 s
A: make sram-clock-test                   PASS, gated SRAM clock tap caught    16:47:01 4 s
A: make floorplan-check-test              PASS, flipped partition caught       16:47:05 1 s
B: build of the derivative                exit 0, DEFs and GDS as A's          14:37:01 1 min 33 s
B: signoff run --release, fbc_part_cg     SIGNOFF PASS, 30 checks (run 122)    16:08:05 20 min 0 s
B: signoff run --release, fbc_top_cg      SIGNOFF PASS, 31 checks (run 123)    16:28:05 14 min 24 s
========================================= ==================================== ======== ============

The whole release run took 130 minutes 25 seconds, from 14:36:41 to
16:47:06; B ended at 16:42:29. The release 2.0 partition's sign-off ran
longest, because its bench and gate simulations now hold the four
directed runs and its four partitions' runs shared the machine with the
campaign. Both checkouts lie beside the locked limits, so the lock check ran
and passed in all eleven runs. The record check compared each run with
runs/signoff.csv and passed in all eleven (18 of 18 items each), so no row
of runs/signoff.csv was added or changed: no main figure moved.

``--release`` runs the kit's DRC deck without its extra rules on designs of
over 10,000 cells, and runs 113 to 121 ran them all. Neither kind checks
density. Every run notes that the kit's extraction rules are nominal, so
that each corner scales one extraction.

Within ``make signoff``, the derivative's proofs found both final netlists
equal to its RTL and the partition's RTL equal to release 1.4's register by
register (2,596 registers paired, with the gates read as enables and their
reset term taken out of 56 enables). Its gate simulations shifted every
chain at its listed length (963 and 963 at the top, 1,297 and 1,298 in each
partition), ran memory BIST on all 13 macros (start to done in 5,136
cycles), and read ID 0xfbc10306 with no unknown output and no unknown enable
or gated clock at any of the 321 gates. The X check's bad input (an unknown
enable) and the gate mutant campaign's bad input were both caught.

2 Memory
========

A memory plan was written before the start: A as committed, B's release
runs only after A's nine sign-off runs, an expected peak of 31 GB and a
ceiling of 40 GB, with B to be stopped above 42 GB. A sampler read the
machine's used memory and every process's resident size every 5 seconds
over the whole run (1,605 samples). The machine used at most 28.27 GB of
its 47 GB (14:56:39, when A's four partition sign-off runs ran side by
side), so B was never stopped. The largest processes were a Python process
of 3.74 GB (the sampler keeps command names only, and the sign-off command
and the own current density check both run as python3), an OpenROAD process
of 3.57 GB inside a sign-off run, KLayout at 2.66 GB (the own antenna
check), the bench's compiler at 1.36 GB and a place-and-route session at
1.30 GB. The kernel log holds no out-of-memory event. Release 1.4's run
peaked at 23.29 GB with seven configurations.

3 Checksums
===========

The routed DEFs of both builds give the following SHA-256. Every release DEF
and the ECO 3 GDS files equal those of release 1.4's run (record on release
1.4, section 3). The release 2.0 DEFs and GDS files are equal in A, in B and
in the development build whose layouts runs 109, 111 and 112 judged (the
inputs listed in those runs' reports carry the same hashes), so ``make``
rebuilds every released layout byte for byte.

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
2.0 part       build/fbc_part_cg/7_final.def      724e3f339127f5ade574b8ddf8b91d6a0fc66dcdf34cfa18c18edee20463a9ad
2.0 top        build/fbc_top_cg/7_final.def       ce104fd7c64dcd812bd3ee305182720857d3b0634768191c662dc96175e14862
2.0 part       build/fbc_part_cg/7_final.gds      a6f0d12df798fb14515669440e626980830a67989a328d9dadee88c31ae6f996
2.0 top        build/fbc_top_cg/7_final.gds       f87b29a7ff1c6ae32c2a26b6375f8b2cb62bd7ec948c5bc0b19072a958d978aa
============== ================================== ==================================================================

Both hand-off folders of A (from the release 2.0 databases) were compared
file by file with those of the development build (``make handoff`` at 11:05
on the same layouts): all 70 files are present in both, and every GDS, LEF,
netlist, timing model, SPEF and SDC is equal byte for byte. The MANIFEST
differs in its commit, run and date lines, and with it its line in
SHA256SUMS. The read-back logs differ only in the tool's wall time and
memory lines.

4 Figures
=========

The following lines are the verdicts as the sign-off command printed them,
runs 113 to 121 and then 122 and 123.

.. code-block:: text

   SIGNOFF PASS fbc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_part_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbc_part_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_top_eco3: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_part_cg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_top_cg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fbc_part_cg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_top_cg: 31 passed; not applicable: frozen, rebuilt, faults

The main figures, from each run's report, follow. Drop is the worst rail's.
Releases 1.0 to 1.4 gave the figures of release 1.4's run, and the
``--release`` runs gave the same as runs 120 and 121.

============== ========== ========= ========= ========== ======== ================= =================
Configuration  Run        Setup, ns Hold, ns  Power, mW  Drop     Mutants, control  Lines, branches
============== ========== ========= ========= ========== ======== ================= =================
fbc_part       113        +0.796    +0.085    33.30      0.087%   26/30, 15/20      98.73%, 98.74%
fbc_part_eco2  114        +0.794    +0.085    33.32      0.203%   26/30, 15/20      98.73%, 98.74%
fbc_part_eco3  115        +0.785    +0.085    33.33      0.203%   26/30, 14/20      98.73%, 98.74%
fbc_top        116        +2.049    +0.124    151.89     0.535%   26/30, 16/20      98.84%, 98.68%
fbc_top_eco1   117        +0.906    +0.124    152.05     0.536%   26/30, 16/20      98.85%, 98.68%
fbc_top_eco2   118        +0.906    +0.124    152.12     0.538%   26/30, 16/20      98.85%, 98.68%
fbc_top_eco3   119        +0.502    +0.124    152.19     0.538%   26/30, 16/20      98.85%, 98.68%
fbc_part_cg    120, 122   +0.649    +0.081    25.67      0.098%   26/30, 14/20      99.14%, 98.65%
fbc_top_cg     121, 123   +1.379    +0.112    116.76     0.377%   26/30, 16/20      99.17%, 98.82%
============== ========== ========= ========= ========== ======== ================= =================

The top's power counts each partition with its own run's figure. Release
2.0 draws 25.673 mW a partition and 116.764 mW for the chip, against its
goals of 30.0 and 137.0 mW and release 1.4's 33.335 and 152.187 mW (23.0%
and 23.3% less). Its mutant and coverage figures come from the derivative's
bench alone, which is what ``--release`` judges.

The own checks printed, on the release 2.0 top:

.. code-block:: text

   flat timing: PASS, worst setup +0.510 ns (mbist slow), worst hold +0.062 ns (func fast), port registers at most 0.165 ns from the mean (func slow TX, flat mean), limit 0.3
   clock tree: PASS, insertion 2.803 ns (slow, limit 5.1), skew 0.581 ns (slow, limit 0.7)
   stagger: PASS, least distance 7.503 ns from tclk_top to tclk_p0 (slow), limit 6.0
   hold buffers: PASS, highest share 0.773% (fbc_top), limit under 2.0%
   ir drop: func PASS, worst 13.76 mV (1.147%) at 1.25x power, limit 2.0%
   ir drop: shift PASS, worst 7.90 mV (0.658%) at 1.25x power, limit 2.0%
   current density: fbc_top func in build/own_checks_cg/current/func: worst 8.08% of the limit, pass
   signal current: fbc_part: worst 45.08% of the limit, pass
   signal current: fbc_top: worst 19.00% of the limit, pass
   regions: PASS
   antenna strict: 0 markers on 0 instances in build/fbc_top_cg/7_final.gds (build/own_checks_cg/antenna/antenna.lyrdb, KLayout 770 s on 3 threads)
   build/fbc_top_cg/7_final: sram-clock-check: PASS, 2 SRAM clock pins reach the clock port through buffers and test gates alone

The own checks of releases 1.0 to 1.4 printed the figures of release 1.4's
record (section 4), all but the antenna deck's time. The hand-off read-back
passed with 180 arcs within 3.47 ps of flat timing.

5 Bad inputs
============

``make own-checks-test`` ran all 15 bad inputs on A's build and caught each
(flat timing, clock tree, stagger, hold buffers, drop, current density,
regions and antennas, as listed in release 1.3's record, section 5).
``make gate-sims-test`` caught its three (scan bypass, a stuck BIST bit, a
cut reset), ``make handoff-check-test`` its four bad copies, ``make
spare-plan-test`` the plan with one cluster left out, and ``make
equiv-netlists-test`` the spare that drives a net and the swapped gate while
passing the spares alone. ``make grid-compare-test`` caught the partition
with one VSS Via4 array removed and with one VDD via moved, ``make
eco3-netlists-test`` proved a netlist with one extra changed gate outside
the fix different, and ``make eco3-spare-test`` failed a plan in which every
spare is marked used. Of the derivative's, ``make sram-clock-test`` failed
an SRAM clock tap hung below a functional gate, ``make
floorplan-check-test`` a flipped partition, and within ``make signoff`` the
X check's unknown enable and the gate mutant campaign's unlisted survivor
were caught.

CI (``.ci/run``) then ran on commit 2364f4b, which adds only the records
to the release commit and changes no input of the layouts, in a clean copy
with an empty home folder on the idle machine, and passed in 12 minutes 12
seconds; the release 2.0 top's bench run with coverage and mutants, 720
seconds, was its longest step.

6 Not run, failed or cut
========================

Nothing failed or was cut in this release run. The ``--release`` runs did
not run the kit's extra DRC rules, which runs 113 to 121 ran, and no run
checked density. The partition's spare cover by type after ECO 3 stays a
listed miss. The clock gate mutant campaign is not part of ``make
signoff``; it ran on the development build of the same sources (run record
on release 2.0, section 5). What stays open is listed in the integration
notes, section 12.
