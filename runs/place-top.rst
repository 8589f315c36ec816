Top placement
=============

The top was placed with the eight banks as hardened blocks: the abstract and
the slow-corner Liberty of the placed bank (see the bank's placement record).
The flow is the bank's, with the top's own floorplan and grid. Timing is at SS
with ideal clocks, the SDC's 5% derates and 35 ps of setup uncertainty.

.. code-block:: sh

   make floorplan-top place-top

The netlist is the top's first synthesis (5,202 cells, 1,550 registers). Four
threads were used, and the top flow takes about 40 s after the bank views.

Result
------

============================ =====================
Figure                       Placed top
============================ =====================
die                          791.856 x 395.82 um (2:1)
spine                        79.92 um along the south edge
WNS / TNS (setup, SS)        +121.4 ps / 0
worst hold, ideal clocks     -5.8 ps (not repaired yet)
utilization                  71.8% of the core (banks, cells, taps)
cells / taps                 19,376 / 17,193
LVT / RVT / SLVT             9.2% / 80.7% / 10.1%
slew and load                one slew miss, 3.6 ps over the 320 ps limit
scan chains                  3 on ``clk`` (498, 498, 497), 1 on ``ctrl_clk`` (57)
trial global route           618 gcell edges over the 25% reserve, all with free tracks
============================ =====================

The worst path is the one the plan expects: a fill beat from the fill unit at
the west end of the spine to bank 7 in the north-east corner, about 1,000 um
through 11 buffers. The bank inputs on the long way from the fill unit, and
the event counters of the control registers, follow:

.. code-block:: text

   84.8   84.8 v u_fill.beat_data_q[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    3.4  973.1 ^ u_bank7/fill_data[15] (icache_bank)
  -46.6 1094.4   library setup time
         121.4   slack (MET)

   u_bank7/fill_data[15] (icache_bank)  1094.4  973.1  121.4 (MET)
   u_ctrl.races_q[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1110.6  974.8  135.8 (MET)
   u_bank4/req_reuse (icache_bank)      1104.6  967.7  136.9 (MET)

No path is far off, so no RTL change is needed at this stage.

The placed netlist, scan chains and repairs included, is proved equal to the
RTL with ``scan_en`` held at 0 (``make equiv-place-top``).

.. image:: place-top.png

The spine holds nearly all of the top's cells. The bright columns are the
narrow rows of the channels between banks, whose taps and end caps fill them.

Outline
-------

The banks came out 186.192 x 149.04 um, wider and shorter than the plan's 176
x 166 um. Four across with 11.664 um channels and 6.048 um edges give 791.856
um, and the 2:1 outline then gives 395.82 um. Two bank rows with an 11.88 um
channel take 309.96 um of that, so the spine is 79.92 um high instead of
about 26 um. Bank positions are multiples of 0.432 um, so each bank's M5 pins
lie on the top's M5 tracks.

The pins follow the spine's order from west to east (x ranges in um):

======================== ==========
Group                    Pins at
======================== ==========
fill and credits         211 to 261
miss requests            309 to 317
snoops and responses     317 to 360
ITLB tag                 388 to 394
fetch requests           443 to 506
fetch data               507 to 558
======================== ==========

The pin placer packs each group at the end of its span nearest the banks it
serves. AXI4-Lite, ``ctrl_clk`` and ``ctrl_rst_n`` are on the west edge beside
the spine. The scan pins of the banks in the two west columns are on the west
edge too, those of the east columns and of the top's own chains on the east
edge.

Bank timing view
----------------

The first top run (752 x 376 um, around the bank with 21 um channels) read the bank
through the router's own timing model and missed by 875 ps:

.. code-block:: text

   0.0    0.0 ^ u_bank0/clk (icache_bank)
   1484.5 1484.5 ^ u_bank0/win_mask[7] (icache_bank)
   -875.3   slack (VIOLATED)

That model's late clock-to-output arcs for ``win_mask[1]`` to ``win_mask[7]``
ran from 544 to 1,399 ps at the smallest load, where the same session timed the
path at 380 ps. OpenROAD's ``write_timing_model`` on the placed bank's DEF gives
367 ps for ``win_mask[7]``, so the bank's Liberty is now written that way.

=================== ============= ==============
Top, 752 x 376 um   Router model  OpenROAD model
=================== ============= ==============
WNS                 -875.3 ps     +40.9 ps
TNS                 -22,863 ps    0
=================== ============= ==============

Runs on the final outline
-------------------------

Each run below changed one thing. The figures also move by tens of
picoseconds with changes that touch no path, such as the cut pitch of the
spine's M5 to M8 supply vias, so we judge a change by its cause as well.

============================================= ======== ============ ==========
Change                                        WNS      slew misses  over reserve
============================================= ======== ============ ==========
first run                                     -5.8     19           554
chains start next to their ports              +41.7    19           587
spine M5 to M8 cuts at the kit's pitch        +13.5    45           581
no cell swaps after legalization              +63.8    0            100
placer and repair on OpenROAD options only    +25.7    3            97
bank scan pins on the nearer side edge        +85.6    2            516
rows short of the north and south edges       +108.0   3            545
bank's north macros at the die edge again     +121.4   1            625
============================================= ======== ============ ==========

- The first run missed at ``scan_out[34]``. The chain's last flop,
  ``u_fill.alloc_valid[4]``, sat 600 um from its port, and the port's
  functional budget is 470 ps. The stitch now starts each chain's walk at the
  flop nearest its ports, so that both ends lie beside them.
- ``improve_placement`` after legalization stretched the buffered wires of
  the spine. A second round of slew repair behind it cleared them but added
  1,569 buffers, so we dropped the improvement instead.
- The global placer's virtual clock tree and the repair's option for ports
  under case analysis are the router's own. They were replaced by plain
  timing-driven placement, and by lifting the case analysis of ``scan_en``
  while slew and load are repaired.
- With all scan pins on the east edge, the bank chains' inputs to bank 4 took
  about 580 ps of wire and became the worst paths (+25.7 ps). The west banks'
  scan pins moved to the west edge.
- OpenROAD's own run of the same scripts found the supply rails on the die's
  north and south edges cut off, so the rows of both levels stop one row short
  of those edges (see the bank's placement record for its macros).

Estimating the top's wires on M6 and M7, the only layers over the banks, gave
+100.8 ps but 21,502 cells, so we kept the platform's wire values until global
routes can be timed.

The early sign-off check (taps, SDC, constrained endpoints, exceptions)
passes on the placed DEF, with 13,308 endpoints timed. It reads the bank's
views at all three corners, each written in a session of its own.

Open
----

- The top holds 19,376 cells before the tree and hold repair, against a limit
  of 24,000. Most of the growth over synthesis is buffering of the fill
  broadcast and the eight returns along the spine.
- One long-wire buffer sees 324 ps of slew, over the 320 ps limit. Repair
  after the tree and global route should take it.
- The bank model has ideal clocks inside and a clock pin of 720 fF, since the
  bank has no tree yet. The top's tree must be balanced again to the routed
  bank's views.
- The top's grid joins each bank's M5 straps with via stacks to M8. Its cut
  pitches follow the kit's V6 and V8 rules but have not been through DRC.
