Top clock tree
==============

Release 1.0's top left its clock tree to the tree builder. The builder reached
the banks' ``clk`` pins at 482 to 542 ps at SS, 16 levels deep, and held the
top's own registers back to 803 ps to balance them against the banks'
registers. ``ctrl_clk`` then needed a chain of 31 ``BUFx2`` at its pin, which
matched ``clk`` at SS only. These runs replace both with the plan's clock
distribution (the plan, section *Clock distribution*): a hand-built trunk to
the bank pins, the top's registers on trees of their own balanced to the
banks, and a copy of ``clk``'s path for ``ctrl_clk``.

Each idea was judged at the tree stage, from the stage's own timer with the
derates off (a scratch measuring script, not committed), and the promising
ones routed. Routed figures are late arrivals without derates from
``make clock-figures`` on the flow's final netlists and OpenROAD's extraction
of them (the same extraction sign-off makes), with the bank of bank-tree-1
from run 5 on.

Attempts
--------

===== ===================================================== ================= ====================== ===================== ========================
Run   Change                                                Bank pins, SS     Top registers,         ``ctrl_clk`` against  Hold buffers at the top
                                                                              SS / TT / FF           ``clk``, SS / TT / FF (tree, global route,
                                                                                                                           ECO)
===== ===================================================== ================= ====================== ===================== ========================
1.0   release-1.0, the tree builder alone                   482 to 542        803.1 / 476.0 (FF)     -0.4 / -48 / -72.7    2,810 + 622 + 1,293
                                                                                                                           = 4,725
1     trunk at twice the width and spacing, builder for     294 to 348        532.1 / 386.3 / 303.0  -34.2 / -19.3 / -10.8 2,643 + 430 + 682
      the rest, copy of ``clk``'s path for ``ctrl_clk``                                                                    = 3,755
2     trunk at the layers' width, delay cells at the        281 to 339        589.7 / 426.6 / 332.7  -25.9 / -11.6 / -3.3  1,766 + 609 + 970
      builder's root to balance the banks, SDC read                                                                        = 3,345
      after the copy
3     2 with each copied net routed to its model's length   about as 2        592.5 / 429.4 / 335.4  +20.0 / +30.4 / +36.0 2,077 + 921 + 884
                                                                                                                           = 3,882
4     2 with bank-tree-1: the builder delayed the trunk     384 to 478 (tree  645.4 (tree stage)     not judged            not routed
      itself by 115 ps                                      stage)
5     registers on nets of their own (gates, and ungated    280 to 328        547.1 / 391.1 / 300.9  -50.8 / -39.2 / -31.9 2,301 + 565 + 539
      registers behind a twin buffer), delay cells for                                                                     = 3,405
      gates against ungated and top against banks
6     5 with the bank's early view at FF and the copy's     281 to 325        542.5 / 387.5 / 298.0  -41.1 / -31.5 / -25.4 2,304 + 652 + 510
      side loads at their true distance                                                                                    = 3,466
7     6 with the copy's last shared stage repeated          281 to 325        545.3 / 389.6 / 299.7  +10.4 / +6.6 / +4.4   2,323 + 633 + 581
                                                                                                                           = 3,537
===== ===================================================== ================= ====================== ===================== ========================

Runs 1 to 3 and 5 to 7 are route-top-12 to 14 and route-top-16 to 18 in the
run table; run 4 was judged at the tree stage only. Run 7 was
made again with the trunk's layer setting moved into a hook of the router's,
and gave the same ``4_cts.def`` and ``6_final.def``, byte for byte.

What each run showed
--------------------

* The router writes wide wires on M2 to M7 of this kit as taper (the tools
  notes quote its warning),
  so run 1's trunk was routed at single width while the tree builder had
  timed it wide. Its registers came out 41 ps ahead of the banks' registers
  at SS. From run 2 on the trunk keeps the layers' width.
* In run 1 the ``ctrl_clk`` input ports were repaired for hold while
  the ``ctrl_clk`` registers were still off their net, against a reference
  that did not exist yet (slack −566 ps before repair). The SDC is now read
  after the copy is built, and the tree stage's hold buffers fell from 2,643
  to 1,766 with that and run 2's other changes.
* The copy's nets route straighter than the model's, which cross the spine's
  traffic. Routing them to the model's lengths overshot (run 3); clamping the
  side loads near the pin made them shorter still (run 5). Run 7 keeps the
  side loads at their distance and repeats one stage, which made up the 8%
  that the copy was short at every corner.
* The banks of bank-tree-1 have a 7.2 fF clock pin and a latency range of 115
  to 192 ps in their view at SS. Given the whole clock, the builder answered by
  delaying the trunk (run 4). From run 5 it builds only the top's registers.
* Delay cells move both corners alike, but the banks' path of trunk wire and
  their own tree scales from FF to SS by about 1.6 and the top's register tree
  by 1.8. The balance aims at the worse corner and leaves the top late at SS
  and level at FF. The trunk also routes about 25 ps faster than the tree
  stage's estimate at both corners, so the routed top is later than its aim.

Flat timing and final figures
-----------------------------

Flat timing on run 5 (both netlists, OpenROAD's extraction, each bank's SPEF
by ``-path``): func setup +99.7 ps at SS, hold +25.7 ps at SS and +13.0 ps at
FF; shift hold +26.4 ps at SS and +13.0 ps at FF; no unannotated driver, slew
or load miss, or unchecked endpoint. Release 1.0 read func setup +32.2 ps and
hold +9.0 ps at FF.

Flat timing on run 7, route-top-18, the layout that stands: func setup
+87.2 ps at SS, hold +21.6 ps at SS and +13.0 ps at FF; shift hold +21.6 ps
at SS and +13.0 ps at FF; every session clean. The flow's final report of the
top reads setup +87.1 ps at SS and hold +17.4 ps at FF, and its ECO left
setup +87.0 and hold +13.5 ps. The router reported no violation.

A fourth attempt at the hold buffers, a hold margin of 8 ps in place of 15 at
the top's tree and global route, gave 2,194 + 658 + 726 = 3,578: the timing
ECO repaired on the extracted parasitics what the margin had left, so the
margin stays at 15 ps.

Partial sign-off runs, each group into a folder of its own, on the layouts
that stand:

============================== ================================================== =========
Run                            Groups and result                                  Time
============================== ================================================== =========
signoff-bank-7 (bank-tree-1)   slack 36 of 36 (setup +17.3 ps SS, hold +11.0      6 min
                               ps FF), clocks 10 of 10, electrical 13 of 13
signoff-bank-8 (bank-tree-1)   power 4 of 4, 69.107 mW (e)                        15 min
signoff-top-9 (route-top-18)   slack 30 of 30 (setup +87.2 ps SS, hold +17.4      40 min
                               ps FF), clocks 16 of 16, electrical 13 of 13
signoff-top-10 (route-top-18)  power 4 of 4, 11.429 mW for the top's own cells    34 min
============================== ================================================== =========

The sign-off command's own clock figures of the top (mean arrival, as it
budgets the ports): ``clk`` 534.4, 382.3 and 294.4 ps and ``ctrl_clk`` 546.2,
389.6 and 299.2 ps at SS, TT and FF, so ``ctrl_clk`` is 11.8, 7.3 and 4.8 ps
later; port skew 22.6 ps, clock skew 51.3 ps and clock slew 24.0 ps. The
lines of signoff-top-9::

    PASS  electrical   13 of 13 items passed, 1883 s
    PASS  slack        30 of 30 items passed, 1883 s
            note: timed by the project's Liberty views as given, not flat: icache_bank
    PASS  clocks       16 of 16 items passed, 2406 s
    figures: period_ns=1.176 setup_slack_ns=0.087174 hold_slack_ns=0.01741

Power of the bank at the workload (signoff-bank-8, the sign-off command's
power group alone on bank-tree-1): 69.107 mW (e), against 69.097 mW in
release-1.0. Summed from the group's instance table by instance name (the
tree's ``clkbuf*`` cells and the clock gates; ``hold<N>`` cells), the clock
tree's cells draw 0.726 mW (0.669 mW in release-1.0) and the hold buffers
0.109 mW (0.167 mW). The top's power group alone (signoff-top-10, on route-top-18) gave
11.429 mW for the top's own cells (12.572 mW in release-1.0), of which the
clock tree's cells (the trunk, the register roots, the delay cells, the copied
``ctrl_clk`` tree and its load cells, the builder's buffers and the clock
gates) draw 1.208 mW (0.995 mW) and the hold buffers 0.778 mW (1.177 mW).
With eight banks the block comes to 8 x 69.107 + 11.429 = 564.3 mW (e),
against 8 x 69.097 + 12.572 = 565.3 mW in release-1.0. The clock tree's cells
of the whole block draw 7.02 mW (6.35 mW), 1.24% of it (1.12%), and its hold
buffers 1.65 mW (2.51 mW).

The layout figures on route-top-18 and bank-tree-1: the floorplan check and
the Vt mix pass (SLVT 8.6% of the bank's cells and 3.9% of the top's);
``make hold-figures`` fails on the bank, whose routed DEF holds 1,167 cells
named as hold buffers against 1,166 in its stage logs.

.. image:: route-top-18.png

.. image:: route-top-18-clock.png

Not run on these layouts: the sign-off command's whole runs, the own checks,
the power check and the hand-off. The figures above are the flow's, on the
same extraction as sign-off's, and stand until a sign-off run records them.
