A place that lasts sixteen cycles between fetches, and its sign-off (signoff-full-4)
====================================================================================

A retry-table place was lost after six replays of other lines, whatever the
time between its own line's fetches. A line fetched every 12 or 14 cycles
while a stream of other lines missed in every odd cycle, or one of ten lines
of one set fetched in rotation, lost its place before each of its own
fetches, was never marked retried and never returned a window. The RTL
changed in two commits: 701ea5f (a replay of another line frees a place only
once sixteen cycles have passed since its line's last counted fetch and five
other replays have come since it; sixteen places; the holder's line copied
into a register) and cfa5d8c (the grant and the place writes off the compare
path, same behaviour). The table's flops need a fifth chain port at the top
(a531486). The rule stands in the interface note, section *Retry
reservation*, its derivation in the plan, section *Retry reservation*, and
the fault with its tests in the design review, case P10.

Failing cases
-------------

On the retry unit of 40716a4, with the testbench of this change (``+test=retry``):

.. code-block:: text

   retry_set period 12: line L returns no window from cycle 9614 to the end in 10813 (bound 200), 0 windows, 100 replays
   retry_set period 14: line L returns no window from cycle 10980 to the end in 11819 (bound 200), 0 windows, 60 replays
   retry_credit period 12: line L returns no window from cycle 11978 to the end in 13177 (bound 200), 0 windows, 100 replays
   retry_rotation: line A returns no window from cycle 13358 to the end in 15287 (bound 400), 6 windows, 194 replays

In the first three L never sends a miss request. In the rotation lines D, F
and J never return a window and A, B, C and G stop after one to six. On the
present RTL L returns 97, 57 and 96 windows (longest waits 36, 42 and 48
cycles), and the ten lines 53 to 90 each. In the rotation the lines hold the
reservation in turn for 20 to 45 cycles each, so a line waits up to 270
cycles; that part's bound is 400 cycles, the others' 200.

The pipeline model, with the age taken out of a copy's rule, fails its
traffic run in about 12 s (A B B A: B's second replay frees A's place and
ends its reservation before A's window) and its stream run in about 190 s;
with the rule as built both pass (the models note, *Counterexamples*).

The first top mutant check on the new RTL left one new survivor, mutant 15,
which wrote place 15's allocated mark into place 7. The testbench's
``retry_marks`` part got a fourth section (69607fd) that puts a line in place
7 and needs its mark through another line's replay; on a copy of the retry
unit with that change the retry run fails with ``retry_marks Z while L of
place 7 holds the reservation: miss request sent``.

Synthesis and layout
--------------------

The table takes the top's ``clk`` flops from 1,765 to 2,298 and synthesis
from 7,142 to 10,135 cells. The first synthesis of the sixteen places read
+10 ps at the grant (pointer through a 16-way rotation into the holder copy)
and at the counts (line compare through the choice of place), so the grant
became a one-hot round-robin pick and every free place takes each replay's
fields (cfa5d8c): +30 ps on the retry unit's worst path. Three chains of 600
no longer hold the ``clk`` flops, so ``scan_in`` and ``scan_out`` grew to 37
bits: four ``clk`` chains (bits 32 to 35, east edge) and the ``ctrl_clk``
chain on bit 36 (west edge). No other layout script changed. The bank's RTL
did not change, and its layout is route-bank-8's.

============= ========== ========= ========= ======= ===========================================
Run           Commit     Setup SS  Hold FF   Cells   Note
============= ========== ========= ========= ======= ===========================================
route-top-21  cfa5d8c    +70.6     +17.1     23,929  sixteen places; chains 575/575/575/573 and 57
signoff-t-12  cfa5d8c    +70.7     +17.1             top: sign-off slack and electrical pass
============= ========== ========= ========= ======= ===========================================

Times are in ps, from the flow's final report and, for signoff-top-12, from
the sign-off command. The global route of route-top-21 ended with 1,905 gcell
edges over the adjusted capacity by 1,936 tracks, none short of real tracks,
and detailed routing left no violation. The fresh clone of signoff-full-4
rebuilt the top's and the bank's final DEF and GDS byte for byte equal to
route-top-21 and route-bank-8.

Whole sign-off
--------------

One ``make signoff`` with ``--record`` ran on a fresh clone of 69607fd with an
empty ``build/`` and an empty ``HOME``, then ``make handoff`` and ``make
model-accuracy`` on the same build:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record WHOLE_RUN_JOBS=12    # 111 min
   make -j 6 handoff                                        # 13 min
   make -j 2 model-accuracy                                 # 3 min

The make target ended with ``signoff: every part passed``:

.. code-block:: text

   SIGNOFF PASS icache_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icache: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood outside the folder in which the command finds the locked
limits, so its lock check was not applicable there; ``signoff lock`` passed in
the working copy, which holds the same ``signoff/`` files. The record check
wrote the figures of both levels into ``runs/signoff.csv``.

=============================== ====================== ====================== =======================
Figure                          Bank                   Top                    signoff-full-3
=============================== ====================== ====================== =======================
setup, worst, SS                +25.6 ps               +70.7 ps               +25.6 / +70.2 ps
hold, worst, FF                 +12.6 ps               +17.1 ps               +12.6 / +17.1 ps
static IR drop, worst rail      0.314%                 2.22% (VSS)            0.314% / 2.22%
power at the workload (e)       69.107 mW              566.025 mW with        69.107 / 565.106 mW
                                                       eight banks
placed cells                    14,354                 23,929                 14,354 / 21,042
hold buffers                    1,356                  2,931                  1,356 / 2,974
SLVT                            12.6%                  6.6%                   12.6% / 7.1%
mutants, all / control          29 of 30 / 17 of 20    29 of 30 / 19 of 20    29 / 17, 28 / 19
coverage, lines and branches    100% and 100%          100% and 100%          100% and 100%
DRC violations                  0                      0                      0 / 0
=============================== ====================== ====================== =======================

Flat timing of the top with its banks passed in both modes: setup +69.3 ps at
SS (``u_fetch.f1_va[13]`` to ``u_bank4/req_reuse_q``), hold +13.2 ps at SS
(the input ``rst_n`` into ``u_reset.pin_q``) and +11.3 ps at FF (the input
``snoop_addr[2]`` into ``u_snoop.s1_line[2]``) in ``func``, and hold +20.9 ps
at SS and +12.6 ps at FF in ``shift`` (signoff-full-3: setup +37.5 ps, hold
+4.9 ps at SS and +12.6 ps at FF).

(e) rests on the SRAM macros' typical-only Liberty, derated 10% either way,
and is an estimate. The top's own cells take 0.9 mW more than in
signoff-full-3 (the table's flops and compares), which puts the block over the
release 1.1 target of below 565.3 mW (release 1.1 read 564.310 mW). Mean
``clk`` at the top's registers is 550.1 ps at SS (551.0), and ``ctrl_clk``'s
registers are 15.7 ps ahead of them at SS, 6.8 ps at TT and 1.7 ps at FF,
within the 25 ps target at every corner. The own checks passed: scan shift
through 4 and 37 chains (1,513 and 2,355 scan flops), the reset from X on RTL
and netlist, the Vt and excluded cell count, ``make survivors`` over the
bench's twelve runs, and the floorplan check with its two bad inputs caught.

``make handoff`` wrote the 48 files of its manifest and passed its checks.
``make model-accuracy`` passed and rewrote ``runs/model_accuracy.csv``: the
largest differences between the views and flat or routed timing are 6.9 ps
(bank, SS), 6.5 ps (bank, FF), 4.1 ps (top, SS) and 1.7 ps (top, FF),
against 10 ps (signoff-full-3: 8.9, 9.4, 4.1 and 1.7 ps, on the same bank
layout).

A second whole sign-off (signoff-full-5)
----------------------------------------

The build of signoff-full-4 was lost with its machine. ``make signoff``
(without ``--record``, ``WHOLE_RUN_JOBS=12``, 89 minutes), ``make -j 6
handoff`` (14 minutes) and ``make -j 2 model-accuracy`` (4 minutes) ran on a
fresh clone of 3e7b3c7, with an empty ``build/`` and ``HOME``, on the
replacement machine. 3e7b3c7 changes no RTL, constraint or layout script
after 69607fd. The make target ended with ``signoff: every part passed``:

.. code-block:: text

   SIGNOFF PASS icache_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS icache: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat_timing: func SS setup +69.3 ps, hold +13.2 ps, 0 unannotated drivers, 0 slew and 0 load misses, 0 unchecked endpoints: pass
   flat_timing: func FF setup +331.6 ps, hold +11.3 ps, 0 unannotated drivers, 0 slew and 0 load misses, 0 unchecked endpoints: pass
   scan shift of icache: PASS, 37 chains, 2355 scan flops in the netlist

Without ``--record``, the record check compares a run's figures with
``runs/signoff.csv``: it found every recorded figure of signoff-full-4 again
(25 items at each level). The top's layout picture came out byte for byte as
``runs/signoff-full-4.png``, and ``make model-accuracy`` wrote
``runs/model_accuracy.csv`` unchanged. The integration notes read their
layout figures from this build.

What failed or stayed open
--------------------------

- Hold buffers are 13,779 (8 x 1,356 + 2,931) against the 12,000 target.
- The workload power estimate, 566.025 mW, is 0.7 mW over the target of
  below 565.3 mW and 1.7 mW over release 1.1's 564.310 mW.
- The top's routed cells, 23,929, are close to twice the plan's estimate of
  12,000; the sign-off size check reads synthesis (10,135 cells against
  36,000).
- The rotation part of the retry run needs a bound of 400 cycles; the
  interface promises a window in the end, not within a count.
- The stream run of the pipeline model gives each line a fixed place and a
  bound of 9 on the events that keep A waiting (the models note).
