Sign-off from a clean checkout (signoff-full-1)
===============================================

One ``make signoff`` was run from a fresh clone of commit 0df8457 with an
empty ``build/``: synthesis and layout of both levels to GDS and views, the
bank's whole sign-off run, the top's, then the own checks, the floorplan
check, flat timing and the layout figures. Whole runs took eight cores
(``WHOLE_RUN_JOBS``), the router four threads and each part's own targets ran
four at a time. It took 147 minutes.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record

Both levels were signed off under the locked limits, die-area goals included:

.. code-block:: text

   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ======================== ========================
Figure                          Bank (route-bank-7)      Top (route-top-10)
=============================== ======================== ========================
setup, worst, SS                +16.7 ps                 +22.3 ps (``fetch_req_va[25]``)
hold, worst, FF                 +7.9 ps                  +15.7 ps
setup and hold, shift mode      +5,517 ps, +7.9 ps       +5,026 ps, +15.7 ps
static IR drop, worst rail      0.32% (VSS)              2.22% (VSS); VDD 1.54%
power at the workload           69.1 mW (e)              565.3 mW with eight banks (e)
die area                        27,750.1 um2             313,432.4 um2
utilization                     54.6%                    72.1%
placed cells                    15,152                   20,696
DRC violations                  0                        0
=============================== ======================== ========================

(e) rests on the SRAM macros' typical-only Liberty, derated 10% either way,
and is an estimate. The bank's timing figures are also estimates where the
worst paths touch an SRAM.

Own checks
----------

=================== ==========================================================
Check               Result
=================== ==========================================================
scan shift          bank 4 chains of 1,513 flops, top 36 chains of 1,550: pass
reset from X        RTL and the top's netlist: pass
Vt mix              4 databases, SLVT 5.4% bank and 7.1% top, none excluded: pass
survivors           rotate proof and the assertions over 12 runs: pass
floorplan check     placed bank and top: pass
flat timing         func setup +32.2 ps SS, hold +9.0 ps FF; shift hold
                    +26.6 ps SS and +5.1 ps FF; no unchecked endpoint: pass
layout figures      failed in the floorplan figures (below); passed when
                    rerun on the same databases with the check corrected
=================== ==========================================================

The run ended with ``signoff: failed: layout-figures``. The floorplan check,
run on the routed top for its figures, read scan chains 32 to 34 as on two
clocks:

.. code-block:: text

   FAIL chain scan_in[32] to scan_out[32]: clocks clk, clknet_5_2_0_clk

It traced clock nets through buffers, inverters and clock gates, but not
through the CKINVDCx12 cells that the top's tree now uses, while the scan
shift of the same run found the three chains shifting on ``clk``. The check
takes CKINV cells since commit 16d649f; ``make layout-figures`` was then run
again on the run's databases and passed. The layout figures give, at SS:
``clk`` at the top's registers 773 to 825 ps, at the banks' pins 482 to
542 ps, at the banks' registers through the top 726 to 818 ps, ``ctrl_clk``
at 802 to 803 ps, a tree of up to 16 cells; IR drop of bank and top together
VDD 1.86% and VSS 2.54% of the 3% a rail; 2,093 hold buffers in the bank and
4,725 at the top.

The top's GDS equals, byte for byte, the one that the partial run
signoff-top-7 read, and the bank's the one of signoff-bank-6.
Commit 64bcd78 later wrote the placed repairs' hold margin once, in
``flow/common.tcl``. Both levels rebuilt from the floorplan with it gave GDS,
DEF and the bank's Liberty identical byte for byte to this run's.

Hand-off
--------

``make -j 3 handoff`` on the same build took 9 minutes and passed its checks
(abstracts read back, plain SDC against the original within 1 ps, netlists
for simulation, Vt counts). ``make model-accuracy`` failed, as recorded in
the hand-off record: the Liberty views leave out the 5% derates and the early
clock-to-output arc, so timing across the bank's edge is judged by flat
timing.
Commit dee5eeb later timed the hand-off views again with the derates and
gave each level a late and an early view; on this build they agree with flat
timing within 4.9 ps (``runs/handoff.rst``).

Earlier attempts
----------------

- At commit b126337 the run was first given ``--record --release``. The
  command refuses the pair (``SIGNOFF ERROR: CI and releases compare figures
  with the record; write it in a run of your own``), so both levels stopped
  at once.
- A second attempt at the same commit passed the bank (SIGNOFF PASS, 28
  checks) and was stopped in the top's run, by a stop meant for signoff-top-6
  that matched the same command line. The run was then started again from a
  fresh clone.

Not done
--------

- No run with ``--release``: the command needs the record written first.
  The release run followed as release-1.0 (``runs/release-1.0.rst``), on
  commit 8840798, and gave the same figures.
- The run's own log is not committed; the figures above are read from it
  and from the files that it wrote.
