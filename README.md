# Georgette-FBC

Georgette-FBC is the TDD-aware feedback canceller of a four-stream 5G NR smart
repeater, in IHP SG13G2 at 125 MHz. Each of four identical hardened partitions
serves one stream at 61.44 Msps: it delays the transmitted reference in a
512-word SRAM, estimates the panel-to-panel leakage with an adaptive complex FIR
filter, subtracts it from the received samples and swaps its coefficient set per
beam and direction from two more SRAMs. The top holds the slot and guard timer
with its schedule SRAM, the forward gain stage, the register port, memory BIST
and the staggered scan clocks.

![Merged top layout of release 1.3 (ECO 2): four partitions and 13 SRAMs](doc/pictures/fbc_top_eco2_gds.png)

The picture is the merged GDS of the release 1.3 top, the ECO 2 top that
sign-off runs 72 and 77 judged (`make fbc_top-eco2-picture`,
flow/fbc_top/gds_picture.py, drawn from the release run's build). The four
`fbc_part` partitions (blue logic) each hold three 512x32 SRAMs (amber), and
the spine holds the top's own logic (green) with the 256x32 schedule SRAM at
its west end. Spare cells are drawn as logic; filler and decoupling cells
are not drawn. The top's TopMetal1 and TopMetal2 grid and ring are drawn
faint under the blocks.

## Releases

Release 1.3 is commit 9187613. It is release 1.2 with ECO 2, which puts
clusters of spare cells, for a later metal-only fix, and the kit's
decoupling cells into the fill of the routed layouts of both levels, with
no released cell moved or resized and no logic changed (run record on ECO
2, runs/fbc_eco2.rst; specification, sections 9.1, 11 and 12.4). In its
release run (runs 68 to 77, record on release 1.3, runs/release_1_3.rst)
all five configurations gave SIGNOFF PASS, in `make signoff` and with
`signoff run --release`: the partition and the release 1.0 and ECO 1 tops
of release 1.2, and the ECO 2 partition and ECO 2 top. The ECO 2 top's run
72 is its first whole passing run, and its DRC judged the decoupling cells'
Metal1 clearance at the top with the partition a black box passed in run
69. Earlier, run 52 had failed that DRC when one of its processes was
killed for want of memory, after the partition's passing report had been
overwritten (run record, section 7). The supply grid of both ECO 2 layouts
equals the release's shape for shape (`make eco2-grid-check`, an ECO 2 own
check); the partition's sign-off drop rose from 0.087% to 0.203% because the
sign-off solver reads current through the decoupling cells' pin fingers
(run record, section 6). The figures in the following table are from the
release run.

| ECO 2 item | Goal or rule | Figure (release 1.3 run) | Source |
|---|---|---|---|
| Spare cells | about 2% of a level's cells, for register decode, status and control, swap and LMS control, gain stage | 42 clusters (672 cells, 2.23%) in the partition, 23 (368, 2.41%) in the top, 3,056 in the chip; a cluster is 2 NAND2, 2 NOR2, 2 INV, BUF2, MUX2, A21OI, O21AI, XOR2, a reset scan flop and 4 tie cells | plan and `make eco2-spare-check` |
| Spare reach | every logic point within the reach of a whole cluster, 165 um (a fix adds at most 1.0 ns) | farthest point 162.2 um (partition), 157.2 um (top); the top's RX port pocket 176.0 um against its 185 um | `make eco2-spare-check` |
| Decoupling capacitance | decaps in the fill, clear of routed Metal1 | 589.45 pF a partition (17,138 cells), 463.37 pF the top (12,643), 2,821.16 pF the chip; leakage 2.97 and 2.34 uW (slow) | `make eco2-decap-figures` |
| Frozen figures, partition | moved, resized, removed 0; added at most 672; rerouted at most 336 | 0, 0, 0, 672, 271 | runs 69, 74 |
| Frozen figures, top | moved, resized, removed 0; added at most 368; rerouted at most 184 | 0, 0, 0, 368, 144 | runs 72, 77 |
| Supply grid | every VDD and VSS wire, via and pin shape as released | equal: 20,985 shapes (partition), 15,109 (top) | `make eco2-grid-check` |
| Counts apart | spare and decoupling cells counted apart from the design's own | hold buffers 0.367% and 0.602% of the own cell area (unchanged); utilization with the macros 64.90% own, 84.71% with spares and decaps (partition) | own hold and decap checks |

![Spare clusters of the partition, ECO 2](doc/pictures/spares_fbc_part.png)

Release 1.2 is commit c02fe45. It is release 1.1 with the analysis of
current density (electromigration) of both power grids and of every clock
and signal net at both levels, against the kit's limits at 1.25 times the
power. Every figure is within its limit, so no layout changed, and `make`
still rebuilds releases 1.0 and 1.1 byte for byte. The region check now
also judges the cells in the channels of the final layouts, against the
channel rule that the specification states in section 9, and the
integration notes give the decoupling capacitance per level for a dynamic
drop analysis (section 6.4). The run record on current density
(runs/current_density.rst) gives the method, the worst pieces and what was
not judged.

![Current density of the top's TopMetal1, functional workload at 1.25 times the power](doc/pictures/current_density.png)

The picture maps the worst layer of the top (TopMetal1) in the functional
workload by share of its limit (`make eco1-current-picture`), with the
worst piece of the top and of each partition marked.

Release 1.1 is commit 7be4455. It is release 1.0 (commit 1316aa0)
with ECO 1, which adds the sticky STATUS.TX_SAT[3:0] flags, set when the
gain stage saturates a valid, unmuted sample of a stream, and sets the new
ID.REVISION field to 1, so that the host can back GAINk off and tell the
revisions apart (interface specification, section 4.1). ECO 1 is a patch on
the released RTL, bench and model in eco/eco1/ and a script on the routed
top of release 1.0. It added 301 cells to the top, swept 63 and moved none.
The partitions did not change, and `make` still rebuilds both release 1.0
databases byte for byte. The run record on ECO 1 (runs/fbc_top_eco1.rst)
gives the cones, the clock and scan changes and the figures before and
after.

## Targets and results

The following table holds each target of the specification against the
measured figure of release 1.3. Every figure comes from its release run:
`make signoff` and `make handoff` from a clean checkout of commit 9187613
(sign-off runs 68 to 72, with the own checks and the simulations on the
final netlists of the same build), and `signoff run --release` on all five
configurations from a second clean checkout of the same commit (runs 73 to
77). The release record (runs/release_1_3.rst) gives the reports' lines.
Partition and top figures are those of the ECO 2 partition and the ECO 2
top, which are the layouts of release 1.3.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition of releases 1.0 to 1.2 | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release`, 30 checks | runs 68, 73 |
| Sign-off, release 1.0 top | SIGNOFF PASS | SIGNOFF PASS, 31 checks; with `--release`, 31 checks | runs 70, 75 |
| Sign-off, release 1.1 top (ECO 1) | SIGNOFF PASS | SIGNOFF PASS, 32 checks; with `--release`, 32 checks | runs 71, 76 |
| Sign-off, release 1.3 partition (ECO 2) | SIGNOFF PASS | SIGNOFF PASS, 31 checks; with `--release`, 31 checks | runs 69, 74 |
| Sign-off, release 1.3 top (ECO 2) | SIGNOFF PASS | SIGNOFF PASS, 32 checks; with `--release`, 32 checks | runs 72, 77 |
| ECO 1 frozen figures | cells_moved 0, cells_added at most 330, cells_removed at most 63, nets_rerouted at most 900 | 0 moved, 301 added, 63 removed, 0 resized, 775 nets rerouted | run 71 |
| Setup, slow corner, every mode | WNS >= 0 | partition +0.794 ns, top +0.906 ns, flat +0.785 ns | runs 69, 72, own flat timing |
| Hold, fast corner, every mode | WNS >= 0 | partition +0.085 ns, top +0.124 ns, flat +0.095 ns | runs 69, 72, own flat timing |
| Hold, typical corner, every mode | WNS >= 0 | partition +0.170 ns, top +0.217 ns, flat +0.162 ns | runs 69, 72, own flat timing |
| RX and TX port registers | within 300 ps of the mean | at most 81 ps from the mean over all registers | own flat timing |
| Clock insertion from core_clk | at most 5.1 ns | 2.616 ns (slow) | own clock check |
| Clock skew across all flops | at most 0.7 ns | 0.589 ns (slow) | own clock check |
| Shift edges of two stagger groups | at least 6 ns apart | 7.656 ns | own stagger check |
| Hold buffers | under 2% of cell area | 0.367% partition, 0.602% top (spare and decoupling cells apart) | own hold check |
| Static IR drop, functional, 1.25x | 2% a rail, shares 0.3% and 1.3% at 1x | 1.531% in all; top 14.69 mV against 15.60 mV | own IR check |
| Static IR drop, scan shift, 1.25x | 2% a rail | 0.642% | own IR check |
| Current density, power grids, functional, 1.25x | every wire and via at most 100% of the kit's limit | partition 4.82% (Metal1 rail), top 8.44% | own current density check |
| Current density, power grids, scan shift, 1.25x | every wire and via at most 100% | partition 2.31%, top 4.24% | own current density check |
| Current density, clock and signal nets, 1.25x | every net at most 100% | clock nets 26.55% (partition leaf), 15.10% at the top; other nets 13.27% and 9.08% | own current density check |
| Static IR drop, sign-off | partition 0.3%, top 1.3% | 0.203% (0.087% before ECO 2, run record on ECO 2, section 6), 0.538% | runs 69, 72 |
| Antennas across the partition edges | no marker | 0 markers, kit's deck made strict | own antenna check |
| Global routing overflow | 0 | 0 tracks at both levels | release 1.0 run; both ECOs route incrementally |
| RX to TX latency | at most 9 cycles | 8 cycles | bench run workload |
| Coefficient swap | at most 32 cycles | 12 cycles | bench run tdd |
| Stream rate | at least 61.44 Msps | 62.5 Msps | bench run workload |
| Die area | partition at most 1,050,000 um2, top at most 5,250,000 um2 | 1,039,600 um2; 5,200,100 um2 (2,204.64 x 2,358.72 um) | runs 69, 72 |
| Utilization at the floorplan, the specification's starting figure | 62% (cells with their scan twins and the macros, over the region) | partition 61.8% (633,694 um2 in 1,015.68 x 1,009.26 um), spine 62.5% (216,249 um2 of cells and the 49,488 um2 SRAM in 2,084.64 x 204.12 um) | log lines of the floorplan stages in the release run (flow/fbc_part/floorplan.tcl, flow/fbc_top/floorplan.tcl) |
| Utilization at placement | 62% +- 4% | partition 63.9%, spine 65.3% | own region check (checks/floorplan_check.tcl) on the placed designs of the release run |
| Channels | at most 40 um; buffers, inverters, delay buffers, partition diodes, fill and decap only | 39.84 um; in the final ECO 2 top 165 buffers, one delay buffer, 4 diodes, 531 fill and 2,554 decoupling cells in the south channel, 538 fill and 2,690 decoupling cells in the north | own region check on the placed and final layouts, CI floorplan check |
| DRC and LVS | clean | 0 violations, clean at both levels and on all three tops, with the kit's extra DRC rules | runs 68 to 72 |
| Scan, BIST and reset X simulations on the final netlists | pass | pass on all three tops; chain 1 shifted at 960 flops after ECO 1 (952 before) | make gate-sims, make eco1-gate-sims, make eco2-gate-sims |
| Hand-off views read back | pass | pass, 180 arcs within 4.33 ps of flat timing | make handoff |
| Coverage | 90% of lines and branches | 98.9%, 98.7% (patched RTL) | run 72 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 (patched RTL) | run 72 |
| Equivalence of the ECO 1 netlist | proved | equivalent to the patched RTL | make equiv-fbc_top_eco1 |
| Equivalence of the ECO 2 netlists | equal to release 1.1's | equal at both levels, the 42 and 23 spare flops apart | make equiv-eco2 |

Cell counts (TAPS = 6): 25,722 a partition and 11,591 of the top's own logic
at synthesis of release 1.1, buffers and ties aside (26,714 and 12,092 with
them), against the planned 28,000 and 16,000. No function was added or cut
to reach a size.

Release 1.3 is signed off: in its release run all five configurations gave
SIGNOFF PASS, also with `--release`, every own check passed on all three
tops, the grid comparison of ECO 2 among them, every simulation on the final
netlists passed, and both ECO 2 netlists were proved equal to release 1.1's.
The same build caught all 15 bad inputs of the own checks, the bad inputs
of the simulations, the hand-off check, the spare cover, the netlist proof
and the grid comparison. CI passed on commit 6c1e9fd. signoff/pending is
empty. What stays open is listed in the integration notes, section 12: the
extraction rules are nominal and scaled to the corners, the schedule SRAM
leads its registers by 0.33 ns against the plan's 0.7 ns (restated in the
specification, section 10), 188 of the top's 6,603 RTL comparison points
rest on random simulation, dynamic drop was not analysed, the kit gives its
current limits for 105 C only and with no RMS or peak figure, read in the
LEF's own unit for cut layers the top's rail via stacks would stand at 171%,
ECO 1 added three leaf buffers to the clock tree, and the `--release` runs
leave out the kit's extra DRC rules, which the runs of `make signoff` ran.

Release 1.2 (commit c02fe45) was signed off in its own release run
(sign-off runs 43 to 48, record on release 1.2).

Release 1.1 (commit 7be4455) was signed off in its own release run (sign-off
runs 37 to 42, record on release 1.1).

Release 1.0 is commit 1316aa0, signed off in its own release run (sign-off
runs 29 to 32, record on release 1.0). The RTL is frozen at commit f20695d
(specification, section 14), and release 1.1 changes it only by the patch of
ECO 1.

## Building

The flow needs the installed IHP SG13G2 kit, OpenROAD-compatible place and
route, synthesis, simulation and equivalence tools (tools/README.rst names them,
their versions and which runs each step) and the sign-off command `signoff`.
`make ci` is the test command. It runs its steps in lanes side by side,
each run at its own pinned thread count: the benches of both levels and of
the ECO 1 top on the RTL, the build of both levels and both ECOs, and then
the layout checks and the equivalence proofs; it prints each step's time
and keeps each step's log in build/ci. On commit 6c1e9fd `.ci/run` passed
in 9 minutes 45 seconds in a clean copy with an empty home folder, on an
otherwise idle machine; the longest lanes are the two tops' bench runs with
coverage and mutants (550 and 575 seconds), which bound it. `make signoff` rebuilds release 1.0 from a
clean checkout, then applies ECO 1 to its routed top, runs the whole sign-off
of the partition, the release 1.0 top and the ECO 1 top
(signoff/fbc_top_eco1.toml), and runs the own checks (`make own-checks`,
`make eco1-own-checks`) and the simulations on the final netlists (`make
gate-sims`, `make eco1-gate-sims`). The own checks include the current
density check (`make current-check`); `make decap-table` prints the
decoupling capacitance of the final layouts.

ECO 1 has its own targets: `make eco1-sources` applies the patches of
eco/eco1/ to a copy of the released RTL, bench and model under
build/eco1/src and generates the cases there again, `make eco1-synth`
synthesizes the patched top, and `make fbc_top-eco1` copies the changed
logic into the routed release 1.0 top and writes build/fbc_top_eco1/.
`make equiv-fbc_top_eco1` proves its netlist against the patched RTL.

ECO 2 has its own targets too: `make fbc_part-eco2 fbc_top-eco2` put the
spare clusters of eco/eco2/spares_LEVEL.tsv and the decoupling cells into
the routed partition and ECO 1 top and write build/fbc_part_eco2/ and
build/fbc_top_eco2/; `make equiv-eco2` proves their netlists equal to the
release 1.1 netlists; `make eco2-own-checks`, `make eco2-gate-sims`, `make
eco2-spare-check` (the spare cover), `make eco2-decap-figures` and `make
eco2-spare-map` judge and describe them, and `make fbc_top-eco2-picture`
draws the merged ECO 2 top shown above. `make signoff` now also signs off
the ECO 2 partition and top (signoff/fbc_part_eco2.toml,
signoff/fbc_top_eco2.toml), each top after its partition, and runs their own
checks. Each top's run starts when its partition's run has ended, since
the top's DRC, LVS and level checks treat the partition as a black box only
when its own run has passed.

`make handoff` writes the hand-off views of the partition and of the top
into build/handoff/fbc_part/ and build/handoff/fbc_top/ and then reads them
back with `make handoff-check`. Both sets now come from the ECO 2 databases
(release 1.3); `make handoff-fbc_part handoff-fbc_top_eco1` writes the
release 1.2 sets. `make handoff HANDOFF_RUN=N` puts the run's number into each
manifest. Each folder holds the following files, named after its level
(LEVEL).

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
layer below it. Each SDC is written by the timer from a session that loads
the mode as sign-off does, with the port budgets' reference register
resolved, so it needs none of the sign-off command's files.

The check compares the pins and directions of every abstract and model with
the netlist's ports, lists each GDS's cells and fails on a missing or empty
partition or SRAM, reads each SDC back, and verifies the checksums. It also
holds the top's setup, hold and clock to output arcs at 15 RX, TX and register
ports within 10 ps of a flat timing session on the same netlists, SPEF and
functional SDC. `make handoff-check-test` runs it on four bad copies of the
folders, each of which must fail.

Documents: doc/specification.rst, doc/interface.rst, doc/design_review.rst and
doc/integration.rst. Run records are in runs/.
