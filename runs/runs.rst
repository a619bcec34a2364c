.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

====
Runs
====

Every flow run that decided something has a record in this folder. The
table below lists them with the stage that each reached. Slacks are at the
slow corner with ideal clocks and wires estimated from the placement, so
hold is not yet meaningful and no run has been routed. Area is the cell
area without macros, of the placed design for runs 003 and 004 and of the
synthesized netlist for runs 001 and 002.

====  ==========================  =================  ===========  ==========  =========  ==========  =====  =========
Run   Record                      Stage              Period (ps)  WNS (ps)    TNS (ps)   Hold (ps)   DRC    Area (um2)
====  ==========================  =================  ===========  ==========  =========  ==========  =====  =========
001   001_slice_synthesis.rst     synthesis          1,017.25     --          --         --          --     6,092
002   002_slice_raised_trial.rst  placement          986.43       -51.9       -36,028.8  11.3        --     6,231
003   003_slice_place_base.rst    placement          1,017.25     60.9        0.0        11.3        --     7,156
004   004_slice_place_raised.rst  placement          986.43       61.4        0.0        11.2        --     7,185
005a  005_top_south_strip.rst     global route       1,017.25     95.2        0.0        -7.0        --     2,861
005b  005_top_south_strip.rst     global route       1,017.25     127.5       0.0        -7.3        --     2,813
005c  005_top_south_strip.rst     global route       1,017.25     111.0       0.0        -7.0        --     2,853
006   006_top_place_base.rst      global route       1,017.25     146.1       0.0        -7.3        --     2,858
007   007_top_grid_m7.rst         global route       1,017.25     121.6       0.0        -7.5        --     2,820
====  ==========================  =================  ===========  ==========  =========  ==========  =====  =========

Global placement ended each placement run at an overflow of 0.10, the
placer's target. No run has reached global routing, so there is no routing
overflow or DRC count yet. Runs 001, 003 and 004 synthesized the RTL of
commit 24fb925; run 002 synthesized a working copy of the slice RTL that was
being edited at the time.
