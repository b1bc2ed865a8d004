# Georgette-FBC

Georgette-FBC is the TDD-aware feedback canceller of a four-stream 5G NR smart
repeater, in IHP SG13G2 at 125 MHz. Each of four identical hardened partitions
serves one stream at 61.44 Msps: it delays the transmitted reference in a
512-word SRAM, estimates the panel-to-panel leakage with an adaptive complex FIR
filter, subtracts it from the received samples and swaps its coefficient set per
beam and direction from two more SRAMs. The top holds the slot and guard timer
with its schedule SRAM, the forward gain stage, the register port, memory BIST
and the staggered scan clocks.

![Merged top layout of release 2.0: four partitions and 13 SRAMs](doc/pictures/fbc_top_cg_gds.png)

The merged GDS of the release 2.0 top, the clock-gated derivative, drawn by
`make fbc_top-cg-picture` from the released layouts (sign-off runs 120 and
121, the same as those of runs 109 and 111).
Each partition (blue logic) holds three 512x32 SRAMs (amber), and the spine
holds the top's own logic (green) with the 256x32 schedule SRAM at its west
end.

## Targets and results

The following table holds each target of the specification against the
measured figures of release 2.0, the signed-off release, and of release 1.4
before it. Release 2.0, the clock-gated derivative, is commit 95392a9. Its
figures come from its release run: `make signoff`, the own checks, the
final-netlist simulations, the proofs and `make handoff` from a clean
checkout (sign-off runs 113 to 121, the derivative's being 120 and 121), and
`signoff run --release` on both of its configurations from a second clean
checkout (runs 122 and 123). Release 1.4's come from its own release run on
commit ac69eb1 (runs 92 to 105); the release 2.0 run rebuilt and signed off
its layouts again with the same figures (runs 113 to 119).

| Target | Limit | Release 1.4 | Release 2.0 | Source |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 30 checks, also with `--release` | runs 94, 101; runs 120, 122 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 32 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | runs 98, 105; runs 121, 123 |
| Sign-off, releases 1.0 to 1.4 | SIGNOFF PASS | SIGNOFF PASS on all five configurations of 1.0 to 1.3, also with `--release` | all seven again, DEFs equal to their releases | runs 92, 93, 95 to 97, 99, 100, 102 to 104; 113 to 119 |
| Power, functional (sign-off) | release 2.0: at most 30.0 mW a partition, 137.0 mW the chip | 33.335 mW, 152.187 mW | 25.673 mW, 116.764 mW | runs 94, 98; runs 120, 121 |
| Setup, slow corner, every mode | WNS >= 0 | partition +0.785 ns, top +0.502 ns, flat +0.442 ns | +0.649 ns, +1.379 ns, flat +0.510 ns | sign-off, own flat timing |
| Enable setup at the clock gates, slow | >= 0 | no gates | partition +2.492 ns, top +2.092 ns | `make cg-clock-gates` |
| Hold, fast corner, every mode | WNS >= 0 | partition +0.085 ns, top +0.124 ns, flat +0.095 ns | +0.081 ns, +0.112 ns, flat +0.062 ns | sign-off, own flat timing |
| RX and TX port registers | within 300 ps of the mean | at most 81 ps from the mean | at most 165 ps | own flat timing |
| Clock insertion from core_clk, skew across all flops | at most 5.1 ns, at most 0.7 ns | 2.617 ns, 0.697 ns (slow) | 2.803 ns, 0.581 ns, gated flops included | own clock check |
| Shift edges of two stagger groups | at least 6 ns apart | 7.554 ns | 7.503 ns | own stagger check |
| Hold buffers | under 2% of cell area | 0.367% partition, 0.602% top | 0.345%, 0.773% | own hold check |
| Static IR drop, 1.25x | 2% a rail, shares 0.3% and 1.3% at 1x | functional 1.531%, scan shift 0.642% | 1.147%, 0.658% | own IR check |
| Static IR drop, sign-off | partition 0.3%, top 1.3% | 0.203%, 0.538% | 0.098%, 0.377% | sign-off |
| Current density, power grids, 1.25x | at most 100% of the kit's limit | partition 4.82%, top 8.44% (functional) | 4.70%, 8.08% | own current density check |
| Current density, clock and signal nets, 1.25x | at most 100% | 26.56% (partition leaf), 15.10% top | 45.08% (a gate's output net), 19.00% | own current density check |
| Global routing overflow, router violations | 0 | 0 tracks, 0 violations | partition 8 tracks on 7 gcell edges, top 1, both with 0 violations after detailed routing | route logs and reports of the flow |
| ECO frozen figures | ECO 1: cells_moved 0, added at most 330, removed at most 63; ECO 3: no cell changed, nets rerouted at most 46 and 19 | ECO 1: 0 moved, 301 added, 63 removed; ECO 3: 0, 46 and 19 | not applicable, built from synthesis | runs 94, 96, 98 |
| Antennas across the partition edges | no marker | 0 markers | 0 markers | own antenna check |
| RX to TX latency, stream rate | at most 9 cycles, at least 61.44 Msps | 8 cycles, 62.5 Msps | 8 cycles, 62.5 Msps | bench run workload |
| Coefficient swap | at most 32 cycles | 12 cycles | 12 cycles | bench run tdd |
| Die area | partition at most 1,050,000 um2, top at most 5,250,000 um2 | 1,039,600 um2, 5,200,100 um2 | 1,009,700 um2 (1,008.00 x 1,001.70 um), 5,066,400 um2 (2,175.84 x 2,328.48 um) | sign-off |
| Utilization at the floorplan and placement | 62%, then 62% +- 4% | partition 61.8% and 63.9%, spine 62.5% and 65.3% | partition 62%, spine 62.1% and 65.0% | floorplan logs, own region check |
| Channels | at most 40 um | 39.84 um | 39.84 um | own region check |
| DRC and LVS | clean | 0 violations, with the kit's extra DRC rules | 0 violations | sign-off |
| Scan, BIST and reset X simulations on the final netlists | pass | pass on all four tops | pass; chains of 963 and 963 flops at the top, 1,297 and 1,298 in each partition; 321 clock gates with no unknown enable or gated clock | `make cg-gate-sims`, `make cg-gate-sims-test` |
| SRAM clocks on ungated branches | every SRAM clock pin | not applicable | 8 of 8 pins, after the tree and final | `make cg-sram-clock-check` |
| Hand-off views read back | pass | pass, 180 arcs within 4.33 ps | pass, 180 arcs within 3.47 ps | `make handoff` |
| Coverage, mutants | 90% of lines and branches, mutants 26 of 30 and 14 of 20 in control | 98.85%, 98.68%, mutants 26 of 30 and 16 of 20 | by the bench alone: top 99.17%, 98.82%, mutants 26 of 30 and 16 of 20; partition 99.14%, 98.65%, 26 and 14 | runs 98; 120 to 123 |
| Equivalence | final netlists proved equal to the RTL | proved | both levels proved; partition RTL equal to release 1.4's register by register, the top's by the bench alone | `make equiv-fbc_part_cg equiv-fbc_top_cg equiv-cg-rtl` |

At synthesis of release 1.1 (TAPS = 6) a partition held 25,722 cells and the
top's own logic 11,591, buffers and ties aside (26,714 and 12,092 with them),
against the planned 28,000 and 16,000. No function was added or cut for size.

## State

A layout is signed off only when the sign-off command gives SIGNOFF PASS on
it. Release 2.0 (commit 95392a9) is the signed-off release, and the
paragraphs below after the ECO 3 table describe it. Release 1.4 (commit
ac69eb1), signed off before it, adds ECO 3, the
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
listed miss, and CI passed on commit 50994ae in 8 minutes 47 seconds
(release 1.4) and on commit 2364f4b in 12 minutes 12 seconds (release
2.0).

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

Release 2.0 is release 1.4's function with functional clock gates, 69 in
each partition and 40 at the top, built again at both levels from synthesis
(specification, section 15; run record on release 2.0, runs/fbc_cg.rst). Its
release run started 46 minutes into its session on two clean checkouts of
commit 95392a9 (record on release 2.0, runs/release_2_0.rst). `make
signoff` gave SIGNOFF PASS on all nine configurations (runs 113 to 121),
with every own check, final-netlist simulation, proof and ECO check of every
release passing, and `signoff run --release` gave SIGNOFF PASS on the
derivative's partition and top (runs 122 and 123). Every routed DEF of
releases 1.0 to 1.4 came out byte-equal to its release, and the derivative's
DEFs and GDS files equal in both checkouts and in the development build.
The same build caught every bad input of the own checks and tests, and `make
handoff` read its sets back within 3.47 ps. The run took 130 minutes at a
peak of 28.3 GB of 47.

Release 2.0 draws 25.673 mW a partition and 116.764 mW for the chip, 23%
under release 1.4 and under its goals of 30.0 and 137.0 mW (integration
notes, section 6.6). Its bench is the locked bench with four runs more
(swap_wait, error_hold, timer_reads and bist_load), each following a passing
run, and by itself catches 26 of 30 drawn mutants and 14 of 20 (partition)
or 16 of 20 (top) in control logic, with 99.1% of lines and 98.7% of
branches or more. All 327 clock gate mutants are caught (235) or listed with
their reason (92, cg/gate_mutants.txt; `make cg-gate-mutants`, 92 minutes).
The partition's global routing leaves 8 tracks of overflow on 7 gcell edges,
which detailed routing clears (run record on release 2.0, section 6).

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
- Release 2.0: the top's RTL is not proved equal to release 1.4's (its load enables change register values between loads), so the bench stands for it; four drawn mutants change an output only with a faulty SRAM, which the bench may not plant, and one (a switch held 8 cycles or more) no run reaches; the partition's overflow at global route (8 tracks on 7 edges, cleared by detailed routing) was not removed. Release 2.0 closes ECO 3's leaf room, skew and page net findings in its own layouts.

## Building

The flow needs the installed IHP SG13G2 kit, OpenROAD-compatible place and
route, synthesis, simulation and equivalence tools, and the sign-off command
`signoff`. tools/README.rst names the tools, their versions and which tool
runs each step.

`make ci` is the test command. It runs the benches on the RTL, the build of
both levels, the three ECOs and release 2.0 (through detailed routing at
both levels), the layout checks, `--early` on the placed levels and the
equivalence proofs in lanes side by side, and keeps each step's log in
build/ci. On commit 2364f4b, the records of release 2.0's release run,
`.ci/run` passed in 12 minutes 12 seconds with an empty home folder on the
idle machine, bounded by the tops' bench runs with coverage and mutants (548
to 720 seconds, the release 2.0 bench with its four runs the longest).

`make signoff` rebuilds release 1.0 from a clean checkout, applies ECO 1,
ECO 2 and ECO 3, builds release 2.0 from synthesis (`make cg-synth
fbc_part-cg fbc_top-cg`, cg/cg.mk), and signs off all nine configurations. Each top runs after
its partition, because the top's DRC, LVS and level checks treat the
partition as a black box only when its own run has passed. The own checks of
each release (`make own-checks`, `make eco1-own-checks`, `make
eco2-own-checks`, `make eco3-own-checks`, `make cg-own-checks`), the
final-netlist simulations (`make gate-sims` and each change's `gate-sims`
target) and the proofs follow. `make handoff` writes the hand-off views of
release 2.0 from its databases and reads them back (`make handoff HANDOFF_RUN=N` puts the
run's number into each manifest). `make power-breakdown`, `make
power-activity` and `make power-gating` split sign-off's power of the
release by group and unit, count the register loads and SRAM accesses of the
workload run and estimate clock gating from both, and `make
cg-clock-gates` lists release 2.0's gates with their flops, placement and
enable slack. `make cg-gate-mutants` holds each of release 2.0's gates open
or shut against the bench, `make cg-gate-stages` times the gates' enables
from placement to the final layout, and `make cg-overflow` routes the
partition's post-CTS layout again to survey its overflow edges.

The documents are in doc/: the specification, the interface specification,
the design review and the integration notes, which give the power breakdown
(sections 6.5 and 6.6), the hand-off views (section 11) and the release notes with
each ECO's targets (section 13). Run
records are in runs/.
