Instruction cache interface
===========================

The instruction cache ``icache`` is a 128 KB, 4-way, virtually indexed and
physically tagged cache with 64-byte lines. It returns one eight-instruction
window per cycle on hits and accepts one snoop per cycle. This note gives what
is seen at the ports and registers, with the cycle numbers and outcomes a
testbench needs. Cycle *n* of a transfer is the clock cycle *n* cycles after the
one in which its handshake completes (handshake cycle 0). All signals are
sampled at the rising edge of their clock.

Addresses
---------

============== ============ ===================================================
Field          Bits         Use
============== ============ ===================================================
word           VA[5:2]      first word of the window (0 to 15)
set            VA[11:6]     one of 64 sets in a bank (equal to PA[11:6])
color          VA[14:12]    selects one of eight banks
physical tag   PA[39:12]    28 bits, from the ITLB
line address   PA[39:6]     34 bits: physical tag and set
============== ============ ===================================================

A physical line can be held in several banks at once (synonyms). Within one bank
and set a line is held at most once.

Ports
-----

Core clock ``clk`` domain unless noted. Direction is seen from the cache.

Fetch
~~~~~

===================== ===== =====================================================
Port                  Dir   Meaning
===================== ===== =====================================================
fetch_req_valid       in    request present
fetch_req_va[47:0]    in    virtual address of the first instruction
fetch_req_ready       out   request accepted when both are high; low only in reset
itlb_hit              in    cycle 1 of the request: translation found
itlb_ptag[27:0]       in    cycle 1 of the request: PA[39:12]
fetch_rsp_valid       out   cycle 5 of each accepted request
fetch_rsp_data[255:0] out   window, word *i* in bits [32i+31:32i]
fetch_rsp_mask[7:0]   out   bit *i* set when word *i* of the window is valid
fetch_rsp_replay      out   no window: fetch the same address again later
===================== ===== =====================================================

Every accepted request gets exactly one response, in request order, in its
cycle 5. There are three kinds:

* Window: ``fetch_rsp_mask`` is not zero and ``fetch_rsp_replay`` is low. For a
  request with word *w*, word *i* of the window is word *w+i* of the line and
  mask bit *i* is set for every *i* with *w+i* at most 15. Words past the end of
  the line are zero.
* Replay: ``fetch_rsp_replay`` is high, mask and data are zero. A miss, a
  conflict with a fill or an invalidation, a reuse that finds another line
  held, or a core reset gives a replay. Each bank holds the line of its last
  request that read the arrays, while that request and every reuse since
  returned windows and the line stays valid. A reuse (see the ordering rules)
  reads no arrays and returns a window only from that held line.
* Translation miss: ``itlb_hit`` was low in cycle 1. Mask, data and replay are
  zero. Nothing is allocated.

``itlb_ptag`` is not read when ``itlb_hit`` is low. The data of a window is the
data of the line with the physical tag given in cycle 1, as last written by the
fills of that line. No window of a line is returned in a cycle after the
response of a snoop that invalidated it, unless the line was filled again by a
read that the L2 served after that snoop (see the ordering rules below).

Miss requests
~~~~~~~~~~~~~

======================= ===== ===================================================
Port                    Dir   Meaning
======================= ===== ===================================================
miss_req_valid          out   one request, high for one cycle
miss_req_id[1:0]        out   fill entry that waits for the line
miss_req_addr[33:0]     out   line address PA[39:6]
miss_credit             in    one credit returned per cycle in which it is high
======================= ===== ===================================================

The cache holds two miss credits after a core reset and sends a request only
while it holds one. A request is sent in cycle 5 of the fetch that missed, the
same cycle as that fetch's replay. A credit returned in cycle *x* is free for a
fetch whose cycle 4 is *x+2* or later. The L2 must return each credit, and
never more credits than requests taken.

Fills
~~~~~

======================= ===== ===================================================
Port                    Dir   Meaning
======================= ===== ===================================================
fill_valid              in    one beat
fill_id[1:0]            in    entry of the request being answered
fill_half               in    0: words 0 to 7 of the line, 1: words 8 to 15
fill_data[255:0]        in    the half line, word *i* in bits [32i+31:32i]
fill_credit             out   one beat credit granted per cycle in which it is high
======================= ===== ===================================================

Each request is answered by exactly two beats, one of each half, in either
order. Beats of different entries may interleave, one beat per cycle at most.
The L2 sends a beat only while it holds a fill credit, and the first beat of a
request no earlier than the cycle after ``miss_req_valid``. The cache never
stalls the fill path. It grants at most one credit a cycle: eight after a
reset, the first in cycle *r+10* where cycle *r* is the first with ``rst_n``
high, and one more for every beat it takes, in cycle 2 of the beat or, while
earlier credits are still waiting, as soon after as it can.

A beat whose ``fill_id`` names no outstanding request is ignored but still
earns its credit, and every beat while ``rst_n`` is low is ignored. Once both
beats of a request are in, its line is committed. The commit starts in a cycle
*s* no earlier than cycle 2 of the last beat, at most one every other cycle and
the lowest id first.

Two outstanding requests may name the same line (the same line in two banks),
with different ids. The L2 serves a read that reaches it while its snoop of the
same line to this cache is unanswered only after that snoop's response.

Replacement
~~~~~~~~~~~

A fetch that misses allocates a way of its bank and set when an entry and a
miss credit are free, no other fill holds that bank and set, and the retry
reservation (below) lets it. The way is
the lowest-numbered way whose line is not valid in the fetch's cycle 3, else
the way chosen by a tree pseudo-LRU of three bits per set, all zero after a
core reset:

* bit 0 names the older pair: ways 0 and 1 (0) or ways 2 and 3 (1);
* bit 1 names the older way of the first pair: way 0 (0) or way 1 (1);
* bit 2 names the older way of the second pair: way 2 (0) or way 3 (1).

A use of way *w* sets bit 0 to the other pair and the bit of *w*'s pair to the
other way. A window read from the arrays is a use of its way, seen by misses
whose cycle 3 is the fetch's cycle 5 or later; a window from the held line (a
reuse) is not a use. An allocation is a use of the victim, seen from the
fetch's cycle 7. Where an allocation's use and a window's use of one set land
in the same cycle (the allocating fetch's cycle 6, the window's cycle 4), the
allocation's is kept and the window's is lost.

The victim's old line is invalid from cycle 6 of the fetch that allocated it:
a fetch whose cycle 3 falls in that cycle or later misses (and gets a replay
while the fill holds its set), and a snoop whose cycle 3 falls there answers
miss. Before that the line is still held and can return windows and snoop
hits.

Snoops
~~~~~~

======================= ===== ===================================================
Port                    Dir   Meaning
======================= ===== ===================================================
snoop_valid             in    snoop present
snoop_addr[33:0]        in    line address PA[39:6]
snoop_ready             out   snoop accepted when both are high; low only in reset
snoop_rsp_valid         out   cycle 5 of each accepted snoop
snoop_rsp_hit           out   the line was held in some bank and is now invalid
======================= ===== ===================================================

A snoop invalidates the line in every bank that holds it. Responses come in
order, one for each accepted snoop. The response is a hit exactly when some
bank held the line valid at the snoop's check (cycle 3). A snoop that matches
only an outstanding fill, with its cycle 1 no later than cycle 2 of the fill's
last beat, answers miss and marks it (see the ordering rules), so that fill
never makes its line valid. The L2 can send one snoop every cycle.

Control (AXI4-Lite, ``ctrl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave has the usual AXI4-Lite channels with 12-bit addresses and 32-bit
data: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The protection signals are
not implemented.

The write address and the write data are accepted independently, in either
order or together. If the later of the two handshakes is in ``ctrl_clk`` cycle
*k*, the write response is valid from cycle *k+2*. ``s_axi_awready`` and
``s_axi_wready`` are each high while their channel holds no accepted transfer
and no write response is pending, so the next write is accepted only after the
response handshake. A read address is accepted when no read response is
pending; if its handshake is in cycle *k*, the read data is valid from cycle
*k+1* and is the register's value at the edge that ends cycle *k*. Address bits
[1:0] are ignored.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ========================================================
Port             Dir   Meaning
================ ===== ========================================================
clk              in    core clock, 1.176 ns
ctrl_clk         in    control clock, ``clk`` divided by two, rising edges aligned with ``clk``
rst_n            in    core reset, active low, synchronous to ``clk``
ctrl_rst_n       in    control reset, active low, synchronous to ``ctrl_clk``
scan_en          in    scan shift enable; 0 in functional mode
scan_in[36:0]    in    scan chain inputs (32 for the banks, 5 for the top)
scan_out[36:0]   out   scan chain outputs
================ ===== ========================================================

Control registers
-----------------

======= ============ ==== =========== =============================================
Offset  Name         Type Reset       Contents
======= ============ ==== =========== =============================================
0x000   ID           RO   0x49430100  block identifier and version
0x004   CTRL         WO   0           bit 0 FLUSH: writing 1 starts a flush; reads 0
0x008   STATUS       RO   0           bit 0 FLUSH_BUSY; bits [6:4] ENTRIES, fills outstanding
                                      (0 to 4), each from its fetch's cycle 5 to cycle *s*\ +3
                                      of its commit; other bits 0
0x010   WINDOWS      RO   0           windows returned
0x014   REPLAYS      RO   0           replays returned
0x018   FILLS        RO   0           miss requests sent
0x01C   SNOOP_HITS   RO   0           snoop responses with hit
0x020   RACES        RO   0           snoops whose cycle 1 found a fill of their line
                                      outstanding, once each, including a snoop in cycle
                                      *s*\ +1 to *s*\ +3 of the fill's commit, which no
                                      longer stops the fill
======= ============ ==== =========== =============================================

The counters wrap at 2^32. A counter takes an event at the end of the ``clk``
cycle in which the event shows at the ports: the response for WINDOWS, REPLAYS
and SNOOP_HITS, and the miss request for FILLS. RACES takes a snoop at the end
of its cycle 2. Only the core reset clears the counters, at the end of every
cycle from *c+2* to *r+1* (see Resets). A write takes effect only for byte
lanes whose ``wstrb`` bit is set. A write to CTRL answers OKAY. A write to any
other address, or a read of an address not in the table, answers SLVERR and
changes nothing (read data zero).

A flush clears every valid bit in all banks, stops every outstanding fill from
making its line valid and drops every held line. FLUSH_BUSY is set from the
cycle in which the write response is valid until the flush is complete, and the
flush is complete before the slave can accept the next write. A fetch accepted
after FLUSH_BUSY has been read as 0 sees no line that was valid before the
flush. The flush takes effect in the ``clk`` domain; a flush written while the
core is in reset is dropped, and so is one pending when the control reset is
asserted.

Retry reservation
~~~~~~~~~~~~~~~~~

A retry table of sixteen places and one retry reservation serve a line that
keeps getting replays in turn. A line here is PA[39:6] fetched through one bank (a
synonym in another bank is another line). A fetch is
*counted* when ``itlb_hit`` was high in its cycle 1 and ``fetch_req_ready`` is
high in its cycle 5. At the end of cycle 5 of each counted fetch:

* a window frees the place of its line;
* a replay of a line that has a place renews the place, and marks
  the line *retried* if the fetch was refused, or if it allocated and the line
  had already allocated while it held this place. A fetch is refused when it
  did not allocate and no fill of its line was outstanding in its bank in its
  cycle 4;
* a replay of another line frees a place when both of these hold: its line's
  last counted fetch had its cycle 5 sixteen or more cycles before, and five
  or more replays of other lines have come since then, this one not counted.
  A place is therefore kept while its line's counted fetches come at most
  sixteen cycles apart, whatever other lines are fetched between them, and
  also while fewer than six replays of other lines come between them;
* a replay of a line without a place takes the lowest-numbered place that is
  free or freed by this replay, not retried, and marked as allocated if it
  allocated. Sixteen places are always enough: every other line that keeps a
  place had its last replay in the fifteen cycles before, or among the last
  five replays before this one.

The reservation is free and the pointer is at place 0 after a core reset. In a
cycle in which it is free, the
first retried place found by searching from a rotating pointer through places 0
to 15 and around takes it, and the pointer moves to the place after it. The
search reads the table as it stood at the start of the cycle. If the place it
finds is freed in that cycle, nothing takes the reservation and the pointer
stays. The reservation holds from the cycle after it was taken, and ends at the
end of a later cycle in which its place is freed, a snoop of its line is in
cycle 1, or a flush starts. It is free from the next cycle.

While a line holds the reservation, a fetch of any other line is refused
allocation in its cycle 4. Only while a fill of the holding line is
outstanding in its bank are fetches of other banks allowed to allocate. A fill
is outstanding from the cycle after its fetch's cycle 4 to cycle *s*\ +3 of
its commit. While a line holds the reservation, no request to its bank is
marked as a reuse, so each reads the arrays.

Resets
------

``rst_n`` must stay low for at least 16 ``clk`` cycles, ``ctrl_rst_n`` for at
least 4 ``ctrl_clk`` cycles. Each reset can be asserted alone, at any time,
including in the middle of traffic.

Core reset alone (``rst_n``):

* If cycle *c* is the first with ``rst_n`` low, ``fetch_req_ready`` and
  ``snoop_ready`` are low from cycle *c+2*. If cycle *r* is the first with
  ``rst_n`` high, both are high from cycle *r+8*, and a request is accepted
  in that cycle.
* Every transfer accepted before the readies fell is answered. Fetch responses
  in cycles *c* and *c+1* are as usual, a fetch whose cycle 5 falls in cycle
  *c+2* or later gets a replay, and every accepted snoop gets its response
  (miss once the valid bits are clear).
* All valid bits, held lines, the top's record of each bank's last request,
  fill entries, retry table places, the retry reservation, credits and event
  counters are cleared, so each bank's first fetch after the reset reads the
  arrays. Miss requests are not sent while the reset is in progress. The
  control registers keep their state, except that a pending flush is dropped.
* The L2 drops every outstanding read and beat of this link while ``rst_n`` is
  low, and returns no miss credit for requests sent before the reset. The cache
  starts with two miss credits and grants its fill credits as given above.

Control reset alone (``ctrl_rst_n``):

* All AXI ready and valid outputs are low while the registered ``ctrl_rst_n``
  is low, and the slave accepts a transfer from the second ``ctrl_clk`` cycle
  with ``ctrl_rst_n`` high. A transfer in progress is abandoned.
* The cache keeps running. Fetches, snoops and fills are not affected, and the
  event counters keep counting.

Ordering and collisions
-----------------------

The order is free wherever the table does not fix it. The cycles below count
from the handshake of the transfer named first.

================================= ==========================================================
Case                              Outcome
================================= ==========================================================
Fetch and snoop, same line        A window of the line may come in the same cycle as the
                                  response of a snoop that hits it, never later, until
                                  the line has been filled again.
Fetch and fill, same bank         A fetch may get a replay while a fill writes a data or
                                  tag macro of the way it hits. The fill is never delayed.
Fill and snoop, same line         A snoop whose cycle 1 falls while a fill of the line is
                                  outstanding, up to cycle 2 of its last beat, marks the
                                  fill. A marked fill still writes its data but never makes
                                  the line valid; the next fetch misses again. A later snoop
                                  marks the fill or hits the line once the fill has made it
                                  valid; either way the line is invalid after its response.
Fill and flush                    A flush marks every outstanding fill, and its clearing of
                                  valid bits wins over a fill making its line valid in the
                                  same cycle.
Two misses to one set, one bank   The second fetch gets a replay and nothing is allocated
                                  until the first fill has completed.
Same line in two banks            Both can miss, allocate and fill with different ids; a
                                  snoop invalidates both copies and marks both fills.
Held line invalidated in the      A fetch that would use a held line in the cycle of its
cycle it is used                  invalidation (snoop, allocation of its way, flush) or later
                                  gets a replay.
Repeated fetch of one address     A fetch is a reuse of its bank's held line when the last
                                  request to that bank had the same VA[47:6], no request to
                                  that bank that returned no window had its cycle 4 in or
                                  after that request's cycle 1 and before the fetch's cycle
                                  1, and in the fetch's cycle 1 no line of that bank holds
                                  the retry reservation. Any other fetch reads the cache
                                  arrays, so a retried address hits once its line is valid.
No entry or no miss credit        The fetch gets a replay and nothing is allocated.
Retry reservation of another line The fetch gets a replay and nothing is allocated (see
                                  Retry reservation).
================================= ==========================================================

A line that is fetched again and again through one bank with ``itlb_hit``
high, with no snoop or flush of it and no core reset, is returned as a window in
the end, whatever else is fetched and whatever the L2's latencies, as long as
its counted fetches come at most sixteen cycles apart, handshake to handshake.
A fetch unit that fetches a replayed line again at most eleven cycles after
the replay meets this, whatever a second thread fetches in between.

Throughput and latency
----------------------

=================================== ==================================
Figure                              Value
=================================== ==================================
fetch latency (handshake to data)   5 cycles
snoop latency (handshake to reply)  5 cycles
windows per cycle on hits           1
snoops per cycle                    1, with no back-pressure
fill beats per cycle                1
=================================== ==================================
