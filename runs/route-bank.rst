Bank clock tree and routing
===========================

The placed bank was taken through the clock tree, global and detailed routing,
fill and extraction to its final database, then streamed to GDS and given its
views for the top: abstract, Liberty at SS, TT and FF, routed netlist and SPEF.
Timing is at SS and FF from the clock tree on, with the SDC's 35 ps of setup
and 8 ps of hold uncertainty and its 5% derates.

.. code-block:: sh

   make route-bank gds-bank views-bank

The whole bank flow, floorplan to views, takes about four minutes on four
threads. Detailed routing takes 25 s of it and the GDS merge about 30 s.

Result
------

=============================== ===================================================
Figure                          Routed bank
=============================== ===================================================
WNS / TNS (setup, router)       +27.2 ps / 0
worst hold (router)             +9.6 ps
clock tree                      240 to 245 ps at SS, 7 levels, 106 leaf buffers
hold buffers                    about 1,050 (tree stage 734, global route 311)
global route                    677 tracks over the 25% reserve on 562 gcell edges,
                                all with free tracks, worst 114% near (35, 67) um
router violations               0
cells / taps                    13,974 / 2,782
utilization                     54.4% of the core
LVT / RVT / SLVT                6.4% / 92.0% / 1.6%
=============================== ===================================================

The router's own figures come from its extraction of the routed bank. The
sign-off figures are in the bank's sign-off record.

The table is of route-bank-6. The picture is of route-bank-7, the current
layout, whose changes are described below.

.. image:: route-bank.png

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built and
joined to it afterwards. Left on the net, the tree builder gives the sixteen
SRAMs a tree of their own, clocked well ahead of the registers. We tried three
ways of joining them:

=============================================== =========== ============ ================
SRAM clock pins                                 hold before hold buffers global route
=============================================== =========== ============ ================
on the nearest register leaf net                -306 ps     2,983        not tried
own buffer, fed from the leaf's parent net      -111 ps     3,074        overflow (GRT-0116)
own buffer, fed two levels above the leaf       -52 ps      1,258        32 edges over reserve
=============================================== =========== ============ ================

On the leaf nets, eight SRAMs hung on one net and their clock arrived 470 ps
after the registers'. With a buffer of its own for each SRAM, fed from the
same net as the nearest leaf buffer, the SRAMs were clocked at the registers'
depth and every SRAM input needed the full 50 ps of hold. The 3,000 hold
buffers that this took sat in the channels, and global routing failed there:

.. code-block:: text

   [WARNING GRT-1285] 1019 nets must cross the edge of the area from (32.5, 90.6)
   to (59.3, 149.0) um, but at these settings the router counts 899 tracks across it

Fed from two levels above the leaf, each SRAM is clocked about two buffer
delays ahead of the registers. That covers most of the SRAMs' input hold, and
it gives the tag reads, the start of the F3 compare, the same time in hand.
The SRAM inputs come from registers at the bank's pins and have setup to
spare. The tree is bounded to 30 ps of skew, and the router's builder kept the
registers within 4.6 ps by its own estimate.

Hold is repaired at SS and FF together, with a margin of 12 ps. That covers
the SRAMs' 50 ps of hold and leaves room for the top's flat timing, which
reads a block's hold a few picoseconds worse than the block alone. Most hold
buffers are on the inputs registered at the bank's pins: their budgets count
from the mean clock arrival, and the early and late derates on 250 ps of
tree differ by about 25 ps.

Routing
-------

The first detailed route left 95 violations, most of them M5 pins on the
south edge lying on the grid's M5 straps, which run down to the die's edge:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:fill_data[207] net:VSS
           bbox = (28.5600, 0.0000) - (28.5600, 0.0000) on Layer M5

The pin placer now keeps 0.3 um clear of each strap pair. Four violations were
left, one at each north data macro's lowest pin (``rd_out[0]``), where the
router's wire broke M4 spacing to the obstruction of the macro below, since
the two rows abutted. The rows are now 0.144 um (three M4 tracks) apart, and
the route is clean.

Global routing repairs setup and hold on the global routes' parasitics, which
read about 300 ps worse than the estimates after the tree (WNS -312.8 ps
before repair, -2.9 ps after). Detailed routing and extraction then gave the
final +27.2 ps.

Views
-----

The abstract is written from the routed bank, every layer up to M5 closed
except the M5 straps, which are the supply pins that the top reaches. The
Liberty is written by OpenROAD from the routed DEF and the router's SPEF, one
corner per session and without the SDC's ``set_driving_cell``, with clocks
propagated. Its clock pin carries the tree's delays:

========== ======================== ========================
Corner     min_clock_tree_path (ps) max_clock_tree_path (ps)
========== ======================== ========================
SS         199 / 194 (rise / fall)  295 / 297
TT         141 / 143                212 / 217
FF         110 / 113                166 / 172
========== ======================== ========================

The minimum is the SRAMs' early clock, the maximum the registers'.

Tags under the strap pairs
--------------------------

The static drop at sign-off was 0.705% of the supply at the tag macros, over
the 0.5% allowed. The checker takes a macro's current at its centre, and a
tag macro's centre lay up to 2.7 um from its rail's nearest M5 strap, along
0.096 um M4 supply rails. A fetch tag that happened to lie 0.07 um from a
strap dropped 2.2 mV (0.31%), the snoop tags 2.64 um away 4.9 mV.

- Halving the strap pitch to 2.7 um overflowed global routing in the west
  channel (942 nets over 841 tracks), and left too few pin slots on the
  south edge (670 pins, 637 places). It was dropped.
- The floorplan now moves each tag macro so that its centre lies under a
  strap pair (the side away from its channel, or toward it where that is
  under 1 um), on the site grid. The snoop tags moved 2.7 and 3.3 um away
  from their channels, the fetch tags 0.2 and 0.8 um.

Sign-off's IR check then read 0.31% on VDD and 0.32% on VSS.

The same runs showed ten scan_en pins at up to 0.40 ns of slew against
0.32 ns (``rebuffer109/A``): the scan enable's buffer tree had been sized at
placement, and the later ``repair_design`` calls ran with its case analysis
in place. The tree and global-route stages now lift it for that repair, as
placement does, and the electrical check passes.

=============================== ================ ================
Figure                          before           after
=============================== ================ ================
IR drop VDD / VSS (sign-off)    0.705% / 0.70%   0.31% / 0.32%
setup at SS (sign-off)          +61.9 ps         +16.7 ps
hold at FF (sign-off)           +8.3 ps          +7.9 ps
hold buffers                    about 1,050      about 2,000
cells (router)                  13,974           15,152
SLVT (router)                   1.6%             5.4%
=============================== ================ ================

Setup lost 45 ps of its margin and hold repair took twice the buffers. The
worst setup path at sign-off is now an input of the fill data
(``fill_data[126]`` to ``fill_data_q[126]``, +16.7 ps); where the time went
was not traced further. Both still pass at sign-off.

Open
----

- ASAP7 has no antenna rules, so no antenna repair is run.
- Fill is plain filler cells. Decap cells were left out because they add M1
  after routing. ``FILLERxp5`` fills the one-site gaps; it has no drive and is
  not on the restricted list.
- The global route still has 677 tracks over the reserve near the west
  channel's lower SRAM pins (114% at worst), all with free tracks. Detailed
  routing closes there in 25 s.
