Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the testbench must catch 26 and 14 of them. The
draw follows each expression's text, so it stays with the RTL frozen at
12b52bc. Figures are from ``signoff run CONFIG --only design,bench,mutants``
at each level, before and after the testbench's ``victims`` run and its reset
during a tag commit (commit 9594b47).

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

By the reasoning below, none of the six left changes a port in any cycle of
a run that keeps to the interface. This was reasoned from the RTL, not proved
by a tool, and the command keeps all six as survivors.

- Top 5, bit 0 of ``word + i`` stuck at 1 in the rotate's mask: the sum is at
  most 22, and since 15 is odd, ``(sum | 1) <= 15`` equals ``sum <= 15``.
- Top 102, bank 5's ``array_read`` stuck at 1: the macros are read in cycles
  with no fetch or with a reuse as well. Their outputs are used only in F3 of a
  fetch that is no reuse, for which they were read anyway; a write still wins
  over a read, and the snoop path reads the fetch tag macro only when it is
  lent, with the same address and enable as before. Lines read during reset
  are never returned, because the first fetch after reset is no reuse.
- Bank 28, 90 and 104 (one tree bit's reset value inverted) and bank 102 (the
  tree's reset lost): the tree is read only when all four ways of a set are
  valid. After a core reset no way is valid, and a way becomes valid only by
  the commit of a fill allocated into it, which has touched the tree. Ways 0
  and 1 write bits 0 and 1, ways 2 and 3 bits 0 and 2, so every bit has been
  written since the reset by the time the tree is first read. All four
  survived the ``victims`` run on a mutated build, as this predicts.

The testbench's twelve runs take about 6.4 s on the RTL in Verilator and
19.5 s on the netlist that the mutant check builds.
