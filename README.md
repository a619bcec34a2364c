<!-- ======================================================================= -->
<!-- README.md : Irbid-CFE channel-factorization engine                      -->
<!-- ======================================================================= -->

# Irbid-CFE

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

![Routed top level](runs/019_top_route.png)

The picture is the routed top level of run 019, with the four routed
slices (`runs/`).

## Status

RTL freeze is declared at commit 4288a47. The slice has 37,502 cells after
synthesis and the top 11,999 (the slices not counted). The slice outline is
103.464 x 164.970 um, which gives 52.9% utilization at the floorplan, and the
die is 465.264 x 217.080 um (2.14:1), with channels of 10.008 um between the
slices. An RTL change after freeze needs a reason from a report, a review or
a failing test, written in its commit.

The slice is signed off at the base period (SIGNOFF PASS, run 018) and at
the raised period after its ECO round (SIGNOFF PASS, run 020). The top's
whole sign-off runs end SIGNOFF OPEN at the base period (run 019, 28 checks
passed) and at the raised period (run 021, 30 checks passed). The
only check that they leave open is the static drop: the sign-off command's
analysis takes each hardened slice's power at the slice's centre and reads
2.62%, against the top's share of 2.0% and the goal of 1.90%. This is a
limit of the command, so its rows in `signoff/pending` start with `tool:`.
The project's own check, which shares each slice's power over 24 columns of
its supply straps with the same solver (`make top-ir-distributed`), reads
1.09% at both periods. Until the command can judge it, the top and so the
design as a whole are not signed off. One track of global-route overflow
is also left in the top's south strip, where the detailed route is clean;
a lower placement density, a soft blockage under the slices and a taller
strip each moved it without removing it (run 024).

Run 024 rebuilt every level from the committed files on a new machine: the
final netlists were byte for byte those of runs 018 to 022, and the four
whole sign-off runs, repeated with version 1.6d of the sign-off command,
gave the same verdicts and figures, the drop analysis's 2.62% included.
Run 025 committed the invariants behind the mutant survivors as checkers
bound into the RTL (`tests/invariants`); they pass in every top-level
testbench run and each is seen to fail on a broken copy. Run 026 ran
`make signoff` in a fresh clone of commit 5380f6f: it rebuilt both levels
and both ECO rounds to the same netlists, gave the same four verdicts and
passed every own check, in 6,998 seconds. A fresh clone of that commit
passed `.ci/run` in 1,050 seconds. Run 027 repeated the mutants check of
both levels as a release runs it, without the slice port bench: both levels
meet the bars, slice mutant 90 survives again, and no survivor can be
reached at the top-level ports.

The table below compares the specification's targets with the measured
results. Each figure names the run that produced it. Runs 018 to 023 were
made on the RTL of commit 4288a47 and the flow of commit 1a992d5 or later,
and their figures in this README come from the run records of commit 15f741f and the sign-off command's recorded figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 92 M/s at least | 98.3 factorizations per us | bench `test=workload` | met |
| Slice setup / hold, base | 1,017.25 ps | +67.4 ps SS / +9.5 ps FF | 018 | signed off |
| Slice setup / hold, raised | 986.43 ps | +36.6 ps SS / +9.5 ps FF | 020 | signed off |
| Slice ECO changed cells | 4% at most | 0.049% (17 hold buffers, 5 resized) | 020 | met |
| Top setup / hold, base | 1,017.25 ps | +46.8 ps SS / +12.3 ps FF | 019 | met, sign-off open on drop |
| Top setup / hold, raised | 986.43 ps | +19.5 ps SS / +12.3 ps FF | 021 | met, sign-off open on drop |
| Top ECO changed cells | 4% at most | 0.078% by the sign-off command (1 added, 12 resized, 7 moved), 0.06% by the project's count | 021 | met |
| Flat timing, both levels | no negative slack | base +32.5 ps SS / +9.5 ps FF, raised +5.8 ps SS / +9.5 ps FF | 022 | met |
| Slice cells | about 30,000 | 37,502 after synthesis, 45,171 placed | 018 | over the plan |
| Slice utilization at start | 53% | 52.9% | 018 | met |
| Channels between slices | 12 um at most | 10.008 um | 019 | met |
| Die | near 2.2:1 | 465.264 x 217.080 um, 2.14 | 019 | met |
| SLVT share per level | 35% at most | slice 6.4%, top 1.2% | 022 | met |
| Scan chains | 1,000 flops at most | slice 896, top 896 through the slices, 89 on axi_clk | 022 | met |
| Static IR, slice | 0.95% base | 0.67% base, 0.69% raised | 018, 020 | met |
| Static IR, top | 1.90% base | sign-off analysis 2.62% (slice power at one column); own distributed check 1.09% | 019, 022, 024 | open (tool limit) |
| DRC, both levels | no marker | none in the sign-off samples (38 and 207 windows); M4 width rules clean on the whole GDS | 018, 019 | met |
| Global route overflow, top | none | 1 track in the south strip, none in the north margin | 019, 024 | open |
| Mutants caught | 85% all, 70% control | slice 28/30 and 17/20 with the slice port bench, 28/30 and 16/20 without it as at a release; top 27/30 and 18/20; survivors traced | 023, 027 | met, 11 survivors listed at a release |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Python 3 with pytest, the
installed sign-off command `signoff`, and the tools for synthesis, layout,
simulation and equivalence checking that `tools/README.rst` names with their
versions. The build writes into `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench sign-off groups and mutants of both levels, the model's tests, the slice flow with its checks, equivalence and early sign-off, the top's checks and early sign-off, and the invariants behind the mutant survivors with each checker seen to fail (`tests/invariants`) |
| `make slice-final`, `make top-final` | a level from RTL to GDS at the base period |
| `make slice-eco`, `make top-eco` | the raised revision's ECO round on a level's routed base |
| `make signoff` | both revisions of both levels to GDS, then the sign-off command on each and the project's own checks, the distributed drop check among them |
| `make top-ir-distributed` | the top's static drop with each slice's power shared over its straps (`TOP_IR_PARTS=1` takes it whole) |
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
which a number cannot carry. Run 028 records the comparison.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, formats, arithmetic, architecture, timing, floorplan and grid |
| `doc/interface.rst` | ports, registers, reset timing and collisions, to verify from |
| `doc/integration.rst` | clocks, resets, links and power for chip integration |
| `doc/design_review.rst` | plan review findings and the test or run covering each |
| `runs/runs.rst` | the runs table and a record of each run |
| `tools/README.rst` | the tools, their versions and the step each runs |
