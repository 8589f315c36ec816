Own checks
==========

The project's own checks cover what the sign-off command does not: the scan
shift through every chain, outputs known after reset from X, the Vt mix and
excluded cells of each layout, and flat timing of the top with its eight
banks. The first three last ran on the routed databases of route-bank-7 and
route-top-6 (commit fb1fdae), with four threads, together with the floorplan
check.

.. code-block:: sh

   make own-checks floorplan-check
   make -j 4 flat-timing

All of them passed. The first line takes under two minutes, most of it
reading the top's final DEF, and flat timing three.

Scan shift
----------

Both clocks run at the tester's 10 ns with ``scan_en`` high. Each chain's
length and inversion is measured and compared with the flow's chain report.
Every scan flop of the netlist lies on a chain (1,513 in the bank, 1,550 in
the top).

=============================== ========= ======== =========
Chains                          Clock     Length   Inverted
=============================== ========= ======== =========
bank 0 to 2 (top 4i to 4i+2)    clk       379      yes
bank 3 (top 4i+3)               clk       376      no
top 32, 33                      clk       498      no
top 34                          clk       497      yes
top 35                          ctrl_clk  57       yes
=============================== ========= ======== =========

Reset from X
------------

Both resets are held low for 16 ``clk`` cycles from an all-X start, then a
fetch (a miss), a snoop, a control write and a read are sent over 64 cycles.
On the top's RTL and on its final netlist with the banks inside, all eleven
valid, ready and credit outputs are known from cycle 4 at the latest, and
every data field is seen known under its valid. ``scan_out`` is left out,
since it carries chain data.

Vt mix and excluded cells
-------------------------

Fill, tap and decap cells and the macros are counted apart.

=========== =============== ======== ====== ======= ====== ======== =========
Level       Database        Cells    LVT    RVT     SLVT   SLVT %   Excluded
=========== =============== ======== ====== ======= ====== ======== =========
icache_bank 3_place.def     12,611   540    12,051  20     0.2      0
icache_bank 6_final.def     15,152   1,798  12,540  814    5.4      0
icache      3_place.def     18,033   8,188  8,578   1,267  7.0      0
icache      6_final.def     21,786   8,746  11,674  1,366  6.3      0
=========== =============== ======== ====== ======= ====== ======== =========

Flat timing
-----------

The top's and the bank's netlists, as the whole sign-off runs of
signoff-full-1 exported them, are linked into one design, with the top's
SPEF and the bank's SPEF read once for each bank instance by ``-path``. The
top's SDC is read in each mode, with the 10% derates that the bank's SDC
gives its SRAM macros, and one corner is timed a session. Clocks are
propagated through the top's tree and the banks' own trees, so the paths
across each bank's edge are timed on wires of both levels, which the bank's
Liberty view only summarises. In shift mode the case analysis sits on the
scan flops' SE pins (see the clock figures below), and an endpoint without a
timing check fails the session.

=========== ============ =========== ========== ==========
Mode        Corner       Setup       Hold       Result
=========== ============ =========== ========== ==========
func        SS           +32.2 ps    +26.6 ps   pass
func        FF           +315.0 ps   +9.0 ps    pass
shift       SS           +4176.9 ps  +26.6 ps   pass
shift       FF           +5015.4 ps  +5.1 ps    pass
=========== ============ =========== ========== ==========

Every loaded net was annotated. Forty-two drivers had no parasitics and no
load: the 40 unread inputs listed in the sign-off configuration and two unused
adder carry outputs. There was no slew or load miss.

Across the top's and the banks' registers and macro pins together, ``clk``
reaches its sinks between 696 and 825 ps at SS and between 398 and 497 ps at
FF (signoff-full-1). The earliest sinks are the tag macros, whose clocks are taken two levels
above the register leaves on purpose (see the bank's routing record); the
latest are the banks' fill data registers.

The check was seen to fail on the top of signoff-top-2b, routed with the
first form of the timing ECO (on the router's own extraction), which sign-off
had failed at setup by 10.9 ps:

.. code-block:: text

   flat_timing: func SS setup -13.2 ps, hold +26.6 ps, 0 unannotated drivers, 0 slew and 0 load misses: FAIL

Before the loadless drivers were told apart from the rest, it also failed on
the 42 drivers above, each listed by name.

Layout figures
--------------

``make layout-figures`` writes small CSV files under
``build/checks/figures`` with clock, IR, hold, Vt and floorplan figures that
the sign-off report does not give. The runs below read copies of two
sign-off folders and of the flow's folders:

- the bank's whole sign-off run (SIGNOFF PASS), whose input was the bank's
  ``6_final.def`` in the flow copy, byte for byte,
- an aborted top run that had exported its netlist and extracted its SPEF,
  with no ``report.json`` and no ``ir/``,
- the flow's routed databases (bank ``5_2_route``, top ``5_3_eco``).

The folders are make variables (``BANK_SIGNOFF``, ``TOP_SIGNOFF``,
``BANK_FLOW``, ``TOP_FLOW``), so a later run can be named on the command line.
The clock sessions took under four minutes with ``-j 4``, and everything
else took under two.

Clock trees
~~~~~~~~~~~

We report the late rising arrival at each sink's clock pin. The clocks are
propagated, and the SDC's 5% derates are taken off, so the figures are plain
cell and wire delays. The bank alone uses its own SDC, and the top uses the
bank's Liberty view for the bank pins. The flat view links both netlists with
the bank's SPEF read for each instance, as flat timing does. Register groups
hold edge-triggered cells only, so the SRAMs and the bank pins go in groups
of their own. Functional mode, in ps:

=========== ================== ====== =========== =========== ======== ========
View        Sinks              Count  SS min/max  FF min/max  SS skew  FF skew
=========== ================== ====== =========== =========== ======== ========
bank        registers          1,513  247 / 281   124 / 160   33.2     36.2
bank        SRAM clk pins      16     217 / 260   118 / 160   42.3     42.3
top         own registers      1,493  757 / 814   448 / 492   57.2     43.9
top         bank clk pins      8      484 / 541   289 / 345   57.5     55.5
top         ``ctrl_clk`` regs  57     824 / 826   414 / 415   1.3      1.4
flat        bank registers     12,104 731 / 819   411 / 503   88.0     91.7
flat        bank SRAM pins     128    701 / 798   405 / 503   97.0     97.7
flat        every sink         13,725 701 / 819   405 / 503   118.1    97.7
=========== ================== ====== =========== =========== ======== ========

The mean arrivals at SS are 265 ps (bank registers), 794 ps (top
registers), 504 ps (bank pins) and 767 ps (bank registers, flat). From the
``clk`` port, the top's tree passes at most 15 cells (179 in all) before a
register or bank pin, and the bank's tree passes 6 (128 in all).

On the first reading, shift mode failed for the registers. With ``scan_en``
held at 1 at its port, OpenSTA passes only the falling edge through the ICG
cells, so no rising edge reached 804 of the bank's registers (``fill_data_q``
and others behind ``u_fill_gate``) or 592 of the top's, and a minimum-delay
check to ``fill_data_q[0]/D`` found no path. Flat timing had the same gap and
still passed. Both scripts now move the case analysis from the port to the
scan flops' SE pins, so the gates pass the clock as they do while shifting,
and flat timing fails on any endpoint without a timing check (commits d1c3fb4
and the clock figures' fix after it).

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so each rail's sum must stay within 3% of
the 0.7 V supply that the IR analysis uses. The worst node is taken from
``ir/<rail>.voltage.csv``. It must agree with the solver's log and, where
the run got that far, with ``report.json``.

=========== ====== ========= ========= ===================================
Level       Rail   Drop mV   Drop %    Worst node
=========== ====== ========= ========= ===================================
icache_bank VDD    2.194     0.313     ``g_way[0].u_snoop_tag.u_macro``
icache_bank VSS    2.266     0.324     ``clkbuf_sram_13``
icache      both   missing   missing   no ``ir/`` in the aborted run
=========== ====== ========= ========= ===================================

The target fails on the top's missing figures, and the sums (0.313% and
0.324%) are marked partial.

Hold buffers
~~~~~~~~~~~~

Hold repair names each buffer it inserts ``hold<N>`` and marks it
``SOURCE TIMING`` in the DEF. Cells and area are those of the standard cells
without fill, taps or decaps. The first version of the check required the
count to equal the sum of the ``Inserted N hold buffers`` lines in the stage
logs up to that database; the figures below were read with it.

=========== ============== ======== ======== ======= ========== ==========
Level       Database       Cells    Hold     Share   Hold area  Area share
=========== ============== ======== ======== ======= ========== ==========
icache_bank 5_2_route.def  15,152   2,093    13.8%   182.1 um2  9.8%
icache      5_3_eco.def    20,948   5,090    24.3%   403.2 um2  13.1%
=========== ============== ======== ======== ======= ========== ==========

Both counts equal the logs. The bank's come from the clock tree and global
route stages (1,180 and 913), and the top's from those stages and the ECO
(4,317, 736 and 37).

On the 1.1 layouts (bank-tree-1 with route-top-18) that version failed: the
bank's routed DEF holds 1,167 ``hold<N>`` cells and its logs report 1,166.
Diffing the stage DEFs showed that at global route ``hold5002`` of the tree
stage went, and ``hold6127`` and ``hold6141`` came from the setup repair that
runs between that stage's two hold repairs (whose buffers are ``hold6104`` to
``hold6108`` and ``hold6240`` to ``hold6381``); the setup repair's log
reports plain buffers only. Numbers alone do not tell the passes apart
either: the top's ECO pass of 581 buffers skips single numbers.

The check now traces each ``hold<N>`` cell through the stage DEFs up to the
routed one. For each stage, with H the hold buffers its log reports and I and
R the buffers its other repairs report inserted and removed, the hold names
the stage adds must number between H - R and H + I, and those it takes out
at most R; the routed DEF is the trace's last stage (until commit b45fe34 it
was read a second time and compared with itself). A stage that changes hold names without a log, or a log that reports repairs
without its stage's DEF, fails. The bound is looser than the first version:
a hold pass missing from a log goes unseen if the stage's other repairs
report at least as many buffers inserted.

On bank-tree-1 and route-top-18 (``make hold-figures`` on the flow's build of
commit e93adba):

=========== ============== ======== ======== ======= ========== ==========
Level       Database       Cells    Hold     Share   Hold area  Area share
=========== ============== ======== ======== ======= ========== ==========
icache_bank 5_2_route.def  14,106   1,167    8.3%    98.8 um2   5.6%
icache      5_3_eco.def    19,532   3,537    18.1%   289.6 um2  11.4%
=========== ============== ======== ======== ======= ========== ==========

The trace: bank tree stage 1,019 reported and added; bank global route 147
reported, 149 added, one taken out (its log reports 152 other buffers
inserted and 87 removed); top tree stage 2,323, global route 633 and ECO 581,
each reported and added, none taken out.

Vt mix and floorplan
~~~~~~~~~~~~~~~~~~~~

``vt-mix`` writes one CSV for each database it reads when
``VT_MIX_CSV_DIR`` is set, and ``layout-figures`` sets it. It passed on the
four databases (SLVT 5.4% in the bank's final DEF and 7.1% in the top's).
``check_floorplan.py --csv`` adds utilization, die area and channel widths.
On the routed databases it passed, with 54.41% for the bank and 71.97% for
the top, 26.000 um for the bank's data channel and 11.880 um for the top's
bank channel figure.

Seen to fail
~~~~~~~~~~~~

=============== ================================================ ==============================================
Target          Input                                            Result
=============== ================================================ ==============================================
clock figures   ``BANK_SIGNOFF`` set to an empty folder          cannot read ``layout/final.v``, exit 1
clock figures   shift mode, case on the ``scan_en`` port         unclocked registers (above), exit 2
IR figures      the aborted top run                              no ``ir/VDD.log``, exit 1
IR figures      top copy with one VDD node at 0.68 V             VDD 3.171% over the 3.00% bar, exit 1
IR figures      VSS node file cut mid-line                       unreadable line 189036, exit 1
IR figures      VSS node file cut at a line end                  1.913 mV against 2.270 mV in the log, exit 1
hold figures    bank DEF cut inside COMPONENTS                   ends inside its COMPONENTS, exit 1
hold figures    bank DEF with ``hold4763`` renamed               2,092 against 2,093 logged, exit 1
hold figures    missing top DEF                                  no such file, exit 1
hold figures    bank-tree-1, ``hold6240`` renamed in routed DEF  5_2_route takes out 1 and reports 0 removed, exit 1
hold figures    bank-tree-1 without ``4_cts.def``                ``4_cts.log`` reports repairs, no ``4_cts.def``, exit 1
hold figures    bank-tree-1, hold log pattern that matches none  4_cts adds 1,019, reports 0 hold and 96 other, exit 1
floorplan       missing bank DEF                                 ``FAIL missing``, exit 1
floorplan       routed top, one clk gate on ``ctrl_clk``         chains 32 and 33 on two clocks, exit 1
=============== ================================================ ==============================================

Not checked: the top's IR figures, which wait for a whole top run. Arrivals
are taken from OpenSTA alone, without a second timer. A clock net without
parasitics fails a session, but this was not tried on a doctored SPEF.

Damaged inputs
--------------

Each check was seen to fail once on a damaged copy in ``build/checks/bad``:

=============== ============================================= =====================================================
Check           Damaged input                                 Result
=============== ============================================= =====================================================
scan shift      bank netlist with one scan input cut          chain 2 broken, output never known: fail
scan shift      bank scan input rewired past one flop         chain 0 length 378 against 379: fail
scan shift      top netlist with a cut in the ctrl_clk chain  chain 35 broken: fail
scan shift      missing netlist, missing simulator            cannot read; exit 127 with no result: fail
reset from X    RTL with the AXI write state's reset removed  ``s_axi_awready``, ``wready``, ``bvalid`` unknown: fail
Vt mix          bank DEF with one INVx2 made INVxp33          excluded cell reported, exit 1
Vt mix          bank DEF with every RVT cell made SLVT        95.7% SLVT and 1,495 excluded scan flops, exit 1
Vt mix          missing DEF                                   cannot read, exit 1
=============== ============================================= =====================================================

Two earlier checks were seen to fail the same way. ``make check-cell-list``
with an expectation file that listed AO21x1 in place of AOI211x1 exited 2
with the difference, and a test cell whose AO21 function held an XOR was
refused as no and-or form. ``scripts/check_floorplan.py`` exited 1 on a bank
DEF with one data macro turned to R180, on one with ``fill_data[7]`` moved to
the north edge, and on a top DEF with a ``fetch_rsp`` pin moved west.

Not checked: both simulations run without delays, so they show connectivity
and X behaviour, not shift timing. A missing final database is not read by
the Vt count; the placed one must exist.
