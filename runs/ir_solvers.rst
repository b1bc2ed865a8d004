=================================================
Static drop of the top: own solver and sign-off
=================================================

1 Finding
=========

The project's drop check (checks/ir_drop.tcl) and sign-off's ir check solve
the same grid, the same power and the same layer resistances, and they are a
factor of two apart because they take the hardened partitions differently.
The own check cuts each partition's TopMetal1 straps into 30 um pieces and
spreads the partition's current over them by area, so a partition is a load
and never a conductor. Sign-off's solver, OpenROAD's analyze_power_grid run
on the partition's abstract, ties every supply pin rectangle of an instance
to one node, with almost no resistance, and draws the instance's whole
current from that node. A partition then acts as a short from its south edge
to its north edge, and its current enters where the top's grid is stiffest,
next to the ring. The spine at the die's centre is thereby fed through four
ideal conductors that the chip does not have.

Neither model is the chip. The partition's straps are real metal (2.2 um of
TopMetal1 every 75.6 um) and do carry some of the top's current, which the
own check leaves out, and they have resistance and draw their current along
their length, which sign-off leaves out. The own check stays the bound that
the top's share is judged by, and sign-off's figure is the optimistic one,
by about half at the top.

2 Runs
======

Every figure below is from the top built at 22:15 on 23 December for commit
cf76070 (layout A), with the partition built at 21:45 that every layout
here uses, and the functional workload at 1x. The sign-off figures are those of the whole
top sign-off run on layout A (build/signoff/fbc_top, 22:30), whose power
table (151.8 mW, 33.3 mW a partition, 18.6 mW of the top's own cells) the own
check read as well. The own check ran as ``make ir-check`` runs it, in the
layout tool (tools/README.rst). The steps of section 4 ran the own script with
one input changed at a time, in the layout tool and in OpenROAD 26Q2, which is
the tool that sign-off's ir check calls.

Sign-off's report gave these items of its ir check::

  drop/VDD  0.58008 % (at most 1.3), 6.96 mV at port_buffer3460 (61.031, 1092.7)
  drop/VSS  0.7025 % (at most 1.3), 8.43 mV at port_buffer3461 (61.136, 1088.94)

and the drop check these lines::

  Rail  Partition (mV)  Top (mV)  At partition pins (mV)  Sum (mV)  Sum x1.25 (mV)  Sum x1.25 (%)  Verdict
  VDD             1.31     15.18                   11.89     15.18           18.97          1.581  pass
  VSS             1.12     16.78                   12.49     16.78           20.98          1.748  FAIL

The same comparison was first made on the top of commit 83758f5 (built at
21:54), with a sign-off run of the power and ir checks alone. It gave 16.22
and 17.69 mV from the own check, as run 20 did, against 8.27 and 8.62 mV from
sign-off, and every step of section 4 moved it in the same way.

3 Differences
=============

The following table lists what each solver takes and what the difference
does to the top's worst drop on layout A (VDD, VSS).

======================= =========================== =========================== =================
Input                   Own check                   Sign-off's ir check         Effect (mV)
======================= =========================== =========================== =================
Partitions' straps      cut into 30 um pieces with  whole, as in the abstract   -4.01, -4.17
                        2 um gaps (loads only)      (conductors)
Partitions' current     spread over the pieces by   one node tied to every pin  -4.20, -4.17
                        area                        rectangle, drawn where the
                                                    grid is stiffest
Sources                 six 10 um squares a rail    six 26 um squares a rail,   -0.01, -0.01
                        at power_taps.txt           the same centres
Layer and via           technology LEF, maximum     the same figures, set by    none
resistance              column of the kit           its script
Power of each instance  sign-off's power table,     the same table              none
                        partitions 33.30 mW
======================= =========================== =========================== =================

The second row is the change of solver, so it also holds the smaller
difference in how the two solvers tie cells to their rails (section 4).

Sign-off's ir script (build/signoff/fbc_top/ir/VDD.tcl) sets each layer to
the technology LEF's figure, gives ``u_part0`` to ``u_part3`` 0.0333 W each
with ``psm::set_inst_power``, turns the net's pins into plain wires, puts its
sources on TopMetal2 and calls::

  analyze_power_grid -net $::so::net -voltage_file $::so::stem.voltage.csv -enable_em -em_outfile $::so::stem.current.csv

Its voltage file holds one row for each partition, at the centre of the
strap nearest the instance's centre, for example
``u_part0,VSS,Metal1,568.3600,568.8900,0.004465``.

4 From one solver to the other
==============================

The following table changes one input at a time, from the own check to
sign-off. The last row equals sign-off's own figures.

=== =============================================== ========= ========= ===========
No. Step                                            VDD (mV)  VSS (mV)  Solver
=== =============================================== ========= ========= ===========
a   own check as committed                          15.18     16.78     layout tool
b   partitions' straps left whole                   11.17     12.61     layout tool
c   b, with sources of 26 um                        11.16     12.60     layout tool
d   c, under sign-off's solver                      6.96      8.43      OpenROAD
e   a, under sign-off's solver                      6.16      7.62      OpenROAD
=== =============================================== ========= ========= ===========

The way each solver draws a partition's current shows in the current files.
With the top's own cells off and the partitions' straps whole, the current
that TopVia2 carries from the top's straps into ``u_part0`` (28 mA) fell
23.3 mA into the partition's southern quarter, next to the ring, and 0.3 mA
into its northern quarter under OpenROAD, against 15.6 and 3.5 mA in the
layout tool. With the straps cut, as the own check has them, the layout tool
put 6.0 to 8.2 mA into each quarter. Row e shows that the pieces change nothing under
OpenROAD: they are all tied to the one node again.

Without the partitions the solvers still differ. With the partitions' pins
taken out of their abstract, the top's own cells alone gave 6.22 and 7.28 mV
in the layout tool and 5.23 and 6.40 mV in OpenROAD. At the partition, which has
no hardened block, the own check gives 1.31 and 1.12 mV and sign-off 1.04 and
0.96 mV, and the own script gives sign-off's figures exactly under OpenROAD.
With every layer but Metal1 set to zero, the layout tool gave 0.56 mV there
and OpenROAD 0.27 mV, so the two solvers tie cells to their rails differently.
That part was not traced further.

5 Resistances against the kit
=============================

The own check read the flow's copy of the technology LEF, and sign-off sets
the figures of the kit's technology LEF. Both equal the maximum column of the
SG13G2 Process Specification, Rev. 1.2, sections 2.13 (sheet resistance) and
2.14 (contact and via resistance), as the following table shows.

========= ====== ===================== ============
Layer     LEF    Kit min, typ, max     Unit
========= ====== ===================== ============
Metal1    0.135  0.085, 0.110, 0.135   ohm a square
Metal2-5  0.103  0.073, 0.088, 0.103   ohm a square
TopMetal1 0.021  0.015, 0.018, 0.021   ohm a square
TopMetal2 0.0145 0.0075, 0.011, 0.0145 ohm a square
Via1-4    20     5, 9, 20              ohm a cut
TopVia1   4.0    1, 2.2, 4             ohm a cut
TopVia2   2.2    0.5, 1.1, 2.2         ohm a cut
========= ====== ===================== ============

Nothing in the own check departs from the kit's figures. The flow's
setRC.tcl, which gives the vias a tenth of these figures, is read by the
timing stages only, and the solver takes the database's figures, as setting
a layer to zero in it showed. The own check now sets every layer of the grid
from the kit's own technology LEF and prints them, so that a changed copy of
the LEF cannot move the drop unseen::

  ir drop: resistances of the kit (ohm a square or a cut): Metal1 0.135, Via1 20, Metal2 0.103, Via2 20, Metal3 0.103, Via3 20, Metal4 0.103, Via4 20, Metal5 0.103, TopVia1 4.0, TopMetal1 0.021, TopVia2 2.2, TopMetal2 0.0145

Its figures on layout A did not change. Its bad input
(tests/ir_drop/heavy_partitions.sh, partitions of 150 mW in scan shift) still
fails it, at 57.25 mV (4.77%) at 1.25 times the power, on the layout of
the record Power grid of the top: the spine's feed.

6 Drop maps
===========

checks/ir_map.py draws a rail's voltage file, the worst pin of each 6 um
square, on one scale of 0 to 18 mV::

  $PYTHON_EXE checks/ir_map.py VOLTAGES.csv build/fbc_top/7_final.def \
    build/fbc_part/views/fbc_part.lef OUT.png --net VSS \
    --taps build/fbc_top/power_taps.txt --scale-mv 18 --title TITLE --note RUN

.. figure:: ../doc/pictures/fbc_top_ir_own_vdd.png

   VDD, own check, layout A, sign-off's power table of 22:30. Worst 15.18 mV
   at the spine's west end.

.. figure:: ../doc/pictures/fbc_top_ir_own_vss.png

   VSS, own check, layout A, sign-off's power table of 22:30. Worst 16.78 mV
   at the spine's west end.

.. figure:: ../doc/pictures/fbc_top_ir_signoff_vdd.png

   VDD, sign-off's ir check on layout A (22:30). Worst 6.96 mV.

.. figure:: ../doc/pictures/fbc_top_ir_signoff_vss.png

   VSS, sign-off's ir check on layout A (22:30). Worst 8.43 mV.

Both solvers put the worst pin at the same place, the port buffers of the RX
ports at the west end of the spine (61 um, 1,089 to 1,100 um). Their rails
ended 44 um (VDD) and 63 um (VSS) short of the first TopMetal1 pair. Under
sign-off's solver the channels are evenly low, the partitions' nodes read 4.1
to 4.5 mV and the spine 5 to 8 mV.
Under the own check the drop rises along the ring sides and the channel
straps to 12.5 mV at the partitions, and the spine adds 3 to 4 mV more.

7 Not checked
=============

Which model is nearer the chip was not settled. That needs the partition's
own grid at the top, flat or as a resistive view of its straps and their
loads, which neither solver has. The solvers' different ties of cells to
their rails (section 4) were not traced. Current density and dynamic drop
were not analysed, and sign-off solves the functional workload only, so the
scan shift figures are the own check's alone.
