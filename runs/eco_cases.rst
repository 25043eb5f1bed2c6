ECO 1 cases
===========

Release 1.2 leaves every user with a zero rate out of a sweep
(``doc/interface.rst``, Sweeps). With a non-zero queue sum the rate is 0
exactly when ``se_index`` is 0 or ``prb`` is 0. Release 1.1 ranked such users
by weight, bias and average alone, and in the model's own example user 5
(``se_index`` 0, 1 unit, ``M`` 2048) was listed above user 9 (``se_index`` 15,
92 units, average 30,000, ``M`` 2042).

The locked files stay as they are. ``eco/model.patch`` changes the model's
eligibility and adds four model tests, and ``eco/cases.patch`` adds the case
``zero_rate`` to the generator and updates the case README. ``make eco-src``
takes ``rtl/``, ``model/`` and ``tests/cases`` from HEAD into ``build/eco/src``,
applies ``eco/rtl.patch`` and both patches, and runs the patched generator
there. The figures below are from commit 79f8105.

Changed lists
-------------

The generator changes only ``saturation`` and ``random`` and adds
``zero_rate``. ``make eco-cases-check`` compares ``bsr.hex``, ``grant.hex`` and
``lists.hex`` of the nine other cases with ``tests/cases`` by ``cmp``, and all
27 files are equal. We saw the check fail once, on a copy of ``dense/lists.hex``
with one character changed.

In ``saturation`` only ``lists.hex`` changes (64 lines before and after). Tag 3
is the sweep with ``prb`` 0, and user 714 of tag 5 has ``se_index`` 0.

===  =====  ===  ==========  ===================================================
Tag  Group  prb  Count       Users that left
===  =====  ===  ==========  ===================================================
3    0x5F   0    16 to 0     34 76 116 130 152 174 190 205 281 286 366 371 372
                             384 456 515
5    0x9E   300  5 to 4      714
===  =====  ===  ==========  ===================================================

The other five lists of ``saturation`` are unchanged.

In ``random`` the first three lists lose only users with ``se_index`` 0. The
grant that answers a list draws one served value for each listed user, so from
the grant after tag 0 on the random draws differ, ``grant.hex`` from line 32 and
``bsr.hex`` from line 179. Tags 3 to 9 therefore come from another stimulus,
and from tag 4 on most sweeps name other groups. The case now has 224 s_bsr
lines, 118 s_grant lines and 4 passes, against 257, 219 and 10.

===  ============  ==========  ================================  ================================
Tag  Group         Count       Left                              Joined
===  ============  ==========  ================================  ================================
0    0xF0          12 to 9     260 744 754
1    0x99          10 to 9     169
2    0x99          11 to 10    169
3    0x40          10 to 10    529                               510
4    0xF0 to 0x40  12 to 8     all 12                            all 8
5    0x40 to 0x99  8 to 8      all 8                             all 8
6    0x40          8 to 8      414 529                           268 510
7    0x99 to 0x01  10 to 9     all 10                            all 9
8    0x01 to 0x40  14 to 8     all 14                            all 8
9    0x99 to 0x40  11 to 8     all 11                            all 8
===  ============  ==========  ================================  ================================

Release 1.1's ``random`` was the only case that caught mutant 102
(``rtl/grant_update.sv``, line 93, ``beat_last`` stuck at 0 in ``!beat_last``,
which keeps a grant message open after its last beat), as
``signoff run signoff/uls_rank.toml --only mutants`` shows. In the new
``random`` it survived. ``zero_rate`` now sends its first grant message a second
time without the header mark, which the block must drop. With the mutant the
run fails at m_topk beat 1, and in the sign-off run below it is caught by
``zero_rate``.

New case
--------

``zero_rate`` keeps users with ``se_index`` 0 attached with data in all ten of
its sweeps. It opens with the model's example under the reset weights. Then
twenty users with ``se_index`` 0 report data only in LCG 0, whose weight is
255, while twelve users with ``se_index`` 1, 2, 4, 8, 15 and others report in
LCGs 1 to 7. A grant gives the twelve averages of 12,000 to 40,000 bytes, so in tag 3
release 1.1 would list 16 users with ``se_index`` 0 and none of the others.
The case also sets ``se_index`` from 0 to 1, 8 and 15 (those users join) and
from non-zero to 0 (those leave with their data kept), sweeps with ``prb`` 0, 1
and 256, and sweeps a second group whose only users with data have
``se_index`` 0. The generator asserts the users of these lists.

The counts below are those of release 1.2 and, for the same stimulus, of
release 1.1's model.

===  =====  ===  ===========  ===========
Tag  Group  prb  Release 1.1  Release 1.2
===  =====  ===  ===========  ===========
0    0x05   100  2            1
1    0x2B   0    16           0
2    0x2B   273  16           12
3    0x2B   511  16           12
4    0x2B   1    16           12
5    0x2B   256  16           12
6    0xB2   300  6            0
7    0xB2   300  6            1
8    0x2B   100  16           12
9    0x2B   100  16           12
===  =====  ===  ===========  ===========

The case has 124 s_bsr lines, 40 s_grant lines, 10 lists and 3 passes, about
5,400 cycles by the generator's estimate. One run simulates 7 us in 0.02 to
0.05 s of wall time.

Runs
----

``make eco-src eco-model-test eco-cases-check`` passed, with 44 model tests
against release 1.1's 40. Then::

    signoff run signoff/uls_rank_eco1.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/eco_function -j 4

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 121 s
    PASS  faults       1 of 1 items passed, 9 s
    SIGNOFF PARTIAL uls_rank_eco1 (not signed off): 5 passed; not applicable: lock; ...

Coverage is 850 of 852 lines (99.8%) and 479 of 480 branches (99.8%), with the
same hole as release 1.1 (``rtl/bank_seq.sv``, 174 and 175). Mutants: 28 of 30
caught over all modules, survivors 1 and 24 as in release 1.1 (the case README
gives their proofs), and 20 of 20 in control logic. The fault
``eco/faults/no_rate_term.patch`` was caught by ``saturation`` at m_topk beat 18.

By hand, the fault applies to the built copy (``patch -p1`` from the project
root, on a copy whose ``build`` is a folder, because GNU patch does not follow
the ``build`` link). The bench then fails ``saturation`` and ``random``, and
``zero_rate`` fails at m_topk beat 0. The same bench without ``+cases``, which
reads release 1.1's ``tests/cases``, fails the patched RTL at ``saturation``
(m_topk beat 18, count 16 expected and 0 sent) and at ``random`` (m_topk
beat 0, count 12 expected and 9 sent). So a bench on release 1.1's cases cannot
pass release 1.2's RTL.

Not checked
-----------

The ``zero_rate`` run is an ``[[extra_bench]]``. The bench check does not run
it, and a release counts coverage and mutants by ``design.json``'s bench alone,
where mutant 102 survives (19 of 20 in control logic, still above the bar).
Its passes on the patched RTL are those of the coverage and mutants runs and of
the runs by hand. Gate-level simulation and every check after synthesis were
not run here.
