# Georgette-FBC

Georgette-FBC is the TDD-aware feedback canceller of a four-stream 5G NR smart
repeater, in IHP SG13G2 at 125 MHz. Each of four identical hardened partitions
serves one stream at 61.44 Msps: it delays the transmitted reference in a
512-word SRAM, estimates the panel-to-panel leakage with an adaptive complex FIR
filter, subtracts it from the received samples and swaps its coefficient set per
beam and direction from two more SRAMs. The top holds the slot and guard timer
with its schedule SRAM, the forward gain stage, the register port, memory BIST
and the staggered scan clocks.

![Merged top layout of release 1.4: four partitions and 13 SRAMs](doc/pictures/fbc_top_eco3_gds.png)

The merged GDS of the release 1.4 top (ECO 3), drawn by `make
fbc_top-eco3-picture` from the build of sign-off runs 81 and 82, whose GDS
files are byte-equal to those of the release run. Each
partition (blue logic) holds three 512x32 SRAMs (amber), and the spine holds
the top's own logic (green) with the 256x32 schedule SRAM at its west end.

## Targets and results

The following table holds each target of the specification against the
measured figure of release 1.4, the ECO 3 partition and top. The figures come
from its release run: `make signoff`, the own checks, the final-netlist
simulations and `make handoff` from a clean checkout of commit ac69eb1
(sign-off runs 92 to 98), and `signoff run --release` on all seven
configurations from a second clean checkout (runs 99 to 105).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition of releases 1.0 to 1.2 | SIGNOFF PASS | SIGNOFF PASS, 30 checks, also with `--release` | runs 92, 99 |
| Sign-off, release 1.0 top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, also with `--release` | runs 95, 102 |
| Sign-off, release 1.1 top (ECO 1) | SIGNOFF PASS | SIGNOFF PASS, 32 checks, also with `--release` | runs 96, 103 |
| Sign-off, release 1.3 partition (ECO 2) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, also with `--release` | runs 93, 100 |
| Sign-off, release 1.3 top (ECO 2) | SIGNOFF PASS | SIGNOFF PASS, 32 checks, also with `--release` | runs 97, 104 |
| Sign-off, release 1.4 partition (ECO 3) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, also with `--release` | runs 94, 101 |
| Sign-off, release 1.4 top (ECO 3) | SIGNOFF PASS | SIGNOFF PASS, 32 checks, also with `--release` | runs 98, 105 |
| ECO 1 frozen figures | cells_moved 0, cells_added at most 330, cells_removed at most 63, nets_rerouted at most 900 | 0 moved, 301 added, 63 removed, 0 resized, 775 nets rerouted | run 96 |
| ECO 3 frozen figures | cells added, removed, moved and resized 0, nets rerouted at most 46 (partition) and 19 (top) | 0, 0, 0, 0; 46 and 19 nets rerouted | runs 94, 98 |
| Setup, slow corner, every mode | WNS >= 0 | partition +0.785 ns, top +0.502 ns, flat +0.442 ns | runs 94, 98, own flat timing |
| Hold, fast and typical corner, every mode | WNS >= 0 | partition +0.085 ns, top +0.124 ns, flat +0.095 ns (fast), +0.170 ns, +0.217 ns, +0.162 ns (typical) | runs 94, 98, own flat timing |
| RX and TX port registers | within 300 ps of the mean | at most 81 ps from the mean over all registers | own flat timing |
| Clock insertion from core_clk, skew across all flops | at most 5.1 ns, at most 0.7 ns | 2.617 ns, 0.697 ns (slow) | own clock check |
| Shift edges of two stagger groups | at least 6 ns apart | 7.554 ns | own stagger check |
| Hold buffers | under 2% of cell area | 0.367% partition, 0.602% top (spare and decoupling cells apart) | own hold check |
| Static IR drop, 1.25x | 2% a rail, shares 0.3% and 1.3% at 1x | functional 1.531% in all (top 14.70 mV against 15.60 mV), scan shift 0.642% | own IR check |
| Static IR drop, sign-off | partition 0.3%, top 1.3% | 0.203% (0.087% before ECO 2), 0.538% | runs 94, 98 |
| Current density, power grids, 1.25x | every wire and via at most 100% of the kit's limit | partition 4.82% (Metal1 rail) and top 8.44% in the functional workload, 2.31% and 4.24% in scan shift | own current density check |
| Current density, clock and signal nets, 1.25x | every net at most 100% | clock nets 26.56% (partition leaf), 15.10% at the top, other nets 13.27% and 9.08% | own current density check |
| Antennas across the partition edges | no marker | 0 markers, kit's deck made strict | own antenna check |
| Global routing overflow | 0 | 0 tracks at both levels | release 1.0 run, the ECOs route incrementally |
| RX to TX latency, stream rate | at most 9 cycles, at least 61.44 Msps | 8 cycles, 62.5 Msps | bench run workload |
| Coefficient swap | at most 32 cycles | 12 cycles | bench run tdd |
| Die area | partition at most 1,050,000 um2, top at most 5,250,000 um2 | 1,039,600 um2, 5,200,100 um2 (2,204.64 x 2,358.72 um) | runs 94, 98 |
| Utilization at the floorplan | 62% (cells with their scan twins and the macros, over the region) | partition 61.8% (633,694 um2 in 1,015.68 x 1,009.26 um), spine 62.5% (216,249 um2 of cells and the 49,488 um2 SRAM in 2,084.64 x 204.12 um) | log lines of the floorplan stages in the release run (flow/fbc_part/floorplan.tcl, flow/fbc_top/floorplan.tcl) |
| Utilization at placement | 62% +- 4% | partition 63.9%, spine 65.3% | own region check (checks/floorplan_check.tcl) on the placed designs of the release run |
| Channels | at most 40 um, buffers, inverters, delay buffers, partition diodes, fill and decap only | 39.84 um, in the final top 165 buffers, one delay buffer, 4 diodes, 531 fill and 2,554 decoupling cells in the south channel, 538 fill and 2,690 decoupling cells in the north | own region check on the placed and final layouts, CI floorplan check |
| DRC and LVS | clean | 0 violations at both levels and on all four tops, with the kit's extra DRC rules | runs 92 to 98 |
| Scan, BIST and reset X simulations on the final netlists | pass | pass on all four tops, chain 1 shifted at 960 flops after ECO 1 (952 before), chain 2g+1 of each partition at 1,298 after ECO 3 | make gate-sims and the ECOs' gate-sims targets |
| Hand-off views read back | pass | pass, 180 arcs within 4.33 ps of flat timing | make handoff |
| Coverage, mutants | 90% of lines and branches, mutants 26 of 30 and 14 of 20 in control | 98.85%, 98.68%, mutants 26 of 30 and 16 of 20 (patched RTL) | run 98 |
| Equivalence | ECO 1 netlist proved, ECO 2 netlists equal to release 1.1's, ECO 3 netlists proved | ECO 1 equivalent to the patched RTL, ECO 2 equal at both levels (the 42 and 23 spare flops apart), ECO 3 equivalent to the patched RTL and equal to ECO 2 outside the fix (2,637 and 1,962 registers paired) | make equiv-fbc_top_eco1, make equiv-eco2, make equiv-fbc_part_eco3 equiv-fbc_top_eco3 equiv-eco3-netlists |

At synthesis of release 1.1 (TAPS = 6) a partition held 25,722 cells and the
top's own logic 11,591, buffers and ties aside (26,714 and 12,092 with them),
against the planned 28,000 and 16,000. No function was added or cut for size.

## State

A layout is signed off only when the sign-off command gives SIGNOFF PASS on
it. Release 1.4 (commit ac69eb1) is signed off. It adds ECO 3, the
partition's STATUS.ERR_SAT flag and ID.REVISION 2, made by rewiring 15 spare
cells of the partition and 5 of the top with no cell added, removed, moved or
resized (run record on ECO 3, runs/fbc_eco3.rst). In its release run all
seven configurations gave SIGNOFF PASS, also with `--release`, every own
check and final-netlist simulation passed on all four tops, and the ECO 3
netlists were proved equivalent to the patched RTL and equal to the ECO 2
netlists outside the fix. The same build caught all 15 bad inputs of the own
checks and those of the other tests. The run took 94 minutes on two clean
checkouts side by side, at a peak of 23.3 GB of 47, and every routed DEF of
releases 1.0 to 1.3 came out byte-equal to its release. The record on
release 1.4 (runs/release_1_4.rst) gives the reports' lines. The spare cover
by type that ECO 3 leaves in the partition stands in signoff/pending as a
listed miss, and CI passed on commit 50994ae in 8 minutes 47 seconds.

The following table gives the main figures of ECO 3 from the release run.

| Item | Goal | Measured | Source |
|---|---|---|---|
| Mask set | the layers the routing needs | Metal1 to Metal5 with Via1 to Via4; TopMetal1, TopMetal2 and their vias unchanged | runs 94, 98, run record section 5 |
| Setup, slow, partition / top / flat | WNS >= 0 | +0.785, +0.502, +0.442 ns | runs 94, 98, own flat timing |
| Skew across all flops | at most 0.7 ns | 0.697 ns | own clock check |
| Scan chains | every chain shifted at its length | chain 2g+1 of each partition 1,298 flops | `make eco3-gate-sims` |
| Spare cover of the spares left | every type within its reach | top passes; partition misses a21oi, nor2, o21ai near the fix (listed in signoff/pending) | `make eco3-spare-check` |
| Power, functional, typical corner | none | 33.33 mW a partition, 152.19 mW the chip; 21.7% in the clock network | runs 94, 98, `make power-breakdown` |

The integration notes break the released design's power down by group, unit
and register enable, with the changes that the figures support (section
6.5).

The following items stay open (integration notes, section 12):

- The kit's extraction rules are nominal, so every corner scales one extraction.
- The schedule SRAM's clock leads by 0.33 ns against the plan's 0.7 ns.
- 188 of the top's 6,603 RTL comparison points rest on random simulation.
- The two drop solvers differ by about a factor of two at the top, tap currents are split under sign-off's solver only, and dynamic drop was not analysed.
- The kit's current limits hold at 105 C only, with no RMS or peak figure, and in the LEF's own unit for cut layers the top's rail via stacks would stand at 171%.
- Sign-off's DRC runs without density rules, and `--release` also without the kit's extra rules.
- ECO 1 added three leaf buffers to the clock tree, and the top's RX port pocket has 185 um of spare reach instead of 165 um.
- ECO 3's findings: no clock leaf room for spare flops, a mask set of nine layers because the router rebuilds whole nets, one a21oi 2.8 um beyond its reach, the partition's cover by type, the top page net's nor4_1 at a 1.91 ns slew, and 3 ps of skew left (run record on ECO 3, section 9).
- Sign-off's and the router's timers read the flops' clock pin tables differently (5.25 mW a partition), and sign-off weighs the SRAM's access energies by independent pin duties (about 1.1 mW under for the delay SRAM).

## Building

The flow needs the installed IHP SG13G2 kit, OpenROAD-compatible place and
route, synthesis, simulation and equivalence tools, and the sign-off command
`signoff`. tools/README.rst names the tools, their versions and which tool
runs each step.

`make ci` is the test command. It runs the benches on the RTL, the build of
both levels and the three ECOs, the layout checks and the equivalence proofs in
lanes side by side, and keeps each step's log in build/ci. On commit 50994ae
`.ci/run` passed in 8 minutes 47 seconds with an empty home folder, bounded
by the three tops' bench runs with coverage and mutants (454 to 515 seconds).

`make signoff` rebuilds release 1.0 from a clean checkout, applies ECO 1,
ECO 2 and ECO 3, and signs off all seven configurations. Each top runs after
its partition, because the top's DRC, LVS and level checks treat the
partition as a black box only when its own run has passed. The own checks of
each release (`make own-checks`, `make eco1-own-checks`, `make
eco2-own-checks`, `make eco3-own-checks`), the final-netlist simulations
(`make gate-sims` and the ECOs' `gate-sims` targets) and the ECO proofs
follow. `make handoff` writes the hand-off views of release 1.4 from the
ECO 3 databases and reads them back (`make handoff HANDOFF_RUN=N` puts the
run's number into each manifest). `make power-breakdown`, `make
power-activity` and `make power-gating` split sign-off's power of the
release by group and unit, count the register loads and SRAM accesses of the
workload run and estimate clock gating from both.

The documents are in doc/: the specification, the interface specification,
the design review and the integration notes, which give the power breakdown
(section 6.5), the hand-off views (section 11) and the release notes with
each ECO's targets (section 13). Run
records are in runs/.
