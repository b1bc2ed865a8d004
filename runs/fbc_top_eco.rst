=====================================
ECO stage on the routed databases
=====================================

1 Stage
=======

The flow's own repair ends at the clock tree stage, on placement estimates,
and only in functional mode. What routing then leaves behind is repaired on
the routed database itself by the ECO stage (``make LEVEL-eco``,
flow/common/eco.tcl), between routing and finish. It runs once a mode, first
with the functional constraints and then with the shift mode's, each in a
session of its own. Each pass extracts the routed wires, scales them to the
slow and fast corners, repairs fanout, slew and capacitance, restores the
level's hold margin at fast (0.1 ns at the top, 0.05 ns in the partition),
legalizes the new cells and routes again only the nets whose cells were
added, moved or resized. A pass that changes nothing writes the database
unchanged. Each pass leaves a summary, the electrical violators before and
after, and its router and antenna reports in build/LEVEL/reports/6_eco_MODE.*.

2 Failing lines
===============

On the top built at commit cddf1a9 the routed database had four fanout
misses left by the diodes and port buffers that the tree stage adds after
its repair, and nine functional hold ends under the tree stage's margin of
0.1 ns:

.. code-block:: text

   rebuffer584/X        8      9     -1 (VIOLATED)      (max fanout, 4 pins)
   [INFO RSZ-0046] Found 9 endpoints with hold violations.

Sign-off of the top built at cf76070 (run 21) found the shift mode's hold at
fast down to 0.005 ns on a path that the flow never repairs, because its
repair sees the functional constraints only:

.. code-block:: text

   hold/shift/fast_1p32V_m40C 0.00477 ns, scan_in[2] to u_part0/scan_in[0]

3 Results
=========

The following table gives each pass on the layouts built at commit 12baf0e.

======== ===== ================ =============== ======= ========= ========== ====
Level    Mode  Hold before (ns) Hold after (ns) Ends    Cells     Nets again DRC
======== ===== ================ =============== ======= ========= ========== ====
fbc_top  func  +0.072           +0.138          9 to 0  90 added  176        0
fbc_top  shift +0.007           +0.138          4 to 0  9 added   22         0
fbc_part func  +0.091           +0.091          0       none      0          n/a
fbc_part shift +0.091           +0.091          0       none      0          n/a
======== ===== ================ =============== ======= ========= ========== ====

Setup moved by no more than 6 ps. The partition's routed database passed
unchanged, and its final DEF is byte-identical to the one built without the
stage. The top's hold buffers rose from 44 to 135 (0.547% of its cell area,
make hold-check).

4 Not checked
=============

The ECO stage times the top on the partition's views, as sign-off does. The
capture and memory BIST modes get no pass of their own, because their
constraints are those of the functional or shift mode with other case values
(section 8 of the specification), and the own flat sessions show their hold
equal to those modes'.
