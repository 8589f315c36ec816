Release 1.1 (release-1.1)
=========================

Release 1.1 is commit da00016. One ``make signoff`` with the sign-off
command's release bars was run on a fresh clone of that commit with an empty
``build/`` and an empty ``HOME``: synthesis and layout of both levels to GDS
and views, the bank's whole sign-off run, the top's, then the own checks, the
floorplan check, flat timing and the layout figures. ``make handoff`` and
``make model-accuracy`` followed on the same build. Whole runs took twelve
cores (``WHOLE_RUN_JOBS=12``), and each part's own targets ran four at a
time.

Of the 168 minutes of ``make signoff``, the synthesis, layout and views of
both levels took 14, the bank's whole run 28, the top's 112 and the own checks,
floorplan check, flat timing and layout figures 14. signoff-full-2's whole
runs took 25 and 118 minutes; a first release run of the same commit, on the
build machine before this one, took 80 minutes in all (*Earlier attempts*).

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release WHOLE_RUN_JOBS=12    # 168 min
   make -j 6 handoff                                        # 18 min
   make -j 2 model-accuracy                                 # 5 min

Verdicts
--------

Both levels were signed off with the release bars, under which nothing may
stand open and the run's figures are compared with the record that
signoff-full-2 wrote (``runs/signoff.csv``). The make target ended with
``signoff: every part passed``.

.. code-block:: text

   SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS icache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own row in ``signoff/pending``, ``release-1.1:hold_buffers``,
names no check of either configuration, so the command neither read it as an
open item nor asked for it to be removed; the hold-buffer target stays missed
(below).

The top's groups, from the run's log:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  rtl          6 of 6 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 1206 s
   PASS  coverage     3 of 3 items passed, 1213 s
   PASS  gatesim      24 of 24 items passed, 1257 s
   PASS  placement    4 of 4 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 1481 s
   PASS  crossings    2 of 2 items passed, 2544 s
   PASS  power        4 of 4 items passed, 3478 s
   PASS  grid         7 of 7 items passed, 3770 s
   PASS  macros       7 of 7 items passed, 3875 s
   PASS  parasitics   3 of 3 items passed, 4104 s
   PASS  electrical   13 of 13 items passed, 4104 s
   PASS  slack        30 of 30 items passed, 4104 s
   PASS  corners      11 of 11 items passed, 4105 s
   PASS  lvs          7 of 7 items passed, 4292 s
   PASS  exceptions   3 of 3 items passed, 4982 s
   PASS  clocks       16 of 16 items passed, 4982 s
   PASS  constrained  19 of 19 items passed, 4982 s
   PASS  sdc          21 of 21 items passed, 4983 s
   PASS  drc          3 of 3 items passed, 5016 s
   PASS  ir           2 of 2 items passed, 6241 s
   PASS  routing      6 of 6 items passed, 6715 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s

The record check passed its 25 items at each level: every one of the 23
recorded figures of each level (slack, area, cells, power, wire length and the
bench's figures) is equal to signoff-full-2's to the record's precision, and
so are the own checks' figures below. signoff-full-2's build was not kept (the
build machine has been replaced since), so the layout files of the two runs
were not compared file by file. The pictures that the flow drew of both
final layouts in this run equal, byte for byte, those committed with the
layout records (``runs/route-top-18.png`` and ``runs/bank-tree-1.png``).

.. image:: route-top-18.png

=============================== ======================== ========================
Figure                          Bank                     Top
=============================== ======================== ========================
setup, worst, SS                +17.3 ps                 +87.2 ps
hold, worst, FF                 +11.0 ps                 +17.4 ps
setup and hold, shift mode      +5,524 ps, +11.0 ps      +5,122 ps, +17.4 ps
static IR drop, worst rail      0.31% (VDD and VSS)      2.22% (VSS); VDD 1.54%
power at the workload           69.1 mW (e)              564.3 mW with eight banks (e)
die area                        27,750.1 um2             313,432.4 um2
utilization                     54.3%                    71.9%
placed cells                    14,106                   19,532
wire length                     339,713 um               1,316,105 um
timed endpoints                 11,402                   13,308
DRC violations                  0                        0
clock skew, port skew           19.1 ps, 10.1 ps         51.3 ps, 22.6 ps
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
                    scan flops (chain 35, 57 flops on ``ctrl_clk``): pass
reset from X        RTL (15 sources) and the top's final netlist (8): pass
Vt mix              4 databases, SLVT 8.6% bank and 3.9% top, none excluded: pass
survivors           rotate proof and the assertions over 12 runs: pass; each
                    of the four planted faults caught
floorplan check     placed bank and top, and the routed levels for the
                    figures: 0 failed each; widest channel 11.880 um
flat timing         func setup +87.2 ps SS, +343.1 ps FF; hold +21.6 ps SS,
                    +13.0 ps FF; shift setup +3,713.9 ps SS, hold +13.0 ps
                    FF; 0 unchecked endpoints in each: pass
layout figures      clock, IR, hold buffers, Vt and floorplan: pass
=================== ==========================================================

The layout figures give the same values as in signoff-full-2:

- ``clk`` at the top's registers at a mean of 545.3 ps at SS (520.4 to
  574.9), 389.6 ps at TT and 299.7 ps at FF; at the banks' pins 280.3 to
  322.4 ps at SS; the top's tree 16 cells deep;
- ``ctrl_clk`` at its 57 registers at a mean of 555.7, 396.2 and 304.1 ps at
  SS, TT and FF, 10.4, 6.6 and 4.4 ps after ``clk``'s;
- the bank's registers at 227.2, 162.7 and 126.2 ps, its tree 4 cells deep;
- IR drop of bank and top together, VDD 1.86% and VSS 2.53% of the 3% a rail
  (bank 0.31% on each rail, top 1.54% VDD at ``u_bank5`` and 2.22% VSS at
  ``u_bank7``);
- 1,167 hold buffers in the bank (1,019 at the tree stage, 149 added and one
  taken out at global route) and 3,537 at the top (2,323, 633 and 581 at the
  timing ECO): 8 x 1,167 + 3,537 = 12,873.

Cells by threshold voltage in the routed databases (``make vt-mix``, limit
35% SLVT, no cell of the restricted list):

============ ======= ====== ======= ============= ========
Level        Cells   LVT    RVT     SLVT          Excluded
============ ======= ====== ======= ============= ========
bank         14,106  2,043  10,851  1,212 (8.6%)  0
top          19,532  7,878  10,900  754 (3.9%)    0
============ ======= ====== ======= ============= ========

Hand-off
--------

``make -j 6 handoff`` wrote both levels' views from the release's databases
into ``build/handoff`` and listed 48 files in its MANIFEST, as on
signoff-full-2's build (``runs/handoff.rst``, *On the 1.1 layouts*). Every
check that the target makes passed:

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
abstracts read back         bank 670 signal pins on M5, M1 to M5 obstructed; top 865
                            on M4 and M5, M1 to M7 obstructed; 0 misses each: pass
plain SDC against original  12 files (2 levels, 2 modes, 3 corners): every port
                            within 0.001 ps, none over 1 ps: pass
netlists for simulation     bank 384,770 and top 2,642,847 physical-only
                            instances removed: pass
Vt counts                   both routed databases, none excluded: pass
derated timing views        bank and top, SS, TT and FF, late and early written
=========================== ==========================================================

The derated views moved the clock-to-output arcs against the flow's views by
the same ranges as on signoff-full-2's build: the bank's 1,063 arcs at SS by
+19.1 to +74.3 ps (late) and -239.2 to +1.4 ps (early), the top's 1,259 by
+17.6 to +77.5 ps and -85.3 to -35.8 ps.

The top's GDS in ``build/handoff`` was then read once with KLayout's Python
module, outside the target: one top cell, ``icache``, with eight instances of
a non-empty ``icache_bank`` (186.192 x 149.04 um) in R0, at x = 6.048,
203.904, 401.76 and 599.616 um and y = 79.92 and 240.84 um.

Model accuracy
--------------

``make -j 2 model-accuracy`` compared the hand-off views with flat timing at
the bank's edge and with the routed top's own timing at its ports, and
rewrote ``runs/model_accuracy.csv`` byte for byte as committed (108 rows):

======== ====== ======== ======================== ========
View     Corner Points   Largest difference       Result
======== ====== ======== ======================== ========
bank     SS     20       8.8 ps                   pass
bank     FF     20       7.8 ps                   pass
top      SS     34       4.0 ps                   pass
top      FF     34       1.7 ps                   pass
======== ====== ======== ======================== ========

The limit is 10 ps at every point. The bank's 8.8 ps, the hold of
``u_bank6/win_data[228]`` at SS, is the one of signoff-full-2's build; about
5 ps of it were not traced (``runs/handoff.rst``, *On the 1.1 layouts*).

Earlier attempts
----------------

- A first release run of commit da00016, on a fresh clone on the build
  machine before this one, ended ``make signoff`` with SIGNOFF PASS at both
  levels in 80 minutes; its verdicts and recorded figures, as read from its
  log at the time, were those above. The machine was replaced while ``make
  handoff`` ran, and nothing of that run was kept, its log included, so
  those figures can no longer be checked; this run started again from a
  fresh clone on the replaced machine.

Not done
--------

- The run's own log is not committed; the figures above are read from it and
  from the files that it wrote.
- The hold buffers of the block miss the 1.1 target of 12,000; the row
  ``release-1.1:hold_buffers`` in ``signoff/pending`` gives the figure and
  what limits it.
- Hold at SS and TT on paths from the bank's outputs, and setup on the bank's
  inputs, are read at the top through a late view, since the command takes
  one view a corner; flat timing judges those paths (see the README's
  status).
