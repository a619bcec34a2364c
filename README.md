<!-- ======================================================================= -->
<!-- README.md : Irbid-CFE channel-factorization engine                      -->
<!-- ======================================================================= -->

# Irbid-CFE

![Floorplan of the routed top level](runs/035_top_floorplan.png)

The routed top level of release 1.2 (run 035), north up: the four hardened
slices in light blue with 10 um channels between them, the south strip below
them, the west column at the left, the top's standard cells in dark blue,
its SRAMs in orange (the six output banks in the strip and the noise RAM in
the column), and its spare groups in red.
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

## Releases

Each release is named by its commit and built from a clean checkout of
that commit. Releases 1.2 and 1.3 share commit 12c3e4d, since release 1.3
is built from release 1.2's unchanged files and the patch in `eco/`. Run
038 judged that commit from a clean checkout with `make signoff`.
Releases 1.2.1 and 1.3.1 share commit 914ef31, which keeps their layouts
and times `scan_en` in the shift mode. Run 041 judged them with `make
signoff` from a clean checkout of commit eff8576, which adds only its
record, without the full-die DRC checks. The table below lists the releases
with the sign-off command's verdicts; the sections below give what each
one changed.

| Release | Commit | RTL | Base 983.04 MHz | Raised 1,013.76 MHz | How it is built |
|---|---|---|---|---|---|
| 1.0 | 7fb71f1 | freeze, commit 4288a47 | slice and top SIGNOFF PASS (run 031) | slice and top SIGNOFF PASS (run 031) | check out 7fb71f1, `make signoff` |
| 1.1 | 9137058 | as 1.0 | slice and top SIGNOFF PASS (run 033) | slice and top SIGNOFF PASS (run 033) | check out 9137058, `make signoff` |
| 1.2 | 12c3e4d | as 1.0 (`rtl/`) | slice and top SIGNOFF PASS (runs 037, 038) | slice and top not signed off: the frozen check cannot judge a raise that changed nothing (`tool:` rows) | check out 12c3e4d, `make all` builds it first |
| 1.3 | 12c3e4d | `rtl/` with `eco/head_tag_reset.patch` | top SIGNOFF PASS (runs 037, 038) | top OPEN on the raised slice's verdict; every other item passes, frozen base layers included (runs 037, 038) | check out 12c3e4d, `make signoff` |
| 1.2.1 | 914ef31 | as 1.2 | slice and top SIGNOFF PASS (run 041) | as 1.2 (`tool:` rows, run 041) | check out 914ef31, `make signoff` |
| 1.3.1 | 914ef31 | as 1.3 | top SIGNOFF PASS (run 041) | as 1.3 (run 041) | check out 914ef31, `make signoff` |

`rtl/` is release 1.2's RTL, which is release 1.0's. Release 1.3 carries
`rtl/` with the patch in `eco/` applied to a copy under `build/r13/src`;
its synthesis, testbench and equivalence read that copy. `make all`
builds release 1.3: it builds release 1.2's four databases from `rtl/` and
the scripts, checks them against `eco/release_1_2.sha256`, and then makes
the metal change on both revisions of the top. At commit 12c3e4d plain
`make` builds only the scan checks' cell list, because an included
makefile's target came first (found in run 038); from commit ad033c3 on,
plain `make` is `make all`. At releases 1.0 and 1.1
plain `make` builds a pre-freeze trial and both revisions respectively, as
their own READMEs say.

## Releases 1.2.1 and 1.3.1: scan_en timed in the shift mode

Releases 1.2 and 1.3 held `scan_en` at 0 in the functional mode and at 1
in the shift mode, so no sign-off run timed a path from it. Releases
1.2.1 and 1.3.1 keep their layouts, netlists and GDS files (release 1.2's
have the hashes of `eco/release_1_2.sha256`) and leave `scan_en` free in
the shift mode, with the 40% input budget of every port there, so that
sign-off judges its change before a capture edge at SS and its hold after
it at SS and FF at every test enable. In the functional mode the SoC
holds it at 0. No path failed and nothing was repaired: the worst
`scan_en` paths have +4,111 ps of setup and +67.2 ps of hold at FF at the
top, and +5,053 ps and +31.9 ps in the slice (run 041). The slice's views
for the top and the top's hand-off Liberty are written from the shift
constraints, which time every path.

## Release 1.2: spare cells

Release 1.2 keeps release 1.1's RTL, function, outline, die, signal pins,
macros, supply grid and feed points, and adds spare gate groups to both
levels so that a late change of function can be made in metal only
(specification, section 16). A group holds four AND2x2, two each of
OR2x2, NAND2x1, NOR2x1, INVx2, BUFx4f and DFFHQNx1, one each of XOR2x1,
AOI22x1 and OAI21x1, and a TIELOx1 that ties all 37 inputs; outputs stay
open. A slice holds 71 groups on a 15 um grid, the top 77 on a 20 um grid
over the south strip, the west column and the north margin, none over the
slices, in the channels or in the strip's band between the output banks
and the slices. They are laid after the scan stitch and left alone by
repair and the clock tree (run 035).

The timing ECO rounds no longer pad ends that already meet hold (review
finding F1, run 034): on release 1.1's bases they now add 0 cells where
they added 131 (top) and 8 (slice). On release 1.2's bases they change
nothing, so each raised database is byte for byte its base. The sign-off
command's frozen check then stops with "frozen.start is the final layout
itself", and the raised configurations stay open on it; `signoff/pending`
lists it with a `tool:` reason, and `eco/changed_cells.py` stands in (0
cells changed, outline, pins, grid and macros unchanged). Every other item
of both raised runs passes.

## Release 1.3: head-tag reset in metal

Release 1.3 clears the input port's head-tag register on core_reset, the
first change of function made in metal only (specification, sections 2.1
and 16.5; `eco/README.rst`, section 7). On each revision of release 1.2's
top, 16 AND2 and one OR2 spare from four groups take the register's D
inputs and its clock gates' enable; no cell is added, moved or resized,
and every other net keeps its wiring (run 036). Each revision is proved
equal to the patched RTL, and the testbench's head-tag check fails on
release 1.2's RTL and passes on the patched copy. The changed paths keep
+30.8 ps at the base period and +11.3 ps raised (own timing).

Run 037 judged both releases in the working build, with one whole
sign-off run of each of the seven configurations, and run 038 judged them
again from a clean checkout of commit 12c3e4d with the same verdicts and
figures. The raised slice is
OPEN on the `tool:` rows above, and a top whose slice is OPEN stays OPEN
in its level check, so the three raised top configurations are OPEN as
well, with every other item passed. Release 1.3's base top is signed off,
and release 1.2's base slice and base top are signed off. `make handoff`
handed off release 1.3 at both revisions and its check passed.

Run 039 added two own checks to `make signoff` from commit fdf2591 on,
without a change to either release's layouts. A full-die DRC check
(`tests/drc`) runs the flow's deck on every 10 um window of the slice's
base and, from run 040 on, of each of the top's three layouts, where
sign-off's draws never reached 29 of the slice's windows. Flat timing (`tests/flat`) now reads
the SDC that each top's sign-off run applied, so that the port budgets
count from the same reference registers as at sign-off, and judges the
ports as well.

## Open items

- The raised configurations of release 1.2 (`cfe_slice-eco`,
  `cfe_top-eco`) are not signed off: their frozen check and the 4% goal
  that it measures cannot run on a raise that changed nothing (`tool:`
  rows in `signoff/pending`, run 037; tried again in runs 038 to 041,
  with the same stop). Release 1.3's raised configurations are OPEN only on their
  level check, which reads the raised slice's verdict.
- `make signoff` from a clean checkout of commit 12c3e4d (run 038)
  rebuilt release 1.2 identical to its record and passed every own check,
  but the raised configurations stay OPEN as above, so the releases'
  condition that every configuration says SIGNOFF PASS is not met.
  `make release` from a clean checkout of the same commit passed release
  1.2's base slice and base top and release 1.3's base top under the
  release bars, and failed the four raised configurations on the same
  rows, since those bars allow nothing open (run 038).
- The own checks added after commit 12c3e4d (flat timing with sign-off's
  SDC, the full-die DRC of every layout and the layout comparisons) ran
  by their own targets in the working build (runs 039 and 040). A whole
  `make signoff` with them, which adds about three hours, has not been
  run. For releases 1.2.1 and 1.3.1 `make signoff` ran from a clean
  checkout without the full-die DRC checks, whose layouts had not
  changed since runs 039 and 040, and exited 0 with the verdicts above
  (run 041).
- At commit 12c3e4d plain `make` builds only a file list; `make all` and
  `make signoff` build the releases. Commit ad033c3 makes `all` the
  default goal (run 038).
- Five tracks of global-route overflow lie in the top's south strip, four
  in the band between the output banks and the slices and one in the
  strip's west half; release 1.1 had four. The detailed route is clean
  (run 035).
- Sign-off's DRC ran on samples of 10 um windows, none with a judged
  marker: 158 of the slice's 187 windows over 23 seeds, and 292 of the
  top's 1,034 at each revision over two (run 038). The own full-die check
  stands in for the rest: it ran the flow's deck on all 187 windows of
  the slice's base and all 1,034 of each of the top's three layouts
  (release 1.2's, and release 1.3's base and raised), with no marker
  outside the rules that sign-off counts as stock (runs 039 and 040).
  Release 1.2's raised slice and top hold their bases' layouts, shape
  for shape (run 040). The check judges a marker against the rules that
  sign-off's passing runs showed, not against the sign-off command's own
  list, and it is not the sign-off verdict.
- The head-tag check reads the register inside the RTL, because no port
  shows it while the input buffer is empty, so the sign-off benches do not
  see the new reset and a mutant of it would survive them (run 036).
- The slice's spares add 1.16 points of utilization, over the plan's one
  point (specification, section 16.3).
- Paths into the SRAMs, power and static drop rest on the SRAMs'
  typical-only views, derated by 10% for timing, so they are estimates.
- `make handoff-check` fails on `scan_en`: the top's hand-off views time
  its setup in the shift mode 15.5 to 24.8 ps worse than sign-off at SS
  and TT, over the 15 ps that the check allows an input, because they
  carry the flow's extraction, which gives the 850 ps path from `scan_en`
  to the slices about 25 ps more delay than sign-off's own (run 041,
  `signoff/pending`). The views err on the safe side, with +4,087 ps.
- The hand-off views time the top's outputs 35 to 90 ps worse than
  sign-off, because a number in the SDC cannot carry sign-off's credit for
  a shared clock tree (runs 028 and 033).
- Eleven mutants survive, none reachable at the top-level ports (runs 023,
  027 and 030), three of them on register structure with no checker. Two
  RTL weaknesses remain listed for the next RTL change: the engine's
  `stage_valid` chain repeats the decoded step in 9 flops, and the scale
  unit toggles on idle turns.

The hand-off of each revision and level (`make handoff`, described below)
holds the merged GDS, the LEF abstract, Liberty at SS, TT and FF, the final
netlist and SPEF, a stand-alone SDC for each mode and a manifest of SHA-256
sums. `doc/integration.rst` gives what the SoC must provide and what it gets.

## Status

RTL freeze is declared at commit 4288a47. The slice has 37,502 cells after
synthesis and the top 11,912 in release 1.2 and 12,036 with release 1.3's
patch (the slices not counted). The slice outline is 103.464 x 164.970 um,
which gives 52.9% utilization at the floorplan, and the die is 465.264 x
217.080 um (2.14:1), with channels of 10.008 um between the slices. An RTL
change after freeze needs a reason from a report, a review or a failing
test, written in its commit, and is made as an ECO from release 1.2 on.

The table below compares the specification's targets with the measured
results of run 041, made at commit 914ef31 in a build folder that began
empty in that session. Its layouts, netlists and GDS files are those of
commit 12c3e4d, and its sign-off figures equal those of runs 037 and 038
(the mutants drawn aside), which judged releases 1.2 and 1.3 before
`scan_en` was timed. The full-die DRC comes from runs 039 and 040, on the
same layouts. Figures marked est. rest on the SRAMs' typical-only views:
every path into an SRAM, the power and the static drop.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 92 M/s at least | 98.3 factorizations per us base, 101.38 raised | 041 (bench `test=workload`) | met |
| Slice setup / hold, base | 1,017.25 ps | +64.6 ps SS / +8.9 ps FF, paths into SRAMs est. | 041 | signed off |
| Slice setup / hold, raised | 986.43 ps | +33.8 ps SS / +8.9 ps FF, paths into SRAMs est. | 041 | met; not signed off (frozen check, `tool:`) |
| Slice ECO changed cells | 4% at most | 0 of 46,471 (`eco/changed_cells.py`) | 034, 041 | met by the own check |
| Top setup / hold, base, 1.3 | 1,017.25 ps | +32.5 ps SS / +10.1 ps FF (1.2: +36.6 / +10.1), paths into SRAMs est. | 041 | signed off |
| Top setup / hold, raised, 1.3 | 986.43 ps | +13.3 ps SS / +10.1 ps FF (1.2: +21.1 / +10.1), paths into SRAMs est. | 041 | met; OPEN on the raised slice's level check |
| Top ECO changed cells | 4% at most | 0 of 26,373 (1.2, own check); 1.3 raised against 1.3 base: 0.00% by the sign-off command | 034, 041 | met |
| Metal change, release 1.3 | base layers frozen | 0 cells changed, 43 nets rerouted, every other net's wiring held; changed paths +30.8 ps base, +11.3 ps raised (own timing) | 036, 037 | met |
| Flat timing, both levels | no negative slack | base +61.0 ps SS / +10.0 ps FF between registers; 1.3 raised +30.2 / +10.0; ports from sign-off's SDC: 1.3 raised +10.9 ps SS setup, +16.0 ps FF hold, within 2.5 ps of sign-off; shift mode with scan_en +4,081.5 ps SS setup | 041 | met |
| Spare groups | section 16 of the specification | slice 71 groups, top 77; every input tied, every output open, none used by the raise | 035, 041 | met |
| Slice cells | about 30,000 (60,000 at most) | 37,502 after synthesis, 46,471 placed with 1,420 spares | 041 | over the plan, within the limit |
| Slice outline | 53% utilization at the start, 17,069 um2 at most | 103.464 x 164.970 um, 17,068.5 um2, 52.9% at the floorplan | 041 | met |
| Die | near 2.2:1, 101,000 um2 at most | 465.264 x 217.080 um, 2.14:1, 100,999.5 um2 | 041 | met |
| Channels between slices | 12 um at most | 10.008 um | 041 | met |
| Scan chains | 1,000 flops at most | slice 12 chains of at most 896 flops; top 56 chains; no spare flop in a chain | 041 | met |
| Power at the workload, est. | none | slice 74.2 mW base, 75.8 mW raised; top with its slices 370.4 mW base | 041 | estimate |
| Static drop, slice, est. | 0.95% base, 1.0% share | 0.47% base, 0.48% raised (VSS) | 041 | met |
| Static drop, top, est. | 1.90% base, 2.0% share | 1.19% base (VSS), own distributed check 1.09% | 041 | met |
| DRC, both levels | no marker | sign-off: none in any window drawn, 158 of the slice's 187 windows and 292 of the top's 1,034 at each revision; own full-die check: all 187 windows of the slice and all 1,034 of each top layout, no marker outside the stock rules | 037, 038, 039, 040 | met on sign-off's samples and by the own check |
| Global route overflow, top | none | 5 tracks in the south strip, none in the north margin or over the slices | 035 | open |
| Mutants caught | 85% all, 70% control | top 27/30 and 18/20, patched copy the same; slice 28/30 and 17/20 base, 16/20 raised | 041 | met |
| scan_en, shift mode | 40% of 10 ns; setup at SS, hold at SS and FF | top +4,111 ps SS / +67.2 ps FF; slice +5,053 ps SS / +31.9 ps FF; 11,812 and 22,686 endpoints judged | 041 | signed off |
| Hand-off port timing | as signed off | release 1.3.1: functional inputs within 5.6 ps; outputs 38 to 86 ps worse from the views; arrivals within 6.1 ps; scan_en's shift setup 15.5 to 24.8 ps worse at SS and TT | 041 | failed on scan_en, views pessimistic |

Every rebuild of release 1.2 from the committed files gave the same
netlists, DEFs and GDS files (`eco/release_1_2.sha256`). The runs table
(`runs/runs.rst`) lists every run.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Python 3 with pytest, the
installed sign-off command `signoff`, and the tools for synthesis, layout,
simulation and equivalence checking that `tools/README.rst` names with their
versions. The build writes into `build/`.

| Command | What it does |
|---|---|
| `make` | the released design: release 1.2's four databases, checked against `eco/release_1_2.sha256`, and release 1.3's top changed in metal on both revisions |
| `make release-1.2-check` | release 1.2's four databases rebuilt and compared with their recorded hashes |
| `make top-metal`, `make top-metal-raised` | release 1.3's metal change on one revision of release 1.2's top |
| `make ci` | the test command: lock, design and bench sign-off groups and mutants of both levels, the model's tests, the slice flow with its checks, equivalence and early sign-off, the top's checks and early sign-off, and the invariants behind the mutant survivors with each checker seen to fail (`tests/invariants`) |
| `make slice-final`, `make top-final` | a level from RTL to GDS at the base period |
| `make slice-eco`, `make top-eco` | the raised revision's ECO round on a level's routed base |
| `make signoff` | both releases built, then the sign-off command on all seven configurations in three waves and the project's own checks |
| `make drc-full-slice`, `make drc-full-tops` | the flow's DRC deck on every 10 um window of the slice's base or of the top's three layouts side by side, after `make signoff` (`tests/drc`) |
| `make drc-raised-same` | release 1.2's raised GDS files against their bases, cell, instance and shape (`tests/drc`) |
| `make top-ir-distributed` | the top's static drop with each slice's power shared over its straps (`TOP_IR_PARTS=1` takes it whole) |
| `make release` | the sign-off command's release bars on each level of both revisions, after `make signoff` |
| `make pictures` | the labelled floorplan pictures of both routed bases |
| `make handoff` | both releases built, then release 1.3's views for chip integration (`HANDOFF_RELEASE=1.2` for release 1.2's) and `make handoff-check` |
| `make handoff-check` | each hand-off read back from its folder alone and timed at every corner, the top's port slack compared with its sign-off runs |

## Hand-off

`make handoff` writes one folder for each revision and level of release
1.3 under `build/handoff` (release 1.2's under `build/handoff_1.2`) (`base/cfe_slice`, `base/cfe_top`, `raised/cfe_slice`,
`raised/cfe_top`) from the routed databases that the flow and the ECO
rounds leave. Each folder holds the GDS, the LEF abstract, Liberty at the
slow, typical and fast corner, the final netlist and SPEF, one SDC for each
mode, and a manifest. The top's GDS is the flow's merge, with the slices
of the same revision in it. The kit has no layout for its SRAMs, so they
stay empty cells, as the sign-off command also reads them. Each corner's
Liberty is written in a session with that corner alone, from the shift
mode's constraints without their driving cells. These leave `scan_en`
free, so every path is timed, and the slice's views that the top is built
and signed off with are written the same way.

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
`build/signoff/cfe_top-eco` for release 1.2, and `cfe_top-r13` and
`cfe_top-r13-eco` for release 1.3, the default). Inputs must agree within 15 ps.
Outputs may read up to 100 ps worse as well, because sign-off credits the
clock tree that the launching register shares with the reference register,
which a number cannot carry. Runs 028, 031, 033 and 041 record the
comparison. Since run 041 the check fails on `scan_en`'s setup in the
shift mode, which the views, from the flow's extraction, read up to
24.8 ps worse than sign-off (open items).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, formats, arithmetic, architecture, timing, floorplan, grid, spare cells and metal-only changes |
| `doc/interface.rst` | ports, registers, reset timing and collisions, to verify from |
| `doc/integration.rst` | clocks, resets, port budgets, power, scan and the hand-off views of both revisions, for chip integration |
| `doc/design_review.rst` | plan review findings and the test or run covering each |
| `runs/runs.rst` | the runs table and a record of each run |
| `eco/README.rst` | the timing ECO of the raised revision and release 1.3's metal change |
| `tools/README.rst` | the tools, their versions and the step each runs |
