Instruction cache integration notes
===================================

The instruction cache ``icache`` is delivered as one hard macro for each core.
It is a 791.856 x 395.82 um rectangle that contains eight hardened color banks
(``icache_bank``, ``u_bank0`` to ``u_bank7``) and the top's own logic in a
spine along the south edge. The behaviour at the ports is specified in
*Instruction cache interface*, and the microarchitecture in *Instruction
cache plan*.

Every figure names the run that produced it. The layout described here is that
of signoff-full-4, one ``make signoff`` with ``--record`` on a fresh clone of
commit 69607fd with an empty ``build/``. Its RTL is the frozen RTL (the
README, section *Status*) and holds the sixteen-place retry table and the
reservation of the interface note (section *Retry reservation*). The clock
distribution is the one the plan describes (section *Clock distribution*).
Both levels passed (SIGNOFF PASS, 27 checks at the bank and 28 at the top),
and so did the own checks, the floorplan check, flat timing and the layout
figures of the same run. The lock check was not applicable in the clone and
passed in the working copy at the same commit.

signoff-full-5 is a second ``make signoff``, without ``--record``, on a fresh
clone of 3e7b3c7, which changes no RTL, constraint or layout script after
69607fd, on another build machine. It passed at both levels (28 checks at
the bank and 29 at the top, its record check finding every recorded figure
of signoff-full-4 again) and in every own part, and ``make handoff`` and
``make model-accuracy`` passed on its build. The figures below that name
signoff-full-5 were read from that build. Where signoff-full-4 recorded the
same figure (slacks, power, drop, cells, clock arrivals, chains, view
accuracy), the two agree.

No release run has been made of this RTL, so the views described here are
those of signoff-full-4 and signoff-full-5, neither a release run. Release
1.1 is commit da00016 (run release-1.1), whose RTL has neither the retry
table nor the fifth ``clk`` scan chain: its ``scan_in`` and ``scan_out`` are
36 bits wide where these are 37, so a chip that took release 1.1's abstract
and views needs this build's in their place.

Release 1.0 (commit 8840798, run release-1.0) had route-top-10 with the bank
of route-bank-7, a 16-cell-deep tree at the top and a chain of buffers on
``ctrl_clk``; a figure that names release-1.0 or signoff-full-1 is that
layout's and is given for comparison. Figures marked (e) rest on the SRAM
macros' typical-only Liberty, which the constraints derate by 10% either way,
and are estimates.

Outline and pins
----------------

================ ==================== ============== =================================
Level            Size                 Area           Layers
================ ==================== ============== =================================
``icache``       791.856 x 395.82 um  313,432 um2    signals M1 to M7, supply M8 and M9
``icache_bank``  186.192 x 149.04 um  27,750 um2     signals and supply M1 to M5
================ ==================== ============== =================================

The banks stand in two rows of four above the spine (bank 0 at the south-west
corner, bank 7 at the north-east), all in R0, with their pins on their south
edges. The spine is the south 79.92 um of the die. The standard-cell rows stop
0.27 um short of the north and south edges, so no supply rail lies on the die
edge.

Every wide interface leaves on the south edge on M5, in the order of the
core's front-end spine. The table gives the span that each group occupies in
the final DEF of signoff-full-5, measured from the west edge to the pin
centres. The floorplan check of the same run reads the same spans to the
micron.

============================================ ================ ==========
Group, west to east                          Span on south    Pins
============================================ ================ ==========
fill beats and ``fill_credit``               211.4 to 261.3   261
miss requests and ``miss_credit``            271.8 to 316.6   38
snoops and snoop responses                   316.8 to 352.7   38
``rst_n``, ``clk``, ``scan_en``              372.3 to 384.5   3
ITLB tag (``itlb_hit``, ``itlb_ptag``)       388.4 to 394.7   29
fetch requests and ``fetch_req_ready``       443.5 to 506.3   50
fetch responses                              506.8 to 557.7   266
============================================ ================ ==========

The west edge carries the AXI4-Lite slave with ``ctrl_clk`` and
``ctrl_rst_n`` (between 2.3 and 76.8 um above the south edge) and 17 scan
bits, ``scan_in[36]`` lowest at 2.1 um. The east edge carries the other 20
scan bits. Both edges use M4 and keep to the height of the spine. Of the 867
signal pins, 685 are on M5 on the south edge, 142 on M4 on the west edge and
40 on M4 on the east edge. Each pin is a 0.024 x 0.084 um shape on its track.

The top's abstract obstructs M1 to M7 over the whole die. Its VDD and VSS pins
are the M8 and M9 straps of its grid, and the abstract shows nothing else on
those layers. The specification keeps M8 and M9 over the block for supply, so
the chip may route no signal over the cache. The chip's router must be given a
blockage on M8 and M9 over the die if it is to respect that, because the
abstract leaves the gaps between the straps open. Nothing was routed through
those gaps or checked there.

Power
-----

The top's grid joins the banks from above. Rails on M1 and M2 and M5 straps
(0.12 um, a VSS and VDD pair every 5.4 um) feed the spine and the channels.
M8 straps of 0.6 um, every 2.7 um for each rail, land on every bank's M5
straps through stacks of at most seven rows of cuts. M9 straps of 1.6 um run
north to south every 21.6 um for each rail. VDD straps are centred at x = 8.6
+ 21.6 *k* um (8.6 to 786.2 um) and VSS straps at x = 5.4 + 21.6 *k* um (5.4
to 783.0 um).

The chip must feed the M9 straps from above at bumps that are at least as
dense as those of the IR analysis. ``scripts/bump_sources.py`` writes the
``[power]`` table of the top's sign-off configuration from these rules:

* bumps on a 43.2 um grid for each rail, on every other M9 strap of that rail;
* the VSS grid offset from the VDD grid by (18.4, 21.6) um, so the rails
  alternate;
* each 16 um pad modelled as three feed points 6 um apart on the M9 strap
  under it;
* 171 VDD bumps (513 points, first at (8.6, 15.6) um) and 144 VSS bumps (432
  points, first at (27.0, 37.2) um).

The IR check takes these points as ideal supplies, so the resistance of
bumps, package and anything above M9 is not in its figures.

Power at the workload (the testbench's sustained run, TT, at 1.176 ns):

=========================================== ============ =================== ============
Part                                        Power        Run                 release-1.0
=========================================== ============ =================== ============
one bank                                    69.1 mW (e)  signoff-full-5      69.1 mW
of it, the 16 SRAM macros                   65.9 mW (e)  signoff-full-5      65.9 mW
of it, the clock-tree cells                 0.76 mW      signoff-full-5      0.67 mW
top's own cells, banks excluded             13.2 mW      signoff-full-5      12.6 mW
whole block, eight banks and the top        566.0 mW (e) signoff-full-5      565.3 mW
of it, every clock-tree cell                7.6 mW       signoff-full-5      6.4 mW
=========================================== ============ =================== ============

The top's own figure is the block's total less eight banks at the 69.107 mW of
the bank's own run, and the sum of the power stage's instance table gives the
same 13.17 mW. The whole block's is the total that the IR stage used, 566.025
mW as in signoff-full-4: 0.7 mW over the target of below 565.3 mW and 1.7 mW
over release 1.1's 564.3 mW, mostly for the retry table's flops and compares.
The clock-tree cells are summed by instance name from the power stage's
instance tables (the bank's tree buffers and clock gates, and at the top the
trunk, the register roots, the delay cells, the copied ``ctrl_clk`` tree with
its load cells, the builder's buffers and the clock gates): 0.762 mW a bank
and 1.474 mW at the top. They draw 1.34% of the block (1.12% in release-1.0).
The activity comes from a simulation without cell delays, so glitch power is
left out. The bank's SRAM power is well above the plan's 27 mW a bank.

The 3% static drop per rail is shared as 0.5% for the bank, from its M5 pins,
and 2.5% for the top, from the feed points to the bank pins. The two levels
are analysed apart, each bank's current is taken at its centre in the top's
analysis, and the drops add.

========== ================= ================= ============= ========
Rail       Bank (limit 0.5%) Top (limit 2.5%)  Sum           Limit
========== ================= ================= ============= ========
VDD        0.314% (e)        1.54% (e)         1.86% (e)     3%
VSS        0.314% (e)        2.22% (e)         2.53% (e)     3%
========== ================= ================= ============= ========

Both levels' drops are from signoff-full-5, the same as signoff-full-4's, the
bank's 2.20 mV on each rail at ``g_way[0].u_snoop_tag.u_macro``, the top's
10.8 mV on VDD and 15.5 mV on VSS at ``u_bank5`` and ``u_bank7``, as
``make ir-figures`` read them from the solver's node voltages and the run's
reports (release-1.0: 1.86% and 2.54%). Both levels were analysed at 0.7 V.
Dynamic drop was not analysed.

Clocks
------

``clk`` (1.176 ns, 850 MHz) clocks every register and SRAM of the block.
``ctrl_clk`` (2.352 ns) clocks only the 57 registers of the AXI4-Lite slave
and the control registers. Both enter the top at their own pins and are
balanced inside it (the plan, section *Clock distribution*):

* ``clk`` drives a buffered trunk along the spine, with one tap for each bank
  column and a buffer below each bank's ``clk`` pin, on M6 and M7. Beside it,
  the top's own registers hang on a tree of their own, which delay cells hold
  back to the banks' registers.
* Inside each bank, four cells stand between the bank's pin and a register,
  with a branch of its own for the 16 SRAMs.
* ``ctrl_clk`` drives a copy of ``clk``'s path to the top's registers: the
  same cells at the same distances and loads, so the two track across
  corners.

Clock arrival at the sinks, from the ``clk`` and ``ctrl_clk`` pins, as
``make layout-figures`` reads it in signoff-full-5 (functional mode, late
rising arrival with the 5% derates taken off, in ps; the bank's counted from
the bank's own pin):

=================== ======== ===================== ===================== =====================
Sinks               Count    SS min/mean/max       TT min/mean/max       FF min/mean/max
=================== ======== ===================== ===================== =====================
top, ``clk``        2,298    537.9 / 550.1 / 571.0 388.8 / 396.1 / 417.9 296.2 / 308.3 / 330.5
top, ``ctrl_clk``   57       530.5 / 534.4 / 537.0 386.6 / 389.3 / 391.2 304.5 / 306.6 / 308.1
bank ``clk`` pins   8        281.0 / 300.6 / 342.3 216.5 / 234.5 / 272.2 176.5 / 193.0 / 227.0
bank, from its pin  1,513    193.5 / 224.4 / 241.9 137.7 / 159.0 / 170.3 104.7 / 122.4 / 134.0
bank SRAMs, from    16       156.2 / 169.1 / 184.8 115.9 / 128.2 / 143.1 92.9 / 104.8 / 119.2
its pin
flat, banks'        12,104   436.7 / 487.8 / 548.0 330.1 / 369.8 / 419.5 264.6 / 299.1 / 345.3
registers
=================== ======== ===================== ===================== =====================

In release-1.0 the top's ``clk`` registers were reached at a mean of 803 ps at
SS and the bank pins at 482 to 542 ps. The tree passes up to 17 cells from
the ``clk`` pin to a top register, the delay cells included, and 4 inside a
bank.

Every port budget counts from the mean arrival at the cache's registers. The
constraints name the register nearest the mean as the reference, in each
corner's session (``u_fetch.g_last[6].va_q[23]`` at SS,
``u_fill.beat_data_q[42]`` at TT and ``u_fill.u_retry.age_q[10][2]`` at FF in
signoff-full-5), and the sign-off timer, with its own extraction, clocks it at
551.0 ps at SS, 396.3 ps at TT and 308.3 ps at FF (its late arrivals of 578.6,
416.1 and 323.7 ps with the 5% derate taken off; 790, 588 and 468 ps in
release-1.0). The chip's clock tree must therefore treat the ``clk`` pin as a
sink with that insertion delay, so that the core's registers on the other side
of each port are clocked at the same time as the cache's. Any difference
between the two is taken directly from the port budgets below.

**ctrl_clk.** ``ctrl_clk`` is ``clk`` divided by two outside the block. Its
rising edges must arrive at the ``ctrl_clk`` pin together with a rising edge
of ``clk`` at the ``clk`` pin. The constraints define it as a generated clock
of the ``clk`` port with no latency of its own, so every path between the two
clocks is timed as an ordinary single-cycle path from the nearest edge. Either
phase of the division times alike. The testbench runs one phase only, with
``ctrl_clk`` rising on the first rising edge of ``clk``.

The copied tree reaches the 57 registers of ``ctrl_clk`` 15.7 ps before the
mean of ``clk``'s top registers at SS, 6.8 ps before it at TT and 1.7 ps
before it at FF (signoff-full-5's layout figures, the same as
signoff-full-4's). In release 1.0 a chain of 31 buffers at the pin, matched at
SS only, left ``ctrl_clk`` 0.4 ps from ``clk`` at SS and 48 and 72.7 ps ahead
at TT and FF. The copy assumes that both pins are driven edge-aligned, as
above, with no skew of the chip's own between them.

We did not time the block with skew between the two pins, and any such skew
adds to the paths between the clocks. Among the endpoints whose worst path
crosses between the clocks, the least setup slack at SS in signoff-full-5's
sign-off timing is +331.3 ps (``u_fill.live_q[0]`` to
``u_ctrl.s_axi_rdata[5]``) and the least hold slack +38.1 ps at FF
(``u_ctrl.races_q[27]`` to ``u_ctrl.s_axi_rdata[27]``). A crossing path can
hide behind a worse path to the same endpoint, so the safe bounds are the
block's worst slacks, +70.7 ps (setup, SS) and +17.1 ps (hold, FF). The chip
should derive both clocks from one point of its tree.

Resets
------

Both resets are synchronous and active low, each on its own clock, and each
can be asserted alone at any time, including in mid-traffic. The cache does
not synchronize them. ``rst_n`` is timed on ``clk`` and ``ctrl_rst_n`` on
``ctrl_clk`` as ordinary inputs with a 470 ps budget, so the chip must drive
each from a register of its own clock. No flop has an asynchronous reset.
``rst_n`` must stay low for at least 16 ``clk`` cycles, which also lets the
pipeline valid bits, which have no reset, drain. ``ctrl_rst_n`` must stay low
for at least 4 ``ctrl_clk`` cycles.

Cycle *c* is the first cycle with ``rst_n`` low, and cycle *r* is the first
with it high again.

=============================== ===================================== ===================================
Ports                           While ``rst_n`` is in effect          After it
=============================== ===================================== ===================================
``fetch_req_ready``,            low from *c* + 2                      high from *r* + 8, and a request is
``snoop_ready``                                                       accepted in that cycle
``fetch_rsp_*``                 every fetch accepted before the       normal responses
                                readies fell is answered, with a
                                replay if its cycle 5 is *c* + 2 or
                                later
``snoop_rsp_*``                 every accepted snoop is answered,     normal responses
                                a miss once the valid bits are clear
``miss_req_*``                  no request is sent                    two miss credits held, first request
                                                                      no earlier than *r* + 13
``miss_credit``                 the L2 returns none for requests      one for each request sent after
                                sent before the reset                 the reset
``fill_*``                      every beat is ignored                 beats only against new credits
``fill_credit``                 credits owed are dropped              eight credits, the first at *r* + 10
AXI4-Lite, ``ctrl_clk``         unaffected, and the registers keep    unaffected
                                their state except a pending flush,
                                which is dropped
=============================== ===================================== ===================================

The L2 must drop every outstanding read and beat of this link while ``rst_n``
is low, and must be out of reset by *r* + 10. All valid bits, held lines, the
record of each bank's last request, fill entries, the retry table and
reservation, credits and event counters are cleared.

A control reset (``ctrl_rst_n``) alone holds every AXI4-Lite ready and valid
output low while the registered ``ctrl_rst_n`` is low, and abandons a transfer
in progress. The slave accepts a transfer from the second ``ctrl_clk`` cycle
with ``ctrl_rst_n`` high. Fetches, snoops and fills go on, and the event
counters keep counting. A flush pending at the control reset is dropped.

The testbench's ``resets`` run asserts each reset alone in mid-traffic and
makes accesses in the first cycles after each. It passed in both levels'
sign-off runs of signoff-full-4 and signoff-full-5 (and of release-1.0). The
reset simulation from an all-X start showed every valid, ready and credit
output known from cycle 4 at the latest, on the RTL and on the final netlist
(signoff-full-4 and signoff-full-5).

Scan
----

The block has 37 scan chains: four in each bank and five of the top's own.
``scan_en`` (south edge, beside ``clk``) is high while shifting and must be
held low in functional mode, where the constraints set it to 0. While
shifting, the tester drives both ``clk`` and ``ctrl_clk`` with the same 10 ns
(100 MHz) clock, and every port has 4 ns of the cycle. The ICG cells pass the
clock while ``scan_en`` is high.

================== ======================== ============ ========== ========== ========
Chain bits         Chains                   Clock        Flops      Edge       Inverted
================== ======================== ============ ========== ========== ========
4 *i* to 4 *i* + 2 bank *i*, chains 0 to 2  ``clk``      379 each   see below  yes
4 *i* + 3          bank *i*, chain 3        ``clk``      376        see below  no
32 to 34           top                      ``clk``      575 each   east       yes
35                 top                      ``clk``      573        east       yes
36                 top                      ``ctrl_clk`` 57         west       yes
================== ======================== ============ ========== ========== ========

``scan_in[n]`` and ``scan_out[n]`` carry chain *n*. The banks' chains use the
edge nearer their column: banks 0, 1, 4 and 5 (bits 0 to 7 and 16 to 23) on
the west edge, banks 2, 3, 6 and 7 (bits 8 to 15 and 24 to 31) on the east.
The longest chain is 575 flops, so a load takes 575 shift cycles (5.75 us).
Every scan flop lies on a chain, 1,513 in each bank and 2,355 in the top.

Lengths and inversions were measured by the scan shift simulation of
signoff-full-5 on the final netlists of both levels, which ran without delays
and so shows connectivity, not shift timing. Every chain matched the expected
length and inversion, as in signoff-full-4. The floorplan check of the same
run traces the same chains in the placed DEF and in the routed DEF after the
timing ECO. Shift timing in signoff-full-5 reads +5,111 ps of setup at SS and
+17.1 ps of hold at FF at the top, and +5,539 ps and +12.6 ps in the bank.
Flat timing, on sign-off's netlists and extraction of both levels, holds the
shift case on the scan flops' SE pins so that the registers behind clock gates
are timed too. In signoff-full-5 it reads +20.9 ps of hold at SS and +12.6 ps
at FF in shift mode, the former on the input ``rst_n`` (into
``u_reset.pin_q``) and the latter inside a bank, from ``u_bank0/line_q[219]``
to the scan input of ``u_bank0/line_q[31]``. Release-1.0 read +5.1 ps at FF on
the input ``snoop_addr[10]``.

Port budgets
------------

Every top port is registered at its pin, and every output leaves from a
register next to it. The budget is the part of the cycle given to the logic
and wires outside the cache: for an input, the latest arrival at the pin after
the clock edge, and for an output, what the outside needs after the pin for
its wires, logic and setup. Budgets count from the mean clock arrival at the
cache's registers (see Clocks). They come from the specification, and
``constraints/icache.sdc`` applies them.

=================== ============================================ ===== ============ ========
Interface           Ports                                        Dir   Clock        Budget
=================== ============================================ ===== ============ ========
fetch requests      ``fetch_req_valid``, ``fetch_req_va``        in    ``clk``      590 ps
fetch requests      ``fetch_req_ready``                          out   ``clk``      590 ps
ITLB tag            ``itlb_hit``, ``itlb_ptag``                  in    ``clk``      640 ps
fetch responses     ``fetch_rsp_*``                              out   ``clk``      530 ps
miss requests       ``miss_req_*``                               out   ``clk``      470 ps
miss credits        ``miss_credit``                              in    ``clk``      470 ps
fills               ``fill_valid``, ``fill_id``, ``fill_half``,  in    ``clk``      470 ps
                    ``fill_data``
fill credits        ``fill_credit``                              out   ``clk``      470 ps
snoops              ``snoop_valid``, ``snoop_addr``              in    ``clk``      470 ps
snoop responses     ``snoop_ready``, ``snoop_rsp_*``             out   ``clk``      470 ps
control             ``s_axi_*``                                  both  ``ctrl_clk`` 940 ps
resets              ``rst_n``, ``ctrl_rst_n``                    in    own clock    470 ps
scan, functional    ``scan_en``, ``scan_in``, ``scan_out``       both  ``clk``      470 ps
=================== ============================================ ===== ============ ========

The specification gives no figure for ``fetch_req_ready``, the credit links'
returns, the resets or the scan ports. The constraints give
``fetch_req_ready`` the budget of its request and the others 470 ps. Every
input is driven by a BUFx2_ASAP7_75t_R in the constraints and every output
loaded with 5 fF, so the chip's drivers must be no weaker and its loads no
larger. The minimum delay is 0 for every port, so the block was closed for
hold with no outside delay and the chip's side must bring its own hold margin.

In signoff-full-5's sign-off timing the worst setup path of a port at SS is
the scan input ``scan_in[25]``, which passes through the top to ``u_bank6``,
at +134.1 ps in functional mode. Among the other ports it is ``itlb_hit`` into
``u_fetch.itlb_hit_q`` at +150.0 ps. The worst hold path of a port at FF is an
input, ``s_axi_rready`` to ``u_ctrl.s_axi_arready`` at +22.0 ps. In
release-1.0 the worst setup path at SS was an input, ``fetch_req_va[25]`` to
``u_fetch.f1_va[25]`` at +22.3 ps. The chip still cannot borrow from the
cache's side of any port beyond these slacks.

Restricted cell list
--------------------

The product's yield-restricted list removes, in every Vt flavour and corner:

* every cell with a fractional drive (xp33, x1p5, x2p67DC and the like);
* every and-or or or-and cell whose longest series stack is three high, which
  the script finds from the cell's function;
* every SLVT flop, latch and clock gate.

Our build also removes DFFHQx4 in all three flavours, because it has no scan
twin. SLVT logic cells stay legal up to 35% of the instances of each level,
which the Vt count checks apart. As built in signoff-full-5 from the 45
installed Liberty files, the list removes 323 of 606 cells (207 fractional,
174 three-high, 33 SLVT sequential and 3 without a scan twin, a cell counting
under every reason that holds).

``make cell-list`` rebuilds ``build/synth/cells/dont_use.txt`` and its counts
with ``scripts/cell_list.tcl`` from the Liberty of the installed kit, so a new
kit release gives a new list without an edit. ``make check-cell-list`` runs
the script on the hand-written library in ``tests/cases/cell_list`` and
compares the result with the expected list. The list only removes cells. The
kit's DRC and LVS decks, LEF and Liberty therefore apply unchanged to
everything placed in the block.

The Vt count of signoff-full-5 found no excluded cell in either final
database, with SLVT at 12.6% of the bank's cells and 6.6% of the top's
(1,572 of 23,929; as in signoff-full-4), against 5.4% and 7.1% in
release-1.0.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/icache_bank`` and
``build/handoff/icache`` from the final databases of both levels and lists
them with their md5 sums in ``build/handoff/MANIFEST`` once every check has
passed. It was last run on signoff-full-5's build (14 minutes), listed 48
files and passed each of its checks (the run record *Hand-off views*, section
*On signoff-full-4's and signoff-full-5's builds*); it passed on
signoff-full-4's build too. The parasitics and the timing models of both
levels were written on OpenROAD's extraction of the final DEF.

=========================== ============================================ =========================================
View                        Contents                                     Check
=========================== ============================================ =========================================
``LEVEL.gds``               the flow's final GDS, the top's with the     the top's read once with KLayout in
                            eight banks merged                           signoff-full-5: one top cell, eight
                                                                         non-empty bank instances
``LEVEL.odb``, ``.def``     the router's final database, which OpenROAD  none
                            cannot read, and its DEF
``LEVEL.lef``               abstract                                     read back by ``scripts/check_lef.py``
                                                                         against the DEF and netlist, passed
``LEVEL_CORNER.lib``        late timing view at SS, TT and FF, with the  ``make model-accuracy`` at SS and FF,
                            derates; read with ``-max``                  passed (below)
``LEVEL_CORNER_early.lib``  early timing view, the same with the         ``make model-accuracy`` at SS and FF,
                            earliest clock-to-output; read with ``-min`` passed (below)
``LEVEL.v``                 routed netlist                               none
``LEVEL_sim.v``             routed netlist without fill, tap and decap   every removed instance has no connection
                            cells
``LEVEL_CORNER.spef``       one extraction of the final DEF for all      none
                            corners
``LEVEL_MODE_CORNER.sdc``   constraints with plain numeric budgets       port slacks within 1 ps of the original,
                                                                         passed for all 12 files
``LEVEL_vt_mix.csv``        cells by Vt, physical cells, macros and      ``scripts/vt_mix.tcl``, passed
                            excluded cells
``cells/``                  the cell list, its counts, its Liberty list  none
                            and ``cell_list.tcl``
=========================== ============================================ =========================================

The hand-off SDC files hold the budgets as plain numbers for each corner, so
they can be read without the sign-off command's port-budget procedures that
``constraints/`` uses for the mean register arrival.

**Timing views.** Each level has two Liberty views a corner. The late view
(``LEVEL_CORNER.lib``) gives each output its latest clock-to-output delay, the
early view (``LEVEL_CORNER_early.lib``, library ``LEVEL_CORNER_early``) its
earliest, and both give each input its setup and hold margin. Every arc holds
the constraints' 5% derates already, and the SRAMs' 10%, so the chip must
read the late view with ``read_liberty -max`` and the early one with
``read_liberty -min`` of the same corner, and must not derate the block again
(``set_timing_derate -cell_delay 1.0`` on the ``icache`` cell, early and
late). The check arcs are tables over the clock pin's transition (5 to 80 ps)
and the data pin's (5 to 200 ps), the clock-to-output arcs over the clock
pin's transition and the load (1.44 to 92.16 fF). The clock-to-output figures
are exact at the 5 fF load of the constraints; their slope against load is
that of OpenROAD's model. The clock pins' insertion delays
(``min_clock_tree_path``, ``max_clock_tree_path``) are OpenROAD's, without
derates.

OpenROAD's ``write_timing_model`` leaves the derates out and gives one
clock-to-output arc for each pin, the latest, which a timer uses for hold too:
a bank output read +186.1 ps of hold through such a view and +82.6 ps flat at
FF (signoff-full-1). ``make handoff`` therefore times every arc of each level
again in OpenSTA with the derates, at each point of the tables, and writes
both views from those figures (``scripts/view_timing.tcl``,
``scripts/view_derate.py``; the top with the banks' hand-off views).
``make model-accuracy`` compares the bank's views with flat timing on the 20
worst paths across the bank boundary and the top's views with the routed top's
own timing at 34 ports, at SS and FF; it fails on any difference over 10 ps.
On signoff-full-5's build, as on signoff-full-4's, the largest differences
were 6.9 ps (bank, SS, the hold of ``u_bank1/win_data[172]``), 6.5 ps (bank,
FF, the setup of ``u_bank0/win_data[8]``), 4.1 ps (top, SS) and 1.7 ps (top,
FF). On release-1.0's they were 4.9, 4.6, 1.7 and 0.8 ps, against up to 183 ps
with OpenROAD's views.

Up to release 1.0 the views inside the flow were OpenROAD's: the top was
closed and signed off with the banks' nominal, late-only views, which read up
to 64 ps too much setup slack at a bank input and 183 ps too much hold slack
at a bank output at SS (signoff-full-1). Flat timing, with every bank netlist
and its SPEF linked into the top, judges those paths: in release-1.0 it reads
+32.2 ps of setup at SS and +9.0 ps of hold at FF in functional mode. Read
through the hand-off views instead (late at SS, early at FF, a diagnostic run
of the sign-off command's slack group on release-1.0's build), the top's hold
figures did not change, and setup at SS missed by 2.1 ps at
``u_bank0/win_data[119]``, a path that flat timing passes, because the command
applies the top's 5% derate again over the view's.

Since route-top-11 the top's closure and sign-off read the bank at FF through
an early view, ``icache_bank_ff_early.lib`` (library ``icache_bank_ff_early``).
It is written as the hand-off's early view, but timed without the derates,
because the sign-off command applies the top's 5% to the bank as to every cell.
It gives each output its earliest clock-to-output, up to 109.9 ps below
OpenROAD's FF arc (``win_data[149]``, at 5 fF and a 20 ps clock, in
signoff-full-3's flow, on the bank layout that signoff-full-4 and
signoff-full-5 rebuilt), and nominal setup and hold tables. At SS and TT the
flow keeps OpenROAD's late views.

====== ============================= ==================
Corner Bank view in the flow         Clock-to-output
====== ============================= ==================
SS     ``icache_bank_ss.lib``        latest, nominal
TT     ``icache_bank_tt.lib``        latest, nominal
FF     ``icache_bank_ff_early.lib``  earliest, nominal
====== ============================= ==================

Hold at FF on paths from the bank's outputs is therefore checked against the
earliest clock-to-output, derated once. The command takes one view a corner,
so hold at SS and TT on those paths is still read through a late view, and
setup at FF through the early one. Flat timing keeps judging those paths. In
route-top-11 the worst hold at FF from a bank output reads +44.9 ps through
the early view and +49.0 ps through OpenROAD's, and the sign-off command's
slack group reads +29.6 ps of setup at SS and +16.0 ps of hold at FF. In
signoff-full-4 and signoff-full-5 the slack group reads +70.7 ps and +17.1 ps,
and flat timing reads +69.3 ps of setup at SS and +11.3 ps of hold at FF
(+13.2 ps at SS) in functional mode. The hand-off views are unchanged in kind,
so the chip still gets a late and an early view of each level at SS, TT and
FF, both with the derates.

What was not measured
---------------------

* DRC outside the windows that the deck sampled in signoff-full-5 (57 of
  the bank's 285, 640 of the top's 3,200, as in release-1.0), and in the
  rules that stock blocks break too, which it does not judge.
* The GDS, databases, DEF, netlists and SPEF beyond sign-off itself. The
  simulation netlists were not simulated, and the top's abstract was not
  placed in another design.
* Skew between the ``clk`` and ``ctrl_clk`` pins, and the second phase of
  ``ctrl_clk``.
* Bump, package and chip grid resistance, and dynamic drop.
* SRAM timing and power beyond the typical-only Liberty with its 10% derates.
  No path in the model-accuracy table touches an SRAM.
