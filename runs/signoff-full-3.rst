Forward progress and its sign-off (signoff-full-3)
==================================================

Tests at the ports showed that a retried fetch could be refused for good on
release 1.1's RTL, and the bank's own bound check fired on a reuse in the
first cycle of a core reset. The RTL changed in three commits: 103ee16 (the
retry table and retry reservation in the fill unit, and the bank's F4 result
cleared in its reset), fcb56ba (the reservation's search reads the registered
table) and ebbd75b (no reuse in the bank of the holding line). The rules are
in the interface note, section *Retry reservation*, the derivation in the
plan, section *Retry reservation*, and the faults with their tests in the
design review, section *Forward progress review*.

Failing cases
-------------

On the RTL of release 1.1 (48efb5e), with the testbench of this change:

.. code-block:: text

   retry_replace: line B returns no window from cycle 36 to the end in 1534 (bound 200), 0 windows, 150 replays
   retry_credit: line L returns no window from cycle 96 to the end in 1595 (bound 200), 0 windows, 250 replays
   survivors: icache_tb.dut.u_bank1.u_array_read_check returns or holds a line that was not read for a fetch

and, on ebbd75b's parent, two threads fetching one VA mapped to two lines:

.. code-block:: text

   retry_reuse lag 1: line L returns no window from cycle 87 to the end in 586 (bound 200), 0 windows, 84 replays

The six new runs stand inside the bench's ``retry`` and ``resets`` runs,
because the sign-off command takes at most twelve runs. A first whole run on
280b3ab's parent failed the bank's design check on exactly that ("18 runs (at
most 12)") and was stopped.

Synthesis and layout
--------------------

The table adds 272 flops to the top (1,550 to 1,822) and about 1,900 cells at
synthesis. Its first synthesis missed by 5.4 ps at the reservation's pointer,
from the 37-bit line compare through the rotation, so the search was moved
off the compare (fcb56ba). The top's three ``clk`` chains hold 589, 589 and
587 flops against 600. No layout script changed: the flow of release 1.1 took
both levels to GDS as it stands, and the top's timing ECO is a stage of that
flow.

============= ========== ========= ========= ======= ===========================================
Run           Commit     Setup SS  Hold FF   Cells   Note
============= ========== ========= ========= ======= ===========================================
route-bank-8  103ee16    +26.7     +12.2     14,354  the bank's F4 result cleared in reset
route-top-19  fcb56ba    +88.6     +17.2     20,578  the retry table; placed chains 589/589/587
route-top-20  ebbd75b    +69.9     +17.1     21,042  no reuse in the holding line's bank
signoff-b-9   ebbd75b    +25.6     +12.6             bank: sign-off slack and electrical pass
signoff-t-11  ebbd75b    +70.2     +17.1             top: sign-off slack (30 of 30) and electrical
============= ========== ========= ========= ======= ===========================================

Times are in ps, from the flow's final reports and, for the two partial
sign-off runs (signoff-bank-9 and signoff-top-11), from the sign-off
command. The top's worst setup path is now ``u_bank3/win_data[38]`` into the
response register, 17 ps less than route-top-18's, which is layout noise on
that path rather than the table's (its worst path has 12 ps at synthesis).

Whole sign-off
--------------

One ``make signoff`` with ``--record`` ran on a fresh clone of 280b3ab with an
empty ``build/`` and an empty ``HOME``, then ``make handoff`` and ``make
model-accuracy`` on the same build:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record WHOLE_RUN_JOBS=12    # 92 min
   make -j 6 handoff                                        # 13 min
   make -j 2 model-accuracy                                 # 4 min

The make target ended with ``signoff: every part passed``:

.. code-block:: text

   SIGNOFF PASS icache_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icache: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood outside the folder in which the command finds the locked
limits, so its lock check was not applicable there. ``signoff lock`` and
``signoff run CONFIG --only lock`` at both levels passed on 280b3ab in the
working copy, which holds the same ``signoff/`` files. The record check wrote
23 figures a level into ``runs/signoff.csv``.

=============================== ====================== ====================== =======================
Figure                          Bank                   Top                    signoff-full-2
=============================== ====================== ====================== =======================
setup, worst, SS                +25.6 ps               +70.2 ps               +17.3 / +87.2 ps
hold, worst, FF                 +12.6 ps               +17.1 ps               +11.0 / +17.4 ps
static IR drop, worst rail      0.314%                 2.22% (VSS)            0.313% / 2.22%
power at the workload (e)       69.107 mW              565.106 mW with        69.107 / 564.310 mW
                                                       eight banks
placed cells                    14,354                 21,042                 14,106 / 19,532
hold buffers                    1,356                  2,974                  1,167 / 3,537
SLVT                            12.6%                  7.1%                   8.6% / 3.9%
mutants, all / control          29 of 30 / 17 of 20    28 of 30 / 19 of 20    29 / 17, 29 / 19
coverage, lines and branches    100% and 100%          100% and 100%          100% and 100%
DRC violations                  0                      0                      0 / 0
=============================== ====================== ====================== =======================

Flat timing of the top with its banks passed in both modes: setup +37.5 ps
at SS, hold +4.9 ps at SS and +12.6 ps at FF in ``func``, and hold +12.2 ps at
SS in ``shift`` (release 1.1: setup +87.2 ps at SS, hold +13.0 ps at FF).

(e) rests on the SRAM macros' typical-only Liberty, derated 10% either way,
and is an estimate. Mean ``clk`` at the top's registers is 551.0 ps at SS
(545.3), and ``ctrl_clk``'s registers are 23.0 ps ahead of them at SS,
5.1 ps ahead at TT and 5.4 ps behind at FF, within the 25 ps target at every
corner. The own checks passed: scan shift through 4 and 36 chains (1,513 and
1,822 scan flops), the reset from X on RTL and netlist, the Vt and excluded
cell count, ``make survivors`` over the bench's twelve runs, and the floorplan
check with its two bad inputs caught.

``make handoff`` wrote the 48 files of its manifest and passed its checks.
``make model-accuracy`` passed and rewrote ``runs/model_accuracy.csv``: the
largest differences between the views and flat or routed timing are 8.9 ps
(bank, SS), 9.4 ps (bank, FF), 4.1 ps (top, SS) and 1.7 ps (top, FF),
against 10 ps. The bank's FF figure rose from 7.8 ps in release 1.1.

What failed or stayed open
--------------------------

- The top's mutant check left one new survivor, a change in place 5 alone
  that rebuilds the table's allocated mark from a place that does not exist.
  The bars were met (28 of 30), and the testbench's ``retry_marks`` part got
  a third section for it after this run (56189a7). ``signoff run
  signoff/icache.toml --only mutants`` on that commit caught it: 29 of 30 and
  19 of 20, with the two older survivors left.
- Hold buffers rose to 13,822 (8 x 1,356 + 2,974) against the 12,000 target
  and release 1.1's 12,873. The bank's count moved with its new layout, not
  with its two added gates.
- Flat timing's worst setup at SS, +37.5 ps, runs from ``u_fetch.f1_va[12]``
  to ``u_bank7/req_reuse_q``, the reuse compare that now also reads the
  reservation. Its worst hold at SS, +4.9 ps, is the input ``snoop_addr[33]``
  into ``u_snoop.s1_line[33]``; at FF it is +12.6 ps inside bank 0. Both pass,
  with less margin than release 1.1's build.
