Top clock tree and routing
==========================

The placed top was taken through the clock tree, global and detailed routing,
fill and extraction, with the eight banks as hardened blocks: the routed
bank's abstract, its Liberty at SS and FF, and its GDS for the merge. Signals
are routed on M2 to M7. M8 and M9 carry the supply grid, which joins each
bank's M5 straps. Timing is at SS and FF, as in the bank.

.. code-block:: sh

   make route-top gds-top views-top

From placement to views the top takes about six minutes on four threads, 43 s
of it in detailed routing and about two minutes in the GDS merge (326 MB with
the eight banks).

Result
------

=============================== ===================================================
Figure                          Routed top
=============================== ===================================================
WNS / TNS (setup, router)       -6.7 ps / -6.7 ps (``scan_out[35]``, below)
worst hold (router)             +27.6 ps
clock tree of ``clk``           17 levels, 114 leaf buffers, 554 ps (bank pins) to
                                888 ps (registers) at SS
clock tree of ``ctrl_clk``      57 registers, 35 delay buffers at the port
hold buffers                    about 5,560 (tree stage 4,515, global route 1,042)
global route                    697 tracks over the 25% reserve on 688 gcell edges,
                                all with free tracks, worst 108%
router violations               0
cells / taps                    21,581 / 17,193
utilization                     72.0% of the core (banks, cells, taps)
LVT / RVT / SLVT                41.8% / 50.9% / 7.3%
=============================== ===================================================

The table is of route-top-5. The picture is of route-top-7, the current
layout, whose changes are described below.

.. image:: route-top.png

Clock trees
-----------

The tree of ``clk`` is balanced to the banks' clock pins, whose views carry
the bank's own tree as ``max_clock_tree_path`` (295 ps at SS). The builder
clocks the bank pins about 300 ps ahead of the top's registers, so that the
bank's registers and the top's meet, and the top's registers end up near 870
ps at SS. No bank input then needs hold repair in bulk.

``ctrl_clk`` enters at a port of its own, edge-aligned with ``clk``, and its
57 registers got a tree of 74 ps. Paths between the two clocks then saw the
whole difference as skew:

.. code-block:: text

   Startpoint: scan_in[35] (input port clocked by clk)
   Endpoint: u_ctrl.s_axi_rdata[5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ctrl_clk)
   worst slack max -515.58

and hold repair strung up to 16 buffers on paths such as ``u_ctrl.seen_q``
to ``u_fill.marked_q``. The tree stage now puts a chain of BUFx2 at the
``ctrl_clk`` port, one buffer at a time, until the mean arrival at its
registers reaches that of ``clk`` at SS:

.. code-block:: text

   clock tree: ctrl_clk delayed by 35 buffers to 869.0 ps, clk at 869.3 ps

Repairs
-------

The repairs after the tree and on the global routes are those of the bank,
with three changes at the top.

- ``repair_design`` on the global routes inserted 14,274 buffers on 12,525
  nets, most over the banks, where no slew or load limit was broken (the
  router's own buffering, see the tools' notes). Setup then read -155 ps
  after repair. The top's global-route stage repairs timing alone.
- Port buffers and the repairs took SLVT buffers, up to 43.7% of the top's
  cells against the 35% allowed. SLVT buffers and inverters are barred at
  the top, which gave 7.9%.
- The first sign-off of the top missed hold at FF by 12.3 ps on 66 input
  registers (``fill_data[95]`` to ``u_fill.beat_data_q[95]``), which the
  router had read at +10 ps. The top's hold margin is 35 ps instead of 12,
  for about 1,800 more hold buffers.

=========================================== ======== ======== ======= ======
Top run                                     WNS (ps) hold(ps) SLVT    cells
=========================================== ======== ======== ======= ======
first route, ``ctrl_clk`` 600 ps early      -339.3   +11.8
``ctrl_clk`` delayed, repair_design at GRT  -155.0   +11.8
timing-only repair on global routes         +82.2    -1.0     43.7%   18,421
SLVT buffers barred, routed bank views      -4.6     +10.1    7.9%    19,744
hold margin 35 ps                           -6.7     +27.6    7.3%    21,581
=========================================== ======== ======== ======= ======

The first two rows are at global route, after repair. The others are the
router's figures after extraction.

The worst path is the last flop of the top's ``ctrl_clk`` chain to its scan
output, ``u_ctrl.s_axi_rdata[19]`` to ``scan_out[35]``, which has the
functional budget of 470 ps. Its register is clocked 78 ps after the mean of
``clk``. Sign-off, on its own extraction, met setup there (see the top's
sign-off record).

Timing ECO
----------

The routed top now goes through a timing ECO before fill (``5_3_eco``). Its
first form repaired on the router's own extraction, and missed: sign-off read
setup at SS -10.9 ps on ``u_bank3/win_data[65]`` to
``u_fetch.fetch_rsp_data[65]``, where the router had read +5.1 ps. Timed by the
router on both SPEF files, that one path read:

.. code-block:: text

   router's extraction:    rebuffer26301/Y  75.7 ps   remap18747/Y  69.3 ps   slack +56.3 ps
   sign-off's extraction:  rebuffer26301/Y 109.2 ps   remap18747/Y  96.7 ps   slack -11.1 ps

The timer agrees with sign-off, the extraction does not: the router reads the
long wires of the spine up to 33 ps faster. The ECO now reads a SPEF that
OpenROAD extracts from the routed DEF as sign-off does, repairs setup with a
10 ps margin and hold with 15 ps, legalizes, takes the wires off every net of
a new, resized or moved cell and routes those again.

=================================== ============ ============ ========
Top, current bank views             setup SS     hold FF      cells
=================================== ============ ============ ========
before the ECO (sign-off's RC)      -11.06 ps    -2.80 ps     21,384
after the ECO (sign-off's RC)       +11.15 ps    +24.79 ps    21,786
=================================== ============ ============ ========

Both rows are the router's timer on an OpenROAD extraction, with both corners
loaded in one session. The ECO added 402 hold buffers and resized 27 cells,
and routed 748 nets again with no violations left. Sign-off's whole run on
this top is in the top's sign-off record.

The grid's M5-to-M8 stacks now take six rows of cuts at most, so their M6
landing shapes are 0.454 um tall instead of 1.574 um (M6.W.2 allows 0.64 um).

Grid and scan pins of route-top-7
---------------------------------

The whole run on route-top-6 failed only the static IR drop, after the grid's
stacks had been cut to six rows (see the top's sign-off record). The M8
straps are now 0.6 um wide, with full stacks under them, every 2.7 um for
each rail. The first layout on the new grid missed setup by 61 ps at
``scan_out[35]``: the ``ctrl_clk`` chain's pins were on the east edge, so its
last flop's output crossed the whole spine within the 470 ps budget of a
functional port. That chain's pins now sit on the west edge with the
AXI4-Lite pins, next to its registers.

========================== ============ ============ ======== =======
Top                        setup SS     hold FF      cells    IR VDD
========================== ============ ============ ======== =======
route-top-6                +11.2 ps     +24.8 ps     21,786   4.83%
route-top-7                +15.3 ps     +29.2 ps     20,948   1.54%
route-top-8                +18.6 ps     +30.0 ps     21,088   not run
========================== ============ ============ ======== =======

route-top-8 keeps the stacks to seven rows of cuts (V7.M7.EN.1, see the top's
sign-off record) and its ECO keeps 20 ps of setup instead of 10.

Slack is the router's timer on OpenROAD's extraction after the ECO, which
read within 1.5 ps of sign-off on route-top-6. The IR drop is sign-off's.

Extraction of the views and the hold margin
-------------------------------------------

route-top-9 (commit d573b58) is route-top-8 rebuilt after the bank's Liberty
views and both levels' final reports moved to OpenROAD's extraction of the
final DEF (the bank's SS arcs moved by -15 to +7 ps). route-top-10 (commit
b126337) then lowers the top's hold margin at the tree and global route from
35 to 15 ps, since the ECO repairs hold again on the routed parasitics as
sign-off extracts them. Figures below are the final report's (OpenROAD's
extraction, both corners in one session) against sign-off's (one corner a
session), in ``func``.

=============== ========== ========== ========== ========== ======== ======
Top             setup SS   setup FF   hold SS    hold FF    cells    hold
                                                                     buffers
=============== ========== ========== ========== ========== ======== ======
route-top-9     +25.4 ps   +292.7 ps  +59.9 ps   +30.3 ps   21,731   5,760
signoff-top-6   +4.5 ps    +267.1 ps  +70.8 ps   +22.9 ps
gap             -20.9 ps   -25.6 ps   +10.9 ps   -7.4 ps
route-top-10    +26.5 ps   +277.2 ps  +41.2 ps   +15.7 ps   20,696   4,725
signoff-top-7   +22.3 ps   +277.6 ps  +41.2 ps   +15.7 ps
gap             -4.2 ps    +0.4 ps    0.0 ps     0.0 ps
=============== ========== ========== ========== ========== ======== ======

On route-top-9 the worst setup path at SS was ``fetch_req_va[6]`` into
``u_fetch.f1_va[6]`` through 14 hold buffers (about 400 ps). Its input budget
counts from the reference register that the SDC picks as nearest the mean
clock arrival. The flow's two-corner session picked one at 843.4 ps, and
sign-off at SS picked ``u_reset.stage_q[0]`` at 866.2 ps, so sign-off started
the same budget 22.8 ps later. With the lower hold margin the chain is shorter
and the same port reads +22.3 ps at sign-off; what remains of the gap is that
choice of register, 4.2 ps on route-top-10. Hold at FF now reads the same in
both.

Early view of the bank at FF
----------------------------

OpenROAD's FF view of the bank gives each output its latest clock-to-output,
so the top's hold repair and sign-off took the latest arc for hold at FF too.
route-top-11 (commit 185e61e) is route-top-10 rebuilt from the clock tree with
the bank's nominal early view at FF in its place, for the tree, global route,
the ECO and the final report. SS keeps OpenROAD's view. The top's tree script
is that of commit 2dd0fe7. The tree stage's log shows the view read:

.. code-block:: text

   read build/flow/icache_bank/icache_bank_ff_early.lib generated-by: unknown

The view is timed again in OpenSTA as the hand-off's views are, with the
derates taken off, and is checked as it is written:

.. code-block:: text

   view_timing: icache_bank 17008 arcs timed without derates
   view_derate: 1063 arcs; clock-to-output moved +1.8 to +21.4 ps late, -125.1 to +11.1 ps early
   check_early_view: 1580 setup and hold tables, 546 clock-to-output tables in both views
   check_early_view: late view minus early view at 5 fF and a 20 ps clock: -2.3 ps (scan_out[2] cell_rise) to 120.9 ps (win_data[122] cell_rise)
   check_early_view: every early clock-to-output is at or below the latest arrival timed with it

Against OpenROAD's FF view the early view is not below at every point. At a
20 ps clock, 14 points of the ``scan_out`` tables lie above it by up to
2.3 ps, and at 40 and 80 ps clocks 140 points each, by up to 6.1 and 11.1 ps.
OpenROAD's table has no clock transition, and its latest arrival reads 1.8 to
21.4 ps below OpenSTA's (the ``late`` figures above), so the early view stays
as timed. Its setup and hold tables lie within 9.7 ps of OpenROAD's at a
20 ps clock and 50 ps data transition, hold lower and setup higher.

Final report (ps), and hold buffers of the tree (CTS), global route (GRT) and
ECO:

============= ======== ======== ======= ======= ======== ===== ===== ===== =====
Top           setup SS setup FF hold SS hold FF cells    CTS   GRT   ECO   all
============= ======== ======== ======= ======= ======== ===== ===== ===== =====
route-top-10  +26.5    +277.2   +41.2   +15.7   20,696   2,810 622   1,293 4,725
route-top-11  +29.2    +276.0   +41.2   +16.0   20,471   2,810 652   1,038 4,500
============= ======== ======== ======= ======= ======== ===== ===== ===== =====

route-top-10 was built again in the same clone for its row, and gave the same
figures as before. The tree stage repaired the same 587 endpoints with the
same number of buffers. Global route inserted 30 more, and the ECO found 70
endpoints under its margin instead of 74 and inserted 255 fewer. Whether the
view caused those differences was not shown.

The sign-off command's slack group passed all 30 items on both layouts
(route-top-11's run is signoff-top-8), in ``func``:

================ ========== ========== ========== ==========
Sign-off         setup SS   setup FF   hold SS    hold FF
================ ========== ========== ========== ==========
route-top-10     +22.3 ps   +277.6 ps  +27.9 ps   +15.7 ps
signoff-top-8    +29.6 ps   +281.8 ps  +30.0 ps   +16.0 ps
================ ========== ========== ========== ==========

Of the worst items, only output setup at TT and FF starts in a bank. Hold at
FF is the same top path in both runs (``u_fetch.g_last[7].va_q[27]`` to
``u_fetch.f1_va[32]``), and so is hold at SS (``u_ctrl.replays_q[23]`` to
``u_ctrl.s_axi_rdata[23]``). Setup at SS moved from ``fetch_req_va[25]`` to
``fetch_req_va[2]``, whose budget starts at a reference register clocked 12.5
ps later and whose register is clocked 16.0 ps later. The worst output setup
at FF is still ``u_bank2/scan_out[3]`` to ``scan_out[11]``, which now reads
the early arc (+407.1 ps against +395.3 ps).

In an OpenSTA session on route-top-11 at FF, with the top's constraints and
final SPEF, the worst hold of the 501 endpoints behind the bank outputs reads
+44.9 ps through the early view and +49.0 ps through OpenROAD's
(``u_fill.halves_q[2][1]``). The bank inputs' worst hold reads +63.4 ps and
+50.6 ps (``u_bank3/scan_in[2]``).

Not run on route-top-11: the GDS merge, flat timing, the hand-off views of
the top, model accuracy and the rest of sign-off.

Power sources
-------------

The sign-off configuration feeds each rail at bumps on a 43.2 um grid, the
two rails staggered by half a pitch. Each bump is a 16 um pad over one M9
strap of its rail, given as three feed points 6 um apart on that strap: 171
bumps for VDD and 144 for VSS.

Open
----

- The top's tree is deep (up to 16 cells, 773 to 825 ps at SS at the top's
  registers in signoff-full-1), because the banks' registers sit 250 to
  280 ps behind their pins. The early and late derates on that depth cost
  about 45 ps of hold at the ports at FF, which is where most of the hold
  buffers went (the plan's clocking section).
- The ``ctrl_clk`` chain is matched at SS only; FF relies on hold repair.
- Placement now depends on the routed bank's views, so ``make place-top``
  routes the bank first.
