=========================================
Whole sign-off of the top (runs 18 to 20)
=========================================

1 Runs
======

The top was built by ``make signoff`` from a clean checkout (synthesis at
commit 2eeb5f5), on the partition of run 17, and its whole sign-off ran three
times on 23 December. Between the runs only the top's layout changed, from
its clock tree stage on. The partition's layout, rebuilt by a CI run of each
later commit, stayed byte-identical. The following table gives the verdicts.

=== ======= ========== ========================================= ==========================
Run Commit  Start      Verdict                                   Failed items
=== ======= ========== ========================================= ==========================
18  a3c3600 19:20      SIGNOFF FAIL, 26 passed                   gatesim 1, clocks 2,
                                                                 electrical 12
19  bb87921 19:44      SIGNOFF FAIL, 28 passed                   drc 1 (TM2.bR)
20  f187b38 20:19      SIGNOFF PASS, 29 passed                   none
=== ======= ========== ========================================= ==========================

Run 20 ended with the following line::

  SIGNOFF PASS fbc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The record check was not applicable because run 20 wrote runs/signoff.csv
with ``--record``. Its figures are committed, so the next run is held to them
within 2%.

2 Causes and fixes
==================

Run 18 failed three checks:

- electrical: the schedule SRAM's clock pins had 1.205 ns of slew at the slow
  corner against the SRAM's limit of 0.595 ns. Since commit 7495dc3 the pins
  hang below the top group's clock gate at the die centre, 864 um away,
  instead of on the trunk above the gate, which the equivalence check had
  rejected. Three repeaters (sg13g2_buf_16) along the spine fixed it.
- clocks: the port register ``u_tcc.test_phase0`` is on the ungated clock at
  the centre and arrived at 2.148 ns against a mean of 2.886 ns (0.738 ns,
  limit 0.5 ns). Five sg13g2_buf_1 on its clock pin put it within 0.5 ns both
  of that mean and of the test clock controller's registers, which are the
  only core_clk registers in shift mode.
- gatesim: in the bench's scan test the chains of the top's netlist shifted
  data into the cfg master, and a partition's RTL assertion saw a request
  with its pipe busy. The bench turns the design's assertions off in scan
  test.

Run 19 failed one DRC rule, TM2.bR (5 um beside TopMetal2 lines wider than
2.5 um over a parallel run of 50 um), at (791.66, 1078.93) um. A signal ran
577 um along the grid on TopMetal2, and the technology LEF does not give the
router that rule. The top's signals now stop at TopMetal1, and no signal
uses TopMetal2.

3 Checks of run 20
==================

The following excerpt of the log gives every check with its item count.

::

  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  placement    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    18 of 18 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  corners      18 of 18 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        90 of 90 items passed
  PASS  clocks       32 of 32 items passed
  PASS  constrained  33 of 33 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          39 of 39 items passed
  PASS  coverage     3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 724 s
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed

The top is timed with the partition's Liberty views, and its DRC and LVS
take the partition and the SRAM as black boxes, which the partition's own run
17 checked. The RTL comparison rests 189 compare points of the gain stage's
multiplier on random simulation, as its note says.

4 Figures of run 20
===================

The following table gives the worst slack of each mode and corner in ns.

======= ============= ============= ============= ============= ============= =============
Mode    Setup slow    Setup typical Setup fast    Hold slow     Hold typical  Hold fast
======= ============= ============= ============= ============= ============= =============
func    +1.090        +2.782        +3.119        +0.258        +0.131        +0.068
shift   +2.778        +3.827        +4.418        +0.289        +0.163        +0.085
capture +2.749        +3.827        +4.418        +0.229        +0.131        +0.068
mbist   +1.090        +2.782        +3.119        +0.258        +0.131        +0.068
======= ============= ============= ============= ============= ============= =============

TNS is zero in every mode and corner. The following table gives the other
figures.

================================ =========================================
Figure                           Value
================================ =========================================
Die                              2,204.64 x 2,358.72 um (5.20 mm2)
Cells                            114,426 synthesized over all levels
                                 (11,538 top, 4 x 25,722), 135,370 placed
                                 (14,962 top, 4 x 30,102)
Top cell area                    244,695 um2
Clock latency, skew, slew        2.537 ns, 0.475 ns, 38 ps (top's own
                                 registers, slow)
Port-register skew               0.446 ns
Power (bench workload)           152.1 mW, of which 4 x 33.3 mW partitions
Static IR drop (sign-off)        8.62 mV (0.72%), limit 1.3%
DRC, LVS                         0 violations, clean
Router violations                0, global overflow 4 tracks
Mutants                          26 of 30, control 16 of 20
================================ =========================================

5 Own checks of run 20
======================

``make own-checks`` and ``make gate-sims`` ran on the layouts of run 20. The
following table gives their results.

================== ====================================================== =======
Check              Result                                                 Verdict
================== ====================================================== =======
Flat timing        setup +1.002 ns (func slow), hold -0.008 ns (func and  fail
                   mbist fast, rx_i[34] to its port register)
Clock tree         insertion 2.563 ns, skew 0.584 ns across all flops     pass
                   (slow)
Stagger            least distance 7.337 ns (tclk_top to tclk_p0)          pass
Hold buffers       0.367% of cell area at most (partition)                pass
IR drop, func      20.28 mV VDD, 22.11 mV VSS at 1.25x (1.69%, 1.84%);    fail
                   the top's own part 16.22 and 17.69 mV at 1x against
                   15.60 mV
IR drop, shift     8.18 mV (0.68%) at 1.25x                               pass
Regions            partition 63.9%, spine 65.3%, channels 39.84 um        pass
Scan shift         10 chains at their listed lengths, five phases         pass
Memory BIST        13 macros, every address, under traffic                pass
Reset X check      no control output unknown after reset                  pass
================== ====================================================== =======

The flat hold miss lies on a port path whose reference the flat run takes
from all flops of the design, and sign-off's own port timing passes on the
same path. The functional drop miss rests on the project's own solver, which
takes the partitions as loads. Both stand in signoff/pending.
