# Georgette-FBC

Georgette-FBC is the TDD-aware feedback canceller of a four-stream 5G NR smart
repeater, in IHP SG13G2 at 125 MHz. Each of four identical hardened partitions
serves one stream at 61.44 Msps: it delays the transmitted reference in a
512-word SRAM, estimates the panel-to-panel leakage with an adaptive complex FIR
filter, subtracts it from the received samples and swaps its coefficient set per
beam and direction from two more SRAMs. The top holds the slot and guard timer
with its schedule SRAM, the forward gain stage, the register port, memory BIST
and the staggered scan clocks.

![Merged top layout of releases 1.1 and 1.2: four partitions and 13 SRAMs](doc/pictures/fbc_top_gds.png)

The picture is the merged GDS of the release 1.1 top, which release 1.2 keeps (`make
fbc_top-eco1-picture`, flow/fbc_top/gds_picture.py). The four `fbc_part`
partitions (blue logic) each hold three 512x32 SRAMs (amber), and the spine
holds the top's own logic (green) with the 256x32 schedule SRAM at its west
end. The top's TopMetal1 and TopMetal2 grid and ring are drawn faint under
the blocks.

## Releases

Release 1.3 is being prepared and is not yet signed off. It is release 1.2
with ECO 2, which puts clusters of spare cells, for a later metal-only fix,
and the kit's decoupling cells into the fill of the routed layouts of both
levels, with no released cell moved or resized and no logic changed
(run record on ECO 2, runs/fbc_eco2.rst; specification, sections 9.1, 11
and 12.4). The ECO 2 partition gave SIGNOFF PASS in development runs 51
and 53. The ECO 2 top has no whole passing run yet. Run 52 failed DRC, LVS
and the level check because the partition's passing report had been
overwritten by a stray run: without it the top's DRC deck worked through
all four partitions, and one of its processes was killed when the machine
ran out of memory (run record, section 7). So the ECO 2 top's DRC did not
pass in run 52, and until run 56 no DRC run had judged the top's ECO 2
layout in full: the decoupling cells' Metal1 clearance at the top rested
on the placement rule alone. Run 56 passed the top's DRC, with the
partition judged by its own run 53, and run 55 passed every other check
but mutants and wrote the top's record row. The supply grid of both ECO 2
layouts equals the release's shape for shape (`make eco2-grid-check`);
the partition's sign-off drop rose from 0.087% to 0.203% because the
sign-off solver reads current through the decoupling cells' pin fingers
(run record, section 6). Every own check, the final-netlist simulations,
the netlist proofs against release 1.1 and the hand-off read-back passed
on the build of commit 128df97, whose routed DEFs are the ones those runs
judged. The release run from a clean checkout has not been made yet;
until it passes, release 1.2 is the signed-off release.

| ECO 2 item | Goal or rule | Figure (development runs) | Source |
|---|---|---|---|
| Spare cells | about 2% of a level's cells, for register decode, status and control, swap and LMS control, gain stage | 42 clusters (672 cells, 2.23%) in the partition, 23 (368, 2.41%) in the top, 3,056 in the chip; a cluster is 2 NAND2, 2 NOR2, 2 INV, BUF2, MUX2, A21OI, O21AI, XOR2, a reset scan flop and 4 tie cells | plan and `make eco2-spare-check` |
| Spare reach | every logic point within the reach of a whole cluster, 165 um (a fix adds at most 1.0 ns) | farthest point 162.2 um (partition), 157.2 um (top); the top's RX port pocket 176.0 um against its 185 um | `make eco2-spare-check` |
| Decoupling capacitance | decaps in the fill, clear of routed Metal1 | 589.45 pF a partition (17,138 cells), 463.37 pF the top (12,643), 2,821.16 pF the chip; leakage 2.97 and 2.34 uW (slow) | `make eco2-decap-figures` |
| Frozen figures, partition | moved, resized, removed 0; added at most 672; rerouted at most 336 | 0, 0, 0, 672, 271 | run 51 |
| Frozen figures, top | moved, resized, removed 0; added at most 368; rerouted at most 184 | 0, 0, 0, 368, 144 (goals check passed; the run as a whole did not) | run 52 |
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
measured figure of release 1.2. Every figure comes from the release run:
`make signoff` and `make handoff` from a clean checkout of commit
c02fe45 (sign-off runs 43 to 45, with the own checks and the
simulations on the final netlists of the same build), and `signoff run
--release` on the three configurations on that build (runs 46 to 48). The
release record (runs/release_1_2.rst) gives the reports' lines. Top figures
are the ECO 1 top's. The layouts are release 1.1's byte for byte, so every
figure that release 1.1 measured is the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with `--release`, 30 checks | runs 43, 46 |
| Sign-off, release 1.0 top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release`, 31 checks | runs 44, 47 |
| Sign-off, release 1.1 top (ECO 1) | SIGNOFF PASS | SIGNOFF PASS, 31 checks; with `--release`, 32 checks | runs 45, 48 |
| ECO 1 frozen figures | cells_moved 0, cells_added at most 330, cells_removed at most 63, nets_rerouted at most 900 | 0 moved, 301 added, 63 removed, 0 resized, 775 nets rerouted | run 45 |
| Setup, slow corner, every mode | WNS >= 0 | partition +0.796 ns, top +0.906 ns, flat +0.796 ns | runs 43, 45, own flat timing |
| Hold, fast corner, every mode | WNS >= 0 | partition +0.085 ns, top +0.124 ns, flat +0.095 ns | runs 43, 45, own flat timing |
| Hold, typical corner, every mode | WNS >= 0 | partition +0.170 ns, top +0.217 ns, flat +0.162 ns | runs 43, 45, own flat timing |
| RX and TX port registers | within 300 ps of the mean | at most 81 ps from the mean over all registers | own flat timing |
| Clock insertion from core_clk | at most 5.1 ns | 2.616 ns (slow) | own clock check |
| Clock skew across all flops | at most 0.7 ns | 0.589 ns (slow) | own clock check |
| Shift edges of two stagger groups | at least 6 ns apart | 7.656 ns | own stagger check |
| Hold buffers | under 2% of cell area | 0.367% partition, 0.602% top | own hold check |
| Static IR drop, functional, 1.25x | 2% a rail, shares 0.3% and 1.3% at 1x | 1.530% in all; top 14.69 mV against 15.60 mV | own IR check |
| Static IR drop, scan shift, 1.25x | 2% a rail | 0.637% | own IR check |
| Current density, power grids, functional, 1.25x | every wire and via at most 100% of the kit's limit | partition 4.82% (Metal1 rail), top 8.43% (TopMetal1 channel strap at its south tap) | own current density check |
| Current density, power grids, scan shift, 1.25x | every wire and via at most 100% | partition 2.30%, top 4.24% (Via1) | own current density check |
| Current density, clock and signal nets, 1.25x | every net at most 100% | clock nets 26.51% (partition leaf on Metal1 0.16 um), 15.10% at the top; other nets 13.26% and 9.08% | own current density check |
| Static IR drop, sign-off | partition 0.3%, top 1.3% | 0.087%, 0.54% | runs 43, 45 |
| Antennas across the partition edges | no marker | 0 markers, kit's deck made strict | own antenna check |
| Global routing overflow | 0 | 0 tracks at both levels | release 1.0 run; ECO 1 routes incrementally |
| RX to TX latency | at most 9 cycles | 8 cycles | bench run workload |
| Coefficient swap | at most 32 cycles | 12 cycles | bench run tdd |
| Stream rate | at least 61.44 Msps | 62.5 Msps | bench run workload |
| Die area | partition at most 1,050,000 um2, top at most 5,250,000 um2 | 1,039,600 um2; 5,200,100 um2 (2,204.64 x 2,358.72 um) | runs 43, 45 |
| Utilization at the floorplan, the specification's starting figure | 62% (cells with their scan twins and the macros, over the region) | partition 61.8% (633,694 um2 in 1,015.68 x 1,009.26 um), spine 62.5% (216,249 um2 of cells and the 49,488 um2 SRAM in 2,084.64 x 204.12 um) | log lines of the floorplan stages in the release run (flow/fbc_part/floorplan.tcl, flow/fbc_top/floorplan.tcl) |
| Utilization at placement | 62% +- 4% | partition 63.9%, spine 65.3% | own region check (checks/floorplan_check.tcl) on the placed designs of the release run |
| Channels | at most 40 um; buffers, inverters, delay buffers, partition diodes, fill and decap only | 39.84 um; in the final layouts 165 buffers, one delay buffer, 4 diodes and fill in the south channel, fill in the north | own region check on the placed and final layouts, CI floorplan check |
| DRC and LVS | clean | 0 violations, clean at both levels and on the ECO 1 top | runs 43 to 45 |
| Scan, BIST and reset X simulations on the final netlists | pass | pass on both tops; chain 1 shifted at 960 flops after ECO 1 (952 before) | make gate-sims, make eco1-gate-sims |
| Hand-off views read back | pass | pass, 180 arcs within 4.34 ps of flat timing | make handoff |
| Coverage | 90% of lines and branches | 98.9%, 98.7% (patched RTL) | run 45 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 (patched RTL) | run 45 |
| Equivalence of the ECO 1 netlist | proved | equivalent to the patched RTL | make equiv-fbc_top_eco1 |

Cell counts (TAPS = 6): 25,722 a partition and 11,591 of the top's own logic
at synthesis of release 1.1, buffers and ties aside (26,714 and 12,092 with
them), against the planned 28,000 and 16,000. No function was added or cut
to reach a size.

Release 1.2 is signed off: in the release run the partition, the release
1.0 top and the ECO 1 top gave SIGNOFF PASS, also with `--release`, every
own check passed on both tops, the current density check among them, and
every simulation on the final netlists passed. The same build caught every
bad input of the own checks, the simulations and the hand-off check. CI
passed on commit c02fe45. signoff/pending is empty. What stays open is
listed in the integration notes, section 12: the extraction rules are
nominal and scaled to the corners, the schedule SRAM leads its registers by
0.33 ns against the plan's 0.7 ns (restated in the specification, section
10), 188 of the top's 6,603 RTL comparison points rest on random simulation,
dynamic drop was not analysed, the kit gives its current limits for 105 C
only and with no RMS or peak figure, read in the LEF's own unit for cut
layers the top's rail via stacks would stand at 171%, and ECO 1 added three
leaf buffers to the clock tree.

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
`make ci` is the test command. `make signoff` rebuilds release 1.0 from a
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
eco2-spare-map` judge and describe them. `make signoff` now also signs off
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
