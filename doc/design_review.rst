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

Layout review
-------------

The routed levels were read against the plan once both had reached sign-off.
These cases come from the layouts and the run records, not from the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's ``clk`` tree holds the top's registers back to the banks' registers, 773 to 825 ps at SS behind the pin, through up to 16 cells (signoff-full-1). ``ctrl_clk`` then needs a chain of 31 buffers to meet ``clk`` at SS, and the chain does not scale with the tree to FF. Every path between the two clocks, and every input port, carries the 5% derate on the whole insertion delay.
     - medium
     - None in the layout: the tree is what balancing against the banks gives, and a shallower one needs the banks' own trees shortened or their clock pins moved. The plan's clocking section states the cause and the cost. Both modes are timed at both corners at each level, and flat.
     - sign-off ``slack`` at the top in signoff-full-1 (func and shift, SS and FF); flat timing; ``make clock-figures``
   * - P2
     - About 5,760 hold buffers at the top, a quarter of its cells, 3,190 of them in front of the fill unit's registers (route-top-9). The tree's derate on the input ports is most of it; a hold margin of 35 ps, set when the final timing used the router's extraction, added the rest, and one input port's chain of 14 buffers left it 4.5 ps of setup.
     - low
     - The top's margin at the tree and global route is now 15 ps, and its timing ECO repairs hold on the routed parasitics as sign-off extracts them. The trial top read setup +22.3 ps at SS (was +4.5) and hold +15.7 ps at FF (was +22.9) at sign-off, with 4,725 hold buffers. The tree's derate at the ports stays (P1).
     - ``make hold-figures`` and sign-off ``slack`` in signoff-full-1 (4,725 hold buffers, 22.8% of the top's cells; hold +15.7 ps at FF)
   * - P3
     - The top's spine is 79.92 um high, three times the plan's 26 um, because the bank is 1.25:1 and the top keeps the 2:1 outline.
     - low
     - None: the outline is the specification's. The plan's floorplan section gives the derivation. The spine holds the top's cells at low density and its grid.
     - floorplan check (channel widths and utilization)
   * - P4
     - The bank's Liberty views were written from the router's extraction, which read long wires up to 33 ps faster than sign-off's extraction, so the top was built and timed against a bank that its own sign-off did not see.
     - medium
     - Every view and final report now reads OpenROAD's extraction of the final DEF, made as sign-off extracts (cut resistances and rules model). The bank's SS arcs moved by -15 to +7 ps.
     - the model-accuracy table against flat timing
   * - P5
     - Flat timing in shift mode passed with 7,023 scan inputs, 2,048 data inputs and the SRAMs' inputs untimed: with ``scan_en`` held at 1 at its port, OpenSTA passes no rising edge through the ICG cells.
     - medium
     - Flat timing and the clock figures move the case to the scan flops' SE pins, and an endpoint without a timing check fails the session.
     - flat timing, shift mode at SS and FF
   * - P6
     - OpenROAD's timing views of both levels leave the constraints' 5% derates out and give each output one clock-to-output arc, the latest, which a timer also uses for hold. Against flat timing the bank's views read up to 64 ps too much setup slack at a bank input and 183 ps too much hold slack at a bank output at SS (signoff-full-1), and the top's views up to 77 ps at its ports. The top was closed and signed off with the bank's views.
     - medium
     - The hand-off views are timed again with the derates in OpenSTA, at four clock and five data transitions, and written as a late and an early view a corner. The flow's views stay as they are, since the sign-off configuration gives a hardened block one Liberty file a corner; flat timing judges the bank boundary.
     - ``make model-accuracy`` (largest difference 4.9 ps), flat timing
