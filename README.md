# Georgette-FBC

Georgette-FBC is the TDD-aware feedback canceller of a four-stream 5G NR smart
repeater, in IHP SG13G2 at 125 MHz. Each of four identical hardened partitions
serves one stream at 61.44 Msps: it delays the transmitted reference in a
512-word SRAM, estimates the panel-to-panel leakage with an adaptive complex FIR
filter, subtracts it from the received samples and swaps its coefficient set per
beam and direction from two more SRAMs. The top holds the slot and guard timer
with its schedule SRAM, the forward gain stage, the register port, memory BIST
and the staggered scan clocks.

![Merged top layout of release 2.1: four partitions and 13 SRAMs](doc/pictures/fbc_top_cg_gds.png)

The merged GDS of the release 2.1 top, drawn by `make fbc_top-cg-picture`
from the released layouts (sign-off runs 136 and 137, the same as those of
runs 124 and 125).
Each partition (blue logic) holds three 512x32 SRAMs (amber), and the spine
holds the top's own logic (green) with the 256x32 schedule SRAM at its west
end.

## Targets and results

The following table holds each target of the specification against the
measured figures of release 2.1, the signed-off release, and of release 2.0
before it. Release 2.1 is commit d8963b4: release 2.0 with four faults of
the top's timer, memory BIST controller and register port mended and the
top laid out again from synthesis, over release 2.0's partition. Its
figures come from its release run: `make signoff`, the own checks, the
final-netlist simulations, the proofs and `make handoff` from a clean
checkout (sign-off runs 129 to 137, the derivative's being 136 and 137), and
`signoff run --release` on both of its configurations from a second clean
checkout (runs 138 and 139). Release 2.0's come from its own release run on
commit 95392a9 (runs 113 to 123). Both release runs also rebuilt and signed
off the layouts of releases 1.0 to 1.4 with their released figures.

| Target | Limit | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, also with `--release` | SIGNOFF PASS, 30 checks, also with `--release` (the same layout) | runs 120, 122; runs 136, 138 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | runs 121, 123; runs 137, 139 |
| Sign-off, releases 1.0 to 1.4 | SIGNOFF PASS | all seven again, DEFs equal to their releases | all seven again, DEFs equal to their releases | runs 113 to 119; 129 to 135 |
| Power, functional (sign-off) | from release 2.0: at most 30.0 mW a partition, 137.0 mW the chip | 25.673 mW, 116.764 mW | 25.673 mW, 116.859 mW | runs 120, 121; runs 136, 137 |
| Setup, slow corner, every mode | WNS >= 0 | partition +0.649 ns, top +1.379 ns, flat +0.510 ns | +0.649 ns, +1.197 ns, flat +0.510 ns | sign-off, own flat timing |
| Enable setup at the clock gates, slow | >= 0 | partition +2.492 ns, top +2.092 ns | +2.492 ns, +2.155 ns | `make cg-clock-gates` |
| Hold, fast corner, every mode | WNS >= 0 | partition +0.081 ns, top +0.112 ns, flat +0.062 ns | +0.081 ns, +0.117 ns, flat +0.074 ns | sign-off, own flat timing |
| RX and TX port registers | within 300 ps of the mean | at most 165 ps from the mean | at most 135 ps | own flat timing |
| Clock insertion from core_clk, skew across all flops | at most 5.1 ns, at most 0.7 ns | 2.803 ns, 0.581 ns (slow, gated flops included) | 2.792 ns, 0.580 ns | own clock check |
| Shift edges of two stagger groups | at least 6 ns apart | 7.503 ns | 7.505 ns | own stagger check |
| Hold buffers | under 2% of cell area | 0.345% partition, 0.773% top | 0.345%, 0.862% | own hold check |
| Static IR drop, 1.25x | 2% a rail, shares 0.3% and 1.3% at 1x | functional 1.147%, scan shift 0.658% | 1.148%, 0.674% | own IR check |
| Static IR drop, sign-off | partition 0.3%, top 1.3% | 0.098%, 0.377% | 0.098%, 0.377% | sign-off |
| Current density, power grids, 1.25x | at most 100% of the kit's limit | partition 4.70%, top 8.08% (functional) | 4.70%, 7.69% | own current density check |
| Current density, clock and signal nets, 1.25x | at most 100% | 45.08% (a partition gate's output net), 19.00% top | 45.08%, 14.87% | own current density check |
| Global routing overflow, router violations | 0 | partition 8 tracks on 7 gcell edges, top 1, both with 0 violations after detailed routing | the same | route logs and reports of the flow |
| Antennas across the partition edges | no marker | 0 markers | 0 markers | own antenna check |
| RX to TX latency, stream rate | at most 9 cycles, at least 61.44 Msps | 8 cycles, 62.5 Msps | 8 cycles, 62.5 Msps | bench run workload |
| Coefficient swap | at most 32 cycles | 12 cycles | 12 cycles | bench run tdd |
| Die area | partition at most 1,050,000 um2, top at most 5,250,000 um2 | 1,009,700 um2 (1,008.00 x 1,001.70 um), 5,066,400 um2 (2,175.84 x 2,328.48 um) | the same | sign-off |
| Utilization at the floorplan and placement | 62%, then 62% +- 4% | partition 62%, spine 62.1% and 65.0% | partition the same, spine 65.1% at placement | floorplan logs, own region check |
| Channels | at most 40 um | 39.84 um | 39.84 um | own region check |
| DRC and LVS | clean | 0 violations | 0 violations | sign-off |
| Scan, BIST and reset X simulations on the final netlists | pass | pass; chains of 963 and 963 flops at the top, 1,297 and 1,298 in each partition; 321 clock gates with no unknown enable or gated clock | pass; top chains of 970 and 970 flops, the rest the same | `make cg-gate-sims`, `make cg-gate-sims-test` |
| SRAM clocks on ungated branches | every SRAM clock pin | 8 of 8 pins, after the tree and final | 8 of 8 pins | `make cg-sram-clock-check` |
| Hand-off views read back | pass | pass, 180 arcs within 3.47 ps | pass, 180 arcs within 3.70 ps | `make handoff` |
| Coverage, mutants | 90% of lines and branches, mutants 26 of 30 and 14 of 20 in control | by the bench alone: top 99.17%, 98.82%, mutants 26 of 30 and 16 of 20; partition 99.14%, 98.65%, 26 and 14 | top 99.18%, 98.84%, 26 and 16; partition 99.14%, 98.65%, 26 and 14 | runs 120 to 123; 136 to 139 |
| Faults of release 2.0 mended | each new run fails before the mends and passes after | not applicable | 4 of 4 | `make cg-mend-tests` |
| Equivalence | final netlists proved equal to the RTL | both levels proved; partition RTL equal to release 1.4's register by register, the top's by the bench alone | the same | `make equiv-fbc_part_cg equiv-fbc_top_cg equiv-cg-rtl` |

At synthesis of release 1.1 (TAPS = 6) a partition held 25,722 cells and the
top's own logic 11,591, buffers and ties aside (26,714 and 12,092 with them),
against the planned 28,000 and 16,000. No function was added or cut for size.

## State

A layout is signed off only when the sign-off command gives SIGNOFF PASS on
it. Release 2.1 (commit d8963b4) is the signed-off release, and the last
paragraphs of this section describe it and release 2.0 (commit 95392a9),
which it mends. Release 1.4 (commit ac69eb1), signed off before them, adds
ECO 3, the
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
(release 1.4), on commit 2364f4b in 12 minutes 12 seconds (release 2.0) and
on commit f690a1a in 18 minutes 43 seconds (release 2.1).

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

Release 2.1 mends four faults of release 2.0's top (run record on release
2.1, runs/release_2_1.rst). The timer gives the next slot the index of the
entry that its preload point read, so a SCHED_LEN write after that point no
longer pairs one entry's index with another's set, and it ignores a frame
mark that comes before schedule entry 0 is held. The memory BIST controller
holds a start that is still high when `mbist_mode` rises. After a core
reset the register port's core side answers no access until it has seen two
register clock edges, so the register side never takes read data that is
loading. The mends are patches on release 2.0's sources (cg/mend_rtl.patch
with the port's assertion in cg/mend_assert.patch), and four new runs of
the bench (cg/mend_bench.patch) each fail on release 2.0's sources and pass
on release 2.1's (`make cg-mend-tests`). The top was laid out again from
synthesis, and the partition's layout is release 2.0's byte for byte. The
documents give the mended rules and the figures that a verifier needs
(specification, sections 6.3, 6.4 and 6.6; interface specification,
sections 2.4 and 4). No ECO script or metal change of release 2.0 falls out
of use, because release 2.0 was itself built from synthesis.

Release 2.1's release run started two hours into its session on two clean checkouts of
commit d8963b4 (record on release 2.1). `make signoff` gave SIGNOFF PASS on
all nine configurations (runs 129 to 137), with every own check,
final-netlist simulation, proof and ECO check of every release passing, and
`signoff run --release` gave SIGNOFF PASS on the derivative's partition and
top (runs 138 and 139). Every routed DEF of releases 1.0 to 2.0's partition
came out byte-equal to its release, and the new top's DEF and GDS equal in
both checkouts and in the development build. The same build caught every
bad input of the own checks and tests, `make handoff` read its sets back
within 3.70 ps, and the clock gate mutant campaign passed on the released
bench beside it (235 caught, 92 listed). The run took 2 hours 42 minutes at
a peak of 30.9 GB of 47.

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
- Releases 2.0 and 2.1: the top's RTL is not proved equal to release 1.4's (its load enables change register values between loads, and release 2.1's mends change its function), so the bench stands for it; four drawn mutants change an output only with a faulty SRAM, which the bench may not plant, one (a switch held 8 cycles or more) no run reaches, and two of release 2.1's top draw cannot reach an output by the RTL's arithmetic, which no tool proved; the partition's overflow at global route (8 tracks on 7 edges, cleared by detailed routing) was not removed. Release 2.0 closes ECO 3's leaf room, skew and page net findings in its own layouts.
- Release 2.1: the own region check runs the whole floorplan check on the derivative's placed top with the release 1.0 folder's scan chain list, whose chain item it does not read (the derivative's own floorplan check reads the right list and passes).

## Building

The flow needs the installed IHP SG13G2 kit, OpenROAD-compatible place and
route, synthesis, simulation and equivalence tools, and the sign-off command
`signoff`. tools/README.rst names the tools, their versions and which tool
runs each step.

`make ci` is the test command. It runs the benches on the RTL, the build of
both levels, the three ECOs and release 2.1 (through detailed routing at
both levels), the layout checks, `--early` on the placed levels, the
equivalence proofs and the runs before and after release 2.1's mends in
lanes side by side, and keeps each step's log in build/ci. On commit f690a1a, the records of release 2.1's release run,
`.ci/run` passed with its lanes ending in 18 minutes 43 seconds, with an
empty home folder on the idle machine, bounded by the tops' bench runs with
coverage and mutants (757 to 1,113 seconds, the release 2.1 bench with its
eight added runs the longest).

`make signoff` rebuilds release 1.0 from a clean checkout, applies ECO 1,
ECO 2 and ECO 3, builds release 2.1 from synthesis (`make cg-synth
fbc_part-cg fbc_top-cg`, cg/cg.mk), and signs off all nine configurations. Each top runs after
its partition, because the top's DRC, LVS and level checks treat the
partition as a black box only when its own run has passed. The own checks of
each release (`make own-checks`, `make eco1-own-checks`, `make
eco2-own-checks`, `make eco3-own-checks`, `make cg-own-checks`), the
final-netlist simulations (`make gate-sims` and each change's `gate-sims`
target), the proofs and `make cg-mend-tests` follow. `make handoff` writes
the hand-off views of release 2.1 from its databases and reads them back (`make handoff HANDOFF_RUN=N` puts the
run's number into each manifest). `make power-breakdown`, `make
power-activity` and `make power-gating` split sign-off's power of the
release by group and unit, count the register loads and SRAM accesses of the
workload run and estimate clock gating from both, and `make
cg-clock-gates` lists the derivative's gates with their flops, placement and
enable slack. `make cg-gate-mutants` holds each of its gates open
or shut against the bench, `make cg-gate-stages` times the gates' enables
from placement to the final layout, and `make cg-overflow` routes the
partition's post-CTS layout again to survey its overflow edges.

The documents are in doc/: the specification, the interface specification,
the design review and the integration notes, which give the power breakdown
(sections 6.5 and 6.6), the hand-off views (section 11) and the release notes with
each ECO's targets (section 13). Run
records are in runs/.
