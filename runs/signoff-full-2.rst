Whole sign-off of the 1.1 layouts with the record (signoff-full-2)
==================================================================

One ``make signoff`` with ``--record`` was run on the layouts of release 1.1,
bank-tree-1 and route-top-18 (``runs/bank-tree.rst``, ``runs/top-tree.rst``),
at commit b487cfa. It ran in the working copy, on the flow's build that made
those layouts: a make of the layout and view targets just before found every
stage up to date against the content of its inputs at that commit, and
rebuilt only the bank's final timing reports and the copies of the top's
SPEF. The run then made the bank's whole sign-off run, the top's, the
own checks, the floorplan check, flat timing and the layout figures ran. Whole
runs took twelve cores (``WHOLE_RUN_JOBS=12``), and each part's own targets
ran four at a time. It took 155 minutes: 25 for the bank's run, 118 for the
top's and 12 for the rest.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record WHOLE_RUN_JOBS=12

The make target ended with ``signoff: every part passed``. Both levels were
signed off under the locked limits, die-area goals included:

.. code-block:: text

   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote 23 figures a level into ``runs/signoff.csv``, which
the release run compares with. Against release-1.0's record:

=============================== ======================== ======================== =======================
Figure                          Bank (bank-tree-1)       Top (route-top-18)       release-1.0, bank / top
=============================== ======================== ======================== =======================
setup, worst, SS                +17.3 ps                 +87.2 ps                 +16.7 / +22.3 ps
hold, worst, FF                 +11.0 ps                 +17.4 ps                 +7.9 / +15.7 ps
setup and hold, shift mode      +5,524 ps, +11.0 ps      +5,122 ps, +17.4 ps      +5,517 / +5,026 ps
static IR drop, worst rail      0.313% (VDD and VSS)     2.22% (VSS); VDD 1.54%   0.32% / 2.22%
power at the workload           69.107 mW (e)            564.310 mW with eight    69.097 / 565.349 mW (e)
                                                         banks (e)
cell area                       1,777.0 um2              2,545.3 um2              1,865.4 / 3,071.1 um2
utilization                     54.3%                    71.9%                    54.6% / 72.1%
placed cells                    14,106                   19,532                   15,152 / 20,696
wire length                     339,713 um               1,316,105 um             343,566 / 1,285,860 um
DRC violations                  0                        0                        0 / 0
=============================== ======================== ======================== =======================

(e) rests on the SRAM macros' typical-only Liberty, derated 10% either way,
and is an estimate. The bank's timing figures are also estimates where the
worst paths touch an SRAM.

The worst paths: the bank's setup at SS is the clock-gating check of
``u_fill_gate.u_icg`` from ``fill_valid``, and its hold at FF the input
``scan_in[3]`` into ``s3_set[2]``. The top's setup at SS is
``u_fetch.fetch_rsp_replay`` to ``u_ctrl.replays_q[31]``, both on ``clk``,
and its hold at FF ``u_fill.beat_data_q[149]`` to
``u_fill.beat_data_q[148]`` on the fill unit's scan chain. The top read the
bank at SS and TT through OpenROAD's late views and at FF through the bank's
nominal early view. Flat timing's worst hold at FF lies inside a bank
(``u_bank0/f3_set[2]`` to ``u_bank0/valid_q[28][0]``, +13.0 ps in both modes).

Own checks
----------

=================== ==========================================================
Check               Result
=================== ==========================================================
scan shift          bank 4 chains of 1,513 flops, top 36 chains of 1,550: pass
reset from X        RTL and the top's netlist: pass
Vt mix              4 databases, SLVT 8.6% bank and 3.9% top, none excluded: pass
survivors           rotate proof and the assertions over 12 runs, and each
                    seen to fail on its mutated copy: pass
floorplan check     placed bank and top: pass
flat timing         func setup +87.2 ps SS, hold +21.6 ps SS and +13.0 ps FF;
                    shift hold +21.6 ps SS and +13.0 ps FF; no unchecked
                    endpoint: pass
layout figures      clock, IR, hold-buffer, Vt and floorplan figures: pass
=================== ==========================================================

The layout figures (``make layout-figures``, derates off, functional mode,
in ps; SS / TT / FF):

================================= ============================= ==============
Figure                            signoff-full-2                release-1.0
================================= ============================= ==============
``clk`` at the top's registers,   545.3 / 389.6 / 299.7         803.1 SS
mean
``clk`` at the bank pins          280.3 to 322.4 SS             482 to 542 SS
bank's registers from its pin,    227.2 / 162.7 / 126.2         264.8 SS
mean
``ctrl_clk`` registers' mean      555.7 / 396.2 / 304.1         0.4 / 48 /
(after ``clk``'s by)              (+10.4 / +6.6 / +4.4)         72.7 apart
flat, every ``clk`` register      459.2 to 574.9 SS             726 to 825 SS
tree depth, top / bank            16 / 4                        16 / 6
hold buffers, bank / top          1,167 / 3,537 (12,873 in the  2,093 / 4,725
                                  block)                        (21,469)
IR drop, bank + top, VDD / VSS    1.86% / 2.53% of 3%           1.86% / 2.54%
================================= ============================= ==============

The top's tree depth counts the cells from the ``clk`` pin to a register,
the delay cells that balance the top's registers to the banks included
(``runs/top-tree.rst``). The hold-buffer figures are traced through the stage
databases since commit e93adba (``runs/own-checks.rst``, *Hold buffers*).

Not done
--------

- This run is not the release run. That is release-1.1
  (``runs/release-1.1.rst``), one ``make signoff SIGNOFF_ARGS=--release`` on
  a fresh clone of commit da00016 with an empty ``build/``, compared with
  this record.
- This run did not start from an empty ``build/``; the layouts it read are
  those that the route-top-18 and bank-tree-1 records describe. A fresh clone
  of commit bd7b5e4 with an empty ``build/`` then built both levels' layouts
  and views (``make -j 4`` of the bank's and the top's route, GDS and view
  targets, 13 minutes): the final DEF and GDS of both levels, the top's ECO
  DEF and netlist, and the bank's LEF, SS Liberty and early FF Liberty equal
  this run's byte for byte, and the SPEF files differ only in their date
  line.
- The run's own log is not committed; the figures above are read from it,
  from the sign-off reports and from the files that the layout figures wrote.
