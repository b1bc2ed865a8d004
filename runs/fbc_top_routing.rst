=========================================
Global overflow at the south channel
=========================================

1 Failing lines
===============

Run 20 ended global routing with 4 tracks over the adjusted capacity at the
south channel's mouth beside the clock trunk. The detailed router found real
tracks there and ended with no violation, but the global route did not
close.

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

2 Diagnosis
===========

The congestion report names the gcells and their nets. Three places came and
went between trials, each one or two tracks over:

- the channel's south end (x 1,087 to 1,116 um, y 57.6 to 64.8 um), vertical,
  with the register, test and BIST port nets. The first trunk buffer stood
  there, at the core's edge in the channel's middle, and the placement put
  61 port buffers (buf_1 and buf_2) into the channel's first two rows beside
  the pins;
- the channel's top, where it opens into the spine (x 1,080 to 1,087 um,
  y 1,072.8 to 1,080 um), vertical, with the port nets turning west. That
  gcell straddles the partition's edge and has 14 tracks where a whole one
  has 23;
- the spine just beside the mouth (x 1,037 to 1,044 um) and over the gain
  stage (x 1,433 to 1,440 um), horizontal, one track each, among the register
  port's and gain stage's own nets.

3 Trials
========

Each trial was a scratch build of the top from its floorplan to global
routing on the views of the partition in force, judged at global route. The
following table lists them in order, each with the changes of the ones before
it unless stated.

===== ======================================================== ============ ===============================
Trial Change                                                   Overflow     Where
===== ======================================================== ============ ===============================
A     SRAM clock chain fed from its branch's driver (cf76070)  3 tracks     channel top, gain stage
B     A, partial blockage of 40% over the spine at the mouth,  2 tracks     channel's south end
      20 um either side and 20 um deep
C     B, first trunk buffer 30 um up the channel               2 tracks     channel's south end
D     C, two free sites beside every port buffer               1 track      spine beside the mouth
E     D, blockage 30 um either side                            1 track      channel top
F     D, blockage 40 um either side and deep, 30%              9 tracks     channel, both ends
G     D, one free site beside each register port cell          9 tracks     spine beside the mouth
H     E, global routing adjustment 0 on Metal2 and Metal4 in   over 300     the whole channel
      the channel
I     12baf0e's layout, one free site beside each gain stage   1 track      spine beside the mouth
      cell
===== ======================================================== ============ ===============================

Trials D to I padded more than the port buffers. Before the clock tree the
net of ``core_clk`` still reaches every flop, so the padding that was meant
for the buffers on the ports also reached the 1,900 flops on that net. CI on
commit 6c779bc caught the result in the floorplan check: the spine was so
full that legalization put 100 gain-stage cells into the north channel and
register-port cells into the south one. Trial H showed that a region
adjustment only takes capacity away in this router, so the channel lost
tracks instead of gaining them. Trials F and G
pushed the register port's cells further from the mouth and lengthened the
nets that cross it. Trial D's settings were kept (cf76070). On the layout of
commit 12baf0e, with the partition clock buffers taken out, the one track left
is on the gain stage's nets in the spine:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:24 usage:25 congestion:1
       bbox = (1432.8000, 1094.4000) - (1440.0000, 1101.6000) on Layer -
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Two more builds followed the padding fix (commit dca9ff2), each from the
floorplan to global routing on the layout of commit 033d7c9 with the grid of
the record on the spine's feed:

===== ======================================================== ============ ===============================
Trial Change                                                   Overflow     Channels
===== ======================================================== ============ ===============================
J     padding on the port buffers alone, no blockage at mouth  3 tracks     buffers only
K     J with the mouth's partial blockage and a hard blockage  0            buffers only
      over the south channel's top 20 um
===== ======================================================== ============ ===============================

Without the hard blockage the thinned mouth pushed four register-port cells
and a tie cell into the channel's last rows. Trial K's settings are those of
commit dca9ff2.

4 Results
=========

=============================== ========== ================ ================
Figure                          Run 20     12baf0e layout   dca9ff2 layout
=============================== ========== ================ ================
Global overflow (tracks)        4          1                0
Detailed router violations      0          0                0
Logic cells in the channels     0          not checked      0
=============================== ========== ================ ================

The grid of commit 6c4049f, which widened the via stacks in the spine but not
within 100 um of the channel's sides, routed with 0 tracks over already on
the layout of 2ffeefc (run 23).
