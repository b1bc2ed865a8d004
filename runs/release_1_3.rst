=============
Release 1.3
=============

1 Run
=====

Release 1.3 is commit 9187613: release 1.2 with ECO 2, the spare and
decoupling cells in the fill of the routed partition and of the ECO 1 top
(run record on ECO 2), the grid comparison among the ECO 2 own checks, and
the target that draws the merged ECO 2 top. The release run was made in two
clean checkouts of that commit, each with its own build folder, side by
side on one machine of 15 cores and 47 GB:

- Checkout A ran ``make signoff``, which rebuilt releases 1.0 and 1.1 and
  both ECO 2 layouts, signed off all five configurations (partition and
  ECO 2 partition side by side, then the three tops side by side, each top
  after its partition), ran the three sets of own checks side by side, the
  final-netlist simulations of the three tops, the netlist proofs of ECO 2
  and the spare cover check. ``make handoff HANDOFF_RUN=68-72`` and the
  bad-input tests followed on the same build.
- Checkout B rebuilt the same layouts, waited until A's three tops had
  ended, and then ran ``signoff run --release`` on every configuration: the
  partition on 5 threads and then both release tops on 3 each, and beside
  them the ECO 2 partition on 7 threads and then the ECO 2 top on 5.

A first release run of the same release (runs 58 to 67, on commit dfcb4a8,
which differs from 9187613 only by the picture target) ended when its
machine was shut down, with no result kept; this run replaced it.

The following table gives each step with its verdict and time. All times
are of 24 December (UTC). Times of the steps inside ``make signoff`` that
are not sign-off runs are taken from the files that each step wrote, so
they are rounded to the minute.

========================================= ==================================== ======== ============
Step                                      Verdict                              Started  Time
========================================= ==================================== ======== ============
A: make signoff, synthesis and layout     releases 1.0, 1.1, ECO 2 to GDS      22:10    2 min 44 s
  partition sign-off (run 68)             SIGNOFF PASS, 30 checks              22:12:55 25 min 4 s
  ECO 2 partition sign-off (run 69)       SIGNOFF PASS, 31 checks              22:12:55 19 min 43 s
  release 1.0 top sign-off (run 70)       SIGNOFF PASS, 31 checks              22:38:02 26 min 41 s
  ECO 1 top sign-off (run 71)             SIGNOFF PASS, 32 checks              22:38:02 27 min 8 s
  ECO 2 top sign-off (run 72)             SIGNOFF PASS, 32 checks              22:38:02 17 min 43 s
  own checks, release 1.0 top             passed, all eight                    23:05    about 17 min
  own checks, ECO 1 top                   passed, all eight                    23:05    about 17 min
  own checks, ECO 2 top                   passed, all eight and the grid       23:05    about 19 min
  final-netlist simulations, three tops   passed (scan, BIST, reset X)         23:24    about 8 min
  ECO 2 netlist proofs and spare cover    passed                               23:32    under 1 min
  make signoff in all                     exit 0                               22:10:11 82 min 9 s
A: make handoff                           read-back check PASS, 0 faults       23:32:20 54 s
A: make own-checks-test                   PASS, 15 bad inputs caught           23:33:14 4 min 50 s
A: make gate-sims-test                    PASS, 3 bad inputs caught            23:38:04 26 s
A: make handoff-check-test                PASS, 4 bad copies caught            23:38:30 1 min 42 s
A: make spare-plan-test                   PASS, 1 bad plan caught              23:40:12 25 s
A: make equiv-netlists-test               PASS, 3 cases judged rightly         23:40:37 23 s
A: make grid-compare-test                 PASS, via removed and via moved      23:41:00 4 s
B: build of the same layouts              exit 0, DEFs as A's                  22:10:31 2 min 41 s
B: signoff run --release, fbc_part        SIGNOFF PASS, 30 checks (run 73)     23:05:13 16 min 38 s
B: signoff run --release, fbc_part_eco2   SIGNOFF PASS, 31 checks (run 74)     23:05:13 14 min 7 s
B: signoff run --release, fbc_top         SIGNOFF PASS, 31 checks (run 75)     23:21:51 20 min 45 s
B: signoff run --release, fbc_top_eco1    SIGNOFF PASS, 32 checks (run 76)     23:21:51 21 min 24 s
B: signoff run --release, fbc_top_eco2    SIGNOFF PASS, 32 checks (run 77)     23:19:20 14 min 39 s
========================================= ==================================== ======== ============

The whole release run took 93 minutes, from 22:10 to 23:43. CI
(``.ci/run``, now with its steps in lanes side by side) then ran on commit
6c1e9fd, which adds only that change to 9187613, in a clean copy with an
empty home folder on the idle machine, and passed in 9 minutes 45 seconds
(00:02:15 end); the two tops' bench runs, 550 and 575 seconds side by side,
were its longest steps. Both
checkouts lie beside the locked limits, so the lock check ran and passed in
all ten runs. The record check compared each run with runs/signoff.csv and
passed in all ten (18 of 18 items each), so no row of runs/signoff.csv was
added or changed: the rows of the ECO 2 partition (run 51) and the ECO 2
top (run 55) already held these figures within 2%.

``--release`` runs the kit's DRC deck without its extra rules on designs of
over 10,000 cells (590 rules against the 862 of runs 68 to 72, which ran
them all); runs 68 to 72 are the ones that judged every rule. Neither kind
checks density.

2 Memory
========

A sampler read the machine's used memory and every process's resident size
every 5 seconds over the whole run (1,100 samples). The machine used at
most 18.31 GB of its 47 GB (at 23:12:33, when A's three sets of own checks
ran beside B's two partition runs). The largest processes were a Python
process of 3.80 GB (the sampler kept command names only: the sign-off
command and the own current density check both run as python3), an
OpenROAD process of 3.57 GB at 22:16, inside a partition's sign-off run,
KLayout at 2.64 GB (a deck process of a sign-off DRC or of the own antenna
check) and a place-and-route session of the own checks at 1.29 GB. The kernel log holds no out-of-memory event. The plan from runs
55 to 57 (largest process 2.3 GB, at most 10.1 GB used) was kept: no
partition run beside a top of its own level, and the tops' DRC with the
partition's passing report, so that the partitions stay black boxes there.

3 Checksums
===========

The routed DEFs of both builds give the following SHA-256, equal in A and
B. The three release DEFs equal those of releases 1.1 and 1.2 (record on
release 1.2, section 2), and both ECO 2 DEFs equal those that runs 51 and
52 judged (run record on ECO 2, section 7), so ``make`` still rebuilds every
released layout byte for byte.

============== ================================== ==================================================================
Level          File                               SHA-256
============== ================================== ==================================================================
fbc_part       build/fbc_part/7_final.def         762d2a8c0e00a8eba42dc689a7a9d2613c92678d34c14fcf8a10bc19c003b44d
fbc_top        build/fbc_top/7_final.def          5e60c3ff13b979569db622c71972770577ab9e9f9a01a5231b00f2a9b7432a21
ECO 1 top      build/fbc_top_eco1/7_final.def     73ced8c50121cb60d8ec2a424ce35156e0f085bcf1fbb34a3edba0d1ded99775
ECO 2 part     build/fbc_part_eco2/7_final.def    fbf8b9ca5d311c72e2a9ced912f785f57bc3421c011c92f755263e35c54cefe5
ECO 2 top      build/fbc_top_eco2/7_final.def     591dad3048f9f9cd47a5796503ee4c7a324010c092ef44eb0f9e60bfc5ee0feb
ECO 2 part     build/fbc_part_eco2/7_final.gds    2a528b6e7c43f0dac70d395bca84b6f459edd39d44eadc23accf653459fb88fa
ECO 2 top      build/fbc_top_eco2/7_final.gds     d22f8ca5b065a26bda0f80720f404e97611b394283bb52c9f69726ab4bfeb5cd
============== ================================== ==================================================================

Both hand-off folders of A (from the ECO 2 databases) were compared file by
file with those of a development build of commit 6c1e9fd (``make handoff``
in the development checkout, 22:41): every GDS, LEF, netlist, timing model,
SPEF and SDC is equal byte for byte. Only the MANIFEST differs, in its
commit, run and date lines, and with it its line in SHA256SUMS.

4 Figures
=========

The following lines are the verdicts as the sign-off command printed them,
runs 68 to 72 and then 73 to 77.

.. code-block:: text

   SIGNOFF PASS fbc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_part_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fbc_part_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fbc_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS fbc_top_eco2: 32 passed; not applicable: rebuilt, faults

The main figures, from each run's report (the ``--release`` runs gave the
same):

============== ========== ========= ========= ========== ================= ================
Configuration  Run        Setup, ns Hold, ns  Power, mW  Drop, VDD / VSS   Frozen: added,
                                                                           rerouted
============== ========== ========= ========= ========== ================= ================
fbc_part       68, 73     +0.796    +0.085    33.30      0.087% / 0.080%   n/a
fbc_part_eco2  69, 74     +0.794    +0.085    33.32      0.203% / 0.081%   672, 271
fbc_top        70, 75     +2.049    +0.124    151.89     0.461% / 0.535%   n/a
fbc_top_eco1   71, 76     +0.906    +0.124    152.05     0.462% / 0.536%   301, 775
fbc_top_eco2   72, 77     +0.906    +0.124    152.12     0.494% / 0.538%   368, 144
============== ========== ========= ========= ========== ================= ================

The top's power counts each partition with its own run's figure. The ECO 2
partition's worst VDD point is at clkbuf_leaf_240_clk (455.0, 930.3), on
the rail whose decoupling cells the run record on ECO 2 (section 6) names
as the cause of the rise. Every ECO 2 run moved, resized and removed no
cell. Coverage on the ECO 2 top is 98.85% of lines and 98.68% of branches,
and mutants 26 of 30 and 16 of 20 in control, as on the ECO 1 top.

The own checks printed, on the ECO 2 top:

.. code-block:: text

   flat timing: PASS, worst setup +0.785 ns (func slow), worst hold +0.095 ns (func fast), port registers at most 0.081 ns from the mean (func slow TX, flat mean), limit 0.3
   clock tree: PASS, insertion 2.616 ns (slow, limit 5.1), skew 0.589 ns (slow, limit 0.7)
   stagger: PASS, least distance 7.656 ns from tclk_top to tclk_p0 (slow), limit 6.0
   hold buffers: PASS, highest share 0.602% (fbc_top), limit under 2.0%
   ir drop: func PASS, worst 18.37 mV (1.531%) at 1.25x power, limit 2.0%
   ir drop: shift PASS, worst 7.70 mV (0.642%) at 1.25x power, limit 2.0%
   current density: fbc_top func in build/own_checks_eco2/current/func: worst 8.44% of the limit, pass
   current density: PASS
   signal current: fbc_part: worst 26.55% of the limit, pass
   signal current: fbc_top: worst 15.10% of the limit, pass
   regions: PASS
   antenna strict: 0 markers on 0 instances in build/fbc_top_eco2/7_final.gds (build/own_checks_eco2/antenna/antenna.lyrdb, KLayout 890 s on 3 threads)
   grid fbc_part: PASS: 20985 shapes equal, 7 via definitions equal
   grid fbc_top: PASS: 15109 shapes equal, 23 via definitions equal

The ECO 1 top's own checks printed the figures of release 1.2 (record on
release 1.2, section 3), all but the antenna deck's time (787 s against
646 s). On the release 1.0 top the flat
setup was +0.796 ns, the port registers at most 0.070 ns from the mean,
insertion 2.611 ns and skew 0.585 ns, stagger 7.660 ns, hold buffers 0.608%
at the top, drop 1.527% and 0.635%, current density 8.42% and signal
current 14.86% at the top. The final-netlist simulations passed on all
three tops (each partition chain measured 1,297 flops, as listed), the
netlist proofs found both ECO 2 netlists equal to release 1.1's (2,595 and
1,939 registers paired, the 42 and 23 spare flops apart), and the spare
cover check found 0 faults (farthest point 157.2 um at the top, 176.0 um
in its RX pocket against 185 um).

5 Bad inputs
============

``make own-checks-test`` ran all 15 bad inputs on A's build and caught each:
flat timing (resistive wires, a late RX clock), clock tree (a late
partition), stagger (an early group, 5.237 ns against 6.0), hold buffers
(renamed buffers, spare padding), drop (heavy partitions), current density
with this run's power tables (168.43% with the limits divided by 20,
214.78% with one tap via cut to one cut, and the derating table read from
cut or missing tables), regions (a wide channel, logic in a channel, a gate on the list, a
spare cell in a channel) and antennas (a missing partition diode).
``make gate-sims-test`` caught its three, ``make handoff-check-test`` its
four bad copies, ``make spare-plan-test`` the plan with one cluster left
out, ``make equiv-netlists-test`` the spare that drives a net and the
swapped gate while passing the spares alone, and ``make grid-compare-test``
the partition with one VSS Via4 array removed and with one VDD via moved by
one database unit.

6 Not run, failed or cut
========================

Nothing failed in this release run. Runs 58 to 67, the first attempt, were
cut by the shutdown of their machine and left no result. The ``--release``
runs did not run the kit's extra DRC rules, which runs 68 to 72 ran. After
the release run, run 78 confirmed the cause of the partition's sign-off
drop rise: without its decoupling cells the ECO 2 partition read the
release's 0.087% again (run record on ECO 2, section 6). What stays open is
listed in the integration notes, section 12.
