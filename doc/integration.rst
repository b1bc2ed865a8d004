===============================
Georgette-FBC integration notes
===============================

1 Block
=======

``fbc_top`` is delivered as one hardened block of 2,400 x 2,606 um with its
four partitions inside. It needs the core clock, the register port clock,
two resets, the RX and TX sample buses, the register port and the test
ports. The ports and registers are given in the interface specification.

2 Clocks and resets
===================

``core_clk`` (125 MHz) must enter at the southwest corner, where the chip's
clock generator sits, because the block's clock trunk starts there.
``reg_clk`` (20 MHz) is asynchronous to it. Both resets are asserted low and
asynchronously and are synchronized inside. ``core_rst_n`` must stay low for
at least 4 cycles of ``core_clk`` and ``reg_rst_n`` for at least 2 cycles of
``reg_clk`` (specification, section 7). Either may be asserted alone.

3 Interface timing
==================

The following table gives the external delays that the block is closed
against. Each counts from the mean arrival of the block's clock at its
registers.

=============== ============ ============ ===================================
Ports           Clock        Edge         Budget outside the block
=============== ============ ============ ===================================
``rx_*``        core_clk     west         input delay 0 to 3.6 ns
``tx_*``        core_clk     east         output delay 0 to 4.0 ns
``reg_*``       reg_clk      south        20 ns input and output
=============== ============ ============ ===================================

Every port is driven as by an sg13g2_buf_4 and loaded with 20 fF.

4 Start-up
==========

After both resets the block passes the streams with every estimate zero and
the gain of 1.0. The host then writes the coefficient sets of every beam and
direction in use through the partitions' SRAM windows, the schedule, the
slot, guard and preload lengths, the gains, DELAY and CTRL of each
partition, and finally CTRL.TIMER_EN of the top, while the streams pause.
The timer starts at the next ``rx_frame``. The SRAMs hold unknown data after
power-up and after memory BIST, so every word that a schedule entry selects
must be written before the timer is enabled.

5 Power
=======

The supply enters at six taps per rail on TopMetal2, three on the north edge
and three on the south edge, over the west ring side, the central channel and
the east ring side. The static drop inside the block is held to 1.6% of the
supply at the functional workload's power, which leaves the chip's grid the
rest of the 2% limit at 1.25 times that power.

6 Test
======

Scan test uses ten chains, two for each stagger group (the top and the four
partitions), shifting at 25 MHz on staggered edges. Memory BIST runs March C-
on all 13 SRAMs in parallel. The order of signals to enter and leave the
test modes is given in the specification, section 8.
