========================================
Whole sign-off of the partition (run 17)
========================================

1 Run
=====

``make signoff`` rebuilt the partition from a clean checkout of commit
2eeb5f5, from synthesis to GDS, and the whole sign-off of
signoff/fbc_part.toml ran on it on 23 December from 19:03 to 19:20, with
eight threads, at commit a3c3600. The layout is the same as that of run 16:
a CI build of commit 7495dc3 gave a byte-identical routed DEF. The verdict is
the following line of the log::

  SIGNOFF PASS fbc_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Two earlier whole runs of the same layout failed. The first (16:23) failed
gatesim, whose cause and fix are in the record on the gate-level runs. The
second (18:31) failed only the record check, because runs/signoff.csv was not
yet committed; it now holds the figures of run 16, which the sign-off
command wrote with ``--record``.

2 Checks
========

The following excerpt of the log gives every check with its item count.

::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  crossings    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   37 of 37 items passed
  PASS  corners      18 of 18 items passed
  PASS  slack        78 of 78 items passed
  PASS  coverage     3 of 3 items passed
  PASS  clocks       20 of 20 items passed
  PASS  constrained  33 of 33 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          38 of 38 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 986 s
  PASS  record       18 of 18 items passed

The lock check had nothing to compare in this checkout, which holds the
locked limits as its own files.

3 Figures
=========

The following table gives the worst slack of each mode and corner in ns.
Shift and capture run on the 40 ns stagger clock.

======= ============= ============= ============= ============= ============= =============
Mode    Setup slow    Setup typical Setup fast    Hold slow     Hold typical  Hold fast
======= ============= ============= ============= ============= ============= =============
func    +0.796        +3.525        +3.854        +0.288        +0.170        +0.085
shift   +3.635        +3.780        +3.854        +0.288        +0.170        +0.085
capture +3.635        +3.780        +3.854        +0.288        +0.170        +0.085
mbist   +0.796        +3.525        +3.854        +0.288        +0.170        +0.085
======= ============= ============= ============= ============= ============= =============

TNS is zero in every mode and corner, because no endpoint fails. The
following table gives the other figures of the run.

============================== ===========================================
Figure                         Value
============================== ===========================================
Die                            1,022.40 x 1,016.82 um (1.040 mm2)
Utilization                    64.9%, 30,102 placed cells, 26,714 synthesized
Cell area                      426,088 um2, SRAMs 239,160 um2
Clock latency, skew, slew      1.112 ns, 0.062 ns, 41 ps (slow)
Port-register skew             0.033 ns
Power (bench workload)         33.30 mW, of which clock 6.92 mW
Static IR drop                 1.04 mV (0.087%), limit 0.3%
DRC, LVS                       0 violations, clean
Router violations, antennas    0, 0
Coverage                       98.7% of lines, 98.7% of branches
Mutants                        26 of 30 (86.7%), control 15 of 20 (75%)
============================== ===========================================
