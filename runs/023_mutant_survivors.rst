.. ===========================================================================
.. 023_mutant_survivors.rst : mutant survivors of the slice and the top
.. ===========================================================================

===================================
023 Mutant survivors of both levels
===================================

The mutants check of both sign-off configurations passed its bars but left
six survivors in the slice and five in the top. The draw is fixed by the
configurations, so the same mutants were drawn before and after. Both runs
were made with ``signoff run signoff/NAME.toml --only mutants -j 4``, the
slice's first::

    PASS  mutants      2 of 2 items passed, 186 s
          note: survivor 90 (control): rtl/slice/cfe_landing.sv:45: u_gram.u_block_scale.rst_n
          stuck at 1 in 'if (!rst_n) begin', in the logic of u_landing.assembling

Each survivor was traced through the RTL to what it changes at the ports.
Only slice mutant 90 changes a behaviour that the specification defines,
and only at the slice's own ports. It keeps the landing's ``assembling``
flag through a core reset, so that after a reset that met an assembly the
slice takes beats other than beat 0, which are to be ignored (block
specification, section 8.1.1). The top level never sends a slice such a beat,
because after every reset and every commit its next beat to a slice is a
beat 0, so the top-level testbench cannot show it.

Fix
---

The slice port bench (``tb/cfe_slice_tb.sv``, described in the Irbid-CFE
top-level testbench, section 5) was added to the slice's sign-off configuration as
an extra bench. It sends beats 1 to 3 of two subcarriers without
``col_first`` after a commit and after a 16-cycle reset in the middle of an
assembly, and expects them to be ignored. On mutant 90 the six stray beats
form a subcarrier, and the run fails::

    ERROR: cycle 1327: record of case 14 differs
    ERROR: cycle 1368: record not expected: tag 15a6 e 3 clamp 0000 diag 5697 4de5 6936 6a0f ...
    ERROR: cycle 1728: beats without beat 0, round 1: 2 credits returned for 1 committed subcarriers

The same run passes on the RTL, in Verilator and in the four-state
simulator. It also
sends eight subcarriers back to back, each beat 0 in the cycle after the
commit before it, which the top level never does either. With the top's
mutant 105 applied by hand to a copy of the slice's landing, those records
differ from the first one on.

Survivors that no port shows
----------------------------

The other ten survivors change no port behaviour within the specification,
so no test was written for them. The reasons are listed below. The
minimum core reset is 16 cycles, and the slice's reset follows it with the
same length to within one cycle.

=======  ======  ==========================================  =============================================================
Level    Mutant  Change                                      Why no port shows it
=======  ======  ==========================================  =============================================================
slice    22      ``stage_valid[7]`` held at 1 out of reset   Once a reset has lasted ten cycles, ``stage_valid[j]`` is
                                                             high exactly when ``stage_step[j]`` is 1 to 11. The decode of
                                                             steps 0 and 12 enables no write, so a flag that travels with
                                                             such a step writes nothing.
slice    103     one ``stage_valid`` bit keeps its value     The same. The kept bit travels with step 0, because a reset
                 through reset                               of ten cycles or more has flushed ``stage_step``.
top      24      one ``stage_valid`` bit set by reset        The same.
slice    110     issue write of ``slot_step[9]`` enabled     It can act only on the first reset edge, while ``issue_q``
                 in reset                                    is still high. The second reset edge clears the step again.
slice    24      sign bit of the row-0 pivot forced to 0     The row-0 pivot of step 1 is the scaled G(0,0), a sum of
                                                             squares plus s2 that block scaling keeps between 0 and
                                                             2^20 - 1. In the other steps of row 0 the pivot and its
                                                             clamp are not used.
slice    105     ``bank_word`` reset to 2 instead of 0       ``bank_word`` is read only while ``bank_busy`` is high, which
                                                             only a start sets, and a start loads ``bank_word`` with 1.
                                                             Only the bank's write address while it is not written
                                                             changes.
top      3       positive saturation of the scaled pivot     The scaled pivot is written back only in a step with an
                 in ``u_slice1`` is 0x1FFBFF                 inverse square root, where it is 2^10 sqrt(d) with d below
                                                             2^20, at most about 2^20 and half the 22-bit limit. No input
                                                             that the specification allows saturates it.
top      5       load register refilled while not taken      A matrix waits for the engine at most ten cycles, because at
                 instead of while taken                      one matrix in 40 cycles and 130 cycles a slot the engine uses
                                                             at most four of its ten slots. The next matrix is complete
                                                             40 cycles after the one before, and neither link's
                                                             back-pressure reaches the engine.
top      102     noise lookup on every beat that would       Extra lookups occur while a beat 0 waits for a credit or
                 start a subcarrier, taken or not            the input buffer is empty after a reset (the head tag is
                                                             not reset). The lookup of the taken beat 0 follows and
                                                             replaces them, and the noise RAM serves an AXI4-Lite access
                                                             first, so ``col_noise`` with beat 3 and every register read
                                                             are unchanged.
top      105     ``bank_entry`` of bank 0 in ``u_slice3``    It differs only when beat 0 reaches a slice in the cycle
                 loaded in every cycle without a start       after a commit in that slice. The top level deals three
                                                             committed subcarriers to the other slices in between.
=======  ======  ==========================================  =============================================================

The invariants behind these reasons were first checked in every run of
the top-level testbench with checks bound into the RTL from a file that
was not committed. They now stand in ``tests/invariants`` (record 025):
``make invariants`` binds them into the RTL for all eleven runs of the
top-level testbench, and ``make invariants-bad`` sees each of them fail
on a broken copy of the RTL. ``stage_valid`` never differed from the decoded step out of
reset, no row-0 pivot of step 1 had bit 21 set, the working store
and the load register were never full together, and no slice saw a beat 0
right after its own commit or a stray beat. The largest scaled pivot
written back was 1,048,575. The scale unit's pivot product does exceed the
limit, up to 4,625,373, but only in turns that write nothing, where a free
or finished slot meets a stale y and s. Entries and updates, on the other
hand, are written at a 22-bit limit in the extremes run (3 to 6 words in
each slice), and slice mutant 25, in the update's saturation, is caught
there.

Figures
-------

The caught counts before and after are listed below (all mutants and
control mutants, with those proved equivalent left out as the command
does). The runs after the fix were made with ``--only
design,bench,coverage,mutants``, and design, bench and coverage passed at
both levels.

=======  ===============  ===============
Level    Before           After
=======  ===============  ===============
Slice    28/30, 16/20     28/30, 17/20
Top      27/30, 18/20     27/30, 18/20
=======  ===============  ===============

What is unchecked
-----------------

The extra bench counts for the slice's coverage and mutants checks but
not at a release, where mutant 90 is again a survivor. The ten reasons
above rest on the RTL and on the bound checks, not on a proof, because the
command's own proof did not finish on these mutants.
