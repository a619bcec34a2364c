.. ===========================================================================
.. 027_mutants_release.rst : mutants check of both levels as a release runs it
.. ===========================================================================

=========================================
027 Mutants check as a release runs it
=========================================

A release run of the sign-off command leaves out every extra bench, so the
slice's mutants are then judged by the eleven runs of the top-level
testbench alone, without the slice port bench. Both levels' mutants checks
were repeated in that form with sign-off command 1.6d, on the frozen RTL
of commit 4288a47 and the testbench of commit f4eeaf2.

How it was run
--------------

The command refuses ``--release`` together with ``--only``::

    signoff run signoff/cfe_slice.toml --only mutants --release -j 3 --out OUT/slice_release
    SIGNOFF ERROR: a release runs every check: drop --only

A whole release run needs both levels built to GDS and was not made. The
nearest faithful run is the mutants check alone with the benches that a
release keeps. ``signoff/cfe_slice.toml`` was copied to a folder outside
the repository under the same file name, so that the configuration keeps
the name ``cfe_slice`` and with it the draw, and its section "Slice port
bench" (the comment and the one ``[[extra_bench]]`` table) was deleted.
Nothing else differs, and ``signoff validate`` read the copy without
fault. The top's configuration has no extra bench and was run as
committed. Both runs were started from the repository's root, pinned to
three cores, with their output folders outside the repository::

    taskset -c 12-14 signoff run COPY/cfe_slice.toml --only mutants -j 3 --out OUT/slice_release
    taskset -c 12-14 signoff run signoff/cfe_top.toml --only mutants -j 3 --out OUT/top_release

The slice's run took 244 seconds and the top's 667. Both passed. The
log's first lines and the two items of each report are listed below::

    PASS  mutants      2 of 2 items passed, 244 s
          note: survivor 90 (control): rtl/slice/cfe_landing.sv:45: u_gram.u_block_scale.rst_n
          stuck at 1 in 'if (!rst_n) begin', in the logic of u_landing.assembling
    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

    PASS  mutants      2 of 2 items passed, 667 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The slice's coverage check was run on the same copy as well (21 s). The
eleven runs alone cover all 796 lines and 372 branches of the slice, as
with the slice port bench.

Results
-------

The caught counts of record 023, where the slice port bench counted, and
of these runs are listed below. The bars are 26 of 30 over all modules
and 14 of 20 in control logic.

=======  =================  =====================  =====================
Level    Draw               Record 023             Release form (027)
=======  =================  =====================  =====================
Slice    all modules        28/30 (93.3%)          28/30 (93.3%)
Slice    control logic      17/20 (85.0%)          16/20 (80.0%)
Top      all modules        27/30 (90.0%)          27/30 (90.0%)
Top      control logic      18/20 (90.0%)          18/20 (90.0%)
=======  =================  =====================  =====================

Both levels meet both bars in the release form. The slice has two
mutants to spare in control logic. The survivors are slice mutants 22, 24,
90, 103, 105 and 110 and top mutants 3, 5, 24, 102 and 105. None is new
against record 023: the one change is slice mutant 90, which that record
listed before the slice port bench was added and which only that bench
catches.

Survivors at the top-level ports
--------------------------------

Each survivor was traced through the RTL to the ports, and none can be
reached by a run of the top-level testbench that keeps to the
specification, so no test or run was added and the bench keeps eleven
runs. The minimum low time of ``rst_n`` is 16 clk cycles, and each slice's
reset follows it with the same length.

=======  ======  ==========================================  =============================================================
Level    Mutant  Change                                      Why no port shows it
=======  ======  ==========================================  =============================================================
slice    90      ``assembling`` of the landing kept through  The top level never sends a slice a beat without
                 a core reset                                ``col_first`` unless that slice has taken beat 0 since its
                                                             last reset or commit. The distributor frames on the tag and
                                                             marks the first beat after its own reset as a start, and it
                                                             holds ``col_valid`` low from before the slice reset begins
                                                             until after it ends. A beat 0 restarts the landing whatever
                                                             ``assembling`` holds.
slice    22      ``stage_valid[7]`` held at 1 out of reset   Steps 0 and 12 decode to an operation that enables no write,
                                                             and outside reset ``stage_valid[j]`` is 1 exactly when
                                                             ``stage_step[j]`` is 1 to 11, so the flag adds nothing to
                                                             the decode.
slice    103     one ``stage_valid`` bit kept through reset  The same. A reset of ten cycles or more clears
                                                             ``stage_step`` to step 0, which the kept bit then travels with.
top      24      one ``stage_valid`` bit set by reset        The same.
slice    24      bit 21 of the row-0 pivot forced to 0       The pivot of row 0 acts only in step 1, where it is the
                                                             scaled G(0,0). Block scaling multiplies by 2^20 / 4^shift,
                                                             with 4^shift above the largest diagonal, so it lies between
                                                             0 and 2^20 - 1 and bit 21 is never set.
top      3       positive saturation of the scaled pivot     The scaled pivot is written back only in a root step, where
                 in ``u_slice1`` gives 0x1FFBFF              it is about 2^10 sqrt(d) with d below 2^20, so at most about
                                                             2^20, half the saturation limit. It reaches a port only as
                                                             its R field, which is 0x7FFF for every word from 2^20 - 16
                                                             up, so even a saturated pivot would give the same record.
top      5       load register refilled while not taken      Both registers full needs a matrix that waits for the engine
                                                             while the next one completes. The Gram array starts a matrix
                                                             at most every 40 cycles and the engine holds a matrix for 13
                                                             turns (130 cycles), so at most four of ten slots are busy
                                                             and a free turn comes within ten cycles.
top      105     ``bank_entry`` of bank 0 in ``u_slice3``    It differs only when beat 0 reaches the slice in the cycle
                 loaded in every cycle without a start       after a commit in the same slice. The distributor deals the
                                                             next subcarrier to the next slice, and three others commit
                                                             before ``u_slice3`` is dealt one again.
slice    105     ``bank_word`` reset to 2 instead of 0       Register structure: ``bank_word`` is read only while
                                                             ``bank_busy`` is high, and the start that sets ``bank_busy``
                                                             loads it with 1. Only the address of a bank that is not
                                                             written changes.
slice    110     issue write of ``slot_step[9]`` enabled     Register structure: only the first reset edge can see
                 in reset                                    ``issue_q`` high, and the second clears the step again.
top      102     noise lookup on every beat that would       Register structure: the extra lookups read the address of a
                 start a subcarrier, taken or not            beat 0 that waits for a credit, or a stale head tag after a
                                                             reset while the buffer is empty. The taken beat 0 makes its
                                                             own lookup after them, the RAM serves an AXI4-Lite access
                                                             first, and ``read_data`` is captured only from an AXI4-Lite
                                                             read, so ``col_noise`` with beat 3 and every register read
                                                             are unchanged.
=======  ======  ==========================================  =============================================================

Each change was also made by hand in a copy of the RTL outside the
repository, in all four slices where it lies in a slice, and the eleven
runs were built with the simulator and run on it. Every run passed on every
copy. The three ``stage_valid`` copies were built without the RTL's
assertions, as the mutants check reads the RTL, because the engine's own
stage checks (``g_stage_check``) stop them in the first cycles out of
reset. The copy of top mutant 105 shows that the check does see this kind
of fault where a port can reach it: made in every bank instead of bank 0
alone, it fails all eleven runs, the workload first with::

    ERROR: edge 2330: record 1 (case -1) differs

because bank 3's own commit moves ``assembly_entry`` while bank 3 still
writes its words. The bit of top mutant 3 was identified in the check's
mutated netlist as the 22-bit chain of ``scaled_pivot_q7`` to
``scaled_pivot_q9``, not the scaled entry.

Weaknesses left for the next RTL change
---------------------------------------

The items below are not fixed under the RTL freeze. The survivors that
they leave stay listed.

==================================================  ===============================================================
Weakness                                            Effect
==================================================  ===============================================================
The engine's ``stage_valid`` chain repeats the      Nine flops that serve no function. Slice survivors 22 and 103
decoded step, because steps 0 and 12 decode to no   and top survivor 24.
write
The scale unit toggles on idle turns                Free and finished turns run stale words through the scale,
                                                    product and update stages (a pivot product of up to 4,625,373,
                                                    record 023). Power only.
The head-tag register in front of the distributor   After a core reset the lookup address is taken from a stale
(``head_tag_q`` of the input port) has no reset     tag while the buffer is empty. No lookup is made then, so it
                                                    has no effect at the ports, but it gives top survivor 102 its
                                                    lookups on a stale address.
Register structure of ``bank_word``, the reset of   Slice survivors 105 and 110 and top survivor 102, which rest on
``slot_step`` and the lookup enable                 when a register is read, not on a run-time invariant.
==================================================  ===============================================================

What was not checked
--------------------

No whole ``--release`` run was made, so whether a release changes
anything else in the mutants check, the draw included, is not known. The
reasons above rest on the RTL, on the hand-made copies and on the
invariant checks of record 025, not on a proof; the command's own proof
did not finish on these mutants. The copies follow the mutants'
descriptions and were not compared bit for bit with the check's mutated
netlist. A copy in which positive saturation of a scaled entry's real
part gives 0x1FFBFF, a change that the draw did not pick, passed the
workload and extremes runs, so no run was seen to saturate a scaled entry
upward. Whether a port can reach that was not decided. The four-state
simulator was not run, because the testbench did not change.
