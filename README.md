<!-- ======================================================================= -->
<!-- README.md : Irbid-CFE channel-factorization engine                      -->
<!-- ======================================================================= -->

# Irbid-CFE

![Floorplan of the routed top level](runs/033_top_floorplan.png)

The routed top level of run 033, north up: the four hardened slices in light
blue with 10 um channels between them, the south strip below them, the west
column at the left, the top's standard cells in dark blue, and its SRAMs in
orange (the six output banks in the strip and the noise RAM in the column).
`make pictures` draws it from the routed DEF.

Irbid-CFE factors the noise-regularized 8x4 channel matrix of every subcarrier
of one 100 MHz carrier for a radio-unit baseband SoC. It takes each
subcarrier's channel matrix H from the channel estimator as four 256-bit
column beats and returns to the detector the upper-triangular R with
R^H R = H^H H + s2 I, the reciprocals of its diagonal and the subcarrier's tag,
as one 352-bit record. Four hardened slices (`cfe_slice`) form the Gram matrix
and factor it by Cholesky with ten interleaved subcarriers each, under a top
level (`cfe_top`) that deals subcarriers to them in strict rotation, looks up
the noise variance and returns the records in order. The design is in ASAP7,
with 6 SRAM macros in each slice and 7 at the top, for 983.04 MHz and, after a
timing ECO, 1,013.76 MHz.

## Release 1.1

Release 1.1 is commit 9137058. It keeps release 1.0's RTL (freeze at
commit 4288a47), testbench, function, outline, die, signal pins, macros
and feed rows, and revises the supply grid inside the slices. Each slice's
M6 supply pins are now two 0.416 um straps of each net every 5.4 um, where
release 1.0 had one 0.288 um strap every 10.8 um, and the top's V6 arrays
grow with them. The sign-off command's drop analysis takes a slice's
current at the middle of these pins, and half of release 1.0's 2.62% was
lost along them. With the new pins the top reads 1.18% at the base and
1.20% raised, within the 1.90% goal, and the slice 0.48% and 0.49%. The
base was rebuilt from its scripts and the raised revision by its ECO round
on the new base (run 032 for the grid, run 033 for the release).

Run 033 built it from a clean checkout with `make signoff` and `make
handoff`, and applied the sign-off command's release bars with `make
release` both there and in the working build, whose netlists, DEFs and
GDS files are byte for byte those of the clean build. The verdicts are listed below.

| Level and revision | `make signoff` (run 033) | `make release` (run 033) |
|---|---|---|
| cfe_slice, base 983.04 MHz | SIGNOFF PASS | SIGNOFF PASS |
| cfe_slice, raised 1,013.76 MHz | SIGNOFF PASS | SIGNOFF PASS |
| cfe_top, base 983.04 MHz | SIGNOFF PASS | SIGNOFF PASS |
| cfe_top, raised 1,013.76 MHz | SIGNOFF PASS | SIGNOFF PASS |

Both levels are signed off at both periods, so the design is signed off
as a whole in both revisions. No row of `signoff/pending` fails under the
release bars; the one row left names the south strip's overflow, which
the sign-off command does not judge.

The open items are listed below.

- Four tracks of global-route overflow lie in the top's south strip, in the
  band between the output banks and the slices, where release 1.0 had one.
  The top's grid there is release 1.0's. The band moves with every change
  of the top's placement, here the new slice's timing views, and the
  detailed route is clean (runs 024 and 032).
- DRC ran on samples of 10 um windows, none with a marker (runs 030 and
  033). No run covered a whole die.
- Paths into the SRAMs, power and static drop rest on the SRAMs'
  typical-only views, derated by 10% for timing, so they are estimates.
- The hand-off views time the top's outputs 35 to 90 ps worse than
  sign-off, because a number in the SDC cannot carry sign-off's credit for
  a shared clock tree (runs 028 and 033).
- Eleven mutants survive, none reachable at the top-level ports (runs 023,
  027 and 030), three of them on register structure with no checker.
  Weaknesses found in the RTL are listed for the next RTL change: the
  engine's `stage_valid` chain repeats the decoded step in 9 flops, the
  scale unit toggles on idle turns, and the input port's head-tag register
  has no reset.

Release 1.0 stays buildable from its commit, 7fb71f1: clone the
repository, check that commit out and run `make signoff` and `make
handoff`, as run 031 did. At that commit plain `make` builds a pre-freeze
trial of the slice rather than the release.

The hand-off of each revision and level (`make handoff`, described below)
holds the merged GDS, the LEF abstract, Liberty at SS, TT and FF, the final
netlist and SPEF, a stand-alone SDC for each mode and a manifest of SHA-256
sums. `doc/integration.rst` gives what the SoC must provide and what it gets.

## Status

RTL freeze is declared at commit 4288a47. The slice has 37,502 cells after
synthesis and the top 11,863 (the slices not counted). The slice outline is
103.464 x 164.970 um, which gives 52.9% utilization at the floorplan, and the
die is 465.264 x 217.080 um (2.14:1), with channels of 10.008 um between the
slices. An RTL change after freeze needs a reason from a report, a review or
a failing test, written in its commit.

The table below compares the specification's targets with the measured
results of run 033, made on commit 9137058 with the RTL of commit
4288a47. Figures marked est. rest
on the SRAMs' typical-only views: every path into an SRAM, the power and
the static drop.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 92 M/s at least | 98.3 factorizations per us base, 101.38 raised | 033 (bench `test=workload`) | met |
| Slice setup / hold, base | 1,017.25 ps | +68.3 ps SS / +10.1 ps FF, paths into SRAMs est. | 033 | signed off |
| Slice setup / hold, raised | 986.43 ps | +37.4 ps SS / +10.1 ps FF, paths into SRAMs est. | 033 | signed off |
| Slice ECO changed cells | 4% at most | 0.020% (8 added, 1 resized) | 033 | met |
| Top setup / hold, base | 1,017.25 ps | +34.8 ps SS / +12.4 ps FF, paths into SRAMs est. | 033 | signed off |
| Top setup / hold, raised | 986.43 ps | +16.3 ps SS / +12.4 ps FF, paths into SRAMs est. | 033 | signed off |
| Top ECO changed cells | 4% at most | 0.52% (131 hold buffers added) | 033 | met |
| Flat timing, both levels | no negative slack | base +43.0 ps SS / +10.1 ps FF, raised +12.2 ps SS / +10.1 ps FF | 033 | met |
| Slice cells | about 30,000 (60,000 at most) | 37,502 after synthesis, 45,616 placed | 033 | over the plan, within the limit |
| Slice outline | 53% utilization at the start, 17,069 um2 at most | 103.464 x 164.970 um, 17,068.5 um2, 52.9% at the floorplan | 033 | met |
| Die | near 2.2:1, 101,000 um2 at most | 465.264 x 217.080 um, 2.14:1, 100,999.5 um2 | 033 | met |
| Channels between slices | 12 um at most | 10.008 um | 033 | met |
| SLVT share per level | 35% at most | slice 6.4% placed, top 0.9% at global placement | 033 | met |
| Scan chains | 1,000 flops at most | slice 12 chains of at most 896 flops; top 56 chains, 48 through the slices, 7 of at most 759 clk flops and 1 of 89 axi_clk flops | 033 | met |
| Power at the workload, est. | none | slice 74.3 mW base, 75.8 mW raised; top with its slices 370.7 mW, 378.2 mW | 033 | estimate |
| Static drop, slice, est. | 0.95% base, 1.0% share | 0.48% base, 0.49% raised | 032, 033 | met |
| Static drop, top, est. | 1.90% base, 2.0% share | sign-off analysis 1.19% base, 1.22% raised (VSS, the worse rail); own distributed check 1.09% base | 032, 033 | met |
| DRC, both levels | no marker | none in any sampled window of the release 1.1 layouts: the sign-off runs' own windows and one more seed on each level at each revision | 033 | met on the samples |
| Global route overflow, top | none | 4 tracks in the south strip, none in the north margin or over the slices | 032 | open |
| Mutants caught | 85% all, 70% control | slice 28/30 and 16/20 at a release; top 27/30 and 18/20; 11 survivors traced | 030, 033 | met |
| Hand-off port timing | as signed off | inputs within 10.7 ps; outputs 35 to 90 ps worse from the views | 033 | outputs pessimistic |

Release 1.0's figures are those of run 031. Every rebuild of release 1.1
from the committed files gave the same final netlists and DEFs (run 033).
The runs table (`runs/runs.rst`) lists every run.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Python 3 with pytest, the
installed sign-off command `signoff`, and the tools for synthesis, layout,
simulation and equivalence checking that `tools/README.rst` names with their
versions. The build writes into `build/`.

| Command | What it does |
|---|---|
| `make` | the released design: both revisions of both levels to GDS |
| `make ci` | the test command: lock, design and bench sign-off groups and mutants of both levels, the model's tests, the slice flow with its checks, equivalence and early sign-off, the top's checks and early sign-off, and the invariants behind the mutant survivors with each checker seen to fail (`tests/invariants`) |
| `make slice-final`, `make top-final` | a level from RTL to GDS at the base period |
| `make slice-eco`, `make top-eco` | the raised revision's ECO round on a level's routed base |
| `make signoff` | both revisions of both levels to GDS, then the sign-off command on each and the project's own checks, the distributed drop check among them |
| `make top-ir-distributed` | the top's static drop with each slice's power shared over its straps (`TOP_IR_PARTS=1` takes it whole) |
| `make release` | the sign-off command's release bars on each level of both revisions, after `make signoff` |
| `make pictures` | the labelled floorplan pictures of both routed bases |
| `make handoff` | both revisions of both levels to GDS, then the views for chip integration and `make handoff-check` |
| `make handoff-check` | each hand-off read back from its folder alone and timed at every corner, the top's port slack compared with its sign-off runs |

## Hand-off

`make handoff` writes one folder for each revision and level under
`build/handoff` (`base/cfe_slice`, `base/cfe_top`, `raised/cfe_slice`,
`raised/cfe_top`) from the routed databases that the flow and the ECO
rounds leave. Each folder holds the GDS, the LEF abstract, Liberty at the
slow, typical and fast corner, the final netlist and SPEF, one SDC for each
mode, and a manifest. The top's GDS is the flow's merge, with the slices
of the same revision in it. The kit has no layout for its SRAMs, so they
stay empty cells, as the sign-off command also reads them. Each corner's
Liberty is written in a session with that corner alone, from the
functional constraints without their driving cells.

The SDCs are those of `constraints/` with the sign-off helper's clock
arrivals written as numbers, so they stand alone. Each arrival is the
early and late clock arrival, at each corner, of the register that
`at_mean_arrival` picks in the routed database, and the SDC takes the
corner from `CFE_CORNER` (`slow`, `typical` or `fast`). `MANIFEST.sha256`
gives each file's SHA-256, which `sha256sum -c MANIFEST.sha256` checks,
and `manifest.json` the commit, whether the tree was dirty, the run and
the databases that the folder was made from.

`make handoff-check` reads each folder's LEF, Liberty and SDC into a new
OpenROAD session under a wrapper that instantiates the block, with clocks
propagated, and times every pin at each corner in both modes. It then
compares the top's port slack with the sign-off runs of its two
revisions, whose folders `HANDOFF_SIGNOFF_BASE` and
`HANDOFF_SIGNOFF_RAISED` name (`build/signoff/cfe_top` and
`build/signoff/cfe_top-eco` by default). Inputs must agree within 15 ps.
Outputs may read up to 100 ps worse as well, because sign-off credits the
clock tree that the launching register shares with the reference register,
which a number cannot carry. Runs 028, 031 and 033 record the comparison.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, formats, arithmetic, architecture, timing, floorplan and grid |
| `doc/interface.rst` | ports, registers, reset timing and collisions, to verify from |
| `doc/integration.rst` | clocks, resets, port budgets, power, scan and the hand-off views of both revisions, for chip integration |
| `doc/design_review.rst` | plan review findings and the test or run covering each |
| `runs/runs.rst` | the runs table and a record of each run |
| `tools/README.rst` | the tools, their versions and the step each runs |
