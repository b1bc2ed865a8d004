=================================
Current density of both levels
=================================

1 Analysis
==========

Static drop bounds the resistance of a grid, not the current that each
strap, rail and via carries over the block's life, and the sign-off command
measures no current density. The project's own check (``make
current-check``, checks/current_density.tcl and checks/signal_current.tcl
with their readers) therefore solves both grids with wire and via currents
and judges every piece against the kit's limits, and it judges every clock
and signal net of both levels the same way. It is one of the own checks, so
``make own-checks``, ``make eco1-own-checks`` and ``make signoff`` run it.
The specification states the rule in section 11 and the results in section
12.3.

The figures below are from ``make current-check`` at commit c02fe45 on the
layouts of release 1.1 (the partition and the ECO 1 top, with the DEF
checksums of the release 1.1 record, section 2) and on the release 1.0 top,
with the sign-off runs' power tables and activity. The release run of
release 1.2 (``make signoff`` at commit c02fe45, runs 43 to 45, record on
release 1.2) gave the same tables line for line from a clean checkout, and
the picture in section 5 is drawn from that build.

2 Limits
========

The limits are the kit's. Its technology LEF gives a DC average current
density (DCCURRENTDENSITY AVERAGE) for every routing and cut layer. The LEF/DEF
Language Reference (LEF syntax, Layer statements) reads the value of a routing
layer in mA per um of wire width, and that of a cut layer in mA per square
micron of cut area. The SG13G2 Process Specification (section 2.15, Maximum
Current Densities) gives the same figures, the routing layers' in mA/um and
the cut layers' in mA a via. Its condition A.v (Attachment A) states that the
values were derived from electromigration tests for under 0.01% failures in
11 years at 105 C. The check therefore takes the cut values per cut, as the
process specification gives them. Read in the LEF's own unit for cut layers,
they would be 27.7 times smaller for Via1 to Via4 (cuts of 0.19 x 0.19 um),
5.7 times for TopVia1 and 1.23 times for TopVia2.

The following table gives the limits that the check reads from the kit's LEF
at run time.

========= ======== ================ ============================================
Layer     Limit    Unit             Process specification, section 2.15
========= ======== ================ ============================================
Metal1    1        mA/um of width   0.36 mA for widths of 0.16 to 0.36 um
Metal2-5  2        mA/um of width   0.6 mA for widths of 0.2 to 0.3 um
TopMetal1 15       mA/um of width
TopMetal2 16       mA/um of width
Via1-4    0.4      mA a cut
TopVia1   1.4      mA a cut
TopVia2   10       mA a cut
========= ======== ================ ============================================

For the narrowest Metal1 to Metal5 wires the process specification allows a
fixed current that is higher than the LEF's figure times the width, so the
LEF's figure is the bound that the check applies. The kit gives no RMS, peak
or temperature-derated limit, so every current is judged against the
average limit at 105 C alone.

3 Method
========

Both grids are solved by the router's drop solver with the same model as the
drop check (checks/grid_model.tcl): the kit's sheet and via resistances, the
sign-off run's instance power for the functional workload and 50% toggle at
the 40 ns shift clock for scan shift. The solver writes the current of every
wire piece and via, and the reader scales it to 1.25 times the workload's
power, since the static solution is linear in the load currents.

The top is fed at its six taps a rail, with each partition as a load on its
pins. The partition was fed at all its TopMetal1 pins in the drop check,
which leaves those straps without current. Here it is fed where the top's
TopVia2 arrays land on its pins (459 sites), once for each of the four
instances, since the instances' orientations place those sites differently.
Each of the four solutions is judged.

Every piece is mapped to the shapes that hold it. A wire piece takes the
width of the metal across it, where via enclosures overlap the wire, and the
limit is the layer's density times that width. A via array takes the sum of
every piece that the solver put through it, shared over its cuts. A piece
that lies in a macro's own pin is not judged at that level, and a piece that
no shape holds stops the check.

For signal nets the check reads each net's load from the slow corner's
extraction of the final layout (the hand-off views' SPEF, scaled by 1.12) and
counts the charge that each edge moves through the driver's wire at 1.2 V,
times 1.25. Clock nets switch twice in the period of the fastest clock that
they carry in any mode: 8 ns on the core clock's trees (389 nets of the
partition, 315 of the top), 40 ns behind the register clock's mux, which
takes the top's shift clock in test mode (14 nets), and 50 ns on
``reg_clk`` ahead of the mux (2 nets). Other nets switch at the rate of the sign-off run's functional workload
at their driver. The whole current of a net is set against the narrowest
wire and the via of fewest cuts anywhere on the net, which only the segment
next to the driver carries in full. So every segment and via of every net is
judged, with a bound that is high for the segments further out.

4 Results
=========

Every piece of both grids and every net of both levels is within its limit.
The following table gives the worst piece of each layer at 1.25 times the
power, in percent of its limit, for the partition (worst of its four
solutions) and the ECO 1 top. Metal2 to Metal4 carry no grid piece in the
partition, where the rails are joined to the straps by stacked vias.

.. Generated by checks/current_table.py from build/own_checks_eco1/current; edit the script, not the table.

========= ============= ============== ============ =============
Layer     Part func (%) Part shift (%) Top func (%) Top shift (%)
========= ============= ============== ============ =============
Metal1    4.82          2.30           8.04         4.21
Via1      3.33          1.53           6.17         4.24
Metal2    none          none           none         none
Via2      3.33          1.53           6.17         4.24
Metal3    none          none           none         none
Via3      3.33          1.53           6.17         4.24
Metal4    none          none           0.07         0.03
Via4      3.33          1.53           6.17         4.24
Metal5    1.26          0.38           5.94         1.60
TopVia1   2.46          1.09           1.76         1.21
TopMetal1 0.58          0.20           8.43         3.58
TopVia2   none          none           2.07         0.88
TopMetal2 none          none           2.67         1.13
========= ============= ============== ============ =============

The following table gives the worst piece of each level and workload.

======== ======== ========= === ============ ============= ========= =============== ========
Level    Workload Layer     Net Current (mA) Width or cuts Limit (%) Place (um)      Solution
======== ======== ========= === ============ ============= ========= =============== ========
fbc_part func     Metal1    VSS 0.021        0.44 um       4.82      810.76, 714.42  u_part2
fbc_part shift    Metal1    VSS 0.010        0.44 um       2.30      659.56, 1009.26 u_part2
fbc_top  func     TopMetal1 VDD 21.500       17.00 um      8.43      1092.82, 59.77  func
fbc_top  shift    Via1      VSS 0.034        2 cuts        4.24      1111.82, 90.72  shift
======== ======== ========= === ============ ============= ========= =============== ========

The top's worst piece is the south end of the VDD channel strap, which
carries the current of its south tap (21.5 mA at 1.25 times the functional
power) into the spine. The partition's worst piece is a Metal1 rail between
two via stacks. The release 1.0 top gives the same figures within 0.02
points (TopMetal1 8.42%).

The following table gives the clock nets and the other nets of each level,
with the worst net of each kind.

======== ===== ====== ================== ========= ============ =========== =========
Level    Kind  Judged Worst net          Load (pF) Current (mA) Narrowest   Limit (%)
======== ===== ====== ================== ========= ============ =========== =========
fbc_part clock 389    clknet_6_25__f_clk 0.1131    0.0424       Metal1 0.16 26.51
fbc_part data  29933  net483             0.1310    0.0212       Metal1 0.16 13.26
fbc_top  clock 331    clknet_0__0969_    0.1610    0.0604       Metal5 0.2  15.10
fbc_top  data  14645  net1586            0.2244    0.0363       Metal5 0.2  9.08
======== ===== ====== ================== ========= ============ =========== =========

The 50 busiest other nets carry 0.0065 to 0.0212 mA in the partition and
0.0122 to 0.0363 mA at the top. The release 1.0 top's worst clock net is the
same net at 14.86%.

No figure exceeds its limit, so the layouts were not changed, and release
1.2 carries the analysis alone.

5 Worst ten
===========

The check writes the ten worst pieces of every layer of each solution to
build/own_checks/current/grid_worst.txt. The following lines are those of the
top's worst layer (TopMetal1, functional workload) and of the partition's
(Metal1, instance u_part2, functional workload), in each level's own frame.

::

  Layer      Net  Current (mA)  Width or cuts  Limit (mA)  Limit (%)  x (um)     y (um)
  TopMetal1  VDD       21.5000       17.00 um     255.000       8.43    1092.82      59.77
  TopMetal1  VDD       21.5000       17.00 um     255.000       8.43    1092.82      68.04
  TopMetal1  VDD       21.5000       17.00 um     255.000       8.43    1092.82      75.60
  TopMetal1  VDD       21.5000       17.00 um     255.000       8.43    1092.82      81.92
  TopMetal1  VSS       21.3125       17.00 um     255.000       8.36    1111.82      42.38
  TopMetal1  VSS       21.3125       17.00 um     255.000       8.36    1111.82      64.26
  TopMetal1  VSS       21.3125       17.00 um     255.000       8.36    1111.82      71.82
  TopMetal1  VSS       21.3125       17.00 um     255.000       8.36    1111.82      79.38
  TopMetal1  VSS       21.3125       17.00 um     255.000       8.36    1111.82      86.94
  TopMetal1  VSS       21.2875       17.00 um     255.000       8.35    1111.82      94.50

  Metal1     VSS        0.0212        0.44 um       0.440       4.82     810.76     714.42
  Metal1     VDD        0.0198        0.44 um       0.440       4.51     546.16     997.92
  Metal1     VSS        0.0187        0.44 um       0.440       4.24     583.96     517.86
  Metal1     VDD        0.0185        0.44 um       0.440       4.21     697.36     982.80
  Metal1     VDD        0.0183        0.44 um       0.440       4.16     772.96     710.64
  Metal1     VDD        0.0182        0.44 um       0.440       4.14      92.56     718.20
  Metal1     VDD        0.0179        0.44 um       0.440       4.07      92.56     786.24
  Metal1     VSS        0.0178        0.44 um       0.440       4.05     886.36     721.98
  Metal1     VSS        0.0177        0.44 um       0.440       4.01     583.96     480.06
  Metal1     VSS        0.0173        0.44 um       0.440       3.92     130.36     752.22

The following picture maps TopMetal1 of the top in the functional workload,
coloured by share of the limit, with the worst piece of the top and of each
partition instance marked (``make eco1-current-picture``,
checks/current_map.py). The ring sides and the channel straps carry the taps'
current, the spine's straps little.

.. image:: ../doc/pictures/current_density.png
   :width: 70%

6 Bad inputs
============

The check was seen to fail on two bad inputs (``make own-checks-test``),
first on the ECO 1 top while it was written, as the table gives, and again
in the release run on the release 1.0 top (168.43% and 214.78%).

=============================== ============================================ ==================================
Test                            Bad input                                    Verdict
=============================== ============================================ ==================================
current_density/small_limits    the kit's LEF with every limit divided by    top functional 168.63%, partition
                                20 (the worst piece is under a tenth of its  nets 530.16%; both pass with the
                                limit, so 10 would not fail)                 kit's own LEF
current_density/one_cut         the top's shape list with the VDD tap array  TopVia2 214.99% with 1 cut
                                at the channel strap given one cut of 104
=============================== ============================================ ==================================

A missing solution, a current file without its header, an unparsed line and a
piece that no shape holds each stop the reader with the file named (tried by
hand while the reader was written).

7 Not judged
============

The following items were not judged, each with its reason.

- RMS and peak currents, and self-heating, because the kit gives no limit
  for them. Signal nets carry alternating current, which the check sets
  against the DC average limit as the charge per second through the wire.
- Any derating for temperature. The limits hold at 105 C, and the
  specification's slow corner is at 125 C, so at that temperature the life
  is shorter than 11 years by a factor that the kit does not give. The worst
  grid piece stands at 8.43% and the worst net at 26.51% of its limit.
- Read with the LEF's own unit for cut layers, the top's Via1 to Via4 stacks
  on its rails (0.0247 mA a cut at 1.25 times the functional power) would
  stand at 171% of a limit of 0.0144 mA a cut, and the partition's at 92%.
  The process specification gives the cut limits per via, so the check takes
  them so.
- The metal inside the SRAMs' and the cells' own pins (3,728 pieces of SRAM
  pins in each partition solution, at most 0.019 mA, and 328 at the top) and
  the cells' contacts, which the LEF gives no limit for.
- The top's solution joins some pieces of a partition's pins across the
  2 um gaps that the drop model cuts into them (6 or 7 rows of a partition,
  at most 0.87 mA across one row against the partition's 27.8 mA, both at
  the functional workload's own power). Those
  pieces belong to the partition and are judged in its own solutions, but
  the top's drop model is by that much not a pure load model.
- The partition fed at all its pins, as in the drop check. Only the four
  solutions fed from the top's vias are judged.
