=====================================================
First full-size layout of the partition (runs 5, 6)
=====================================================

1 Run
=====

Runs 5 and 6 took the partition netlist at TAPS 6 (26,717 cells, 2,595
flip-flops) from build/fbc_part/synth/fbc_part.v through placement, then on
through the clock tree, routing and extraction. The flow read
constraints/fbc_part.func.sdc with scan_en free, 5% derates and 0.25 ns of
setup uncertainty, and timed placement at the slow corner.

2 Floorplan
===========

The outline follows from the synthesized area with every flip-flop counted
as its scan twin. The table below gives the figures of the floorplan.

============================= ===================
Figure                        Value
============================= ===================
Cells with scan twins (um2)   394,534
SRAMs (um2)                   239,160
Core (um)                     1,015.68 x 1,009.26
Die (um)                      1,022.40 x 1,016.82
Utilization at the floorplan  62%
Rows                          267, cut at 3 SRAMs
============================= ===================

The outline is smaller than the planned 1,120 x 1,110 um because the netlist
at TAPS 6 has 26,717 cells against the 28,000 of the plan. The two
coefficient SRAMs stand side by side on the south edge (MX), the delay line
SRAM at the west end of the north edge (R0), each with a 20 um keep-out, and
the 20 um gap between the coefficient SRAMs is blocked. The ports lie on the
north edge east of the delay line SRAM, with clk 30 to 50 um from the
northeast corner.

3 Placement
===========

Placement met the goal of -0.4 ns with room to spare, and no path failed::

  worst slack max 0.59
  tns max 0.00

  u_ul_ram.dout_q[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.42    6.83    0.59 (MET)
  u_fir_bank.g_set[2].u_cmul.p_q[27]$_DFF_P_/D        7.40    6.69    0.71 (MET)
  u_est_store.store_est_q[1][17]$_DFFE_PP0P_/D        7.41    6.69    0.73 (MET)

The worst paths are the SRAM reads into the register beside each macro. The
macro's clock to output (6.45 ns, 6.72 ns with the late derate) leaves 0.6 to
0.7 ns with ideal clocks, and the path holds only one repair buffer. The
next paths are the final adders of the complex multipliers and the estimate
rounding, at 0.7 ns. Nothing in the RTL or floorplan needs changing for
placement. The two scan chains hold 1,297 flip-flops each, and the first stage
of the reset synchronizer stays out of them.

4 Clock tree and routing
========================

The tree builder reached every register in 0.98 to 1.04 ns with 63 ps of
skew. The SRAM clock pins hang on the root branch, which reaches them at 0.39
to 0.56 ns in the flow's estimate, while the registers' mean arrival there is
1.34 ns once repair has run, so the macros are clocked 0.8 to 0.95 ns early.
That lead took the read paths from +0.6 to +1.2 ns, and 117 hold buffers
cover the SRAM inputs. The table below gives the figures of each stage.

================== ========= ======== ======================
Stage              WNS (ns)  Hold     Remark
================== ========= ======== ======================
Placement          +0.59     n/a      64% utilization
Clock tree         +0.81     +0.10    65% utilization
Global route       +0.81     +0.11    14 edges over the
                                      adjusted capacity
Detailed route     n/a       n/a      0 violations
Extracted          +0.85     +0.09    0 antenna violations
================== ========= ======== ======================

The sign-off checks grid, antenna, macros, electrical, slack, routing,
placement, parasitics, corners and clocks passed on 7_final.def, with a setup
slack of +0.785 ns, a hold slack of +0.093 ns, 59 ps of clock skew and a
clock latency of 1.10 ns at the slow corner. The functional workload drew
36.5 mW, and the static drop was 1.09 mV (0.09%) against the partition's share
of 0.3%, with the grid fed at its TopMetal1 pins. The early check passed on
4_place.def.

5 Not checked
=============

No GDS is written yet, so DRC and LVS did not run. The partition's views take
nominal RC at every corner, where sign-off scales the capacitance by 1.12 at
the slow corner and 0.88 at the fast one. The SRAM lead overshoots the planned
0.7 ns because the tree has no branch near the macros at 0.35 ns, and only the
root branch is early enough.
