Bank clock tree from a plan
===========================

The bank's clock tree was rebuilt by hand above the leaves, so that every
register is four cells from the ``clk`` pin instead of six, and each idea was
judged at the tree stage and at global route before the best were routed. The
starting point is release-1.0's bank. Everything before the tree stage is
unchanged.

.. code-block:: sh

   make cts-bank build/flow/icache_bank/5_1_grt.odb
   make route-bank
   signoff run signoff/icache_bank.toml -j 4 --only slack,electrical

Every run used four threads. Latencies are the late rising arrivals at the
registers' clock pins with the SDC's derates taken off, from each stage's
checkpoint timed again on its own wire estimates (placement for the tree
stage, global routes for global route, OpenROAD's extraction for the final
database). Skew is the spread of those arrivals over the registers. Setup,
hold and hold buffers are the stage's own figures, with derates.

Plan
----

The ``clk`` pin is on the south edge at x = 94.2 um. The 1,513 registers lie
in the south band and in the two channels between the data SRAMs, and 804 of
them sit behind two clock gates: ``u_line_gate`` (548 registers, both
channels) and ``u_fill_gate`` (256, ``fill_data_q``, west channel).

============== =================================================================== ===================================================================
Level          Cells                                                               Place
============== =================================================================== ===================================================================
1 trunk        BUFx24 (RVT)                                                        beside the pin
2 gate or twin the two clock gates as ICGx8DC, the ungated twin as BUFx10 (RVT)    gates where placement put them, twin at the centre of its registers
3 taps         11 BUFx16f (RVT), about 130 registers each                          centre of their registers
4 leaves       the tree builder's, BUFx2 to BUFx16f (RVT), up to 20 registers each near their registers
============== =================================================================== ===================================================================

The clock gate whose taps lie more than 60 um apart (``u_line_gate``, 101
um) is LVT and the other RVT. The SRAMs have a branch of their own, in LVT: a
BUFx24 beside the pin for each side of the bank, a BUFx24 repeater at the
foot of each channel, level with the tag SRAMs, and a BUFx12f between each
pair of SRAM clock pins. Clock nets are routed on M4 and M5 as before, and
the tree builder estimates them on M5.

We expected about 180 ps of insertion delay at SS and 100 ps at FF, with the
SRAMs a cell or two ahead of the registers for their 50 ps of input hold. The
registers ended near 230 ps and 125 ps, for the reason below.

Result
------

========================== ===================== =====================
Figure                     release-1.0           bank-tree-1
========================== ===================== =====================
levels / tree cells        6 / 128               4 / 123
registers at SS (ps)       247.4 / 264.8 / 280.7 217.8 / 227.3 / 237.3
registers at FF (ps)       123.6 / 135.2 / 159.7 118.8 / 126.2 / 134.9
SRAMs at SS (ps)           217 to 260            158 to 185
SRAMs at FF (ps)           118 to 160            94 to 119
register skew SS / FF      33.3 / 36.1 ps        19.5 / 16.1 ps
worst clock slew, register 37.3 ps (SS)          35.7 ps (SS)
hold buffers               2,093                 1,167
of them on fill_data       1,272                 463
WNS at global route        -10.2 ps              +1.1 ps
WNS / hold (router)        +3.0 / +10.2 ps       +18.1 / +10.1 ps
WNS / hold (sign-off)      +16.7 / +7.9 ps       +17.3 / +11.0 ps
router violations          0                     0
cells                      15,152                14,106
========================== ===================== =====================

Latencies are min / mean / max on the final database. The clock slews are at
SS, below the 60 ps limit that applies at TT. Release-1.0's sign-off figures
are those of its record. Sign-off's slack and electrical groups pass on this
layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 213 s
   PASS  slack        36 of 36 items passed, 213 s
   figures: period_ns=1.176 setup_slack_ns=0.017258 hold_slack_ns=0.01104

The worst setup path at sign-off is the fill gate's enable from ``fill_valid``.
The SRAM inputs need no hold buffers of their own.

What limits the tree
--------------------

The far data SRAMs set the insertion delay, not the register tree. Their clock
pins are about 200 um of wire from the ``clk`` pin, and on M4 and M5 (about
20 ohm/um) that wire costs 0.3 to 0.35 ps/um at any corner, repeaters or not.
With the branch above they are clocked at up to 120 to 125 ps at FF. The
``fill_data_q`` registers write those SRAMs over paths of about 80 ps at FF,
and the SRAMs need 50 ps of hold plus the 8 ps uncertainty and the 12 ps
margin, so the fill registers must not run more than a few picoseconds ahead
of the far SRAMs at FF. The register tree is therefore mostly RVT and is held
back to about 125 ps at FF, where an LVT tree of the same shape reaches 100 ps.

Where the fill registers were clocked earlier than that, hold repair put its
buffers on the SRAM write data, and 1,400 to 1,700 of them in the west channel
overflowed global routing there (attempts 11 to 14): 930 nets had to cross
the edge of the area from (32.5, 66.7) to (59.3, 149.0) um, where the router
counted 901 tracks (the tools notes quote its warning).

A wide rule on the long nets would have cut their resistance, but the router
keeps the least width on M2 to M5 of this kit and writes such wires as taper,
without the rule's spacing (the tools notes quote its warning). The estimates had counted the rule's width, so attempts 2 to 10 looked early
enough at global route, and the three of them that were routed missed hold by
7 to 12 ps at the SRAM write data after routing. No clock net has a rule now.

The tap of the SRAM branch matters more than the cell sizes: the tag SRAMs'
buffers on the net from the pin made the far data SRAMs 12 ps later at FF than
when all pairs hang on the repeater.

Hold at the fill-data inputs
----------------------------

Attempt 17 had the best tree of all (skew 22.3 and 13.1 ps on the final
database, 959 hold buffers) but failed sign-off hold by 0.9 ps at one input:

.. code-block:: text

   fail hold/func/FF: -0.000855 ns (at least 0), fill_data[38] to fill_data_q[38]$_DFF_P_/D

Its clock arrivals were the same at global route and after routing, less
about 11 ps on both the launch and the capture side. The data side lost 13 ps:
the hold buffer that global route's repair put on it, and the wire from the
pin, were estimated at 48.9 ps and extracted at 35.9 ps. The chosen tree makes
the fill gate RVT and the ungated twin a BUFx10, which keeps the gated
registers level with the rest at both corners, and its fill-data inputs keep
11 ps at sign-off. The repair's margin of 12 ps is what covers that
estimate, and was left as it is.

Attempts
--------

Tree stage, after the stage's repairs. Buffers are the hold buffers that the
stage inserted, and WNS and hold its last figures:

== ========================================== ==== ===================== ===================== ============ ========== ===== ===== =====
#  Change                                     lvls SS min/mean/max       FF min/mean/max       skew SS/FF   SRAMs FF   bufs  WNS   hold
== ========================================== ==== ===================== ===================== ============ ========== ===== ===== =====
0  release-1.0                                6    259.5 / 270.7 / 283.7 129.9 / 139.1 / 162.2 24.2 / 32.3  124 to 165 1,180 +31.9 +12.1
1  trunk, taps, gates as synthesized          6    161.4 / 250.7 / 307.8 89.9 / 151.7 / 188.6  146.4 / 98.7 165 to 229
2  four levels, wide rule above the taps, RVT 4    201.7 / 213.1 / 228.2 106.3 / 111.2 / 117.0 26.5 / 10.7  91 to 106  654   +23.6 +12.0
3  as 2, LVT gates                            4    195.5 / 206.1 / 213.7 103.2 / 109.0 / 112.8 18.2 / 9.6   91 to 106  648   +43.1 +12.0
4  as 3, no rule on the gates' nets           4    199.7 / 210.3 / 221.6 107.1 / 113.5 / 122.8 21.9 / 15.7  91 to 106  558   +36.4 +12.2
5  as 4, every tree cell LVT                  4    163.9 / 174.6 / 188.5 93.6 / 100.9 / 111.3  24.6 / 17.7  81 to 94   439   +47.3 +12.1
6  as 5, taps of equal size                   5    160.7 / 178.9 / 199.3 91.8 / 103.5 / 117.8  38.6 / 26.0  81 to 94   746   +43.5 +12.2
7  as 6, twin BUFx12f                         5    160.7 / 179.2 / 203.4 90.7 / 103.5 / 117.8  42.7 / 27.1  81 to 94   761   +38.6 +12.1
8  as 5, BUFx24 taps behind the gates         4    163.9 / 177.2 / 193.8 93.7 / 102.9 / 115.2  29.8 / 21.5  81 to 94   700   +40.4 +12.2
9  as 8, twin BUFx10                          4    171.6 / 181.0 / 193.2 97.3 / 104.4 / 114.9  21.6 / 17.6  81 to 94   416   +42.1 +12.1
10 as 8, BUFx12 side buffers                  4    159.6 / 172.4 / 188.6 91.7 / 100.8 / 112.9  29.0 / 21.2  79 to 93   681   +46.2 +12.1
11 as 5, no wide rule                         4    not read                                                            1,481 +45.0 +12.0
12 as 8, no wide rule                         4    not read                                                            1,678 +38.6 +12.0
13 as 11, channel-foot repeaters, RVT tree    4    221.3 / 233.0 / 245.0 122.5 / 128.3 / 137.3 23.7 / 14.8  87 to 137  932   -2.7  +12.1
14 as 12, with the repeaters of 13            4    172.6 / 185.7 / 201.8 102.7 / 112.1 / 124.2 29.3 / 21.5  87 to 138  1,437 +48.4 +12.2
15 as 13, every SRAM pair behind the repeater 4    221.3 / 234.9 / 250.1 120.8 / 129.2 / 137.4 28.7 / 16.5  100 to 125 996   +18.1 +12.1
16 as 15, LVT gates                           4    208.6 / 225.3 / 231.4 118.1 / 125.8 / 132.0 22.7 / 13.9  100 to 125 825   +35.5 +12.2
17 as 16, twin BUFx12f                        4    209.5 / 220.5 / 229.6 117.1 / 123.5 / 132.8 20.1 / 15.7  100 to 125 733   +38.3 +12.1
18 as 17, gates at the centre of their taps   4    217.6 / 227.0 / 246.1 120.3 / 129.3 / 145.1 28.5 / 24.8  100 to 125 618   +10.3 +12.3
19 as 18, only a gate 20 um off that centre   4    214.7 / 223.2 / 234.9 118.3 / 125.9 / 137.4 20.3 / 19.1  100 to 125 715   +19.9 +12.0
20 as 17, RVT fill gate, twin BUFx10 (chosen) 4    215.3 / 227.3 / 234.2 118.0 / 126.5 / 135.6 18.9 / 17.6  100 to 125 1,019 +17.0 +12.0
== ========================================== ==== ===================== ===================== ============ ========== ===== ===== =====

Attempt 1 is on placement's estimates before any repair, and was not taken
further. Behind the synthesized ICGx1 gates the tree builder made three and
four levels of its own, and the SRAMs, on four buffers on the trunk, came at
240 to 307 ps at SS. In attempts 6 and 7, taps of equal size took registers
from both sides of a gap, and the tree builder gave two of them a second
level. Attempts 11 and 12 stopped at global route before their latencies
were read.

Global route, after its repairs, then the router's WNS and hold on the final
database and sign-off's, for the attempts that were routed:

== ===================== ===================== =========== ========== ==== ===== ===== ============= =============
#  SS min/mean/max       FF min/mean/max       skew SS/FF  SRAMs FF   bufs WNS   hold  routed        sign-off
== ===================== ===================== =========== ========== ==== ===== ===== ============= =============
0  282.9 / 301.8 / 327.1 141.1 / 154.5 / 190.6 44.2 / 49.5 146 to 224 913  -10.2 +12.5 +3.0 / +10.2  +16.7 / +7.9
2  218.0 / 233.8 / 257.9 114.4 / 121.1 / 131.4 39.9 / 17.0 103 to 118 267  +2.0  +12.8
3  212.3 / 225.8 / 239.9 111.5 / 119.2 / 127.0 27.6 / 15.5 102 to 122 236  +10.3 +13.3
4  211.5 / 228.4 / 241.4 113.3 / 122.7 / 131.5 29.9 / 18.2 102 to 120 323  +18.7 +13.3 +42.4 / -12.1
5  178.8 / 192.7 / 222.4 101.5 / 111.4 / 132.1 43.6 / 30.6 91 to 107  144  -60.7 +13.4 +48.2 / -10.9
6  176.5 / 196.2 / 229.5 100.7 / 113.2 / 139.1 53.0 / 38.4 91 to 109  365  -49.6 +12.0
7  175.8 / 197.3 / 232.5 99.5 / 114.0 / 142.1  56.6 / 42.6 91 to 109  225  -3.6  +14.4
8  178.4 / 193.4 / 221.3 101.3 / 111.6 / 130.4 42.9 / 29.2 90 to 111  309  -1.4  +12.2 +46.0 / -7.1
9  184.0 / 199.8 / 222.0 106.6 / 114.9 / 131.5 38.1 / 24.9 90 to 109  185  -23.9 +13.6
10 172.5 / 184.9 / 201.7 99.1 / 107.6 / 119.4  29.2 / 20.2 91 to 108  197  -56.6 +12.3
11 global overflow
12 global overflow
13 global overflow
14 global overflow
15 234.3 / 254.9 / 284.4 128.2 / 140.3 / 157.2 50.1 / 29.0 102 to 129 142  +1.8  +12.9 +18.2 / +10.2 +8.8 / +13.2
16 218.9 / 247.8 / 269.6 123.4 / 138.8 / 155.8 50.6 / 32.4 101 to 128 155  +1.5  +14.7 +29.4 / +2.7
17 224.0 / 236.0 / 250.4 124.6 / 132.1 / 141.8 26.4 / 17.2 101 to 128 226  -5.1  +12.4 +44.0 / +3.6  +53.2 / -0.9
18 234.7 / 246.9 / 267.8 129.5 / 142.2 / 158.6 33.1 / 29.2 101 to 128 343  -14.8 +13.5 +20.2 / -1.5
19 231.5 / 244.5 / 273.2 127.6 / 139.6 / 161.8 41.7 / 34.2 102 to 128 203  -14.0 +14.5 +11.2 / +10.3 +35.6 / -6.7
20 237.3 / 246.1 / 264.9 129.1 / 136.7 / 152.5 27.6 / 23.4 101 to 127 147  +1.1  +12.4 +18.1 / +10.1 +17.3 / +11.0
== ===================== ===================== =========== ========== ==== ===== ===== ============= =============

The setup misses at global route of attempts 5, 6, 9 and 10 were single data
paths whose last wire grew in the final incremental route, and do not follow
the tree. In attempts 15 and 16 the line gate's net, which reaches both
channels, came out of global routing at 41 fF against 27 fF estimated, and its
registers were 25 to 35 ps later at SS than the rest. With the line gate in
LVT they are 12 ps later in the means at global route and 2 ps after routing
(attempt 20). Moving the gates to the centre of their taps (18, 19) cost
setup at global route, where the fill gate's enable is the worst path.

Unchecked
---------

* Only sign-off's slack and electrical groups were run, not a whole sign-off.
* The hold margin at the fill-data inputs still rests on global route's
  estimate of their hold buffers, as in attempt 17, and the repair margin was
  not raised.
* The views for the top, the layout figures and the top were not rebuilt.
* Levels and latencies of the attempts that were not routed are estimates.
