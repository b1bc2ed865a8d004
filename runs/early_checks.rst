======================================
Early checks and crossings at TAPS = 6
======================================

1 Runs
======

The early sign-off run was made on the synthesized netlists of runs 4 and 5,
and the crossing check on the partition's first routed layout, on an unplaced
DEF of the top's netlist and later on the top's first routed layout. The
partition passed both at once. The top failed both, for four causes in its
constraints and sign-off configuration.

2 Shift mode port budgets
=========================

The early run failed the top's SDC check in shift mode::

  fail input_delay/shift: reg_addr[0], reg_addr[10], reg_addr[11] and 47 more:
    no [[timing.port]] gives input_ns (the SDC has [0, 20] ns as written)
  fail output_delay/shift: reg_ack, reg_rdata[0], reg_rdata[10] and 30 more:
    no [[timing.port]] gives output_ns (the SDC has [0, 20] ns as written)

The specification's budgets of the RX, TX and register ports name the func,
capture and mbist modes, while the shift SDC also times those ports on
tclk_top. The sign-off configuration now gives the same budgets (3.6 ns in,
4.0 ns out, 20 ns on the register port) for shift mode.

3 Asynchronous inputs and resets
================================

The crossing check listed 91 unlisted crossings in func mode and failed the
entries of the resets and of mbist_mode::

  fail reset/core_rst_n: core_rst_n reaches u_part0.rst_n, which is no
    flip-flop ... and 18 more
  fail synchroniser/mbist_mode: mbist_mode: matches no crossing that an
    earlier entry has not taken

core_rst_n also resets the test clock controller directly and reaches the
partitions' reset pins, which the specification requires. Both now have
entries of their own ahead of the reset entry, which therefore sees only the
core synchronizer. Each reset domain has its own entry. The register port's
request and acknowledge levels are listed as synchronizers, and the command
and read data registers as data qualified by them.

mbist_mode matched nothing because every mode held the port by case
analysis, so no path left it. The case analysis now holds the output of the
mode synchronizer, and the port is bounded as an asynchronous input like
mbist_start. Its path into the synchronizer is then a crossing that the entry
verifies, while the logic behind keeps the mode's value.

4 Scan enable behind a register
===============================

Once the top was routed with its scan chains, the crossing check failed
every synchronizer and both resets in func mode, with 99 unlisted crossings
along the chains::

  fail synchroniser/mbist_mode: mbist_mode to u_mbist.u_mode_sync.stage1:
    logic between stage 1 (u_mbist.u_mode_sync.stage1) and
    u_mbist.u_mode_sync.stage2 takes u_cfg_master.access_rdata[1],
    u_tcc.scan_en_q

The top's scan flops take their enable from the test clock controller's
register u_tcc.scan_en_q, and case analysis on the scan_en port does not pass
a register, so every scan mux stayed open. The func, mbist and shift SDCs now
hold that register's output at the mode's value as well (in func only for
sign-off, as the port). Capture leaves the enable free by design, so the test
modes have their own entries for the resets, and capture has one for the two
BIST inputs, whose second synchronizer stages are scanned.

5 Results
=========

The following table gives the failing items before and after the fixes.

===================================== ============== =============
Check                                 Before         After
===================================== ============== =============
fbc_top early, SDC                    37 of 39       39 of 39
fbc_top crossings, netlist            5 of 11        18 of 18
fbc_top unlisted crossings, func      91             0
fbc_top crossings, routed             10 of 18       18 of 18
fbc_top unlisted crossings, routed    99             0
fbc_part early, SDC                   38 of 38       38 of 38
fbc_part crossings, netlist           10 of 10       9 of 9
===================================== ============== =============

On its routed layout the partition passed 7 of 7. Its reset entry now covers every mode with the
reset scheme in place of an unverified entry for the test modes, because
rst_n reaches only the synchronizer there too.

6 Not checked
=============

The first top crossing run used stand-in views of the partition written from
its unplaced netlist, in which scan_out has no timing arc, so the eight
scan_out crossings of the partitions showed as unlisted. With the views of
the routed partition those outputs are clocked and the check passes. The
routed top was checked at its routing stage, since it has no final layout
yet. The entries taken on their reason alone (the test modes, the direct
reset of the test clock controller and the partitions' reset pins) are not
verified by the check.
