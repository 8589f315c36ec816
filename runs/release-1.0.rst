Release 1.0 (release-1.0)
=========================

Release 1.0 is commit 8840798. One ``make signoff`` with the sign-off
command's release bars was run on a fresh clone of that commit with an empty
``build/``: synthesis and layout of both levels to GDS and views, the bank's
whole sign-off run, the top's, then the own checks, the floorplan check, flat
timing and the layout figures. ``make handoff`` and ``make model-accuracy``
followed on the same build. Whole runs took eight cores (``WHOLE_RUN_JOBS``),
the router four threads, and each part's own targets ran four at a time.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release    # 186 min
   make -j 6 handoff                      # 24 min
   make -j 2 model-accuracy               # 7 min

Verdicts
--------

Both levels were signed off with the release bars, under which nothing may
stand open and the run's figures are compared with the record that
signoff-full-1 wrote (``runs/signoff.csv``). The make target ended with
``signoff: every part passed``.

.. code-block:: text

   SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS icache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's groups, from the run's log (the bank's are the same groups, with
``levels`` not applicable to it):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  rtl          6 of 6 items passed, 101 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 1037 s
   PASS  coverage     3 of 3 items passed, 1038 s
   PASS  gatesim      24 of 24 items passed, 1179 s
   PASS  placement    4 of 4 items passed, 1659 s
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  grid         7 of 7 items passed, 2794 s
   PASS  crossings    2 of 2 items passed, 3483 s
   PASS  macros       7 of 7 items passed, 3523 s
   PASS  power        4 of 4 items passed, 4038 s
   PASS  lvs          7 of 7 items passed, 5284 s
   PASS  ir           2 of 2 items passed, 6491 s
   PASS  electrical   13 of 13 items passed, 6961 s
   PASS  parasitics   3 of 3 items passed, 6963 s
   PASS  slack        30 of 30 items passed, 6963 s
   PASS  corners      11 of 11 items passed, 6963 s
   PASS  drc          3 of 3 items passed, 6975 s
   PASS  exceptions   3 of 3 items passed, 7824 s
   PASS  clocks       16 of 16 items passed, 7824 s
   PASS  constrained  19 of 19 items passed, 7825 s
   PASS  sdc          21 of 21 items passed, 7826 s
   PASS  routing      6 of 6 items passed, 8096 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s

The record check passed its 25 items at each level. Against the record, every
one of the 23 recorded figures of each level (slack, area, cells, power, wire
length and the bench's figures) is equal to the record's precision; the run
measured the same layouts as signoff-full-1. The top's check ``levels``, not
applicable in signoff-full-1, passed here against the bank's run of the same
build.

=============================== ======================== ========================
Figure                          Bank                     Top
=============================== ======================== ========================
setup, worst, SS                +16.7 ps                 +22.3 ps
hold, worst, FF                 +7.9 ps                  +15.7 ps
setup and hold, shift mode      +5,517 ps, +7.9 ps       +5,026 ps, +15.7 ps
static IR drop, worst rail      0.32% (VSS)              2.22% (VSS); VDD 1.54%
power at the workload           69.1 mW (e)              565.3 mW with eight banks (e)
die area                        27,750.1 um2             313,432.4 um2
utilization                     54.6%                    72.1%
placed cells                    15,152                   20,696
DRC violations                  0                        0
clock skew, port skew           35.1 ps, 24.0 ps         50.4 ps, 27.9 ps
coverage, lines and branches    100%, 100%               100%, 100%
mutants, all and control        29 of 30, 17 of 20       29 of 30, 19 of 20
=============================== ======================== ========================

(e) rests on the SRAM macros' typical-only Liberty, derated 10% either way,
and is an estimate. The bank's timing figures are also estimates where the
worst paths touch an SRAM.

Own checks
----------

=================== ==========================================================
Check               Result
=================== ==========================================================
scan shift          bank 4 chains, 1,513 scan flops; top 36 chains, 1,550
                    scan flops: pass
reset from X        RTL and the top's final netlist: pass
Vt mix              4 databases, SLVT 5.4% bank and 7.1% top, none excluded: pass
survivors           rotate proof and the assertions over 12 runs: pass; each
                    of the four planted faults caught
floorplan check     placed bank and top, and the routed levels for the
                    figures: pass (chains 32 to 34 on ``clk``)
flat timing         func setup +32.2 ps SS, hold +9.0 ps FF; shift hold
                    +26.6 ps SS and +5.1 ps FF; no unchecked endpoint: pass
layout figures      clock, IR, hold buffers, Vt and floorplan: pass
=================== ==========================================================

The layout figures give the same values as in signoff-full-1: ``clk`` at the
top's registers 773 to 825 ps at SS, at the banks' pins 482 to 542 ps;
``ctrl_clk`` at 802 to 803 ps; IR drop of bank and top together VDD 1.86% and
VSS 2.54% of the 3% a rail; 2,093 hold buffers in the bank and 4,725 at the
top.

Cells by threshold voltage in the routed databases (``make vt-mix``, limit 35%
SLVT, no cell of the restricted list):

============ ======= ====== ======= ============= ========
Level        Cells   LVT    RVT     SLVT          Excluded
============ ======= ====== ======= ============= ========
bank         15,152  1,798  12,540  814 (5.4%)    0
top          20,696  8,407  10,829  1,460 (7.1%)  0
============ ======= ====== ======= ============= ========

Hand-off
--------

``make -j 6 handoff`` wrote both levels' views from the release's databases
into ``build/handoff`` and listed 48 files in its MANIFEST: for each level
the 22 files of the views table in the hand-off record (``runs/handoff.rst``),
and the four of the cell list. Every check that the target makes passed:

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
abstracts read back         bank 670 signal pins on M5, M1 to M5 obstructed; top 865
                            on M4 and M5, M8 and M9 supply pins, M1 to M7
                            obstructed; 0 misses each: pass
plain SDC against original  12 files (2 levels, 2 modes, 3 corners): every port
                            within 0.001 ps, none over 1 ps: pass
netlists for simulation     bank 381,739 and top 2,625,132 physical-only
                            instances removed, each without a connection: pass
Vt counts                   both routed databases, none excluded: pass
derated timing views        bank and top, SS, TT and FF, late and early written
=========================== ==========================================================

The top's GDS in ``build/handoff`` was then read once with KLayout's Python
module, outside the target: one top cell, ``icache``, with eight instances of
a non-empty ``icache_bank``.

The top's derated views moved its clock-to-output arcs by +32.1 to +94.6 ps
(late) and -119.7 to -59.9 ps (early) at SS against the flow's view, as on
signoff-full-1's build; the bank's at FF by +11.0 to +39.5 ps (late) and
-135.9 to +0.8 ps (early).

Model accuracy
--------------

``make -j 2 model-accuracy`` compared the hand-off views with flat timing at
the bank's edge and with the routed top's own timing at its ports, and
rewrote ``runs/model_accuracy.csv`` byte for byte as committed:

======== ====== ======== ======================== ========
View     Corner Points   Largest difference       Result
======== ====== ======== ======================== ========
bank     SS     20       4.9 ps                   pass
bank     FF     20       4.6 ps                   pass
top      SS     34       1.7 ps                   pass
top      FF     34       0.8 ps                   pass
======== ====== ======== ======================== ========

The limit is 10 ps at every point. No path in the table starts, ends or
passes at an SRAM macro, so none rests on their typical-only view.

Top timing with the hand-off views (diagnostic)
-----------------------------------------------

The top's sign-off reads the bank through the flow's views, which are
nominal and give only the latest clock-to-output. To see what the top's own
timing reads through the hand-off views, the sign-off command's ``slack``
group was run twice more on the release's build (``--only slack``, each into
its own ``--out``, so neither is a sign-off), with a copy of
``signoff/icache.toml`` in a scratch folder outside the repository whose
``icache_bank`` entry named the hand-off views in place of the flow's:

.. code-block:: text

   A: lib = { slow = "build/handoff/icache_bank/icache_bank_ss.lib",
              typical = "build/handoff/icache_bank/icache_bank_tt.lib",
              fast = "build/handoff/icache_bank/icache_bank_ff_early.lib" }
   B: lib = { slow = "build/handoff/icache_bank/icache_bank_ss_early.lib",
              typical = "build/handoff/icache_bank/icache_bank_tt_early.lib",
              fast = "build/handoff/icache_bank/icache_bank_ff.lib" }

The command takes one view a corner, so A reads the late view at SS and TT
and the early one at FF, and B the reverse. It also applies the top's own 5%
derates to the bank's arcs, which the hand-off views already hold, so both
runs derate the bank twice, which is pessimistic.

==== ====================================================================== ========
Run  Result                                                                  Time
==== ====================================================================== ========
A    29 of 30 items pass; setup at SS, functional mode, -2.1 ps at           30 min
     ``u_bank0/win_data[119]`` to ``u_fetch.fetch_rsp_data[119]`` (one
     endpoint); hold at every corner as in sign-off, worst +15.7 ps at FF
B    30 of 30 items pass; worst setup +22.3 ps at SS, hold +15.7 ps at FF,   33 min
     as in sign-off
==== ====================================================================== ========

The one miss is the double derate: the same path reads +32.2 ps in flat
timing, +33.6 ps through the late view read once (``make model-accuracy``)
and +43.9 ps in sign-off through the flow's view. No hold check changed its
worst path or figure in either run. The sign-off runs of release 1.0 are the
ones above; these two runs only bound what the flow's views hide.

Earlier attempts
----------------

- A first release run, on a clean clone of commit d91ea51, gave SIGNOFF PASS
  at the bank (29 checks, the record check among them) and was stopped during
  the top's sign-off so that the release could carry the derated timing views
  of commit dee5eeb.
- A second, on a clean clone of commit 7936bff, gave SIGNOFF PASS at the bank
  and was ended during the top's sign-off when the build machine was shut
  down. Nothing of it was kept; this run started again from a fresh clone on
  the replaced machine.

Not done
--------

- The run's own log is not committed; the figures above are read from it and
  from the files that it wrote.
- The top's sign-off reads the bank's Liberty as the flow writes it (nominal,
  late arcs only), as in every earlier run; flat timing judges the paths
  across the bank's edge (see the README's status).
