=================================
Simulations on the final netlists
=================================

1 Runs
======

The scan shift, memory BIST and reset X checks ran on 23 December 2026 on two
builds of the final netlists, with the top's 7_final.v holding the four
partitions as the partition's 7_final.v. Every run used the kit's cell and
SRAM models in their functional form, without timing, and at most three
threads. The following table identifies the netlists by the first digits of
their MD5 sums.

===== ============================== ============================== ============
Build fbc_top 7_final.v              fbc_part 7_final.v             Chain lists
===== ============================== ============================== ============
16:20 8e2a24ba (3,860,024 bytes)     ec387a8e (8,548,316 bytes)     top 951 and
                                                                    952, part 2
                                                                    of 1,297
16:25 728d85b3 (3,870,388 bytes)     62002bab (8,530,135 bytes)     as above
===== ============================== ============================== ============

2 Results
=========

The following table gives the runs of ``make gate-sims`` and of the seed 2
runs of ``check-scan-final`` and ``check-mbist-final``. Times are wall
seconds.

===== ==== ======================== ===================================== ======= ======
Build Seed Run                      Figures                               Seconds Result
===== ==== ======================== ===================================== ======= ======
16:20 1    scan fbc_part            2 chains measured 1,297 of 1,297,     23      pass
                                    2,626 shifts, 456 and 293 ones in
                                    the start state
16:20 1    scan fbc_top             10 chains at their listed lengths     133     pass
                                    (951, 952, 8 of 1,297), 2,626 shifts
                                    in 2,648 rotations (15 idle, 3
                                    capture), 2,632 pulses in each group
16:20 1    mbist fbc_top            13 macros pass, 5,136 cycles from     4       pass
                                    start to done, 22,316 TX samples
16:20 1    xcheck fbc_top           ``scan_out`` unknown at 743 of 743    1       fail
                                    core edges
16:20 2    scan fbc_part            1,297 and 1,297, 441 and 324 ones     37      pass
16:20 2    scan fbc_top             as seed 1, 2,632 pulses a group       165     pass
16:20 2    mbist fbc_top            13 macros pass, 10,420 RX samples in  3       pass
                                    BIST
16:25 1    scan fbc_part            1,297 and 1,297, 238 and 228 ones     25      pass
16:25 1    scan fbc_top             as at 16:20                           127     pass
16:25 1    mbist fbc_top            as at 16:20                           3       pass
16:25 1    xcheck fbc_top           ``scan_out`` unknown at 743 of 743    1       fail
                                    core edges
===== ==== ======================== ===================================== ======= ======

During the top's scan load ``scan_en`` fell and rose again six times, in
phases 0 to 4 and once more in phase 0, and the partitions' start states
differed (192 to 432 ones a chain), so the two-state start was drawn per
flop. The memory BIST summary reads as follows for one partition and the
schedule macro (Before and After count functional accesses in the 32 edges
either side of the ``A_BIST_EN`` change)::

  Macro                              Words  Visited  Complete  Accesses BIST_EN  Faults  Before  After  Result
  u_part0.u_delay_ram.u_macro          512      512       512     10-10     1/1      0      31     30  pass
  u_part0.u_dl_ram.u_macro             512      512       512     10-10     1/1      0       0      0  pass
  u_part0.u_ul_ram.u_macro             512      512       512     10-10     1/1      0       0      0  pass
  u_sched.u_sched_ram.u_macro          256      256       256     10-10     1/1      0       0      0  pass

3 Unknown scan_out after reset
==============================

The reset X check fails at both builds on the partitions' second chains::

  xcheck: scan_out          743      743
  xcheck: ID 0xfbc10006, 743 core and 114 register edges sampled, 743 unknown outputs
  ERROR: .../fbc_xcheck_tb.sv:106: xcheck: scan_out is x0x0x0x000

Bits 3, 5, 7 and 9 are ``scan_out[1]`` of the four partitions. The chain list
of 16:20 ends at ``u_lms.u_cmul.prod_iq[17]`` and that of 16:25 at
``u_lms.update_delta_q[28]``. Both are registers without reset, which stay
unknown while the streams are idle. The stitch step should end every chain on
a flop that the reset clears, and takes a flop for one with a reset when its
RESET_B is not driven by a tie cell. In the synthesized netlist the RESET_B
of both flops is the tie-high net ``_2386_``. In the placed netlist it is
reached through eight (``prod_iq[17]``) or nine (``update_delta_q[28]``)
buffers and inverters named ``rebuffer``, so the rule takes the flop for one
with a reset. The fix belongs in the stitch step, which must follow buffers
and inverter pairs back to the tie cell. The failure is listed in the open
sign-off items until a rebuilt partition passes.

4 Bad inputs
============

``make gate-sims-test`` ran on both builds and every check failed on its bad
input for the expected reason, as the following table gives.

==================== =============================================== ========
Test                 Lines of the failing check                      Result
==================== =============================================== ========
scan_bypass.sh       chain 0 listed 1297, measured 1296, chain 1     caught
                     measured 1297
mbist_stuck_bit.sh   fail flags 0x0100, mbist_done 1, mbist_fail 1   caught
xcheck_reset_cut.sh  mbist_done unknown at 743 of 743 core edges     caught
==================== =============================================== ========

A first form of the reset X check's bad input cut the reset of ``reg_ack``
in the top's netlist, as the RTL patch does, and the check passed it. The
netlist's logic gives the flop a next value of 0 at the first register cycle
after the reset while ``reg_req`` is low (an a21o cell of ``reg_ack`` and two
port signals), where the RTL's if chain holds the unknown. The RTL patch
still fails the RTL run, with 966 unknown ``reg_ack`` samples. The netlist
test now cuts the reset of ``mbist_done``, which holds its value.

A first run of the scan bypass test at 16:25 read the chain list in build/,
which had been rewritten after the snapshot, so it bypassed the wrong flop
and the check found no length for chain 0. The test counted that as a miss,
and it now reads the chain list beside the netlist.

5 Not checked
=============

The runs are untimed, so they show the function of the netlists and not
their timing in shift, capture or BIST. The SRAM models are the kit's
behavioral ones. The coefficient macros met no functional access within 32
edges of the ``A_BIST_EN`` changes, because only register reads reach them
without the timer, and the window reads across the entry and exit were
checked against the rule instead. The abort of a running BIST by a fall of
``mbist_mode`` was not simulated on the netlists.

6 Runs on the sign-off layouts
==============================

``make gate-sims`` ran on the final netlists of run 17 (partition) and run 20
(top) with seed 1. Scan shift passed at both levels with every chain at its
listed length, memory BIST passed on all 13 macros with ``mbist_done`` after
5,136 cycles, and the reset X check found no unknown control output in 743
core and 114 register edges. The stitch fix of section 3 holds: ``scan_out``
was known at every sampled edge.
