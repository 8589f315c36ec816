Design review
=============

The plan was reviewed before design work by engineers who had no part in it.
They worked concrete cases through the plan and reported only faults they could
show. A second review of the plan added two cases (R1, R2), and writing the
RTL and the protocol models added two more (R3, R4). Each row gives the failing
case, its severity, the fix and what covers it. Bench runs are named by their
``+test`` argument; *model* is ``make model`` (see *Protocol models*).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two lines A and B of one page in one bank, fetched in turns at full rate: a reuse of A checked against the held line is served from B, which replaced it in flight (same tag). A snoop of A just before the reuse is also missed.
     - high
     - Reuse is marked only against the bank's last request, even one in flight; in F3 a reuse hits only if that request loaded or kept the held line and its tag matches, else it replays and never allocates.
     - bench ``review_loop``; model
   * - O2
     - A fill sets valid at W and frees its entry at W+1; a fetch that read the old tag misses, finds no entry and allocates the line again.
     - high
     - The entry stays live until every fetch that read the old fetch tag has passed its allocation check (commit cycle *s* + 3, see the plan).
     - bench ``review_fill``; model
   * - O3
     - A snoop reads a snoop tag macro in the cycle a fill writes it; with back-pressure the wrong snoop is protected.
     - high
     - No back-pressure: the fetch tag is written at T1 and the snoop tag at T2, when a snoop reads the way's tag from the fetch tag macro (see R1).
     - bench ``review_fill``; model
   * - O4
     - The cycle model left out the fetch stages, so O1 and O2 passed it.
     - medium
     - The cycle model holds F1 to F4 and checks window data, one valid copy per set, no allocation while valid and progress.
     - model
   * - O5
     - Every fill write replayed every fetch of its bank.
     - medium
     - A data write replays only a fetch that hits the way being written, a tag macro busy only a fetch that no other way hits.
     - bench ``workload``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Core reset with reads outstanding: old beats arrive under a reused id, and credits sent into the L2's reset are lost.
     - high
     - The L2 drops the link's reads and beats while ``rst_n`` is low; the cache starts with its miss credits and grants fill credits from cycle *r* + 10.
     - bench ``resets``; model
   * - L2
     - A core reset empties the pipelines while six snoops are accepted and unanswered.
     - high
     - The readies fall from the reset pin register; pipeline valid bits have no reset and drain, so every accepted transfer is answered (fetches with a replay).
     - bench ``resets``
   * - L3
     - Four fills completing in four cycles hold ``snoop_ready`` low for four cycles: a snoop waits nine cycles.
     - high
     - No snoop back-pressure (see O3 and R1); ``snoop_ready`` is low only in reset.
     - bench ``review_fill``, ``workload``
   * - L4
     - A reuse whose page was remapped allocates a line that is already held in another way.
     - medium
     - As O1: a failed reuse replays and never allocates.
     - bench ``review_loop``, ``retry``
   * - L5
     - Event counters on ``ctrl_clk`` miss every other event.
     - medium
     - Counters count in the ``clk`` domain and are read over the synchronous boundary.
     - bench ``workload``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - One feed point per bump on a 50 um pitch drops 2 to 3.2% at the top, past a 2% share.
     - high
     - IR limit shared 0.5% bank and 2.5% top; bumps at most 50 um apart per rail, each as feed points on the M9 straps under its pad.
     - sign-off ``ir`` at both levels
   * - B2
     - F3 with compare, way select, held-line select and rotate needs 1.21 ns in RVT against 1.065 ns.
     - medium
     - F3 ends at the line register; rotate and mask move to F4.
     - placed timing of both levels

Second review and design work
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill's snoop tag write masks way *w* for a snoop of another set: the macro holds all 64 sets, so a valid line there is neither hit nor invalidated.
     - high
     - Tags are committed in two cycles: fetch tag at T1, snoop tag at T2, when the snoop reads way *w* from the fetch tag macro. No back-pressure, and every compare is exact.
     - bench ``review_fill`` and ``fills``; model (two sets share a way's macros)
   * - R2
     - A retried fetch of one address is marked as reuse against its own replayed predecessor and replays forever (after a miss, an ITLB miss, a snoop or flush of the held line, or a remap).
     - high
     - The top clears a bank's last-VA valid bit in F4 of every request of that bank that returns no window, so a retry reads the arrays again.
     - bench ``retry``; model progress
   * - R3
     - Two fills committing in consecutive cycles in one bank and way: one's T2 lends the fetch tag macro that the other's T1 writes.
     - high
     - Commits start at most every other cycle, so no commit's T1 meets another's T2.
     - bench ``review_fill``; model
   * - R4
     - The plan's rule that a fetch in the cycle of an invalidation is replayed would put the snoop compare on the F3 hit path.
     - low
     - A snoop's clear acts in S4; a window may leave in the cycle of the snoop response, never after. The specification states this order.
     - model (no window after the response)
