Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the testbench must catch 26 and 14 of them. The
draw follows each expression's text, so it moves when the RTL changes. The
figures up to *What stays a survivor* are of the RTL of 12b52bc; the last two
sections give the draws on later RTL. Figures are from ``signoff run CONFIG
--only design,bench,mutants`` at each level, before and after the testbench's
``victims`` run and its reset during a tag commit (commit 9594b47).

=========== ======================== ========================
Level       Before (all / control)   After (all / control)
=========== ======================== ========================
top         28 of 30 / 17 of 20      29 of 30 / 19 of 20
bank        28 of 30 / 17 of 20      29 of 30 / 17 of 20
=========== ======================== ========================

Caught by the new tests:

- top 14, every set's tree taking bank 7's allocation: a wrong victim in bank
  7, seen when the line that should have stayed misses;
- top 90, the victim's valid bit never cleared in bank 4: the snoop of the
  victim's old line, while its fill is outstanding, answers hit;
- top 101, ``live_q`` stuck at 1 in the fill unit's keep: a fill entry reused
  after a core reset in its commit makes a snooped line valid;
- bank 23, the snoop S4 clear lost in one set and way: the second snoop pass
  over every held line still hits.

Survivors
---------

Six mutants survive, and by the reasoning below none of them changes a port in
any cycle of a run that keeps to the interface, so no test can catch them.
Each is now backed by the own check ``make survivors`` (``scripts/survivors.mk``),
which fails if the reasoning is wrong. Only top 5 is proved. The other claims
are checked by assertions over the testbench's twelve runs, which is evidence
for those stimuli and not a proof.

================= ======================================== ==========================
Mutant            Change                                   Backing
================= ======================================== ==========================
top 5             bit 0 of ``word + i`` stuck at 1 in the  proof over every input
                  rotate's mask
top 102           bank 5's ``array_read`` stuck at 1       macro read assertions
bank 28, 90, 104  one tree bit's reset value inverted      tree write assertion
bank 102          the tree's reset lost                    tree write assertion
================= ======================================== ==========================

Top 5
~~~~~

The sum is five bits wide and reaches 22 at most (``word`` 15, ``i`` 7), so it
never wraps. Since 15 is odd, ``(sum | 1) <= 15`` equals ``sum <= 15``. Every
value of ``word`` can reach the rotate, so its whole input space is the
reachable one. ``scripts/rotate_mask_proof.sh`` makes the mutated copy of
``rtl/icache_bank_rotate.sv`` in the build folder at run time, and Yosys proves
it equal to the RTL (``miter -equiv``, then ``sat -prove-asserts``) in under a
second. The same argument holds for bits 1 to 3, but bit 4 stuck at 1 clears
the whole mask.

Top 102
~~~~~~~

The macros are read in cycles with no fetch or with a reuse as well. Their
outputs are used only in F3 of a fetch that is no reuse, for which they were
read anyway. A write still wins over a read, and the snoop path reads the fetch
tag macro only when it is lent, with the same address and enable as before.
Lines read during reset are never returned, because the first fetch after
reset is no reuse.

``tests/cases/survivors/array_read_check.sv`` is bound into every bank and
registers, for each macro, whether it was read (enabled, not written) in the
cycle before and at which set, taken from the macro's own pins. It asserts
that:

- every tag compare of a fetch that is no reuse, for a live way whose tag macro
  is not busy, uses a tag read for ``f3_set``;
- every snoop compare of a lent, live way uses a tag read for ``s3_set``;
- a window is returned (``f4_hit``) or a line held (``held_ok``) only while the
  line register holds a fetch's line whose hit way was read for it. A load in
  a reset cycle without such a fetch clears this, so the claim about reset is
  checked too.

If these hold, the mutant changes nothing that the bank uses, since it only
adds reads at the addresses that the design already drives.

Bank 28, 90, 104 and 102
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is read only when all four ways of a set are valid. After a core
reset no way is valid, and a way becomes valid only by the commit of a fill
allocated into it, which has touched the tree. Ways 0 and 1 write nodes 1
and 2 of ``tree_q``, ways 2 and 3 nodes 1 and 3, so every node has been
written since the reset by the time the tree is first read. All four
survived the ``victims`` run on a mutated build, as this predicts.

``tests/cases/survivors/lru_written_check.sv`` is bound into every bank's
``icache_bank_lru``. It follows which nodes of each set were written since
the last reset, with the tree's own priority of an allocation over a hit. In
every cycle after the first reset in which the victim comes from the tree
(``any_invalid`` low), it asserts that all three nodes of the read set were
written. The read is counted in every cycle, with or without a fetch, because
``ret_way`` shows the victim in every cycle. It also asserts that
``any_invalid`` is known after reset.

Own check of the survivors
--------------------------

``make survivors`` runs the proof, then the testbench's twelve runs from
``design.json`` in the four-state simulator with both bind modules and the
ICG and SRAM models, then the bad inputs below. It took 35 to 45 s with four
threads. A run passes only with exit code 0, no assertion failure, the
testbench's ``BENCH PASS`` and one summary line of each check from each of
the eight banks.

==================== ========== ============== =========== =========== =========
Run                  Tree reads After a core   Fetch       Lent snoop  Windows
                                reset          compares    compares
==================== ========== ============== =========== =========== =========
workload             0          0              3,474       31          3,055
random, seed 1       11         0              4,834       130         3,364
random, seed 2       0          0              4,921       139         2,307
random, seed 3       0          0              5,150       133         2,624
fills                10,365     0              1,269       0           1,188
flush                0          0              131         0           80
resets               0          0              362         5           268
review_loop          0          0              981         0           1,117
review_fill          778        0              3,738       5           2,433
retry                0          0              300         0           122
sweep                165,582    130,640        35,416      508         18,420
victims              181,550    0              20,326      256         12,288
==================== ========== ============== =========== =========== =========

Counts are summed over the eight banks. Every assertion held in every run.
The tree is read after a core reset other than the first only in ``sweep``.
Only such reads could tell bank 102 from the design in the mutant check,
whose runs start from zeros.

Seen to fail
~~~~~~~~~~~~

``make survivors-bad-inputs`` (part of ``make survivors``) runs each check on a
copy that breaks what it stands for, and requires the expected failure:

- the proof with bit 4 of the sum stuck at 1: Yosys finds a counterexample
  (``word`` 10, ``enable`` 1) and the script exits 1;
- the tree check in the ``victims`` run, on a copy of
  ``rtl/icache_bank_lru.sv`` whose victim choice looks at ways 0 and 1 only:
  the tree is read with node 3 unwritten, in 9,502 assertion failures such as
  ``u_bank0.u_lru.u_lru_written_check reads set 0 of the tree with bits 011
  written since reset``;
- the macro read check in the ``workload`` run, on a copy of
  ``rtl/icache_bank.sv`` whose line register also loads on a reuse: 1,536
  failures such as ``u_bank4.u_array_read_check returns or holds a line that
  was not read for a fetch``;
- the macro read check in the ``victims`` run, on a copy of
  ``rtl/icache_bank.sv`` whose fetch tag macro, when lent, is read at the
  fetch's set instead of the snoop's: 253 failures such as
  ``u_bank0.u_array_read_check.g_way[0] snoop compare of way 0 in set 0 uses
  a lent tag not read for it``.

The testbench fails on the second and third copies as well. On the fourth
it passes the ``victims`` and ``sweep`` runs, which only the check fails, and
fails the random, workload and review_fill runs. The simulation script was
also seen to fail with a simulator command that does not exist (exit 127)
and with one of the two bind modules left out (no result).

Sign-off figures
----------------

The testbench and the RTL did not change, so the command's figures cannot
move. Both levels were run again on the same RTL and testbench to confirm them:

.. code-block:: sh

   signoff run signoff/icache.toml --only design,bench,mutants,coverage
   signoff run signoff/icache_bank.toml --only design,bench,mutants,coverage

=========== ============================ ============================ ==========
Level       Before (all / control)       This commit (all / control)  Survivors
=========== ============================ ============================ ==========
top         29 of 30 / 19 of 20          29 of 30 / 19 of 20          5, 102
bank        29 of 30 / 17 of 20          29 of 30 / 17 of 20          28, 90,
                                                                      102, 104
=========== ============================ ============================ ==========

Design, bench and coverage passed at both levels. At the top the check set
aside one mutant by its RAM rule and proved two equivalent, and at the bank
it proved two equivalent, all of them redrawn. On a machine loaded by other
sign-off runs the bench took 967 s and 1,295 s, and the mutants 1,928 s and
1,375 s, at the top and the bank.

What stays a survivor
---------------------

All six stay survivors for the command, because it counts only what a run of
the testbench catches. Top 5 is now proved equivalent. The other five rest on
their reasoning, whose assumptions hold in every cycle of the twelve runs. A
stimulus outside the testbench that broke those assumptions would not be seen
by this check. Gate-level simulation was not rerun, because the testbench did
not change.

The testbench's twelve runs take about 6.4 s on the RTL in Verilator and
19.5 s on the netlist that the mutant check builds.

The retry reservation
---------------------

The retry table added to the top's RTL moved the draw, which follows each
expression's text, so the same survivors carry new numbers: top 6 (the
rotate's mask, top 5 above), top 103 (bank 5's ``array_read``, top 102
above), bank 28, 90 and 103 (a tree bit's reset value, bank 28, 90 and 104
above) and bank 102 (the tree's reset lost). ``make survivors`` backs them as
before, now over the bench's twelve runs with the retry runs inside them.

================================ ============================ ============================
Run                              Top (all / control)          Bank (all / control)
================================ ============================ ============================
signoff-full-3 (280b3ab)         28 of 30 / 19 of 20          29 of 30 / 17 of 20
``--only mutants`` at 56189a7    29 of 30 / 19 of 20
================================ ============================ ============================

The one new survivor of signoff-full-3, top 23, rebuilt the allocated mark
of place 5 alone from a place that does not exist, so a fetch of the line
behind its own fill cleared it and the line's second allocation did not take
the reservation. The testbench's ``retry_marks`` part now puts a line into
place 5 and allocates it twice, and another bank's line must then get a
replay with no miss request. Top 22 (a place's clear written to the place
with bit 0 inverted, in the retried mark's logic) was proved equivalent by
the command.


Sixteen places
--------------

The sixteen-place table moved the draw again. The first top mutant check on
its RTL (cfa5d8c, with the testbench of ca7a2b7) left one new survivor, top
15: place 15's allocated mark written into place 7, so that while place 15
was free every replay overwrote place 7's mark. ``retry_marks`` now puts a
line into place 7, refuses another line's fetch while place 15 is free, and
needs the line's second allocation to take the reservation (69607fd); the
retry run fails on a copy of the retry unit with that change. The two older
top survivors carry the numbers 6 (the rotate's mask) and 102 (bank 5's
``array_read``), and ``make survivors`` backs them as before.

================================ ============================ ============================
Run                              Top (all / control)          Bank (all / control)
================================ ============================ ============================
``--only mutants`` at ca7a2b7    28 of 30 / 19 of 20
``--only mutants`` at 69607fd    29 of 30 / 19 of 20
signoff-full-4 (69607fd)         29 of 30 / 19 of 20          29 of 30 / 17 of 20
================================ ============================ ============================
