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

![Routed top level](runs/013_top_route_base.png)

The picture is the routed top level of run 013, with the four routed
slices (`runs/`).

## Status

The slice is signed off at the base period (SIGNOFF PASS, run 011b) and at
the raised period after its ECO round (SIGNOFF PASS, run 014). The top level
is routed to GDS at the base period, and its whole sign-off run (016) ends
SIGNOFF OPEN with 26 checks passed: the open items stand in
`signoff/pending` with their figures. The top's raised revision is not yet
signed off, and the DRC markers that the top's run finds inside the slices
reopen the slice as well. The design as a whole is therefore not signed
off.

The table below compares the specification's targets with the measured
results. Each figure names the run that produced it, and each run record in
`runs/` names the commit of the RTL it synthesized (80b5a63 for every routed
run).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 92 M/s at least | 98.3 factorizations per us | bench `test=workload` | met |
| Slice setup / hold, base | 1,017.25 ps | +62.8 ps SS / +8.0 ps FF | 011b | signed off |
| Slice setup / hold, raised | 986.43 ps | +31.9 ps SS / +9.6 ps FF | 014 | signed off |
| Slice ECO changed cells | 4% at most | 0.04% (19 hold buffers) | 014 | met |
| Top setup / hold, base | 1,017.25 ps | +30.5 ps SS / +13.4 ps FF | 016 | met, sign-off open |
| Top raised revision | 986.43 ps | +28.0 ps SS / +9.1 ps hold, 0.05% of cells changed; fails gatesim, ir and drc as the base does | 017 | open |
| Slice cells | about 30,000 | 37,502 after synthesis, 45,026 placed | 011b | over the plan |
| Slice utilization at start | 53% | 52.9% | 003 | met |
| Channels between slices | 12 um at most | 10.008 um | 007 | met |
| Die | near 2.2:1 | 465.264 x 217.080 um, 2.14 | 007 | met |
| SLVT share per level | 35% at most | slice 6.3%, top 1.6% | 003, 007 | met |
| Scan chains | 1,000 flops at most | slice 896, top 759 | scan shift check | met |
| Static IR, slice | 0.95% | 0.75% VSS, 0.69% VDD | 011b | met |
| Static IR, top | 1.90% | 2.64% VDD, 2.50% VSS, each slice's power on one node | 016 | open |
| DRC, both levels | no marker | slice clean in its 36 windows; top finds 1,023 M4.W.3 markers inside the slices | 011b, 016 | open |
| Flat timing, both levels, base | no negative slack | +16.0 ps setup SS, +9.2 ps hold FF | 015 | met |
| Global route overflow, top | none | 8 tracks in the south strip, none in the north margin | 013 | open |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Python 3 with pytest, the
installed sign-off command `signoff`, and the tools for synthesis, layout,
simulation and equivalence checking that `tools/README.rst` names with their
versions. The build writes into `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench sign-off groups and mutants of both levels, the model's tests, the slice flow with its checks, equivalence and early sign-off, and the top's checks and early sign-off |
| `make slice-final`, `make top-final` | a level from RTL to GDS at the base period |
| `make slice-eco`, `make top-eco` | the raised revision's ECO round on a level's routed base |
| `make signoff` | both revisions of both levels to GDS, then the sign-off command on each and the project's own checks |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, formats, arithmetic, architecture, timing, floorplan and grid |
| `doc/interface.rst` | ports, registers, reset timing and collisions, to verify from |
| `doc/integration.rst` | clocks, resets, links and power for chip integration |
| `doc/design_review.rst` | plan review findings and the test or run covering each |
| `runs/runs.rst` | the runs table and a record of each run |
| `tools/README.rst` | the tools, their versions and the step each runs |
