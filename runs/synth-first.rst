First synthesis of bank and top
===============================

This is the first synthesis of the full design, four ways per bank, at the SS
corner with the restricted cell list in force. Both levels were built from
the RTL of commit 2767764, as it first landed, then proved equal to it.

.. code-block:: sh

   make -f tools/tools.mk cell-list synth-bank synth-top equiv-bank equiv-top

Four threads were used throughout. Each level took under 15 s of CPU, and each
equivalence proof about 3 s.

Cell list
---------

The list is built from the 45 Liberty files of the LVT, RVT and SLVT flavours
at SS, TT and FF. Of 606 cells, 323 are removed. A cell counts under every rule
that holds for it.

===================================== ======
Rule                                  Cells
===================================== ======
fractional drive                      207
three-high stack (and-or, or-and)     174
SLVT flop, latch or clock gate        33
no scan twin (DFFHQx4)                3
===================================== ======

Results
-------

=========== ======== =========== ========= ========= ===============
Level       Cells    Registers   Estimate  Limit     Size bar (1.5x)
=========== ======== =========== ========= ========= ===============
bank        9,548    1,504       19,000    38,000    57,000
top         5,202    1,550       12,000    24,000    36,000
=========== ======== =========== ========= ========= ===============

The counts leave out the macros (16 SRAMs in the bank, 8 banks in the top).
Both levels are at about half of their estimates. The estimates also hold
scan, the clock tree, hold buffers for the SRAM inputs (about 2,700 a bank)
and repair, none of which exists yet, so we keep them. Inverters are a large
share (1,246 in the bank, 1,066 in the top) because the kit's flops have only
an inverted output and registers keep the RTL's polarity.

=========== ======== ======== ========
Level       LVT      RVT      SLVT
=========== ======== ======== ========
bank        8.0%     87.3%    4.7%
top         6.4%     92.5%    1.0%
=========== ======== ======== ========

No barred cell is in either netlist, and SLVT stays far below the 35% cap.

=========== =================== ==================== ==================
Level       Estimate of layout  Worst, ideal clocks  Total negative
=========== =================== ==================== ==================
bank        +2 ps               −57 ps               −5,812 ps
top         −37 ps              +47 ps               0
=========== =================== ==================== ==================

The estimate of the layout buffers high fan-out nets as the layout will. The
ideal-clock figures take the netlist as written, with wires by fan-out.

Port budgets and the clock tree
-------------------------------

The first bank run missed the clock by 17 ps on the window outputs
(``f4_word[0]`` through the rotate to ``win_data[34]``), with 22% SLVT. The
outputs were held 114 ps early, the depth of the clock tree that synthesis
estimates, since it counts port delays from the clock's source. Our budgets
count from the mean clock arrival at the registers, so the synthesis script
now sets a clock latency of 0 after reading the SDC.

=================== ========== ==========
Bank                Before     After
=================== ========== ==========
cells               10,027     9,548
SLVT                22.1%      4.7%
estimate of layout  −17 ps     +2 ps
=================== ========== ==========

With ideal clocks the window outputs now have 10 ps of slack against the
600 ps output budget (``win_data[97]`` from ``f4_word[3]``).

Bank: tag compare to pseudo-LRU update in F3
--------------------------------------------

The bank's worst paths all end at the pseudo-LRU bits ``u_lru.tree_q[*]``
and start at ``f3_set``. The path decodes ``f3_set`` to read
``valid_q[f3_set]`` (a net of fan-out 116), applies the clears of the cycle,
forms the hit and its way, and decodes ``f3_set`` a second time for the write
enable of the set's tree bits (fan-out 55 to 63), about 20 levels in all.

=============================== ===================== ==========
Point                           Cell                  Arrival
=============================== ===================== ==========
``f3_set[5]``                   DFFHQNx1 (RVT)        101 ps
set select, fan-out 116         OR2x4 (LVT)           314 ps
valid read and clear            AND4, AND5, AO21      577 ps
hit, fan-out 55                 AND2x2 (SLVT)         755 ps
write enables, fan-out 61       INVx3 (SLVT)          1,034 ps
``u_lru.tree_q[10][2]``         AO22, AND2            1,169 ps
required                                              1,112 ps
=============================== ===================== ==========

The estimate of the layout has this path 2 ps inside the clock, so it closes
here only by buffering, and it will be the bank's first problem after
placement. We did not change the RTL. Two changes would take it out of F3:

* Read ``valid_q`` and the tree bits of the request's set in F2, beside the
  SRAM reads, and apply in F3 the clears of F2 and F3 to the registered bits.
  That removes both 64:1 selections from F3.
* Write the hit's touch of the tree one cycle later, from the F4 registers, and
  forward a pending touch to the victim choice when the sets match. The
  allocation's touch already acts in F6.

Both items were taken up at once (commit 46271ef): the clears became a
combinational array and the hit's touch of the tree is applied a cycle later,
without forwarding, since the tree only steers the victim choice. The second
synthesis gave 10,589 cells and the placed bank met the clock (see the bank's
placement record).

Bank: clear mask reads module signals
-------------------------------------

In ``rtl/icache_bank.sv`` (lines 221 to 229) the function ``clear_mask`` reads
``flush_q``, ``s4_valid``, ``s4_set``, ``s4_hit``, ``alloc_valid_q``,
``alloc_set_q`` and ``alloc_way_q`` from the module, not through its arguments,
and is called in the continuous assignments of ``f3_clear`` and ``s3_clear``.
The netlist follows those signals at once. A simulator need not evaluate the
assignment again when only they change, so the RTL simulation and the netlist
can differ. Passing them as arguments, or computing both masks in an
``always_comb``, removes the doubt.

Top
---

The top meets the clock with ideal clocks. Its worst paths are the carries of
the 32-bit event counters (``u_ctrl.replays_q[31]`` from
``u_fetch.fetch_rsp_replay``, +47 ps), built small because they meet. The
estimate's miss of 37 ps is on ``u_ctrl.seen_q`` to ``u_fill.marked_q``, which
has 991 ps of slack with ideal clocks. Synthesis takes ``seen_q``, which samples
the ``ctrl_clk`` register ``request_q``, for the first stage of a synchronizer
and charges it about one period. The crossing is synchronous by the clocking
plan, so we take no action.

The banks are black boxes here, with outputs assumed at 0.4 of the period and
inputs needed at 0.6, until the bank's timing views exist. The F4 window path
across the top is therefore not yet timed.

Ways per bank
-------------

The specification allows 2 to 4 ways a bank with throughput unchanged, the
way count being set to come nearest 19,000 cells a bank. The RTL's ``WAYS``
takes 2 or 4, since the tree pseudo-LRU needs a power of two. At four ways, the top of its range, the bank
synthesizes to 9,548 cells, half the estimate; fewer ways would take it
further away. We keep ``WAYS`` = 4. The estimate holds scan, the clock tree,
hold buffers and repair as well, which the placed and routed bank adds (see
the bank's placement and routing records). Cells were not added to reach a
count.

Equivalence and early sign-off
------------------------------

Both netlists were proved equal to their RTL, registers free, with
``scan_en`` held at 0 and the scan outputs left out: 16 SRAM macros compared at
their pins in the bank, 8 banks in the top.

The early sign-off run on each synthesized netlist passed the lock,
constraints, exceptions and SDC checks in both modes. For the bank it was run
in a scratch copy with a draft of its design file, which the repository does
not hold yet.

Not checked
-----------

* Hold, which synthesis does not time, and the FF corner.
* The SRAMs have a typical view only, so every SRAM delay here is an estimate.
* The top's paths into and out of the banks, as above.
* Scan, clock tree and placement: the counts and slacks are before all three.
