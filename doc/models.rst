Protocol models
===============

The fill, snoop and fetch protocol of the instruction cache is checked with
two Murphi models. They were written from the plan at the same time as the
first RTL of the fill and snoop units, not before it, and passed on the plan
as written, so that RTL needed no change from them. The link model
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
  comes back with the read.

Size: one bank, two sets, two ways (symmetric), tags 0 and 1, two entries and
one miss credit. Line A (tag 0) and line B (tag 1) share set 0, line C (tag 0)
is in set 1, so A and C lie in one page. The page has one VA per set, and the
ITLB maps the VA of set 0 to A or B.

The model is run twice, from the same file, with the inputs split so that
each run ends in time:

============= ============================ ====================================
Run           Requests                     Other inputs
============= ============================ ====================================
pipe          A and C                      snoops of A and C
pipe_progress VA of set 0 mapped to A or   snoops of A, flushes, progress runs
              B                            (opened by A or by an ITLB miss)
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
=============================================== ===============================

Cover points show that the runs reach a reuse window, a valid set by a fill,
a snoop in S1 while its line's fill is past cycle s, and (in the pipe run) a
snoop that hits a valid line of the other set while the fetch tag macro of its
way is lent.

Results
-------

======================= ========== ======= ========
Run                     States     Time    Result
======================= ========== ======= ========
link                    235,064    3 s     pass
pipe                    3,001,801  180 s   pass
pipe_progress           1,056,222  200 s   pass
======================= ========== ======= ========

Times are on four threads of a shared machine. The pipe runs take about half
as long on an idle one. About 80% of the progress run is its liveness check,
which rumur runs on one thread.

What the models leave out
-------------------------

* More than one bank in the pipeline model, so reuse against a request to
  another bank and synonyms are only in the link model.
* A second line in the link model, which took 7.8 million states and three
  minutes with both liveness checks.
* Words and the rotate: the whole line register is checked on every window.
* Snoops in flight at once: one at a time in S1 to S5, and snoops and a
  flush start never in the same cycle.
* Beats of one fill in the pipeline model come half 0 first. The fetch side
  treats a write of either half alike, and the link model has both orders.
* Slow miss credit returns in the pipeline model, where the credit comes back
  with the read. With one credit a second miss still waits for it.
* In the pipe run: line B, flushes and ITLB misses. In the progress run: set
  1, line C and the second entry, which needs another set.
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

Counterexamples
---------------

The plan, as written, passes both models. The counterexamples below come from
versions of the models with one rule of the plan taken out, and from a first
version of the progress check, and they show what each rule protects.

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

Changes to the documents
------------------------

The plan needs no change for the models to pass. The interface note
(*Instruction cache interface*) is loose in one place. The row "Fill and
snoop, same line" of the ordering table and the Snoops section say that a
snoop reaching its cycle 1 while a fill of the line is outstanding marks the
fill, and that the fill never makes the line valid. A snoop whose cycle 1 falls
in *s*+1 to *s*+3 of the fill's commit finds the entry still live, but the
fill does make the line valid. The snoop then reads the new tag and valid bit,
answers hit and invalidates the line, so no window of it is returned after the
response. Both places should read "while a fill of the line is outstanding and
its commit has not started", with a sentence that a later snoop hits the new
line. The decisions above belong in the plan's sections on the fetch
pipeline, the fill unit and race table, and the control registers.
