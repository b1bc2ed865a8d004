=============
Release 2.1
=============

1 Faults
========

Release 2.1 is release 2.0 with four faults of the top's own logic mended
in one change and the top laid out again from synthesis. The partition's
RTL and layout are those of release 2.0. The following table gives each
fault, its cause and the mend (cg/mend_rtl.patch, applied after the patches
of release 2.0).

=============== ================================== ===================================
Unit            Fault and cause                    Mend
=============== ================================== ===================================
fbc_timer       A SCHED_LEN write between a        The next slot takes the index of
                preload point and the slot's end   the entry that its preload point
                gave the next slot an index from   used (a new 8-bit register beside
                the new length while its           the upcoming direction and beam),
                direction and beam came from the   or 0 for slot 0.
                entry read at the preload point.
fbc_timer       A frame mark in the first cycles   A frame mark is taken only once
                after TIMER_EN was set started     entry 0 is held. A mark in the
                slot 0 with the entry register as  first five cycles is ignored and
                it stood, loaded that set and      slot 0 starts at the next one.
                could write it back.
fbc_mbist_ctrl  A start seen in the cycle in       A start still high in the cycle
                which the synchronized mode rose,  in which the synchronized mode
                or held across the mode's rise,    rises is taken, and the pending
                was dropped, because the pending   start clears on the synchronized
                start cleared while the mode was   mode.
                one register late.
fbc_reg_port    After a core reset alone the       The core side answers no access
                repeated access could load the     until it has seen two register
                read data register while the       clock edges after the reset, by
                register side took it for an       three changes of a register clock
                acknowledge already in its         toggle. An access that ends
                synchronizer.                      sooner takes effect unanswered
                                                   and is performed again.
=============== ================================== ===================================

The specification (sections 6.3, 6.4 and 6.6) and the interface
specification (sections 2.4 and 2.5) give the mended rules and figures:
SCHED_LEN acts at a preload point five or more cycles after the register
took it, a frame mark in the first five cycles of TIMER_EN is ignored,
``mbist_done`` rises 5,139 cycles after the first edge that samples the
start (5,147 after the mode's for a start raised with it), and ``reg_ack``
comes within 6 register cycles and 52 cycles of a core reset's release.
The sign-off configuration's crossing of the read data now gives the wait
as its reason, and the toggle's crossing is listed as a synchronizer.

2 Tests
=======

cg/mend_bench.patch adds four runs to the derivative's bench, each after a
passing run of the locked bench, and makes the bench's timer model take the
next slot's index from the preload point. cg/mend_assert.patch adds the
register port's assertion ``rdata_held_while_taken``, which fails when the
read data register loads while the register side may take it. It is kept
apart from the mends so that the sources before them carry it too, because
an event-driven simulation takes a word that changes at the sampling edge
as one value or the other. ``make cg-mend-tests`` runs each new run after its
host on release 2.0's sources with the assertion and on the mended sources.
It printed:

.. code-block:: text

   host         run          before                   after
   tdd          slot_index   fails, 5 errors          passes
   cadence      frame_entry  fails, 5 errors          passes
   mbist        bist_start   fails, 4 errors          passes
   regs         reset_read   fails, 9 errors          passes
   mend-tests: PASS

The first errors before the mends match the faults' symptoms:

.. code-block:: text

   ERROR 448768.7 ns, run slot_index, cycle 56096: read 0007 in slot 4: 00010004, expected 00010000 under mask ffffffff
   ERROR 280706.0 ns, run frame_entry, cycle 35088: tx_dir 0, expected 1 for the RX sample taken at cycle 35081
   ERROR 440918.7 ns, run bist_start, cycle 55115: mbist_done still low 5247 cycles after a start with mbist_mode
   ERROR 1084214.7 ns, run reset_read, cycle 135527: read with a core reset 18 cycles in, phase 1, reg_clk 50.0 ns acknowledged at reg_clk edge 2 after the reset with 00001000, expected 0000abcd

The bench stops a run at four errors of its own, and reset_read's nine are
five assertion failures and four port errors. ``make cg-mend-tests-test``
gives the mended sources as those before the mends and is caught
(reset_read passes where it must fail). The locked run resets also fires
the assertion once on release 2.0's sources, with seed 1.

Sign-off run 125 drew a top mutant that the bench missed: the core side's
toggle seen inverted (``u_reg_port.u_tick_sync`` stage 2), so that the core
side waits for one register edge instead of two. At 50 ns the shortest core
reset and the top's three-stage reset synchronizer hold the port past the
second register edge that samples an acknowledge, so one edge of wait
cannot be told from two there. reset_read now repeats its sweep of reset
offsets with reg_clk forced to 74 and 90 ns, four phases each, where the
mutant fires the assertion 10 times and release 2.0's sources 73 times.
Sign-off simulates its mutants on a netlist that holds no assertion, so
run 126 still drew the mutant as a survivor. The specification now says
that such an acknowledge answers at one of the first two register edges
after the reset with the word read before it, and reset_read checks that
at the ports: the mutant with its assertion removed fails 10 times, release
2.0's sources 73 times, and the mended sources passed with 214 such
acknowledges, all 0x0000ABCD. Run 128 caught the mutant.

3 Layout
========

The top was built again from synthesis with the flow of release 2.0 and no
setting changed (``make cg-synth fbc_top-cg``, 4 threads). The partition's
netlist came out as before, and its routed DEF and GDS are release 2.0's
byte for byte (724e3f33 and a6f0d12d). The following table sets the top's
flow figures against release 2.0's.

================================= ================ ================
Figure                            Release 2.0      Release 2.1
================================= ================ ================
Cells at synthesis                11,094           11,127
Flops at synthesis                1,949            1,964
Flops of the timer, register port 255, 172         263, 179
Scan chains                       963, 963         970, 970
Global route overflow             1 track          1 track
Detailed routing violations       0                0
Cell area, sign-off               246,339 um2      246,691 um2
================================= ================ ================

Release 2.0's synthesis figures come from its commit built again for this
record. The router's timing of the final top gave +1.09 ns of setup and
+0.12 ns of hold. The repair stage added 152 cells for hold in the
functional mode and 14 in shift, and left the worst hold at +0.117 ns in
both. The whole top flow ran
in about three minutes, as the partition's stages came from the tools'
caches.

4 Development runs
==================

The following table gives the sign-off runs of the development build,
numbered on from release 2.0's.

==== ============ ============================== ==========================================
Run  Config       Scope and bench                Verdict
==== ============ ============================== ==========================================
124  fbc_part_cg  whole, first four runs         SIGNOFF PASS, 30 checks, figures as 120
125  fbc_top_cg   whole, ``--record``            FAIL, mutants 25 of 30 (survivor 14)
126  fbc_top_cg   bench checks, reset_read at    FAIL, mutants 25 of 30 (survivor 14)
                  74 and 90 ns
127  fbc_part_cg  bench checks, same bench       PARTIAL, 26 of 30 and 14 of 20
128  fbc_top_cg   bench checks, port check of    PARTIAL, 26 of 30 and 16 of 20
                  the early acknowledge
==== ============ ============================== ==========================================

Run 125 passed every check but the mutants and wrote the top's figures to
runs/signoff.csv: setup +1.197 ns (+1.379 ns in release 2.0), hold
+0.117 ns, power 116.859 mW (116.764 mW), 22,628 timed endpoints (22,471),
872 excepted endpoints (812, the new registers lying on the crossings'
paths) and 1.132 m of wire. Lines and branches reached 99.18% and 98.84%
in runs 125 and 128.

The top's draw of release 2.1 differs from release 2.0's, because the RTL
changed. Its four survivors in run 128 are 7 and 30, which change an
output only with a faulty macro as in release 2.0, and two that the RTL's
arithmetic keeps from any output. Mutant 9 forces bit 1 of update slot 3's
tap to 0 in the hit of bank 0's tap 0 in partition 1. Slot 3 holds the
updates of samples m = 3 mod 4, whose taps m mod 6 are 1, 3 and 5, and no
odd tap matches 0 with that bit cleared. Mutant 1 makes partition 3's delay
line write the reference bus into the next free word in every cycle
without a tick. That word is the oldest, which a read reaches only with a
delay of about 519 samples, above the largest DELAY of 511, and the next
accepted reference overwrites it. Neither argument was proved by a tool.

The own checks of the development build (``make cg-own-checks``) passed on
the new top, and the final netlist was proved equal to the RTL (``make
equiv-fbc_top_cg``). ``make cg-gate-sims`` shifted both top chains at 970
flops, ran memory BIST and read ID 0xfbc10306 with no unknown output and no
unknown enable or gated clock at any of the 321 gates.

5 Clock gate mutants
====================

The campaign's comparison bench compared a survivor's ports with release
1.4's. Release 2.1 parts from release 1.4 wherever its mends act (the four
new runs and the locked resets run), so the comparison now takes the
mended sources without mutants as its golden copy. The campaign also took
the bench's 40 s as its run limit, and the compared resets run took 39.5 s
without a mutant on the loaded machine, so a listed survivor timed out. The
limit is now 150 s; a hung run ends at the bench's watchdog, within about
110 s in the compared build.

With the bench of run 126 the campaign (``make cg-gate-mutants``, four
jobs, 85 minutes) passed: 327 mutants, 233 caught by the bench, 2 by the
port comparison (the swap-age and held-age gates held shut, in
tdd,slot_index), and 92 survivors, all listed in cg/gate_mutants.txt. With
the released bench it ran again beside the release run (three jobs, 140
minutes) and gave the same counts and Verdict: PASS. The timer's upcoming
gate, which now also loads the next slot's index, is caught in all three
kinds by slot_index, and reset_read catches 9 mutants first, among them
the timer's entry gate with its test enable held.

6 Release run
=============

The release run was made in two clean checkouts of commit d8963b4 beside
the locked limits, each with its own build folder, side by side on one
machine of 15 cores and 47 GB, two hours into its session. It ended at
05:31:19, after 2 hours 42 minutes:

- Checkout A ran ``make signoff``, which rebuilt releases 1.0 and 1.1, the
  ECO 2 and ECO 3 layouts and release 2.1, signed off all nine
  configurations, and ran the five sets of own checks, the final-netlist
  simulations, the proofs, the spare checks and ``make cg-mend-tests`` with
  its bad input. ``make handoff HANDOFF_RUN=136-137`` and the bad-input
  tests followed on the same build.
- Checkout B built the derivative's two levels, waited until A's nine
  sign-off runs had ended, and then ran ``signoff run --release`` on
  fbc_part_cg and then on fbc_top_cg, on 6 threads each.

The clock gate mutant campaign of the development build (three jobs,
section 5) ran beside both. The following table gives each step with its
verdict and time, all of 26 December (UTC). A sign-off run's start and
length come from its log's last check.

========================================= ==================================== ======== ============
Step                                      Verdict                              Started  Time
========================================= ==================================== ======== ============
A: make signoff, synthesis and layout     releases 1.0, 1.1, ECO 2, ECO 3,     02:48:55 4 min 37 s
                                          release 2.1
  partition sign-off (run 129)            SIGNOFF PASS, 30 checks              02:53:32 39 min 37 s
  ECO 2 partition sign-off (run 130)      SIGNOFF PASS, 31 checks              02:53:32 34 min 52 s
  ECO 3 partition sign-off (run 131)      SIGNOFF PASS, 31 checks              02:53:32 36 min 57 s
  release 2.1 partition sign-off (136)    SIGNOFF PASS, 30 checks              02:53:33 71 min 14 s
  release 1.0 top sign-off (run 132)      SIGNOFF PASS, 31 checks              03:33:13 40 min 17 s
  ECO 1 top sign-off (run 133)            SIGNOFF PASS, 32 checks              03:33:13 40 min 37 s
  ECO 2 top sign-off (run 134)            SIGNOFF PASS, 32 checks              03:33:13 32 min 32 s
  ECO 3 top sign-off (run 135)            SIGNOFF PASS, 32 checks              03:33:12 35 min 9 s
  release 2.1 top sign-off (run 137)      SIGNOFF PASS, 31 checks              04:04:51 31 min 48 s
  own checks of the five tops             passed, the grid and SRAM clock      04:36:39 2 min 19 s
                                          checks too
  final-netlist simulations, proofs,      passed; ECO 3 spare cover a listed   04:38:58 41 min 3 s
  spare checks and cg-mend-tests          miss
  make signoff in all                     exit 0                               02:48:55 151 min 6 s
A: make handoff                           read-back check PASS, 0 faults       05:20:01 1 min 27 s
A: make own-checks-test                   PASS                                 05:21:28 6 min 11 s
A: make gate-sims-test                    PASS                                 05:27:39 34 s
A: eight more bad-input tests            each caught (hand-off copies, spare  05:28:13 3 min 6 s
                                          plan, netlist proofs, grid, ECO 3
                                          netlists and spares, SRAM clock tap,
                                          flipped partition)
B: build of the derivative                exit 0, DEFs and GDS as A's          02:49:15 1 min 52 s
B: signoff run --release, fbc_part_cg     SIGNOFF PASS, 30 checks (run 138)    04:37:08 26 min 12 s
B: signoff run --release, fbc_top_cg      SIGNOFF PASS, 31 checks (run 139)    05:03:20 18 min 50 s
========================================= ==================================== ======== ============

The release 2.1 partition's sign-off ran longest, because its mutants ran
beside the four other partitions' runs and the campaign. The lock check
ran and passed in all eleven runs, and the record check compared each with
runs/signoff.csv (written for the release 2.1 top by run 125) and passed
in all eleven, 18 of 18 items each. ``--release`` runs the kit's DRC deck
without its extra rules, which runs 129 to 137 ran, and neither kind checks
density. A memory sampler read the machine every 5 seconds: it used at
most 30.9 GB of its 47 GB (03:04:38, four partition runs side by side), and
the largest process was a sign-off Python process of 3.8 GB.

The routed DEFs of releases 1.0 to 1.4 and the ECO 3 GDS files came out
equal to those of the release 2.0 record (section 3 there), and so did the
partition of release 2.1 (724e3f33 and a6f0d12d). The new top gives the
following SHA-256, equal in A, in B and in the development build whose
layout runs 124 and 125 judged.

============== ================================== ==================================================================
Level          File                               SHA-256
============== ================================== ==================================================================
2.1 top        build/fbc_top_cg/7_final.def       45dc315a013cab625f74c406b66dadf05b105ea2cd2f41726f40039784d03d69
2.1 top        build/fbc_top_cg/7_final.gds       bed69b265a24adc64db79198109ec5e8d1d943d2f5acadda94701c2a9e3a328d
============== ================================== ==================================================================

The verdicts, runs 129 to 137 and then 138 and 139, were:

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

The following table gives the derivative's main figures from runs 136 to
139 against release 2.0's. Releases 1.0 to 1.4 gave their released figures.

============== ========== ========= ========= ========== ======== ================= =================
Configuration  Run        Setup, ns Hold, ns  Power, mW  Drop     Mutants, control  Lines, branches
============== ========== ========= ========= ========== ======== ================= =================
fbc_part_cg    120, 122   +0.649    +0.081    25.67      0.098%   26/30, 14/20      99.14%, 98.65%
fbc_top_cg     121, 123   +1.379    +0.112    116.76     0.377%   26/30, 16/20      99.17%, 98.82%
fbc_part_cg    136, 138   +0.649    +0.081    25.67      0.098%   26/30, 14/20      99.14%, 98.65%
fbc_top_cg     137, 139   +1.197    +0.117    116.86     0.377%   26/30, 16/20      99.18%, 98.84%
============== ========== ========= ========= ========== ======== ================= =================

The own checks printed, on the release 2.1 top:

.. code-block:: text

   flat timing: PASS, worst setup +0.510 ns (mbist slow), worst hold +0.074 ns (func fast), port registers at most 0.135 ns from the mean (func slow RX, flat mean), limit 0.3
   clock tree: PASS, insertion 2.792 ns (slow, limit 5.1), skew 0.580 ns (slow, limit 0.7)
   stagger: PASS, least distance 7.505 ns from tclk_top to tclk_p0 (slow), limit 6.0
   hold buffers: PASS, highest share 0.862% (fbc_top), limit under 2.0%
   ir drop: func PASS, worst 13.77 mV (1.148%) at 1.25x power, limit 2.0%
   ir drop: shift PASS, worst 8.09 mV (0.674%) at 1.25x power, limit 2.0%
   current density: fbc_top func in build/own_checks_cg/current/func: worst 7.69% of the limit, pass
   signal current: fbc_top: worst 14.87% of the limit, pass

The final-netlist simulations shifted the top's chains at 970 and 970
flops and each partition's at 1,297 and 1,298, ran memory BIST, and read
ID 0xfbc10306 with no unknown output and no unknown enable or gated clock
at any of the 321 gates. ``make handoff`` read the sets back with 180 arcs
within 3.70 ps.

7 Not done and findings
=======================

- The hand-off folders of the release run were not compared with a
  development build's, since the development build wrote none.
- The own region check runs the whole floorplan check on the derivative's
  placed top with build/fbc_top as its folder, so in a full build its scan
  chain item compares the derivative's chains with release 1.0's list and
  logs FAIL lines (951 flops, 333 not in the design), which the region
  check does not read. ``make floorplan-check-cg`` reads the derivative's
  list and passed (970 and 970). This was found in this record's runs and
  holds for release 2.0 too. It was not changed.
- Top mutants 1 and 9 are argued unreachable from the RTL (section 4), not
  proved.
- ID.REVISION still reads 3, so a host cannot tell release 2.1 from 2.0 by
  the ID register.
- The timing of a core reset's wait is checked at 50, 74 and 90 ns of
  reg_clk only, and every run uses core_clk at 8 ns.

8 Continuous integration
========================

``.ci/run`` passed on commit f690a1a in a clean clone with an empty home
folder on the idle machine, its lanes ending in 1,123 s. The longest lane
was the release 2.1 top's bench with coverage and mutants (1,113 s), and
``make cg-mend-tests`` took 60 s and its bad input 28 s in the derivative's
proof lane.
