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
signoff-bank-5 and signoff-top-3 exported them, are linked into one design,
with the top's SPEF and the bank's SPEF read once for each bank instance by
``-path``. The top's SDC is read in each mode, with the 10% derates that the
bank's SDC gives its SRAM macros, and one corner is timed a session. Clocks
are propagated through the top's tree and the banks' own trees, so the paths
across each bank's edge are timed on wires of both levels, which the bank's
Liberty view only summarises.

=========== ============ =========== ========== ==========
Mode        Corner       Setup       Hold       Result
=========== ============ =========== ========== ==========
func        SS           +15.9 ps    +26.6 ps   pass
func        FF           +303.1 ps   +12.2 ps   pass
shift       SS           +4841.4 ps  +27.0 ps   pass
shift       FF           +5431.0 ps  +13.5 ps   pass
=========== ============ =========== ========== ==========

Every loaded net was annotated. Forty-two drivers had no parasitics and no
load: the 40 unread inputs listed in the sign-off configuration and two unused
adder carry outputs. There was no slew or load miss.

Across the top's and the banks' registers and macro pins together, ``clk``
reaches its sinks between 614 and 818 ps at SS and between 341 and 469 ps at
FF. The earliest sinks are the tag macros, whose clocks are taken two levels
above the register leaves on purpose (see the bank's routing record); the
latest are the banks' fill data registers.

The check was seen to fail on the top of signoff-top-2b, routed with the
first form of the timing ECO (on the router's own extraction), which sign-off
had failed at setup by 10.9 ps:

.. code-block:: text

   flat_timing: func SS setup -13.2 ps, hold +26.6 ps, 0 unannotated drivers, 0 slew and 0 load misses: FAIL

Before the loadless drivers were told apart from the rest, it also failed on
the 42 drivers above, each listed by name.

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
