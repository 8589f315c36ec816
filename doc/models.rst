Protocol models
===============

The fill, snoop and fetch protocol of the instruction cache is checked with
two Murphi models. They were written from the plan at the same time as the
first RTL of the fill and snoop units, not before it, and passed on the plan
as written, so that RTL needed no change from them. The traffic runs of the
pipeline model were added later, with the retry reservation. The link model
(``model/link.m``) holds the messages between the cache and the L2. The
pipeline model (``model/pipe.m``) holds one bank and the top's fetch, fill and
snoop logic cycle by cycle. ``make model`` (``model/model.mk``) generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it on four
threads with a limit of 300 s in ``build/model`` and fails on any error,
unreached cover point or time-out. Rumur is the Debian package ``rumur``.

Data is modelled as a fresh bit on every copy of a line: in the data macros,
the line register, a fill entry and a beat in flight. The L2 writes a line
when the response of its snoop reaches it, and every copy of that line is
stale from then on. "Every window carries its own line's data" is checked as
"the line register holds the requested line, fresh, whenever a window
leaves F4".

Link model
----------

Each side acts atomically on one message at a time. Every wire is an
in-order queue, and the wires are independent of each other, so the model
allows any latency on any wire.

* Cache: fill entries {bank, line, marked, halves, data}, miss credits, fill
  credits still to grant, a valid bit and the data of each line in each bank.
  A fetch miss allocates when an entry and a credit are free and no live entry
  holds the same bank. A fill commits once both halves are in and sets valid
  unless it is marked.
* L2: reads taken (with a flag for a read that arrived while its snoop of the
  line was unanswered), miss credits owed, fill credits held, one write in
  progress per line. A write sends a snoop and lands when the response comes
  back. Beats of one read come in either order and carry the data read at the
  first beat.
* Flush: clears every valid bit and marks every live entry.
* Core reset: the cache clears its state and ignores beats and miss credits
  while ``rst_n`` is low, but answers every snoop it has accepted. The L2 drops
  its reads, credits and beats when it sees ``rst_n`` low. New snoops, reads
  and fill credits wait until both sides are out of reset.

Any message that its receiver does not expect stops the run: a beat for an id
with no read outstanding, a second beat of one half, a beat of another line
under a live id, a miss credit beyond the requests taken, a fill credit beyond
those granted, a read under an id the L2 still holds, a snoop response with no
snoop outstanding.

=========================================== =====================================
Property                                    Kind
=========================================== =====================================
valid lines hold fresh data                 invariant
miss credits are never lost                 invariant, outside reset
fill credits are never lost                 invariant, outside reset
every live entry has its read or beats      invariant, outside reset
on the way
the L2 holds reads only of live entries     invariant, outside reset
no fill made valid after a flush or with    assertion at commit
stale data, no line valid twice in a bank
every fill completes                        liveness (always reachable)
a line can always be filled again           liveness (always reachable)
=========================================== =====================================

Size: two banks, one line (so both banks can hold and fill it under different
ids), two entries, two miss credits and two fill credits.

Pipeline model
--------------

One rule firing is one clock cycle of a bank and the top. Its inputs are a
fetch request in F1 with its ITLB result, a snoop in S1 or the start of a
flush, a beat in B1 and a victim way. The pin registers of cycle 0 only delay
a request, snoop or beat, so inputs enter at F1, S1 and B1.

* Fetch: F2 to F4 registers, the line register with ``held_ok`` and the held
  way, set and tag, the top's last VA with its valid bit. F2 reads the fetch
  tag and data macros of both ways, F3 applies the hit rule with the four
  outcomes and the reuse rule, F4 allocates and clears the last-VA bit on
  every outcome other than a window.
* Snoop: S2 to S5. S1 marks live entries of the line, S2 reads the snoop
  tags (the fetch tag macro of a way whose snoop tag is written at T2), S3
  compares with valid after this cycle's invalidations, S4 clears, S5 is the
  response.
* Fill: entries with phases F5 (read sent), F6 (victim cleared), waiting for
  beats, s, T1, T2 and s+3, B2 writing one data macro, the miss credit,
  commits at most every other cycle with the lowest entry first.
* Flush: start in p, marks at the end of p, clear in p+2.
* L2: takes a read in F5 and reads its data at once, unless a snoop of the
  line is in S1 to S4, in which case it reads after the response. The credit
  comes back with the read, except in the stream run, where the L2 returns it
  in any later cycle.
* Retry table and reservation (traffic runs only): places {line, retried,
  allocated, replays of other lines, age}, the holding place and the rotating
  pointer. A register loaded in F4 brings each fetch's outcome to the table in
  its cycle 5. F4 refuses allocation to every line other than the holder, and
  F1 marks no reuse, while the reservation holds.

Size: one bank, two sets, two ways (symmetric), tags 0 and 1, two entries and
one miss credit. Line A (tag 0) and line B (tag 1) share set 0, line C (tag 0)
is in set 1, so A and C lie in one page. The page has one VA per set, and the
ITLB maps the VA of set 0 to A or B. The traffic runs have one way, one entry
(they use set 0 alone) and a table place for each line, and the stream run
adds line D (tag 2) in set 0. All lines of set 0 share its VA.

The model is run four times, from the same file, with the inputs split so
that each run ends in time:

============= ============================ ====================================
Run           Requests                     Other inputs
============= ============================ ====================================
pipe          A and C                      snoops of A and C
pipe_progress VA of set 0 mapped to A or   snoops of A, flushes, progress runs
              B                            (opened by A or by an ITLB miss)
pipe_traffic  A and B, one way             beats in any cycle after the read
pipe_stream   A, B and D, one way          miss credits in any cycle, beats as
                                           soon as they are due
============= ============================ ====================================

A progress run starts from any state with a request for A (or for its VA
with an ITLB miss). From then on A is requested every cycle, no snoop or
flush is started, the L2 sends a beat in every cycle in which one is due and
the victim is fixed, so the run has no choice left. The liveness property
"a line fetched again and again is returned" asks that a window of A is
reachable from every state of such a run, which for a run without choices
means that it comes. Because the start state is any state, this covers the
retried line after a miss and fill, after an ITLB miss, after a snoop of the
held line, after a flush and after a remap of its VA to B.

The traffic runs check the retry reservation against other requests. From
reset, A and the other lines of set 0 are fetched in any cycle, as long as A
is fetched again at most three cycles after its last fetch or after at most
one fetch of other lines. The first is the interface's guarantee at the
model's cycle limit (see below), and it lets two fetches of other lines come
between two fetches of A, one more than A's place would survive under the
replay count alone. The second is the replay count alone. A waits from any
replay to its next window. Other requests can keep A from its window through
only two events:

* another line allocates, and takes the miss credit, the set or (with one
  way) the line A has just filled;
* another line returns a window just before a fetch of A, which is then a
  reuse by VA and gets a replay without reading the arrays.

Both are counted (an allocation only while A waits), and the count goes back
to 0 at A's window. Without the reservation, a run that starves A makes the
count grow without end, so the invariant asks that it stays below a bound, 5
in the traffic run and 9 in the stream run. With the reservation, the highest
count reached is 4 and 8. In the stream run B and D can take the reservation
in turn ahead of A. Each of them allocates while it holds the reservation.
When a holding ends, the holder's window just before a fetch of A makes that
fetch a reuse, and the other line can allocate in the cycle before A takes
the reservation. With the misses that come before A is retried, these add up
to 8. One way is the smallest size at which another line's allocation evicts
A's new line, which in four ways under the pseudo-LRU order takes five lines.
Line D gives a stream of misses that takes the credit and the set from A
without A ever allocating, which B alone can do only with snoops of B.

The retry table is scaled down by its two limits. The RTL frees a place at a
replay of another line when the last counted fetch of the place's line had
its cycle 5 at least 16 cycles before and at least 5 replays of other lines
have come since. The model has a cycle limit of 3 and a count limit of 2 in
place of 16 and 6, so a replay of another line frees a place from the third
cycle after its line's last counted fetch on, once one other replay has come
between. Each place holds its age in cycles and its count of replays of
other lines, which stop at 2 and 1 as ``age_q`` and ``others_q`` stop at 15
and 5. A keeps its place while its fetches come at most three cycles apart,
because the first cycle in which a replay of another line could free it is
the one in which the table takes A's next fetch.

The size of the table follows from the two limits in the same way at both
scales. When a replay needs a place, every other line that keeps one had its
last counted fetch, a replay, either less than the cycle limit before, or
with fewer replays of other lines since than the count limit less one. If
the oldest of these lines is of the first kind, all of them are, and there is
at most one per cycle, so there are at most cycle limit less one. If it is of
the second kind, every other kept line replayed after it and was counted
against it, so there are at most count limit less one. The cycle limit is
the larger of the two in the RTL and in the model, so as many places as the
cycle limit are always enough, 16 in the RTL and 3 in the model. The stream
run has three lines and three places, which is the size the argument asks
for, and the traffic run has two of each. A line never holds two places, so
the check that a replayed line finds a free place can't fail in these runs.

In the stream run each line takes the place of its own number (A 0, B 1,
D 2) instead of the lowest free place, which keeps the run within its time
limit. The pointer then meets B and D in one order behind A, and because B
and D are alike in that run the other order is covered as well.

=============================================== ===============================
Property                                        Checked
=============================================== ===============================
every window carries its own line, fresh        F4
no window of a line after its snoop response    F4 (fresh bit)
a line valid at most once in a set              F3, T2, invariant
no line allocated while valid                   F4
no valid bit set over another line's data,      T2
with stale data or after a flush
snoop result equals the valid lines at S3       S3, every way
(a line of another set during a lend included)
snoop tags equal fetch tags where valid         invariant
valid lines hold their own fresh data           invariant
one live entry per set, credit never lost       invariant
at most one write or lend per fetch tag macro   every cycle
reuse only of a line of the same set            F3
a line fetched again and again is returned      liveness, progress run
other lines keep a waiting line from its        invariant, traffic runs
window fewer than 5 times (9 in the stream run)
a replayed line always finds a free place       every cycle, traffic runs
=============================================== ===============================

Cover points show that the runs reach a reuse window, a valid set by a fill,
a snoop in S1 while its line's fill is past cycle *s* (pipe and progress
runs), a snoop that hits a valid line of the other set while the fetch tag
macro of its way is lent (pipe run), and in the traffic runs a miss refused
by the reservation and a place of A kept by its age at a replay of another
line that the count alone would have let free it.

Results
-------

``make model`` on four threads of a shared machine:

======================= ========== ======= ========
Run                     States     Time    Result
======================= ========== ======= ========
link                    235,064    4 s     pass
pipe                    3,001,801  219 s   pass
pipe_progress           1,056,222  238 s   pass
pipe_traffic            582,598    8 s     pass
pipe_stream             7,593,206  169 s   pass
======================= ========== ======= ========

The pipe runs take about half as long on an idle machine. About 80% of the
progress run is its liveness check, which rumur runs on one thread. The
traffic runs leave the liveness property out: with their inputs free it only
asks for a window that some path reaches, and rumur had not finished it on
the stream run after three minutes on one thread.

What the models leave out
-------------------------

* More than one bank in the pipeline model, so reuse against a request to
  another bank and synonyms are only in the link model. For the reservation,
  the misses of other banks that take the credit are stood in for by misses
  of A's own set, and the rule that lets other banks allocate while the
  holder's fill is outstanding is not exercised.
* A second line in the link model, which took 7.8 million states and three
  minutes with both liveness checks.
* Words and the rotate: the whole line register is checked on every window.
* Snoops in flight at once: one at a time in S1 to S5, and snoops and a
  flush start never in the same cycle.
* Beats of one fill in the pipeline model come half 0 first. The fetch side
  treats a write of either half alike, and the link model has both orders.
* Slow miss credit returns outside the stream run. With one credit a second
  miss still waits for it.
* In the pipe run: line B, flushes and ITLB misses. In the progress run: set
  1, line C and the second entry, which needs another set.
* In the traffic runs: set 1, the second way, snoops, flushes and ITLB
  misses, so no holding ends by a snoop or a flush there. A version with
  snoops of B in place of line D, slow credits and free beats had not
  finished after 5.7 million states and 300 s. The stream run sends beats as
  soon as they are due.
* Sixteen places and the limits of 16 cycles and 6 replays: the model has a
  place for each line and limits of 3 cycles and 2 replays. The limit on A's
  fetches counts fetches of other lines, not their replays, so when A's
  fetches are more than three cycles apart a window of another line between
  them is left out.
* The lowest free place in the stream run, where each line has a fixed
  place. A line that leaves the table and comes back into another place
  while A waits, which can change the order in which the pointer meets the
  places, is left out there.
* Core reset in the pipeline model. The control clock, the AXI4-Lite slave and
  the event counters.
* Any pseudo-LRU order: the victim is any way, chosen at each miss.

Decisions
---------

Each of these was needed to write the models and is stated as a rule for the
RTL.

* An invalidation that acts in cycle *c* (snoop clear in S4, allocation clear
  in F6, flush clear in *p*+2) is seen by the F3 and S3 compares of cycle *c*
  and stops a reuse in F3 of cycle *c*. A valid bit set at T2 is seen from
  T2+1 on. It has no bypass.
* A way is unknown when its fetch tag macro was busy in F2 and its valid bit
  is still set in F3 after the invalidations of that cycle.
* A mark from a snoop in S1 of cycle *c*, or from a flush started in cycle
  *c*, is written at the end of *c*. Keep is the entry's mark as seen in T1,
  so marks from S1 in *s*+1 to *s*+3 have no effect on the commit. Those
  snoops find the new tag and valid bit instead.
* A flush marks the entries live in cycle *p*. An entry allocated in F4 of
  cycle *p* is not marked, because its miss request leaves after the flush has
  started and the line was not valid.
* A commit may start in the cycle after the B1 of the second beat, which is
  the cycle in which that half is written.
* The L2 takes a read in F5 and its first beat can reach B1 in F7. A read
  that finds a snoop of its line in S1 to S4 is served after that snoop's
  response. A snoop whose S0 falls in the read's F5 may see the read served
  with old data: the entry is live in that snoop's S1 and is marked.
* The snoop response (S5) is the point at which the writer takes the line. A
  window of the old data may leave up to that cycle and never after it.
* In a commit, T1 of one commit never meets T2 of another in one cycle (the
  model asserts it). This holds only because commits start at most every
  other cycle in the whole bank, not per way.
* ``rst_n`` stays low until every read, beat and credit sent before it has been
  dropped, so its 16 cycles must cover the L2's drop time. The L2 must leave
  its reset view before the first fill credit (*r*+10) and the first miss
  request (*r*+13 at the earliest).
* While ``rst_n`` is low the cache ignores beats and miss credits and answers
  every snoop it has accepted.
* The retry table takes a fetch's outcome in its cycle 5 from a register
  loaded in F4, and the search for a holder reads the table as it was at the
  start of the cycle. A line marked retried in cycle 5 can take the
  reservation in cycle 6 and holds it from cycle 7.
* A fetch is refused when no entry of its line was live at the start of its
  cycle 4. A fetch whose cycle 4 is *s*\ +3 of its own fill's commit is not
  refused.
* A request is not marked as a reuse when the reservation holds in its F1. A
  reservation taken in that cycle holds only from the next one and does not
  stop the reuse.

Counterexamples
---------------

The plan and the interface note, as written, pass both models. The
counterexamples below come from versions of the models with one rule taken
out, and from a first version of the progress check, and they show what each
rule protects. The traffic runs take out the whole retry reservation with
``RESERVATION: false``. Cycle counts in the traffic run are those of the
shortest trace, found on one thread.

**L2 ordering rule removed** (link model). Two fill credits are granted. The
L2 starts a write of the line and sends its snoop, and the cache answers miss
because nothing is valid. A fetch misses and sends a read. The L2 takes the
read while the snoop response is still on its way and serves the old data. Both
beats arrive, and the fill commits unmarked because the snoop came before the
entry. The response then reaches the L2 and the write lands, leaving a valid
line with old data. With the rule, the read waits for the response and the
beats carry the new data.

**Reset released with a read on the wire** (link model). A fetch misses and
sends a read. ``rst_n`` falls, the L2 sees it and drops its reads, and ``rst_n``
rises while the read is still in flight. The cache restarts with two credits
while the L2 is about to take the read, so three credits are out and the
credit invariant fails. A late read of this kind would also come back under
an id that the cache has reused.

**Fill credit granted before the L2 leaves reset** (link model). After the
release the cache grants a fill credit that the L2 still drops, and one of
the two fill credits is lost for good.

**Progress bound of 16 requests** (pipeline model). The first progress check
counted requests and allowed 16 without a window. It failed on a remap: the VA
of set 0 was fetched mapped to B, which missed and allocated. A was then
fetched every cycle and got replays while B's entry held the set (through
*s*+3 of B's commit), then missed, allocated and filled. The window of A came
after about 20 requests. This is not a fault of the plan, which promises a
window in the end and not within a count. The check is now the liveness
property, and the testbench must time out in cycles after the last beat, not
in retries.

**Retry reservation removed** (traffic run, a few seconds). B misses and
fills while the first fetches of A get replays. From then on B is fetched,
and A in the next cycle. Each fetch of B reads the arrays and returns a
window, and the fetch of A after it is marked as a reuse by VA, finds B in
the line register and gets a replay. A never reads the arrays, and nothing
allocates. The count reaches 5 after 24 cycles. The stream run ends the same
way and reaches 9 after about 30 cycles. This is the case of two threads that
fetch one VA mapped to two lines.

**Reuse rule removed** (traffic run, a few seconds). With the
reservation in but requests marked as reuses while it holds, the run ends in
the same pattern. A is refused twice and takes the reservation, so B can't
allocate, but B is already valid and its windows keep every fetch of A a
reuse.

**Retry reservation and reuse removed** (traffic run, a few seconds).
With no reuse at all, the shortest case is the victim choice. A misses,
allocates and fills. B is fetched after A's fill has started and before A's
next fetch, misses once A's entry is free and evicts A's line with its
allocation. A's next fetch misses and evicts B in turn. Each line allocates
every time and neither returns a window. The count reaches 5 after 94
cycles.

**Retry reservation and reuse removed** (stream run, about 80 s). B and D
miss in turn, and each evicts the other. The L2 holds the miss credit back
until the cycle before the next miss is in F4, so the credit always goes to
B or D. A is fetched so that its F2 falls in T2 of the other line's commit,
when the fetch tag macro is lent and the new line is valid in F3. A gets a
replay without allocating, and its next fetch comes after the next miss has
taken the credit and the set. The count reaches 9 after about 100 cycles.

**Place freed by the replay count alone** (traffic run, about 12 s). The age
is taken out of the rule, so a replay of another line frees a place when one
other replay has come since its line's last counted fetch, however soon that
line is fetched again. A and B are fetched as A B B A, three cycles from one
fetch of A to the next. Each time A has been retried and holds the
reservation, both fetches of B get replays, and the second frees A's place
and ends the reservation before A's window. The first time, this happens in
the cycle after A's fill has made its line valid, and B, now retried, takes
the reservation, allocates and evicts A's line before A reads it. Later B's line
is valid, and its windows make the fetches of A after them reuses that get
replays. The count reaches 5 after 45 cycles. The stream run fails the same
way, with B and D, in about 190 s. With the age in the rule, A's place is
kept through both replays, because A's fetches are at most three cycles
apart.

Changes to the documents
------------------------

None. The plan and the interface note state every decision above, and both
models pass on them as written.
