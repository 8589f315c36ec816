Top sign-off
============

The routed top was run through the whole sign-off after the bank's runs, with
the eight banks as hardened blocks (the routed bank's LEF, Liberty and GDS)
and the supply fed at bumps on the M9 straps. The run used four cores and
about 17 GB, and took 121 minutes, most of it in the DRC deck's windows, the
mutants and the routing check's tiles.

.. code-block:: sh

   make signoff-top

Run 1
-----

Run 1 was made on the top of the third row of the routing record's table
(SLVT buffers barred, routed bank views, hold margin 12 ps).

=================================== ==================================================
Check                               Result
=================================== ==================================================
design, RTL, equivalence            pass
bench, coverage, gatesim            pass (15, 3 and 22 items)
placement, LVS, grid, macros        pass
crossings, clocks, SDC              pass (clocks 16 of 16 items)
constrained, exceptions, corners    pass
electrical, parasitics, power       pass
routing                             pass (6 of 6 items)
IR drop                             pass: VDD 4.9 mV (0.70%), VSS 8.1 mV (1.16%), bar 2.5%
slack                               28 of 30: hold at FF missed, func and shift
structure                           40 unread inputs without an ``[[allow]]`` entry
DRC                                 M6.W.2, 1,389 markers (below)
levels, record                      no passing bank run on this GDS, no recorded row
mutants                             control 13 of 20 caught, bar 14
=================================== ==================================================

.. code-block:: text

   FAIL  slack        28 of 30 items passed
         fail hold/func/FF: -0.012282 ns (at least 0), fill_data[95] to
         u_fill.beat_data_q[95]$_DFF_P_/D; 66 of 6269 endpoints miss, by 0.17 ns in all

Setup was met in both modes at every corner, +9.4 ps at SS (``u_bank0`` to
``u_fetch.fetch_rsp_data[117]``, the window's way across the top) and +281.5
ps at FF. Hold was met at SS (+20.1 ps) and TT.
The 66 hold misses are input registers of the fill beat, whose budgets count
from the mean clock arrival of a tree about 870 ps deep. The router read them
at +10 ps. The top's hold margin is now 35 ps (routing record, last row).

The structure and mutants misses are the RTL's and the testbench's.

The drop was computed with the supply fed at the 513 VDD and 432 VSS feed
points of the bumps (three points on the M9 strap under each pad). The top's
own power was 12.1 mW. The run took 121 minutes, and ended in FAIL with three
more misses:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 1389 of 'Max. vertical width of M6 : 640nm' at (465.90, 70.47)
         in icache, (471.30, 70.47) in icache, (466.09, 73.67) in icache and 1386 more
   FAIL  levels       0 of 1 items passed
         fail icache_bank: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for icache

- The M6 markers lie in the spine, under the M8 straps. The grid's via stacks
  from the M5 straps to the M8 straps leave M6 landing shapes as tall as the
  1.6 um M8 strap, over the 0.64 um that M6 allows across its direction. The
  stacks need fewer rows of cuts per array (``add_pdn_connect`` limits), then
  a new route and DRC. The deck sampled 640 of the 3,200 windows.
- The levels check needs a whole passing run of the bank on the bank's
  current GDS.

Run 2
-----

Run 2 was a partial run (``--only`` slack, electrical, clocks, corners and
parasitics, into ``build/signoff/icache_check``) on the top with the 35 ps
hold margin, made while run 1 was still in its DRC windows.

=========== ============ ============ ============ ============
Run         setup SS     hold SS      setup FF     hold FF
=========== ============ ============ ============ ============
1           +9.4 ps      +20.1 ps     +281.5 ps    -12.3 ps
2           -5.0 ps      +45.4 ps     +279.0 ps    -5.0 ps
=========== ============ ============ ============ ============

.. code-block:: text

   fail setup/func/SS: -0.004984 ns (at least 0), u_bank0/win_data[158] to
        u_fetch.fetch_rsp_data[158]$_SDFF_PP0_/D; 1 of 6269 endpoints miss
   fail hold/func/FF: -0.005036 ns (at least 0), fill_id[1] to
        u_fill.beat_id_q[1]$_DFF_P_/D; 5 of 6269 endpoints miss

The hold misses fell from 66 endpoints to 5, all on the fill beat's input
registers, but the router read those at +27.6 ps or better, so the gap
between the router and sign-off there is over 30 ps and a larger margin is no
cure. Setup at SS on the window path moved from +9.4 to -5.0 ps with the
1,800 extra hold buffers in the spine.

Run 3
-----

Run 3 was a whole run with ``--record`` (eight cores, 85 minutes) on
route-top-6: the bank of signoff-bank-5, the grid's M5-to-M8 stacks cut to six
rows of cuts, and the timing ECO on OpenROAD's extraction. Every check passed
but the static IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 4015 s
         fail drop/VDD: 4.8277 % (at most 2.5), 33.8 mV at u_bank5 (297.083, 277.666)
         fail drop/VSS: 5.018 % (at most 2.5), 35.1 mV at u_bank7 (692.754, 277.585)
   PASS  drc          3 of 3 items passed, 5084 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL icache (not signed off): 28 passed; failed: ir

=========== ============ ============ ============ ============
Mode        setup SS     hold SS      setup FF     hold FF
=========== ============ ============ ============ ============
func        +14.1 ps     +59.0 ps     +295.1 ps    +24.8 ps
shift       +5412.8 ps   +59.0 ps     +5665.5 ps   +24.8 ps
=========== ============ ============ ============ ============

- Timing was met in both modes at every corner, with the ECO's 10 ps of
  setup margin nearly all kept (+14.1 ps at SS against the router's +11.2 ps
  on the same extraction).
- M6.W.2 is gone: the deck ran on 640 of the 3,200 windows and found no
  marker outside the rules that stock blocks break.
- The six-row stacks cut the cuts between M5 and M8 to under a third, and the
  drop at the north banks rose from 0.70% and 1.16% in run 1 to 4.83% and
  5.02%. The M8 straps are now 0.6 um wide every 10.8 um with full stacks
  under them, which keeps the M6 shapes at 0.534 um.
- The record check wrote the top's figures into ``runs/signoff.csv``.

Runs 4 and 5: the M8 strap pitch
--------------------------------

The bank's current enters the top's grid through the stacks that land on the
bank's M5 pins, and the checker takes it at the bank's centre. With the M8
straps at 0.6 um (so that the stacks' M6 shapes stay under 0.64 um), the drop
at the north banks fell with the straps' pitch. Each figure is a partial run
(``--only power,ir``, each bank at the 69.1 mW of signoff-bank-5) on a top
built from a clean checkout:

============================= ============ ========= ===========
M8 straps of each rail        VDD drop     run       commit
============================= ============ ========= ===========
1.6 um every 21.6 um, 6 rows  4.83%        3         db916be
0.6 um every 10.8 um          3.69%        4a        ad1a75e
0.6 um every 5.4 um           2.59%        4b        (not kept)
0.6 um every 2.7 um           1.54%        5         7d3d62a
============================= ============ ========= ===========

Run 5 read 2.21% on VSS, also under the 2.5% limit, and passed the IR check:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2316 s
         note: static, with ideal supplies: VDD at the 513 points of power.sources; VSS at the 432 points of power.sources

Run 4, a whole run on the 10.8 um grid, was stopped once run 4a showed that
its IR drop would fail. The 2.7 um grid was kept. M8 carries no signals at the
top, so its share of M8 (44%) costs no routing.

Run 5 was partial, on route-top-7 (commit 7d3d62a): IR drop from the clean
checkout's build (byte for byte the same GDS as the build area),
``--only timing,drc,routing,lvs,grid,macros,placement,levels`` into
``build/signoff/icache_check3``, and ``--only
equiv,rtl,structure,size,crossings,gatesim`` into ``icache_check4``.

- Passed: IR drop (VDD 1.54%, VSS 2.21%), power, slack in both modes at every
  corner (setup +4.9 ps at SS, hold +30.2 ps at FF), electrical, corners,
  parasitics, placement, LVS, grid, macros, routing, equivalence, the RTL comparison,
  structure, size, crossings and gate simulation.
- The DRC deck marked ``V7.M7.EN.1`` 355 times in the first 382 of its 640
  windows: under the 0.6 um M8 straps pdngen gave the V7 arrays eight rows and
  the V6 arrays seven, so the outer V7 cuts had no M7 around them. The stacks
  now keep to seven rows (commit 70068a0). The routing check passed; the deck
  and the levels check had not finished when work stopped.
- Setup at SS was +4.9 ps on an input port path (``itlb_ptag[5]`` to
  ``u_fetch.itlb_ptag_q[5]``), which the ECO session read at +15.3 ps: with
  both corners loaded there, the port budgets' reference register is chosen
  over both. The ECO now keeps 20 ps of setup (commit 7dac765).

The current top, route-top-8 (commit 7dac765), has had neither change checked
by the sign-off command. On OpenROAD's extraction, timed by the router after
its ECO, it reads setup +18.6 ps and hold +30.0 ps. A partial IR run on the
seven-row stacks was still running when work stopped.

Run 6
-----

Run 6 was a whole run with ``--record`` (eight cores) on route-top-9 (commit
d573b58): route-top-8 with the bank's Liberty views and the final reports on
OpenROAD's extraction of the final DEF. Every check that finished passed:
lock, size, design, structure, equivalence, RTL comparison, coverage, bench,
gate simulation, crossings, placement, mutants, electrical, slack in both
modes at every corner, parasitics, corners, grid, power, macros, clocks,
exceptions, constrained, SDC, IR drop (VDD 1.54%, VSS 2.22%), LVS and
routing. The run was stopped after 104 minutes in its DRC deck, before the
levels and record checks, so that it would not run beside the clean
checkout's run; it has no verdict and wrote no record.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 3296 s
   PASS  ir           2 of 2 items passed, 4825 s
   PASS  lvs          7 of 7 items passed, 5157 s
   PASS  routing      6 of 6 items passed, 6124 s

Setup at SS was +4.5 ps, on ``fetch_req_va[6]`` into ``u_fetch.f1_va[6]``
through 14 hold buffers, and hold at FF +22.9 ps. The routing record explains
the 20.9 ps between the router's reading and sign-off's: the port budget's
reference register.

Run 7 was partial (``--only slack``, two cores) on a trial top with the hold
margin at the tree and global route lowered from 35 to 15 ps (route-top-10).
It read setup +22.3 ps at SS and hold +15.7 ps at FF in ``func``, with 4,725
hold buffers in place of 5,760, and the flow took that change (commit
b126337). A first try of the same run, beside run 6, was stopped by the
machine when memory ran out.

Result
------

The top of run 7 (route-top-10) was signed off in the clean checkout's run,
signoff-full-1 (SIGNOFF PASS, 29 checks; see its record): setup +22.3 ps at
SS, hold +15.7 ps at FF, IR drop VDD 1.54% and VSS 2.22%, no DRC violation in
the deck's windows, and the levels check against the bank's passing run of
the same build.
