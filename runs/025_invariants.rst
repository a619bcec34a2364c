.. ===========================================================================
.. 025_invariants.rst : invariants behind the mutant survivors, committed
.. ===========================================================================

==================================
025 Invariants of the survivors
==================================

Record 023 traced ten mutant survivors to invariants of the design's
internal state, first checked with checkers that were not committed.
Those checkers now stand in ``tests/invariants/cfe_invariants.sv``, bound
into every instance of ``cfe_cholesky``, ``cfe_block_scale`` and
``cfe_landing``, and ``tests/invariants/run_invariants.py`` runs a
testbench with them in Verilator. The RTL is that of commit 4288a47,
unchanged.

``make invariants`` ran all eleven runs of the top-level testbench at the
base period, 1.01725 ns, in 50 seconds on 4 build threads, and ended
``INVARIANTS PASS: 11 runs``. Each run ended BENCH PASS with no invariant
failure, and each check was evaluated in each run. The counts below are
the evaluations summed over the four slices (the largest scaled pivot
written back is the largest over them)::

    ========================  ===========  ==========  ===========  =======  ==========  =====  ============
    Run                       stage_valid  Pivot sign  Write-backs  Largest  Store/load  Beats  After commit
    ========================  ===========  ==========  ===========  =======  ==========  =====  ============
    test=workload             821124       2048        8192         1043768  91236       8192   2048
    test=backpressure,seed=1  421452       600         2400         1041709  46828       2400   600
    test=fill                 517356       700         2800         1041709  57484       2800   700
    test=resets,seed=2        341172       102         374          1025482  37908       1022   245
    test=framing,seed=3       296028       134         536          1025482  32892       633    134
    test=reset_phase,seed=4   359604       442         1535         1041709  39956       3768   936
    test=reset_min,seed=5     671220       474         1731         1041709  74580       2671   667
    test=counters,seed=6      425268       91          364          1025482  47252       382    91
    test=extremes,seed=7      460404       348         1392         1048575  51156       1392   348
    test=axi,seed=8           734652       28          112          968293   81628       112    28
    test=backpressure,seed=9  423612       600         2400         1041709  47068       2400   600
    ========================  ===========  ==========  ===========  =======  ==========  =====  ============

The largest scaled pivot written back, 1,048,575 in the extremes run, is
the figure that record 023 gives; the ceiling checked is 0x180000
(1,572,864), below both the positive saturation 0x1FFFFF and the
0x1FFBFF of top survivor 3.

Each checker seen to fail
-------------------------

``make invariants-bad`` (3 minutes 25 seconds) built five broken designs
and ran one test on each. Every one failed on its own invariant::

    stage_valid[j] <= 1'b1 in reset (top survivor 24, in every slice)
        INVARIANT FAIL ...u_slice0.u_cholesky.u_invariants: stage_valid[1] = 1 with stage_step[1] = 0
    bit 21 forced into the Cholesky pivot word                 fails on 'row-0 pivot'
    scaled pivot ORed with 0x180000                            fails on 'scaled pivot'
    load register never taken (take tied to 0)                 fails on 'full together'
    slice port bench, test=landing, on the unchanged RTL       fails on 'beat without beat 0' (18)
                                                               and 'beat 0 in the cycle after a commit' (7)

Both targets joined ``make ci`` (``ci-invariants``) and the project's
checks that ``make signoff`` runs. A fresh clone at commit ae72341 ran
``.ci/run`` with an empty HOME and exited 0 after 945 seconds, with both
targets passing in it.

What is not covered
-------------------

The checkers stay out of the sign-off benches, which may not reach
inside the design under test, so the sign-off command's mutant counts do
not change. Slice survivors 105 and 110 and top survivor 102 rest on the
reset and read structure of their registers, not on a run-time invariant,
and have no checker. The runs were made at the base period only.
