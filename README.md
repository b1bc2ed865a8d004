# Georgette-FBC

Georgette-FBC is the TDD-aware feedback canceller of a four-stream 5G NR smart
repeater, in IHP SG13G2 at 125 MHz. Each of four identical hardened partitions
serves one stream at 61.44 Msps: it delays the transmitted reference in a
512-word SRAM, estimates the panel-to-panel leakage with an adaptive complex FIR
filter, subtracts it from the received samples and swaps its coefficient set per
beam and direction from two more SRAMs. The top holds the slot and guard timer
with its schedule SRAM, the forward gain stage, the register port, memory BIST
and the staggered scan clocks.

Layout: not yet drawn (the first placed layout is recorded in runs/).

## Targets and results

The following table holds each target of the specification against the latest
measured figure, with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 8.0 ns | not measured yet | |
| RX to TX latency | at most 9 cycles | not measured yet | |
| Coefficient swap | at most 32 cycles | not measured yet | |
| Stream rate | at least 61.44 Msps | not measured yet | |
| Die area | at most 7 mm2 | not measured yet | |
| Static IR drop | 0.3% partition, 1.3% top | not measured yet | |

The design is not signed off.

## Building

The flow needs the installed IHP SG13G2 kit, OpenROAD-compatible place and
route, synthesis, simulation and equivalence tools (tools/README.rst names them,
their versions and which runs each step) and the sign-off command `signoff`.
`make ci` is the test command; `make signoff` rebuilds every level from a clean
checkout and runs the whole sign-off.

Documents: doc/specification.rst, doc/interface.rst, doc/design_review.rst and
doc/integration.rst. Run records are in runs/.
