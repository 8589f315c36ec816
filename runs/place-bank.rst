Bank placement
==============

The bank was taken from its synthesized netlist through floorplan, scan swap,
taps, power grid, global placement, chain stitching and timing repair to a
legal placement, on the floorplan of the plan's *Floorplan* section with two
changes recorded below: 26 um channels and a height set from the real cell
area. Timing is at SS with ideal clocks, the SDC's 5% derates and 35 ps of
setup uncertainty.

.. code-block:: sh

   make floorplan-bank place-bank

The netlist was the second synthesis (10,589 cells, 1,513 registers). Every
run used four threads, and the whole bank flow takes about 25 s.

Result
------

============================ =====================
Figure                       Placed bank
============================ =====================
die                          186.192 x 149.04 um
WNS / TNS (setup, SS)        +57.1 ps / 0
worst hold, ideal clocks     -10.0 ps (not repaired yet)
utilization                  53.6% of the core (macros, cells, taps)
cells / taps                 12,043 / 2,782
LVT / RVT / SLVT             4.7% / 95.1% / 0.2%
slew and load                no miss
scan chains                  4 on ``clk``: 379, 379, 379, 376 flops
trial global route           20 gcell edges over the 25% reserve, all with free tracks
============================ =====================

The run table gives hold at ideal clocks, as overflow the tracks that the
trial global route needs beyond its reserve, and the die area. Nothing is
routed yet, so it has no DRC count.

The worst endpoints are the window outputs, from the line register through the
four rotate levels:

.. code-block:: text

   win_data[23] (output)                 541.0  483.9   57.1 (MET)
   win_data[38] (output)                 541.0  474.9   66.1 (MET)
   win_data[65] (output)                 541.0  470.3   70.7 (MET)

The worst of them loses 160 ps before the rotate, in two INVx1 that carry
``line_q[23]`` to its loads at a slew of 140 ps. Repair left them small
because the path meets.

The F3 compare, which the plan names as the bank's tightest cycle, has 125 ps
to spare: the fetch tag's read (240 ps, typical view with the 10% derate), the
XOR and AND tree with valid (281 ps), the way select fanned out to 512 bits
(266 ps) and the AO select into the line register (169 ps).

.. code-block:: text

   239.8  239.8 v g_way[3].u_fetch_tag.u_macro/rd_out[20] (fakeram7_64x28)
    66.6  521.1 ^ _16626_/Y (AND5x1_ASAP7_75t_R)
    41.7  786.9 ^ rebuffer2091/Y (INVx4_ASAP7_75t_R)        34 loads
     9.5  955.6 ^ line_q[184]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   124.6   slack (MET)

No path is far off, so no RTL change is needed at this stage.

The placed netlist, scan chains and repairs included, is proved equal to the
RTL with ``scan_en`` held at 0 (``make equiv-place-bank``).

.. image:: place-bank.png

The density map shows the logic in the south band between the fetch tag
stacks, and in the channels by the SRAM pins. The upper halves of the channels
stay nearly empty, which leaves room for the SRAM hold buffers.

Outline from the cell area
--------------------------

The plan sized the bank for about 2,600 um2 of cells. Synthesis gave 875 um2,
and the first placement (176.256 x 153.36 um, 21 um channels, first netlist)
already read 54.5% at placement, before hold buffers and the tree. We
recomputed the height from the placed area: 1,573 um2 of cells and taps, 200
um2 of hold buffers (2,750 BUFx2) and 40 um2 of clock tree over the macros'
13,151 um2. The second run, at 157.68 um, read 53.1% at placement.

Channel width
-------------

A trial global route of that second run (25% of each layer held back) found
the west channel far over capacity where the lower SRAMs' pins are, up to 139%
of what detailed routing can fill near (36.5, 74.1) um, with 9% of the die
over:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              504920        201117           37.58%             0 /  4 / 12332
   M5              685013        146541           21.39%             0 /  3 / 8729

Each channel carries the read data of four macros down to its select, the fill
data up to the north row, and 521 pins on each side at the M4 pitch. We tried
wider channels on the same netlist, with the height kept:

========= ============== ======== =============================================
Channel   Bank width     WNS      Trial global route
========= ============== ======== =============================================
21 um     176.256 um     +76.7    overflow 21,766, 9% of die over, worst 139%
24 um     182.304 um     +77.5    1,280 edges over the reserve, all with free tracks
26 um     186.192 um     +86.5    17 edges over the reserve
========= ============== ======== =============================================

We took 26 um and set the height again for 54% routed at the wider outline
(149.04 um). On the first netlist that outline still showed a hot spot at the
west channel's lower pins (125 to 129% over two seeds, 3.1% of the die over),
and neither a height of 153.36 um (111 to 123%) nor a lower placement density
of 0.45 (133%) removed it. A partial placement blockage over the channels was
refused by the placement check, since the channel taps lie under it. With the
second netlist, whose bank clears its valid bits as a combinational array, the
same outline gives 1.2 to 1.7% of the die over and a worst of 107 to 110%.

The wider bank makes the top wider, so its spine grows to keep the 2:1 outline
(see the top's placement record).

Later changes
-------------

Each later run changed one thing in the flow, for both levels, and the bank's
slack moved between +57 and +82 ps with them (see the run table):

- Chains start their walk at the flop nearest their ports.
- The legalized placement is no longer improved by cell swaps, which at the
  top stretched the buffered wires of the spine.
- The flow keeps to OpenROAD's options of the placer and the repair. Global
  placement runs without a virtual clock tree, and ``scan_en`` is freed from
  its case analysis while slew and load are repaired, so that its 1,515 loads
  (every scan flop and both clock gates) get a buffer tree.
- OpenROAD's own run of the same scripts found the supply rails on the die's
  north and south edges cut off, with the cells of those rows unconnected. The
  rows now stop one row short of both edges. place_macro keeps a macro inside
  the core, so the data macros first moved 2.16 um down. The strip left above
  them drew wires from channel to channel and reached 136% in the trial route,
  so the macros are now placed through the database, flush with the north
  edge as before.

Open
----

- Congestion is judged by the trial global route alone. The bank has not been
  routed, so the channels at the lower SRAM pins are still the place to watch.
- Clocks are ideal and hold is not repaired. The SRAM hold buffers, about five
  an input, come with the tree.
- The chains are traced by the floorplan check, but no shift simulation has
  run on them.
- The early sign-off check (taps, SDC, constrained endpoints, exceptions)
  passed on the placed DEF, 11,402 endpoints timed, but only in a scratch copy
  with a stand-in design file for the bank, which the repository lacks.
