# Georgette-FBC

Georgette-FBC is the TDD-aware feedback canceller of a four-stream 5G NR smart
repeater, in IHP SG13G2 at 125 MHz. Each of four identical hardened partitions
serves one stream at 61.44 Msps: it delays the transmitted reference in a
512-word SRAM, estimates the panel-to-panel leakage with an adaptive complex FIR
filter, subtracts it from the received samples and swaps its coefficient set per
beam and direction from two more SRAMs. The top holds the slot and guard timer
with its schedule SRAM, the forward gain stage, the register port, memory BIST
and the staggered scan clocks.

![Placed top: four partitions around the spine](doc/pictures/fbc_top_placed.png)

The picture shows the placed top (run 7 of runs/runs.rst): the four partitions
around the spine with the schedule SRAM, the 40 um channel and the power grid.
doc/pictures/fbc_part_routed.png shows the routed partition.

## Targets and results

The following table holds each target of the specification against the latest
measured figure, with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner | 8.0 ns, WNS >= 0 | +0.85 ns extracted, +0.59 ns placed | runs 5, 6 (commit 833df1c) |
| Top setup, slow corner, placed | 8.0 ns | +1.57 ns | run 7 (commit 86630b5) |
| Partition hold, slow corner | >= 0 | +0.09 ns | run 6 |
| RX to TX latency | at most 9 cycles | 8 cycles | bench run workload, commit 52515d9 |
| Coefficient swap | at most 32 cycles | 12 cycles | bench run tdd |
| Stream rate | at least 61.44 Msps | 62.5 Msps | bench run workload |
| Die area | at most 7 mm2 | 5.20 mm2 (2,204.64 x 2,358.72 um) | run 7 |
| Utilization at floorplan | 62% | partition 61.8%, spine 61.3% | runs 5, 7 |
| Static IR drop, partition | 0.3% | 0.09% (1.09 mV at 36.5 mW) | partition sign-off items on run 6 |
| Static IR drop, top (trial) | 1.3% (15.6 mV) | 10.4 mV VDD, 11.0 mV VSS at 30 mW a partition (estimate) | runs/fbc_top_ir_trial.rst |
| Router violations, top | 0 | 129 (pending) | run 11 |

Cell counts at synthesis (TAPS = 6): 26,714 a partition and 12,024 of the
top's own logic (planned 28,000 and 16,000), runs 8 and 9.

The design is not signed off: no whole sign-off run has been made, the top
has not routed clean, and the mutant check caught 21 of 30 (bar 26) in the
last run. signoff/pending lists the open items.

## Building

The flow needs the installed IHP SG13G2 kit, OpenROAD-compatible place and
route, synthesis, simulation and equivalence tools (tools/README.rst names them,
their versions and which runs each step) and the sign-off command `signoff`.
`make ci` is the test command; `make signoff` rebuilds every level from a clean
checkout and runs the whole sign-off.

Documents: doc/specification.rst, doc/interface.rst, doc/design_review.rst and
doc/integration.rst. Run records are in runs/.
