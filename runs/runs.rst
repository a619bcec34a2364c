.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

====
Runs
====

Every flow run that decided something has a record in this folder. The
table below lists them with the stage that each reached. Slacks are at the
slow corner. Runs that stop at placement or global routing were timed
with ideal clocks or estimated wires, so their hold is not yet
meaningful. Routed slice runs were timed on extracted parasitics with the
clock tree, and their hold is the fast corner's. Overflow is in tracks
after global routing, and DRC is the router's count after detailed
routing. Area is the cell area without macros or taps: of the placed or
routed design, or of the synthesized netlist for runs 001 and 002.
Changed is the share of the level's placed cells that a timing ECO round
resized, swapped, added, moved or removed.

====  ============================  =================  ===========  ==========  =========  ==========  ========  =====  ==========  ========
Run   Record                        Stage              Period (ps)  WNS (ps)    TNS (ps)   Hold (ps)   Overflow  DRC    Area (um2)  Changed
====  ============================  =================  ===========  ==========  =========  ==========  ========  =====  ==========  ========
001   001_slice_synthesis.rst       synthesis          1,017.25     --          --         --          --        --     6,092       --
002   002_slice_raised_trial.rst    placement          986.43       -51.9       -36,028.8  11.3        --        --     6,231       --
003   003_slice_place_base.rst      placement          1,017.25     60.9        0.0        11.3        --        --     7,156       --
004   004_slice_place_raised.rst    placement          986.43       61.4        0.0        11.2        --        --     7,185       --
005a  005_top_south_strip.rst       global route       1,017.25     95.2        0.0        -7.0        10,205    --     2,861       --
005b  005_top_south_strip.rst       global route       1,017.25     127.5       0.0        -7.3        4,089     --     2,813       --
005c  005_top_south_strip.rst       global route       1,017.25     111.0       0.0        -7.0        413       --     2,853       --
006   006_top_place_base.rst        global route       1,017.25     146.1       0.0        -7.3        503       --     2,858       --
007   007_top_grid_m7.rst           global route       1,017.25     121.6       0.0        -7.5        4         --     2,820       --
008   008_slice_route_base.rst      GDS                1,017.25     64.2        0.0        9.4         0         0      7,642       --
009   009_slice_route_raised.rst    GDS                986.43       31.9        0.0        8.9         0         0      7,624       --
010   010_slice_signoff_first.rst   sign-off           1,017.25     70.5        0.0        9.1         0         0      7,642       --
011a  011_slice_signoff.rst         sign-off           1,017.25     62.8        0.0        8.0         0         0      7,644       --
011b  011_slice_signoff.rst         sign-off, passed   1,017.25     62.8        0.0        8.0         0         0      7,644       --
012a  012_top_clock_tree.rst        clock tree         1,017.25     -182.0      -921.3     6.3         --        --     --          --
012b  012_top_clock_tree.rst        clock tree         1,017.25     68.8        0.0        10.0        --        --     --          --
013   013_top_route_base.rst        GDS                1,017.25     15.8        0.0        13.5        8         0      3,537       --
014   014_slice_eco_round1.rst      sign-off, passed   986.43       31.9        0.0        9.6         0         0      7,645       0.04%
015   015_flat_timing.rst           flat timing        1,017.25     16.0        0.0        9.2         --        --     --          --
016   016_top_signoff.rst           sign-off, open     1,017.25     30.5        0.0        13.4        8         0      3,537       --
017   017_top_eco_round1.rst        sign-off, failed   986.43       28.0        0.0        9.1         --        0      3,537       0.05%
018   018_slice_rebuild.rst         sign-off, passed   1,017.25     67.4        0.0        9.5         0         0      7,617       --
019   019_top_rebuild.rst           sign-off, open     1,017.25     46.8        0.0        12.3        1         0      3,679       --
020   020_slice_eco_rebuilt.rst     sign-off, passed   986.43       36.6        0.0        9.5         --        0      7,618       0.05%
021   021_top_eco_rebuilt.rst       sign-off, open     986.43       19.5        0.0        12.3        --        0      3,679       0.08%
022a  022_flat_and_own_checks.rst   flat timing        1,017.25     32.5        0.0        9.5         --        --     --          --
022b  022_flat_and_own_checks.rst   flat timing        986.43       5.8         0.0        9.5         --        --     --          --
023   023_mutant_survivors.rst      mutants, RTL       1,017.25     --          --         --          --        --     --          --
024   024_new_machine.rst           sign-off, open     1,017.25     46.8        0.0        12.3        1         0      3,679       --
025   025_invariants.rst            invariants, RTL    1,017.25     --          --         --          --        --     --          --
026   026_release_build.rst         sign-off, open     1,017.25     46.8        0.0        12.3        1         0      3,679       --
027   027_mutants_release.rst       mutants, release   1,017.25     --          --         --          --        --     --          --
028   028_handoff.rst               hand-off           1,017.25     46.8        0.0        12.3        --        --     --          --
029   029_top_grid_attempts.rst     grid, drop         1,017.25     33.6        0.0        --          22        --     --          --
030   030_release_bars_drc.rst      release, drc       1,017.25     46.8        0.0        12.3        --        0      --          --
031   031_release_1_0.rst           sign-off, open     1,017.25     46.8        0.0        12.3        1         0      3,679       --
032a  032_grid_revision.rst         sign-off, passed   1,017.25     68.3        0.0        10.1        0         0      7,648       --
032b  032_grid_revision.rst         grid, drop         1,017.25     46.1        0.0        --          4         --     --          --
032c  032_grid_revision.rst         grid, drop         1,017.25     39.8        0.0        --          12        --     --          --
033   033_release_1_1.rst           sign-off, passed   1,017.25     34.8        0.0        12.4        4         0      3,602       --
034a  034_raise_hold_padding.rst    ECO round          986.43       5.7         0.0        12.5        --        --     --          0.52%
034b  034_raise_hold_padding.rst    ECO round          986.43       5.7         0.0        12.5        --        --     --          0.00%
035a  035_spare_cells.rst           routed             1,017.25     46.7        0.0        12.3        11        0      --          --
035b  035_spare_cells.rst           routed             1,017.25     40.8        0.0        10.7        5         0      3,757       --
036   036_metal_change.rst          metal change       986.43       11.3        0.0        67.1        --        0      3,757       --
037   037_releases_1_2_1_3.rst      sign-off, passed   1,017.25     32.5        0.0        10.1        5         0      3,757       0.00%
038   038_clean_checkout.rst        sign-off, passed   1,017.25     32.5        0.0        10.1        5         0      3,757       0.00%
039   039_full_drc_flat_ports.rst   flat timing, drc   986.43       30.2        0.0        10.0        --        0      --          --
040   040_full_drc_tops.rst         full-die drc       1,017.25     --          --         --          --        0      --          --
041   041_scan_enable_timing.rst    sign-off, passed   1,017.25     32.5        0.0        10.1        5         0      3,757       0.00%
====  ============================  =================  ===========  ==========  =========  ==========  ========  =====  ==========  ========

Global placement ended each placement run at an overflow of 0.10, the
placer's target. Runs 001, 003 and 004 synthesized the RTL of commit
24fb925; run 002 synthesized a working copy of the slice RTL that was
being edited at the time. Runs 008 to 011 synthesized the RTL of commit
80b5a63 with 12 scan chains. Runs 010 and 011 give the sign-off command's
own figures, for the layout of run 008 and for the one rebuilt after run
010. Run 014 is a timing ECO on the routed base of run 011 and gives the
sign-off command's figures at the raised period. Runs 012 and 013
synthesized the top RTL of commit 80b5a63 against the routed slice's
views, and were timed with the tree on placement estimates (012) and on
extracted parasitics (013), with hold at the fast corner. Run 016 gives
the sign-off command's figures for the layout of run 013. The area of
run 013 is the sign-off command's cell area, and that of run 017 too; those of runs 012a and 012b
were not measured. Run 017's incremental global route prints no
overflow figure, so its overflow is left open (--); its detailed route
ended with no violation.

Runs 018 to 022 were made on the RTL of commit 4288a47, at which RTL
freeze is declared, and give the sign-off command's figures for runs 018
to 021 and the project's flat timing for run 022. Runs 020 and 021 are
the ECO rounds on the routed bases of runs 018 and 019, whose incremental
global routes print no overflow figure. Run 023 is the mutants check of
both levels, which judges the RTL and the testbenches alone. Run 024
rebuilt every level from the committed files on a new machine and
repeated the whole sign-off runs of records 018 to 021 with the sign-off
command 1.6d; its row gives the base top, whose figures equal run 019's.
Run 025 ran the invariants behind the mutant survivors in the top-level
testbench on the RTL of commit 4288a47. Run 026 is ``make signoff`` from a
clean checkout of commit 5380f6f; its row gives the base top. Run 027
repeated the mutants check of both levels as a release runs it, without
the slice port bench, on the RTL of commit 4288a47. Run 028 wrote the
hand-off views of both revisions and compared the top's port slack with
the sign-off command's timing of each; its row gives the base top's timing
run. Run 029 tried three changes of the top's M7 grid against the drop
analysis; its row gives the densest one, attempt 3, at global route. Run
030 applied the release bars to both revisions of both levels and ran
more DRC seeds; its row gives the base top's release run. Run 031 is
release 1.0, ``make signoff`` and ``make handoff`` from a clean checkout of
commit 7fb71f1; its row gives the base top. Run 032 revised the supply grid:
its rows give the slice with its new M6 supply pins, signed off whole,
and the top at global route under each of the two grids tried, the second
with gap straps over the slices. Run 033 is release 1.1, ``make signoff``
from a clean checkout with the release bars and more DRC seeds; its row
gives the base top. Run 034 is the top's timing ECO round on release
1.1's base with a hold margin of zero (034a) and of 1 fs under zero (034b),
with the round's own slack. Run 035 laid the spare groups of release 1.2:
its rows give the top routed under the first grid (035a) and the second
(035b), with the flow's own slack; area is the second layout's sign-off
figure. Run 036 is release 1.3's metal change; its WNS and hold are those
of the changed paths of the raised revision, and DRC the router's count.
Run 037 signed off releases 1.2 and 1.3 in the working build; its row
gives release 1.3's base top, and its changed share the raise of release
1.2, measured by ``eco/changed_cells.py``. Run 038 judged releases 1.2
and 1.3 again from a clean checkout of commit 12c3e4d; its row gives
release 1.3's base top, with the same figures as run 037's. Run 039 ran
the full-die DRC check and flat timing with sign-off's SDC in the working
build; its row gives flat timing of release 1.3's raised revision between
registers and the judged markers of the full-die DRC of that revision.
Run 040 ran the full-die DRC check on release 1.2's top and release 1.3's
base top; its row gives their judged markers. Run 041 timed ``scan_en`` in
the shift mode and signed off releases 1.2.1 and 1.3.1 with the layouts of
releases 1.2 and 1.3; its row gives release 1.3.1's base top, and the
``scan_en`` paths are in its record.

Run 015 is the flat timing check of both levels' routed bases. Its WNS is
the setup slack between registers at SS and its hold the FF corner's,
across the slice boundaries and inside each level.
