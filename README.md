# Georgette-FBC

Georgette-FBC is the TDD-aware feedback canceller of a four-stream 5G NR smart
repeater, in IHP SG13G2 at 125 MHz. Each of four identical hardened partitions
serves one stream at 61.44 Msps: it delays the transmitted reference in a
512-word SRAM, estimates the panel-to-panel leakage with an adaptive complex FIR
filter, subtracts it from the received samples and swaps its coefficient set per
beam and direction from two more SRAMs. The top holds the slot and guard timer
with its schedule SRAM, the forward gain stage, the register port, memory BIST
and the staggered scan clocks.

![Routed top: four partitions around the spine](doc/pictures/fbc_top_routed.png)

Release 1.0 is commit 1316aa0 (tag v1.0). The picture shows its routed top:
the four partitions as abstracts under the top's grid, the spine with the
schedule SRAM at its west end, and the two 40 um channels. The
specification's floorplan section shows the spine's placement by unit with
its clock trunk.

## Targets and results

The following table holds each target of the specification against the
measured figure. Every figure comes from the release run: `make signoff` and
`make handoff` from a clean checkout of commit 1316aa0 (sign-off runs 29 and
30, with the own checks and the simulations on the final netlists of the
same build), and `signoff run --release` at both levels on that build (runs
31 and 32). The run records (runs/) give the reports' lines.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with `--release`, 30 | runs 29, 31 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release`, 31 | runs 30, 32 |
| Setup, slow corner, every mode | WNS >= 0 | partition +0.796 ns, top +2.049 ns, flat +0.796 ns | runs 29, 30, own flat timing |
| Hold, fast corner, every mode | WNS >= 0 | partition +0.085 ns, top +0.124 ns, flat +0.095 ns | runs 29, 30, own flat timing |
| Hold, typical corner, every mode | WNS >= 0 | partition +0.170 ns, top +0.217 ns, flat +0.162 ns | runs 29, 30, own flat timing |
| RX and TX port registers | within 300 ps of the mean | at most 70 ps from the mean over all registers, 15 ps from the top's own | own flat timing |
| Clock insertion from core_clk | at most 5.1 ns | 2.611 ns (slow) | own clock check |
| Clock skew across all flops | at most 0.7 ns | 0.585 ns (slow) | own clock check |
| Shift edges of two stagger groups | at least 6 ns apart | 7.660 ns | own stagger check |
| Hold buffers | under 2% of cell area | 0.367% partition, 0.608% top | own hold check |
| Static IR drop, functional, 1.25x | 2% a rail, shares 0.3% and 1.3% at 1x | 1.53% in all; top 14.66 mV against 15.60 mV | own IR check |
| Static IR drop, scan shift, 1.25x | 2% a rail | 0.64% | own IR check |
| Static IR drop, sign-off | partition 0.3%, top 1.3% | 0.087%, 0.54% | runs 29, 30 |
| Antennas across the partition edges | no marker | 0 markers, kit's deck made strict | own antenna check |
| Global routing overflow | 0 | 0 tracks at both levels | release run |
| RX to TX latency | at most 9 cycles | 8 cycles | bench run workload |
| Coefficient swap | at most 32 cycles | 12 cycles | bench run tdd |
| Stream rate | at least 61.44 Msps | 62.5 Msps | bench run workload |
| Die area | partition at most 1,050,000 um2, top at most 5,250,000 um2 | 1,039,600 um2; 5,200,100 um2 (2,204.64 x 2,358.72 um) | runs 29, 30 |
| Utilization at placement | 62% | partition 63.9%, spine 65.3% | own region check |
| Channels | at most 40 um, buffers only | 39.84 um, buffers only | own region check, CI floorplan check |
| DRC and LVS | clean | 0 violations, clean at both levels | runs 29, 30 |
| Scan, BIST and reset X simulations on the final netlists | pass | pass | make gate-sims |
| Hand-off views read back | pass | pass, 180 arcs within 4.33 ps of flat timing | make handoff |
| Coverage | 90% of lines and branches | 98.8%, 98.7% | run 30 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | run 30 |

Cell counts (TAPS = 6): 25,722 a partition and 11,538 of the top's own logic
at synthesis, buffers and ties aside (26,714 and 12,024 with them), against
the planned 28,000 and 16,000. No function was added or cut to reach a size.

The design is signed off: in the release run both levels gave SIGNOFF PASS,
also with `--release`, every own check passed and every simulation on the
final netlists passed. signoff/pending is empty. What stays open is listed
in the integration notes, section 12: the extraction rules are nominal and
scaled to the corners, the schedule SRAM leads its registers by 0.33 ns
against the plan's 0.7 ns (restated in the specification, section 10), 188
of the top's 6,579 RTL comparison points rest on random simulation, and
current density and dynamic drop were not analysed.

The RTL is frozen at commit f20695d (specification, section 14).

## Building

The flow needs the installed IHP SG13G2 kit, OpenROAD-compatible place and
route, synthesis, simulation and equivalence tools (tools/README.rst names them,
their versions and which runs each step) and the sign-off command `signoff`.
`make ci` is the test command; `make signoff` rebuilds every level from a clean
checkout and runs the whole sign-off of both levels, the own checks
(`make own-checks`) and the simulations on the final netlists
(`make gate-sims`).

`make handoff` writes the hand-off views of both levels from their final
layouts into build/handoff/fbc_part/ and build/handoff/fbc_top/, and then reads
them back with `make handoff-check`. `make fbc_part-handoff`, which
`make signoff` runs, writes the partition's folder alone, and
`make handoff HANDOFF_RUN=N` puts the run's number into each manifest. Each
folder holds the following files, named after its level (LEVEL).

| File | View |
|---|---|
| LEVEL.gds | Layout. The top's holds the four partitions and all 13 SRAMs. |
| LEVEL.lef | Abstract with the signal pins, the supply pins and an obstruction on every layer in use |
| LEVEL.v | Final netlist |
| LEVEL_CORNER.lib | Timing model for the slow, typ and fast corner |
| LEVEL_CORNER.spef | Extraction, its capacitance scaled to the corner (1.12, 1.00, 0.88) |
| LEVEL.MODE.sdc | Constraints of the func, shift, capture and mbist modes |
| MANIFEST, SHA256SUMS | Corner or mode, source, commit and run of each file, and the checksums |

Each timing model is written in a session of its own, with one corner loaded,
no driving cells and unit derates, so the chip adds its own. The top's model
reads the four partitions flat from their netlist and SPEF. The top's
abstract has its supply pins on the TopMetal2 straps and ring sides, where a
chip joins the supply from above, and blocks the rest of TopMetal2 and every
layer below it. Each
SDC is written by the timer from a session that loads the mode as sign-off
does, with the port budgets' reference register resolved, so it needs none of
the sign-off command's files.

The check compares the pins and directions of every abstract and model with
the netlist's ports, lists each GDS's cells and fails on a missing or empty
partition or SRAM, reads each SDC back, and verifies the checksums. It also
holds the top's setup, hold and clock to output arcs at 15 RX, TX and register
ports within 10 ps of a flat timing session on the same netlists, SPEF and
functional SDC.
`make handoff-check-test` runs it on four bad copies of the folders, each of
which must fail.

Documents: doc/specification.rst, doc/interface.rst, doc/design_review.rst and
doc/integration.rst. Run records are in runs/.
