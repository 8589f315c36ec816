Instruction cache plan
======================

The block is the 128 KB instruction cache of one application core: 4 ways,
64-byte lines, virtually indexed and physically tagged, with snoop
invalidation. It is cut into eight identical color banks (``icache_bank``),
hardened once and placed eight times, and a top (``icache``) that holds the
fetch pipeline, the snoop unit, the fill unit with its race table, and the
control registers. What is seen at the ports is specified in the interface
note (*Instruction cache interface*); this note gives the microarchitecture,
clocking, floorplan and budgets.

Sizes
-----

With 4 KB pages, the index VA[11:6] lies inside the page offset and the color
VA[14:12] lies above it. Bank *i* holds the lines whose virtual address has
color *i*: 64 sets of ``WAYS`` = 4 ways. Per way, a bank has two
``fakeram7_64x256`` data macros (words 0 to 7 and 8 to 15 of the line), one
``fakeram7_64x28`` fetch tag and one ``fakeram7_64x28`` snoop duplicate tag,
so 16 macros a bank and 128 in the block. Valid bits (64 x 4) and tree
pseudo-LRU bits (64 x 3) are flops. The RTL parameter ``WAYS`` takes 2 or 4,
since the tree needs a power of two; four ways, the top of the allowed range,
still come to half the estimated 19,000 cells a bank at first synthesis. With
``WAYS`` = 2 the tree is one bit per set, which names the older way. The victim
is the lowest-numbered invalid way, else that way, and a use points the bit at
the other way.

========================= ============ ============
Level                     Module       Instances
========================= ============ ============
bank                      icache_bank  8 (``u_bank0`` to ``u_bank7``)
top                       icache       1
========================= ============ ============

The README, section *Status*, names the commit at which the RTL is frozen
and what an RTL change after it needs.

Clocks, resets and modes
------------------------

``clk`` (1.176 ns) clocks all cache logic, the SRAMs and both L2 links.
``ctrl_clk`` (2.352 ns) is ``clk`` divided by two outside the block, with
aligned rising edges, and clocks only the AXI4-Lite slave and the control
registers. It is timed as a generated clock of ``clk`` at its port, so every
path between the two is an ordinary synchronous path: the event counters and
STATUS are read from ``ctrl_clk`` registers, and the flush request crosses
as a toggle (see Control registers).

Both resets are synchronous and active low. Flops have no asynchronous reset,
because no ASAP7 scan flop has one. ``rst_n`` is registered at its pin and
passed down a six-stage shift register. The top's state is reset from the
first stage, and each bank registers that stage again at its own pins. The
readies come from a register whose input is the AND of all stages, so they
fall two cycles after ``rst_n`` falls and rise eight cycles after it rises,
when every bank is out of reset. Pipeline valid bits have no reset: with the
readies low they drain within six cycles. The minimum ``rst_n`` width of 16
cycles covers both.

Clock gates are ``ICG`` cells behind the wrapper ``clock_gate``, with ``SE`` on
``scan_en``. Their enables are held high while the logic behind them is in
reset. The modes are ``func`` (``scan_en`` = 0 by case analysis) and
``shift`` (both clock pins carry the tester's 10 ns clock).

Clock distribution
------------------

Both clocks reach the top at pins on its edges, ``clk`` in the middle of the
south edge and ``ctrl_clk`` on the west edge, and the core delivers them
edge-aligned at the pins. The distribution has four parts: a trunk from the
``clk`` pin to the banks' clock pins, each bank's own tree, the tree of the
top's registers, and a ``ctrl_clk`` tree that tracks the top's ``clk`` tree.
The aim is the least insertion delay that keeps the top's registers level with
the banks' registers at every corner, because every port path and every path
between the two clocks carries the 5% derate on the whole of it.

**Trunk.** The trunk is built by a script before the tree builder runs, finds
the pins by query, and is not touched by repairs. A root buffer beside the
``clk`` pin drives a buffer in the middle of the spine, which drives one buffer
for each half and, from each of those, a tap under each bank column. A tap
drives two bank buffers, one 4 um below the south bank's ``clk`` pin and one in
the channel between the bank rows, 4 um below the north bank's pin. That wire
crosses the south bank on M7. Every bank pin lies in the middle of the bank's
south edge, so the taps stand on the column centres.

=================== ========= ============================= =================
Stage               Cell      Place (um)                    Wire to the next
=================== ========= ============================= =================
root                BUFx16f   x 378.6, beside the pin       about 55 um
middle              BUFx24    x 395.9, y 38                 198 um
half                BUFx24    x 199.2 and 595.0, y 38       99 um
column tap          BUFx24    x 100.3, 298.1, 496.0, 693.9  38 um and 199 um
bank buffer         BUFx12f   4 um below each bank's pin    4 um
=================== ========= ============================= =================

The trunk's nets are routed on M6 and M7. A rule of twice the width and
spacing was tried, but the router writes wide wires on ASAP7 as taper, so the
trunk keeps the layers' own width. The north banks' pins are reached 30 to
50 ps after the south banks' at SS, because of the 199 um wire over the south
bank.

**Bank tree.** Every register of a bank is four cells from its ``clk`` pin: a
``BUFx24`` beside the pin, then one of the bank's two clock gates (``ICGx8DC``)
or, for the 709 ungated registers, a ``BUFx10`` that stands in for a gate, then
taps (``BUFx16f``) of about 130 registers each at the centre of their
registers, then one level of leaves from the tree builder. The gate whose taps
span both channels is LVT, the rest of the register tree RVT. The SRAMs have a
branch of their own, all LVT: for each side of the bank a ``BUFx24`` beside the
pin, a repeater at the foot of the channel and a ``BUFx12f`` between each pair
of SRAM clock pins. The far data SRAMs lie about 200 um of wire from the pin,
which sets a floor of about 120 ps at FF. The fill registers that write them
must not be clocked ahead of them at FF, or the SRAMs' 50 ps of input hold
takes more buffers than the west channel can route, so the register tree is
kept near that floor.

**Top registers.** A ``BUFx16f`` on the trunk root's net drives two more
beside the pin: one feeds the top's nine clock gates, and the other, which
stands in for a gate, the ungated registers. The tree builder builds on those two nets
and on the gates' output nets alone. Given the whole clock, it balanced the
banks by their view's latency range and delayed the trunk itself. Delay cells
(``BUFx4``) are then added one at a time, first ahead of the earlier of the
gated and ungated branches, then ahead of the registers' root or of the trunk,
whichever is early, while each brings the worse of SS and FF nearer to its
aim: the top's mean 5 ps after the mean of the banks' registers. The banks'
mean is the arrival at each bank pin plus the bank's own mean register
latency, which the bank's timing-view session writes beside each view. The top's registers are better a little late
than early: they capture the windows, the bank's tightest outputs, and their
launches into the bank inputs then meet the bank's hold assumption with
margin.

**Control clock.** The 57 registers of ``ctrl_clk`` get a copy of the path of
``clk`` to the top register nearest 12 ps after the mean arrival at SS (on the
tree stage's estimates): the same cells in
the same order, each as far from the one before as on that path, laid out in a
zigzag beside the ``ctrl_clk`` pin. Each copied cell also drives copies of its
model's other loads, with their outputs open, so that it drives the load its
model drives. The model's last two cells are copied once for each group of about 20 registers.
The copy scales with ``clk``'s tree across corners because it is built of the
same cells and wires. It replaces the chain of 31 ``BUFx2`` that release 1.0
had at the pin, which matched ``clk`` at SS only (0.4, 48 and 72.7 ps apart at
SS, TT and FF). The copy's nets route straighter than the model's, which cross
the spine's traffic, and a plain copy reached its registers about 8% early at
every corner, so it repeats the model's last shared stage once. What the core
must deliver at the two pins, and the skew between them that the crossings
were timed with, is in the integration notes (section *Clocks*).

Insertion delay
~~~~~~~~~~~~~~~

Late arrivals without derates, from ``make clock-figures`` on the routed
layouts of route-top-18 and bank-tree-1, in ps. The bank alone is timed with
the SDC's ``BUFx2`` driving its ``clk`` pin; in place, behind the trunk's
``BUFx12f``, its registers are 189, 142 and 110 ps behind the pin.

==================================== ============ ============ ============ ===========
Sinks                                SS           TT           FF           1.0, SS
==================================== ============ ============ ============ ===========
bank pins                            280 to 322   212 to 251   176 to 211   482 to 542
bank registers, bank alone           227.2        162.7        126.2        264.8
bank registers, flat mean            488.1        371.6        301.4        768.3
top registers, mean                  545.3        389.6        299.7        803.1
``ctrl_clk`` registers, mean         555.7        396.2        304.1        802.7
==================================== ============ ============ ============ ===========

The top's registers are 57 ps after the banks' at SS, 18 ps at TT and 2 ps
ahead at FF. The balance aims at the worse of SS and FF on the tree stage's
estimates, and the trunk routes about 25 ps faster than estimated at both
corners. The copied ``ctrl_clk`` tree holds 18 cells (twelve along the
copied path, one of them the repeated stage, and two for each of three groups
of registers) and 5 load cells with open outputs.

Hold budget at the bank's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's inputs are budgeted from the mean arrival of its own registers,
and their minimum input delay is 0 from there. At a hold corner a top register
whose clock arrives at *T*\ :sub:`L` launches data that reaches the bank pin at
0.95 (*T*\ :sub:`L` + *t*\ :sub:`CQ` + *t*\ :sub:`BUF`), and the bank's register
captures it at 1.05 (*T*\ :sub:`P` + *I*), where *T*\ :sub:`P` is the bank pin's
arrival and *I* the register's latency inside the bank. The two trees share
only the root buffer beside the ``clk`` pin, whose output *T*\ :sub:`C` is all
the common path the timer credits. With *T*\ :sub:`L` = *T*\ :sub:`P` +
*I*\ :sub:`mean` + δ, and the bank's reference register taken at its nominal
latency, the largest minimum input delay that the bank alone may assume is

    *d*\ :sub:`min` = 0.95 δ − 0.10 (*T*\ :sub:`P` − *T*\ :sub:`C`) − 0.05 *I*\ :sub:`mean` + 0.95 (*t*\ :sub:`CQ` + *t*\ :sub:`BUF`)

If the timer derates the reference register's latency too, the third term
drops out and the bound rises by 5 ps, so the form above is the safe one.
*t*\ :sub:`CQ` + *t*\ :sub:`BUF` is the least time from a top register's clock
(``SDFHx1`` clock to ``QN``) through the top's ``BUFx2`` at each bank pin:
46.7 ps at FF and 98.2 ps at SS. The worst case is the top's earliest register
launching into the latest bank pin, with the in-place latency:

======== ================== ================== ==================== ======== ================== ==================
Corner   *T*\ :sub:`L`       *T*\ :sub:`P`       *I*\ :sub:`mean`     δ        *T*\ :sub:`C`       *d*\ :sub:`min`
======== ================== ================== ==================== ======== ================== ==================
SS       520.4              322.4              188.8                +9.2     44                 +64.8
FF       276.0              211.1              109.6                −44.7    22                 −22.5
======== ================== ================== ==================== ======== ================== ==================

All times are in ps.

FF binds, so the derivation gives no room to raise the bank's minimum input
delay above 0, and the bank alone reads its input hold up to 23 ps too kindly
at FF. Flat timing, which times both netlists together at SS and FF in both
modes with every endpoint checked, judges these paths (hold +13.0 ps at FF on
route-top-18). A negative minimum input delay of about −25 ps in the bank
would make the bank's own check safe at the cost of more hold buffers inside
it.

Fetch pipeline
--------------

Cycle 0 is the request handshake. The top registers the request at its pins
and the ITLB tag one cycle later, also at its pins.

===== ============= ============================================================
Cycle Place         Work
===== ============= ============================================================
F0    top           handshake, VA registered at the pins
F1    top to bank   bank select by VA[14:12]; reuse is marked when the bank's
                    last request had the same VA[47:6] and returned no failure
                    since (see Reuse); set, word and reuse sent to the bank's
                    input register; ITLB tag registered at its pins
F2    bank          data and fetch tag reads of every way (none on reuse); ITLB
                    tag sent to the input registers of all banks
F3    bank          tag compares with valid, one-hot way select into the 512-bit
                    line register, held-line check on reuse, victim choice
F4    bank to top   rotate the line register to the window, zero it in other
                    banks, OR the eight windows into the response register;
                    the fill unit allocates on a miss
F5    top           ``fetch_rsp_*`` driven from registers
===== ============= ============================================================

**Hit rule.** In F3 way *w* hits when its tag equals the ITLB tag, its valid bit
is set and survives the invalidations applied in that cycle (snoop clear,
allocation clear, flush), and its fetch tag macro was read in F2. A way whose
fetch tag macro was busy in F2 (written or lent to a snoop by a fill commit)
and whose valid bit is set is *unknown*. The request then has one of four
outcomes, registered for F4:

* window: a way hits and neither data macro of that way was written in F2;
* miss: no way hits, no way is unknown, and the ITLB hit;
* replay: anything else with the ITLB hit;
* none: the ITLB missed.

The line register loads in F3 for every request that is not a reuse, so its
clock gate is enabled from F2 registers alone and not from the compare.

**Reuse.** The line register is also the held line. A bank keeps one flag,
``held_ok``, which is set by a request that returns a window in F3 and cleared
by one that does not, and by the invalidation of the held set and way or a
flush. A reuse request does no reads and returns a window only if ``held_ok``
is set, the held line is not invalidated in that cycle, and its tag equals the
ITLB tag; otherwise it gets a replay and never allocates. In the top, each bank
keeps the VA of its last request and a valid bit. The bit is cleared in F4 of
every request of that bank that returns no window (the clear wins over an F1
update in the same cycle), so a retried address reads the arrays again. No
request to the bank of the line that holds the retry reservation is marked as
a reuse. A
bank's F4 hit and miss are cleared while its registered reset is high,
because the line register reloads from unread macro outputs in that cycle.

**Window.** The window starting at word *w* holds words *w* to min(*w*+7, 15) of
the line; the rotate is four levels of 2:1 selection by the bits of *w*. The
sixth allowed cycle of latency is kept in reserve for a register between the
rotate and the transport.

Snoop pipeline
--------------

===== ============= ============================================================
Cycle Place         Work
===== ============= ============================================================
S0    top           handshake, line address registered at the pins
S1    top to bank   set and tag sent to all banks; the line is compared with
                    every live fill entry, and a match marks the entry
S2    bank          snoop tag reads of every way
S3    bank          tag compares with valid (after this cycle's invalidations)
S4    bank to top   valid bits of the hit ways clear; the eight hit flags are ORed
                    into the response register
S5    top           ``snoop_rsp_*`` driven from registers
===== ============= ============================================================

The snoop's clear acts in S4: a fetch in F3 in that cycle sees the line
invalid, and one in F3 a cycle earlier can still return its window, in the
same cycle as the snoop response.

Fill unit and race table
------------------------

A fetch miss in F4 allocates an entry {line, bank, set, way, marked, halves}
when an entry and a miss credit are free, no live entry holds the same bank
and set, and the core is out of reset. The miss request leaves in F5. The
allocation command reaches the bank's input register one cycle later and clears
the victim's valid bit, drops the held line if it is the victim, and makes the
victim the most recently used way, in cycle F6.

===== ================ =========================================================
Cycle Place            Work
===== ================ =========================================================
B0    top, fill pins   beat registered at the pins
B1    top to bank      entry looked up by ``fill_id``; data, way, half and set
                       sent to the fill register of the entry's bank; halves
                       received updated; credit return registered
B2    bank             data macro of that way and half written
===== ================ =========================================================

Once both halves are in, the entry waits for a *commit*. Commits are started
at most every other cycle, the lowest entry first; a commit started in cycle
*s* runs as follows.

====== ========== ===============================================================
Cycle  Place      Work
====== ========== ===============================================================
s      top        commit chosen; tag, set and way sent to the bank
s+1    bank       T1: fetch tag written; the top decides *keep* from the
                  entry's mark (marks from snoops in S1 up to cycle *s*) and any
                  flush mark
s+2    bank       T2: snoop tag written; valid set if *keep* and no flush clear
                  acts in this cycle; a snoop in S2 reads this way's tag from
                  the fetch tag macro
s+3    top        last cycle the entry is live
====== ========== ===============================================================

A fetch in F2 in T1 or T2 finds the way's fetch tag macro busy and gets a
replay only if no other way hits. A fetch that read the old fetch tag (F2 at
*s* or earlier) reaches its allocation check by *s* + 2 and finds the entry
still live, so a line polled every cycle through its fill is allocated once. A
snoop in S1 at *s* + 1 or later reads either the new tag with the new valid bit
or, at T2, the new tag from the fetch tag macro. Serializing commits keeps one
commit's T2 (which lends the fetch tag macro) from meeting another's T1 (which
writes it) in the same bank and way.

A marked fill still writes its data and tags but never sets valid; the next
fetch of the line misses again.

Retry reservation
~~~~~~~~~~~~~~~~~

Without help, a fetch that keeps being refused can lose every time. A miss
credit that always comes back in a cycle in which another line's miss is in
F4, a set that a stream of other misses always takes first, and a victim
choice that evicts a line filled for a fetch that has not yet had its window
each starve a retried line with legal traffic. The fill unit therefore keeps
a retry table and one retry reservation, whose rules are given in the
interface note (*Retry reservation*). The table is updated in F5 of every
fetch from registered F4 results, and its line is read from the miss request
register, which takes the F4 line in every cycle.

A line that gets replays takes a place. Its place lasts while its fetches come
at most sixteen cycles apart, whatever is fetched between them. A fetch unit
that fetches a replayed line again in the cycle after the replay does so six
cycles after the last fetch, so sixteen cycles leave room for ten cycles of
redirect or of a second thread's fetches. A line that is no longer fetched
loses its place at the first replay of another line that comes sixteen cycles
or more after its last fetch and after five other replays. The second
condition keeps a place through quiet spells, when no other line is refused
and the reservation costs nothing. A fetch that gets a replay
has either been refused, or allocated, or found its own fill outstanding, and
a fill completes in bounded time. So a line that never gets its window is
refused or allocated again, and its second refusal or second allocation in its
place marks it retried. An ordinary miss, which allocates once and hits after
its fill, takes the reservation only if a later fetch of it is refused again,
for example by a tag macro that its own commit or a snoop's lend keeps busy
just after the fill, and then only until its next window.

The reservation passes over the retried places in rotation, so a retried line
takes it within sixteen grants. While a line holds it and has no fill
outstanding, no other line allocates, so the fills in flight drain, the miss
credits come back, its set frees and its next miss allocates. While its fill
is outstanding, only other banks allocate, so once the fills in flight drain
nothing writes a macro of its bank or evicts its line, and after the fill
nothing allocates until its window. No request to its bank is a reuse while
it holds, because a reuse is marked by VA alone: two threads that fetch one VA
mapped to two lines would otherwise keep the second one from the arrays for
good, each fetch of it a reuse of the first one's window. Each holding ends
with the line's window, with the loss of its place (only once the line is no
longer fetched), with a snoop of the line or with a flush. The cost is paid only under contention. The windows of hits
and the snoops are never held back.

============================== ================== ==========================================
Quantity                       Value              Derivation
============================== ================== ==========================================
cycles a place lasts unfetched 16                 a refetch in the cycle after the replay
                                                  comes 6 cycles after the last fetch
places                         16                 every line that keeps a place was replayed
                                                  in the last 15 cycles or among the last
                                                  5 replays, and one replay ends a cycle
bits a place                   47                 PA[39:6], bank, age (4), count (3),
                                                  retried, allocated, in use
holder copy                    37                 the held line and bank, so that F4
                                                  compares a register
top scan flops on ``clk``      2,298              1,500 besides the table; four chains of
                                                  at most 575 flops (600 allowed)
============================== ================== ==========================================

The table's flops take the top past three chains, so the top has a fifth
chain port of its own: four chains of ``clk`` and one of ``ctrl_clk``.

Control registers
-----------------

The AXI4-Lite slave and the registers are clocked by ``ctrl_clk``. A write of
1 to CTRL.FLUSH toggles a request bit at the edge from which the write
response is valid. In the ``clk`` domain the flush starts in the first cycle
*p* in which the request differs from its copy, the first ``clk`` cycle of the
``ctrl_clk`` cycle in which the write response is first valid. All live
entries are marked at the end of *p*, and all banks clear every valid bit and
drop their held lines in *p* + 2, so a commit's *keep* (decided in T1) sees the
mark before the clear. While either reset is in progress, the copy follows the
request without starting a flush. The event counters count in the ``clk``
domain and are read by the slave over the synchronous boundary.

Floorplan
---------

**Bank.** The eight data macros (33.25 x 46.8 um, pins on one edge on M4) sit
in two rows of four columns on the north side. Each pair of columns faces a
channel, the west column mirrored (MY) so that its pins face east: the west
channel holds half 0 of all four ways and the east channel half 1, so each
channel does its own 4:1 way select. The tag macros stand in stacks of two
below the columns, fetch tags on the inner sides next to the compares. Each
tag macro is centred under a VSS/VDD pair of the M5 straps, which stand
5.4 um apart, because the static drop is taken at a macro's centre and the
tag macros' M4 supply rails are only 0.096 um wide. The
port registers, compares, line register and rotate fill the south band, and
every pin is on the south edge on M5, facing the top's spine. The bank is
routed on M1 to M5, with its power grid on M5 straps that the top joins from
above.

============================== ================== ==========================================
Quantity                       Value              Derivation
============================== ================== ==========================================
channel width                  26 um              21 um overflowed global routing at the west
                                                  channel's lower SRAM pins; 24 um was marginal
width                          186.192 um         four columns of 33.25 um and two channels
height                         149.04 um          54% routed over 13,151 um2 of macros, about
                                                  1,800 um2 of cells, taps, hold buffers and tree
outline                        27,750 um2         routed utilization 54.4%
============================== ================== ==========================================

The plan's first outline (176 x 166 um) assumed 2,600 um2 of cells. The first
synthesis gave 875 um2, so the height was set from the placed area.

**Top.** The top is a 2:1 rectangle of 791.856 x 395.82 um. The banks stand in
two rows of four (south row 0 to 3 west to east, north row 4 to 7), all
unflipped with their pins on their south edges, with 12 um channels. Four
banks and three channels set the width; the 2:1 outline then leaves a spine
of 79.92 um along the south edge, three times what its logic needs. The fill unit sits at the
west end of the spine, the snoop unit and race table in the middle and the
fetch pipeline and response register at the east end, each next to its pins.
The wide interfaces leave on the south edge in the spine's order, west to
east: fill and credits, miss requests, snoops and responses, ITLB tag, fetch
requests, fetch data, with ``clk``, ``rst_n`` and ``scan_en`` between the
snoop and ITLB groups. AXI4-Lite with ``ctrl_clk`` and ``ctrl_rst_n`` uses the
west edge beside the spine, and the scan chain pins the side edge nearer
their bank's column. The top's own chains of ``clk`` end on the east edge, and
its ``ctrl_clk`` chain on the west edge next to the AXI4-Lite registers. Signals
route on M1 to M7 (the banks are crossed on M6 and M7), and M8 and M9 carry
the top's power grid.

The spine's height follows from the bank's shape. The width is four banks,
three channels and two edge strips, and the 2:1 outline's height is half of
it. Two bank rows, the channel between them and the north strip take the
rest, so the spine is twice the bank's width less its height, plus 5.7 um
from the channels and strips:

============================== ================== ==========================================
Quantity                       Value              Derivation
============================== ================== ==========================================
width                          791.856 um         4 x 186.192 + 3 x 11.664 + 2 x 6.048
height                         395.82 um          half the width, on the 0.27 um row grid
bank rows                      315.90 um          2 x 149.04 + 11.88 channel + 5.94 north strip
spine                          79.92 um           height less the bank rows
spine for the plan's bank      about 26 um        same sum with the plan's 176 x 166 um bank
============================== ================== ==========================================

The bank was made 186 um wide for its four macro columns and 26 um channels,
and its height was then cut to keep 54% utilization, so it is 1.25:1 where
the plan's was 1.06:1. Each um of that difference adds two to the spine. The
plan's spine of about 26 um was sized for the top's logic, and the built one
is three times that. We keep the 2:1 outline, which the specification fixes,
so the extra spine holds only the top's cells, spread thinner, and its grid.

Budgets
-------

**Timing.** Port budgets count from the mean clock arrival of the level's
registers. Once the tree is built, the SDC names a reference register beside
the mean at each corner, so an input's budget is the time after that
register's clock edge that the data may take to reach the pin, and an output's
is the time it has outside. Every minimum input and output delay is 0 from
the same register. Every top port is registered at its pin, and every output comes
from a register next to it. The bank's inputs are registered at its pins, so
they get 800 ps of the 1,176 ps cycle for the top's logic and the transport.
The window outputs leave the bank from the line register through the
four-level rotate and must reach the top's response register, up to about
1,000 um away, in the same cycle; the bank keeps 600 ps of output budget for
that, its own path being the line register's clock-to-output and the rotate.
The bank's registered outputs get 900 ps.

**Power.** The SRAMs dominate: 3 mW for each 64x256 macro and 0.4 mW for each
64x28, about 27 mW a bank. The 3% static drop per rail is shared as 0.5% for
the bank (from its M5 pins) and 2.5% for the top. The top is fed at bumps on a
43.2 um grid for each rail, staggered between the rails, and each 16 um pad
is modelled as three feed points on the M9 strap of its rail under it.

**Cells.** No fractional drive, no and-or or or-and cell with a three-high
stack, no SLVT flop, latch or clock gate in any database, and SLVT at most 35%
of the instances of each level. ``scripts/cell_list.tcl`` builds the list from
the installed Liberty at build time.

Rules fixed by the protocol models
----------------------------------

Writing the protocol models (see *Protocol models*) settled these rules:

* An invalidation that acts in cycle c is seen by the F3 and S3 compares of
  cycle c. A valid bit set at T2 is seen from T2 + 1, with no bypass.
* Marks from a snoop in S1, or from a flush, are written at the end of their
  cycle, and *keep* is the entry's mark as seen in T1. A flush marks only the
  entries live in its cycle p; an entry allocated in F4 of cycle p is not
  marked, since its read leaves after the flush.
* A commit can start in the B2 cycle of the second half, and T1 and T2 of two
  commits never meet in one cycle, because commits start at most every other
  cycle across the block.
* The L2 takes a read in F5. A snoop of the line in S1 to S4 holds the read
  until the snoop's response, which is where the L2's write lands.
* ``rst_n`` stays low until every message sent before it has been dropped, and
  the L2 is out of reset before the first fill credit (r + 10) and the first
  miss request (r + 13).

Bank interface
--------------

Every bank input is registered at the bank's pins; the F4 window leaves from
the line register through the rotate, and the other outputs from registers.

===================== ===== ========= =============================================
Port                  Dir   Cycle     Meaning
===================== ===== ========= =============================================
req_valid             in    F1        fetch request for this bank
req_set[5:0]          in    F1        set
req_word[3:0]         in    F1        first word of the window
req_reuse             in    F1        reuse of the held line
tag_hit               in    F2        ITLB hit
tag_ptag[27:0]        in    F2        ITLB tag
snp_valid             in    S1        snoop
snp_set[5:0]          in    S1        set
snp_tag[27:0]         in    S1        tag
fill_valid            in    B1        beat for this bank
fill_way[1:0]         in    B1        way
fill_half             in    B1        line half
fill_set[5:0]         in    B1        set
fill_data[255:0]      in    B1        half line
commit_valid          in    s         commit for this bank
commit_way[1:0]       in    s         way
commit_set[5:0]       in    s         set
commit_tag[27:0]      in    s         tag
commit_keep           in    s+1       set valid at T2
alloc_valid           in    F5        allocation in this bank
alloc_way[1:0]        in    F5        victim way
alloc_set[5:0]        in    F5        set
flush                 in    p+1       clear all valid bits
win_data[255:0]       out   F4        window, zero unless a window
win_mask[7:0]         out   F4        window mask, zero unless a window
ret_hit               out   F4        window
ret_miss              out   F4        miss
ret_way[1:0]          out   F4        victim way on a miss
snp_hit               out   S4        snoop hit in this bank
===================== ===== ========= =============================================

``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]`` complete
the bank's ports. The top's ``scan_in[36:0]`` and ``scan_out[36:0]`` carry the
banks' chains (bits 4*i* to 4*i*+3 for bank *i*) and the top's own five.
