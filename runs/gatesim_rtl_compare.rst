==============================================================
Gate-level runs and the RTL comparison of the first sign-off
==============================================================

1 Failures
==========

The first whole sign-off runs of both levels (partition from 16:23, top from
16:49 on 23 December, top layout run 13) passed timing, electrical, clock,
routing, grid, drop and DRC checks, and failed three function checks. The
following table lists them.

========= ========= ================================================================
Level     Check     Result
========= ========= ================================================================
fbc_part  gatesim   0 of 24 runs (seed 2 and all ones), assertions at 4 ns
fbc_top   gatesim   0 of 24 runs, ``wait_never_meets_read`` in ``u_part0`` at 4 ns
fbc_top   rtl       2 of 6 items, 1,702 of 1,730 registers and ``tx_valid[3:0]``
========= ========= ================================================================

2 Causes
========

The gate-level runs start every register and the bench's own variables from
a random state. The bench declared both resets low from time zero, so no
falling edge ever reached the asynchronous reset pins. The reset
synchronizers kept their random start value until the first clock edge, and
the assertions of the partition units, which had no disable condition, and
those of the top, whose condition reads the synchronized reset, sampled that
random state at 4 ns::

  [4000] %Error: fbc_delay_line.sv:189: Assertion failed in
  fbc_tb.dut.u_u_part0.u_delay_line.wait_never_meets_read

With that fixed, the final netlist of the top failed the resets run alone,
with ``reg_ack rose with no request`` 242 ns after the bench entered scan
test. In the netlist the register port's output flops are in a chain and
carry shift data while ``scan_en`` is high. The RTL has no chains, so the
RTL runs passed. The same run also showed that the specification let scan
test end with only ``core_rst_n`` low, although the chains leave unknown state
in the register clock domain too.

The RTL comparison held ``scan_en`` low, but the scan flops take their
enable from the test clock controller's registered copy of it. That register
starts free in the comparison, so every scan flop could shift and its next
state differed from the RTL's.

3 Fixes
=======

The fixes are these:

- The six assertions of the partition units are disabled while their reset
  is low. This changes assertions only; synthesis gives the same netlist.
- The bench's power-up reset falls 0.5 ns after time zero, so that the
  asynchronous resets act on the random start state.
- The bench does not check the register handshake in scan test, and it
  leaves scan test with both resets low, each for its minimum length. The
  specification (section 8) states that order.
- The top's sign-off configuration holds the scan enable pin of every scan
  flop low for the RTL comparison, with its reason.

4 Results
=========

The following table gives the checks on the top's layout run 13 (netlist of
16:31) in a copy of the project with the fixes, by ``signoff run --only``.

========= ================= ================== =====================
Check     Before            After              Time
========= ================= ================== =====================
gatesim   0 of 24           24 of 24           160 s
rtl       2 of 6            7 of 7             151 s
bench     16 of 16          16 of 16           72 s
========= ================= ================== =====================

The RTL comparison notes that 189 of 6,579 compare points, all in the gain
stage's multiplier (``u_gain.partial_high``), rest on 20,000 random cycles
and not on a proof. The equivalence check proves the same netlist against the
synthesized one. The whole sign-off run of ``make signoff`` repeats these
checks on the rebuilt layouts (runs/runs.rst).
