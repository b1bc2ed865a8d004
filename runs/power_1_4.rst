==================================
Power analysis of release 1.4
==================================

1 Runs
======

The power breakdown of the integration notes (section 6.5) comes from three
targets, run on 25 December (UTC) beside the last steps of the release run
of release 1.4, at one or two threads. They read the sign-off folders of
checkout A only after those runs had ended, and wrote to the development
build.

========================= ================================================ =========== ==========
Target                    Inputs                                           Time        Peak
========================= ================================================ =========== ==========
make power-breakdown      instance tables, layouts, wires and activity of  about 9 s   246 MB
                          release runs 94 and 98 (checkout A)
make power-activity       RTL and benches of ac69eb1, workload run, seed   1 min 2 s   not read
                          469840 (that of runs 94 and 98)
make power-gating         outputs of the two above and the typical cell    under 1 s   not read
                          library
========================= ================================================ =========== ==========

The breakdown's clock pin runs took 4.2 s (partition) and 2.2 s (top) on one
thread in the router's timer. It was also run on the development build:
the instance tables of that build and of the release run
have the same SHA-256 (5ebf00eb for the partition, 9b4c49e7 for the top),
and every table came out the same. The activity runs took 1.4 s each, and
both benches printed BENCH PASS over 34,419 core_clk edges, as the
workload runs of sign-off do.

2 Reconciliation
================

Each target stops with a message and a non-zero exit when its figures do
not add up. The breakdown's groups at each level match sign-off's clock,
sequential, combinational and macro figures to 0.001 mW once their leakage
is added back, and its units add up to the level's total. The activity's
register bits match the synthesized netlists bit for bit (2,596 in the
partition, 1,934 of the top's 1,998 kept), its units match the synthesis
unit reports, and no register changed on an edge with its enable low. The
following lines are from the runs.

.. code-block:: text

   power clock pins: fbc_part, 2637 registers, 13142 data pins stopped, internal 9.371 mW, clock pins 7.010 mW
   power clock pins: fbc_top, 1957 registers, 9716 data pins stopped, internal 6.500 mW, clock pins 5.023 mW
   report: build/activity/activity.rst, 95 partition and 72 top groups, 2596 and 1998 bits, 16 partition differences
   fbc_part: 51 groups of 95 load in under 50% of their edges, 1422 of 2596 flops, saving 3.715 mW
   fbc_top: 28 groups of 72 load in under 50% of their edges, 615 of 1934 flops, saving 1.658 mW

The 16 partition differences are groups whose changes differ between the
four partitions by at most 0.06 points, because each carries its own
stream; their loads are equal.

3 Bad inputs
============

Each script was run once on bad inputs made by hand, outside the build, and
stopped on each. The breakdown stopped on a table line with a missing
column, a table cut short and a line cut in the middle, on one instance
raised by 0.02 mW (33.3545 against sign-off's 33.3345 mW) and on a missing
file. The activity report stopped on a stray line in the counts, a group
that changed with its enable low, SRAM phases that did not add up to the
run, a unit count edited by one flop, a missing file and an unreadable
elaborated netlist. The gating estimate stopped on a stray line in the
counts. These trials are not part of a make target.

4 Not measured
==============

The activity is that of a run without cell delays, so glitch power is left
out, as in sign-off. The workload holds one downlink slot and no uplink
slot or idle period, and scan shift was not counted. The clock pins' share
is measured in the router's reading of the library only, because the
router cannot reproduce sign-off's. The savings are estimates from the
clock pin power and pin loads of the flops concerned; the tree buffers that
a gate would leave idle, the hold logic that it would remove and the
gate's enable logic were not counted.
