==================================================
Strict antenna check across the partition boundary
==================================================

1 Check
=======

The router's antenna check cannot see a net whole across a partition's
edge, so the top places an sg13g2_antennanp beside each partition
input and beside each gate of the top that a partition drives
(flow/fbc_top/partition_antennas.tcl). The kit's antenna deck does not show
whether those diodes suffice. It takes a net as protected on every layer as
soon as any diffusion (a diode or a driver's drain) joins it anywhere in the
stack, and then holds it to a cumulative ratio of 20,000. A gate that sees a
long wire before its driver is joined on a higher metal therefore passes.

``make antenna-check`` runs checks/antenna_strict.py on the top's GDS. The
script derives a stricter deck from the installed kit's antenna.drc into
the check's output folder and fails if any of the four edits in the
following table does not match exactly one place of the kit's deck.

=============================== ==================================================
Edit                            Effect
=============================== ==================================================
Rule folder                     rule values are read beside the kit's deck, since
                                the copy runs from the output folder
Diffusion in each layer's nets  every layer's net evaluation also sees the
                                diffusion joined through that layer and below
Layer ratio                     a layer adds no area once a diffusion larger than
                                the kit's diode threshold (0.16 um2) has joined
Diode flag                      every net is judged by the ratio without a diode:
                                200 for metal (Ant.b), 20 for vias (Ant.d)
=============================== ==================================================

Before KLayout runs, the script lists the partition and SRAM cells of the
stream with their instance counts and fails unless each appears as often as
expected and holds gate poly, which a cell made from its LEF alone never
does. It then reads the report database, requires a category for each of the
31 rules of the deck, prints one row for each instance with markers (first
rule, ratio there, ratio after the last layer, position) and writes every
marker to markers.tsv. Any marker fails the check, also one between 200 and
220, which the sign-off command's closing notes would let stand. A missing
or unreadable report, a missing category, an unreadable marker or a KLayout
failure also fail it.

2 Runs
======

The runs read the integrator's layouts of two commits: 83758f5 (built at
21:55 on 23 December) and 2ffeefc (built at 23:36, the layout in force,
with the routing ECO stage). The following table gives the runs of the
strict deck (A) and of the kit's deck unchanged (B).

=== ======= ================================= ======= ======= ========= =======
No. Layout  Input                             Deck    Threads Time      Markers
=== ======= ================================= ======= ======= ========= =======
A1  83758f5 fbc_part 7_final.gds              notes'  4       8 min 33  0
A2  83758f5 fbc_top 7_final.gds               notes'  4       13 min 43 0
A3  83758f5 fbc_top 7_final.gds, make target  script  3       10 min 47 0
A4  83758f5 fbc_part 7_final.gds              script  4       7 min 10  0
A5  83758f5 fbc_top without its 756 diodes    script  4       13 min 15 296
A6  83758f5 fbc_top without one diode         script  4       11 min 35 8
B1  83758f5 fbc_top without its 756 diodes    kit's   4       13 min 15 0
A7  2ffeefc fbc_top 7_final.gds, make target  script  3       10 min 36 0
A8  2ffeefc fbc_top without its 756 diodes    script  4       10 min 18 234
A9  dca9ff2 fbc_top 7_final.gds, make target  script  2       10 min 37 0
A10 dca9ff2 fbc_top without its 756 diodes    script  2       9 min 33  286
=== ======= ================================= ======= ======= ========= =======

Runs A9 and A10 read the layout of the closure run (``make signoff`` at
commit dca9ff2), built again byte for byte in the working build. Run A9 is
the check as ``make own-checks`` runs it; the closure run's checkout came
before the check was committed, so it was run beside it on the same layout.
Run A10 flagged 34 instances, the partition input gates behind
mbist_addr[1], [2] and [4] to [8] at ratios 200.2 to 319.1 and top gates
behind partition outputs up to 984.3 (hold3544 at Metal3).

Runs A1 and A2 used the closing notes' sed form of the deck, which differs
from the script's only in one line's indentation and a quote character.
Peak memory was 2.2 GB for the partition and 2.8 GB for the top (4.8 GB in
run B1). The thread setting acts only in KLayout's tiling mode, and the
per-net evaluations that take almost all of the time ran on one core (101%
to 102% CPU), so the time hardly depends on it. The partition's GDS of
2ffeefc was not run alone, but it is inside the top of run A7.

Run A7 is ``make antenna-check`` on copies of the integrator's files and
ended as follows::

  fbc_part                                        4        4  yes
  RM_IHPSG13_1P_512x32_c2_bm_bist                12       12  yes
  RM_IHPSG13_1P_256x32_c2_bm_bist                 1        1  yes
  antenna strict: KLayout took 634 s on 3 threads, exit code 0
  (none)
  antenna strict: 0 markers on 0 instances in build/fbc_top/7_final.gds
  antenna strict: PASS

Neither layout has a marker above the kit's ratios, so no fix was made and
flow/fbc_top/partition_antennas.tcl is unchanged.

3 What the diodes protect
=========================

Runs A5 and A8 removed all 756 diodes of partition_antennas.tcl from the
routed top database, streamed it as the flow does and ran the strict deck.
The kit's own deck on the GDS of run A5 gave no marker (run B1). The strict
deck flagged two classes of instances, listed in the following table.

================================ ======= ======= ===== =========== =============
Class                            83758f5 2ffeefc First Ratio       Pins
================================ ======= ======= ===== =========== =============
Partition input gates            29      23      M4    203.8-380.0 mbist_addr[0]
                                                                   to [8],
                                                                   mbist_clr,
                                                                   mbist_data,
                                                                   mbist_we,
                                                                   ref_i
Top gates driven by a partition  7       5       M3,   203.3-559.8 scan_out[1],
                                                 M4                err_i, err_q,
                                                                   cfg_rdata
================================ ======= ======= ===== =========== =============

The partition input gates are the input buffers and delay cells
(``input3647`` to ``input3667``) next to the pins. Every one first fails at
Metal4: at that stage the top's Metal4 wire reaches the partition's Metal4
pin while no diffusion has yet joined the net, so the driver comes in only
through Metal5 or TopMetal1. Where one Metal4 wire crosses the spine to the
facing partition (u_part1 and u_part3, u_part0 and u_part2), both
partitions' gates share it and show the same ratio. The worst are
u_part3/input3655 behind mbist_addr[8] (360.5 on 83758f5) and
u_part3/input3647 behind mbist_addr[0] (380.0 on 2ffeefc).

The top's gates are flops and buffers on a net from a partition output pin.
On 83758f5, rebuffer668 and rebuffer673, behind scan_out[1] of u_part2 and
u_part3, reached 555.9 and 559.8 at Metal4, and flops of u_gain and
u_cfg_master behind err_i, err_q and cfg_rdata 203.3 to 322.3. On 2ffeefc
only such flops remain (u_cfg_master.rdata_q[58], [124], [126] and
u_gain.input_sample[16], [31], 219.3 to 407.4 at Metal3). The partition's
output drain joins these nets only through its Metal4 pin, so the top's
Metal3 and Metal4 wire to the gate counts in full.

Each diode stands next to its pin or gate and is joined to it on the lower
layers, before the long wire is, so with every diode in place both classes
are clear (runs A3 and A7).

4 Bad input
===========

tests/antenna/missing_diode.sh removes the diode at one partition input from
a scratch copy of the routed top database, streams it with
flow/common/stream_gds.py and a copied stream file, and runs the check on a
window of the good and the bad top that holds the whole net with 30 um
around it. The test passes only if the check fails, the pin's loads carry
markers in the bad window and none in the good one. Nets cut at the window's
edge show markers in both windows, which the verdict does not read.
``make own-checks-test`` runs it.

On the closure layout the test at first kept u_part3/mbist_addr[1] and
removed only the diode nearest that pin. It reported the pin as not caught
(``u_part3/input3648 has 0 markers with its diode and 0 without``), because
each mbist_addr net feeds two partitions with a diode at each pin, and
either diode protects the whole net. The test now removes every diode of the
victim's net and uses u_part3/mbist_addr[7], the worst partition input of
run A10 (319.1). Its output on dca9ff2 (2 min 27 s)::

  remove_diode: removed partition_antenna_302 partition_antenna_680 from net492 at u_part3/mbist_addr[7], 3 pins left
  antenna strict: 242 markers on 40 instances in build/own_checks/tests/antenna/bad.window.gds
  missing_diode: u_part3/input3654 has 0 markers with its diode and 8 without
  Ant.b_Metal4         2       8    200   319.1   319.1  1666.415  1301.335  u_part3/input3654 (sg13g2_dlygate4sd2_1$1)
  missing_diode: pass

On 2ffeefc the test used u_part3/mbist_addr[1] with one diode removed, and
its output was (2 min 30 s)::

  missing_diode: loads of u_part3/mbist_addr[1]: u_part3/input3648
  remove_diode: removed partition_antenna_674 from net462 at u_part3/mbist_addr[1], 4 pins left
  remove_diode: net extent 1242.100 1076.580 1660.410 1282.140
  window: u_part3/input3648 at (1652.88,1296.32;1657.2,1300.71)
  antenna strict: 186 markers on 31 instances in .../good.window.gds (... KLayout 71 s on 3 threads)
  antenna strict: 194 markers on 32 instances in .../bad.window.gds (... KLayout 67 s on 3 threads)
  missing_diode: u_part3/input3648 has 0 markers with its diode and 8 without
  Ant.b_Metal4         2       8    200   282.7   282.7  1656.335  1299.305  u_part3/input3648 (sg13g2_dlygate4sd2_1$1)
  missing_diode: pass

On 83758f5 the test used mbist_addr[8] and its gate reached 360.5 in the
window. The same bad top on the whole die (run A6) gave exactly that one
instance, so the window changes nothing on the victim's net::

  Ant.b_Metal4         2       8    200   360.5   360.5  1630.415  1293.775  u_part3/input3655 (sg13g2_dlygate4sd2_1$1)
  antenna strict: 8 markers on 1 instances in bad.gds (..., KLayout 693 s on 4 threads)
  antenna strict: FAIL: 1 instances above the kit's antenna ratios

On 2ffeefc mbist_addr[8] still failed, but only at 209.8. mbist_addr[0], the
worst pin of run A8, gave no marker with only its own diode removed, and the
test reported it as not caught (``u_part3/input3647 has 0 markers with its
diode and 0 without``).

The check also failed on a top GDS whose fbc_part cell had been emptied
(``fbc_part holds no gate poly``), and with a stand-in for KLayout that
exits with 1 and one that exits with 0 but writes no report.

5 Not run
=========

- The test's pin was chosen on the layout of dca9ff2 (run A10). After a new
  top layout the test can stop catching it, and must then be given another
  pin from a run like A10.
- The kit's deck was run here on the top without diodes only, not on the
  integrator's tops, whose sign-off covers the kit's rules.
- The whole-die bad input was run on 83758f5 only.
- No fix was tried, because no marker was found, and no layout was rebuilt.
