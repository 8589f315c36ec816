Own checks
==========

The project's own checks cover what the sign-off command does not: the scan
shift through every chain, outputs known after reset from X, and the Vt mix
and excluded cells of each layout. They ran on the routed databases of
route-bank-6 and route-top-4 (final netlists, and the placed ones by
``SCAN_*_NETLIST=...3_place.v``), with four threads.

.. code-block:: sh

   make own-checks

All of them passed, in about two minutes, most of it reading the top's final
DEF.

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
icache_bank 3_place.def     12,602   536    12,040  26     0.2      0
icache_bank 6_final.def     13,974   889    12,855  230    1.6      0
icache      3_place.def     18,155   7,497  9,222   1,436  7.9      0
icache      6_final.def     19,744   8,873  9,315   1,556  7.9      0
=========== =============== ======== ====== ======= ====== ======== =========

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
