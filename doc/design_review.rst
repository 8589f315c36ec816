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

Clock distribution review
-------------------------

The clock distribution of release 1.1 (the plan's section *Clock
distribution*) was reviewed once, before the release, by an engineer who had no
part in it and read only the requirements and the plan. The figures of the
cases are those of the plan's draft, on route-top-16 with bank-tree-1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Read as absolute times, the fetch data outputs (530 ps) leave the response register, clocked at 574.5 ps at SS with the derate, 36.5 ps to reach the pin.
     - low
     - None in the design: every port budget counts from the registers' mean clock arrival (a reference register beside the mean, at every corner), so the output has 1,176 − 530 − 35 ps after that register's clock. The plan's budgets section now says so.
     - sign-off ``slack`` (output setup at every corner); flat timing
   * - C2
     - The bank's input hold derivation assumed that no top register launches before the bank's registers are clocked, took the bank's latency from flat timing while the table quoted the bank alone, and left out how the reference register's latency is derated. With the table's 126.2 ps at FF the bound falls to about −43 ps.
     - medium
     - The derivation now takes the reference register at its nominal latency, which is the safe form whether or not the timer derates it, takes the bank's latency in place (flat mean minus pin mean) and gives the bound at SS (+64.8 ps) and FF (−22.5 ps, route-top-18). The bank's minimum input delay stays 0, and the bank alone reads its input hold up to 23 ps too kindly at FF; flat timing, which times both netlists with every endpoint, judges those paths at SS and FF. A negative minimum input delay in the bank would close the bank's own check; it needs a new bank layout and record and is listed as open.
     - flat timing, func and shift at SS and FF
   * - C3
     - The insertion-delay table's rows did not add up: the bank's own latency was measured alone, with the SDC's ``BUFx2`` driving its ``clk`` pin, but the flat mean behind the trunk's ``BUFx12f``.
     - low
     - The table gives the bank's latency in place (flat mean minus pin mean) beside the bank-alone figure, and names the one bank layout all rows come from.
     - ``make clock-figures`` (bank, top and flat views of one build)
   * - C4
     - Delay cells move both corners alike, but the bank's path (trunk wire and the bank's tree) scales from FF to SS by 1.6 and the top's register tree by 1.8, so one aim cannot be met at both corners; the greedy splits the gap and can leave the top early at FF, the hold corner for top-to-bank paths.
     - medium
     - Kept, with the result checked where it matters: on the routed layouts the top is later than the banks at SS and level at FF, and flat timing passes setup at SS and hold at FF with margin. A register feed built from trunk wire, which would scale like the banks' path, is listed as open.
     - flat timing; ``make clock-figures`` (flat view)
   * - C5
     - The copied ``ctrl_clk`` tree came out 51, 39 and 32 ps early at SS, TT and FF on route-top-16, since the copy's side loads were clamped near the pin and its nets route shorter than the model's in the spine.
     - medium
     - Side loads now keep their distance from the copied cell, and the copy repeats the model's last shared stage, which made up the 8% it was short at every corner: on route-top-18 it is 10.4, 6.6 and 4.4 ps after ``clk``'s registers.
     - ``make clock-figures`` (top view, SS, TT, FF)
   * - C6
     - North bank pins are reached 39 to 48 ps after south ones, through the 199 um wire over the south bank, and that skew adds to the hold bound of C2.
     - medium
     - Open: routing the south banks' nets to the north ones' length. Flat timing judges the bank boundary with the skew as built.
     - flat timing; ``make clock-figures``
   * - C7
     - The top's clock gates hang early on the gate root's net, so their enables have less of the cycle than the registers.
     - low
     - None needed: the gates' enable checks are timed in every mode and corner, and pass.
     - sign-off ``slack`` (clock gating checks); flat timing
   * - C8
     - The top's minimum input delays were not in the plan, so input hold at SS looked unbudgeted.
     - low
     - The plan's budgets section gives them (0, from the mean clock arrival). Hold at every input is repaired by the flow and checked at every corner.
     - sign-off ``slack`` (hold at SS and FF)
   * - C9
     - The plan said flat timing runs at FF, but hold is checked at SS too, and the top is late against the banks at SS.
     - low
     - Text corrected: flat timing runs both modes at SS and FF and reports hold at both.
     - flat timing, func and shift at SS and FF
   * - C10
     - What the core delivers at the two clock pins had no tolerance, and any skew between them adds to the ``ctrl_clk`` crossings' margins.
     - low
     - The integration notes give the pin skew the crossings were timed with (none) and what it costs; the plan points to them.
     - integration notes
   * - C11
     - Cells stand in the channel between the bank rows, and the copied tree has load cells with open outputs.
     - low
     - The channel holds the trunk's north bank buffers and the top's pin buffers, which the floorplan check allows; the load cells are stated and counted in the plan.
     - floorplan check

Forward progress review
-----------------------

Tests at the ports and the design's own bound check found four faults in the
RTL of release 1.1 (P1 to P4). The retry reservation that mends the first
three changes the fill unit, so the plan's section *Retry reservation* and
the interface's rules were reviewed once more by an engineer who had no part
in them, working from the documents alone (P5 to P10).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Five lines of one bank and set fetched in turn, one fetch every other cycle: a line filled for a fetch that is still retrying is taken as the victim of another line's miss before its next fetch, and two of the five lines never return a window.
     - high
     - The retry table and retry reservation: a line refused twice, or allocated twice, while it keeps its place takes the reservation in turn, and while it holds, no other line allocates (other banks may while its own fill is outstanding), so nothing evicts it before its window.
     - bench ``retry`` (its replacement part); model ``pipe_traffic``
   * - P2
     - A line fetched every six cycles while a new line of another bank misses in every odd cycle: each miss credit comes back in a cycle in which a stream miss is in F4, and the line never allocates.
     - high
     - As P1: while the line holds the reservation, the credits come back to it.
     - bench ``retry`` (its credit part); model ``pipe_stream``
   * - P3
     - As P2 with the stream in the line's own bank and set: each fill of the stream frees the set for the next stream miss first.
     - high
     - As P1: while the line holds the reservation, its set frees for it.
     - bench ``retry`` (its set part); model ``pipe_stream``
   * - P4
     - A reuse accepted in the first cycle of a core reset hits in the bank's first reset cycle, on a line register that the reset reloaded from macro outputs that no fetch read. The top forces the replay, so the ports were right.
     - medium
     - The bank's F4 hit and miss are cleared while its registered reset is high.
     - bench ``resets`` (its reuse part) with the bound check ``array_read_check`` (``make survivors``)
   * - P5
     - Two threads fetch one VA mapped to two lines, the first valid, one cycle apart every six cycles: the second is always marked as a reuse of the first by VA alone, fails on the held tag and never reads the arrays, so the reservation could not help it.
     - high
     - No request to the bank of the line that holds the reservation is marked as a reuse.
     - bench ``retry`` (its reuse part); model ``pipe_traffic``
   * - P6
     - The guarantee spoke of a line, which the plan defines by its physical address, while the table keeps a line per bank: one physical line fetched alternately through two banks is counted as two lines, each with too many other replays between its fetches.
     - medium
     - The guarantee holds for a line fetched again and again through one bank, and says so.
     - interface, *Ordering and collisions*
   * - P7
     - The ordering row for a repeated fetch said that a fetch after one that returned no window reads the arrays, which is not so while that one is still in flight.
     - medium
     - The row gives the reuse condition exactly.
     - bench, every run (the reference model's reuse rule)
   * - P8
     - The plan said that an ordinary miss never takes the reservation, but a fetch right after its own fill can be refused by a tag macro that the commit or a snoop's lend keeps busy, and a second refusal marks it.
     - low
     - The plan states when an ordinary miss takes it and what it costs (no other allocation until its next window).
     - plan, *Retry reservation*
   * - P9
     - Insertion into a place freed by the same replay, the pointer after a dropped grant, a snoop or flush in the cycle of a grant, and the pointer after a core reset were not stated, and a verifier could not predict the refusals.
     - low
     - The interface states each.
     - bench, every run (the reference model's retry table)
   * - P10
     - A place was lost after six replays of other lines. A fetch unit that refetches one cycle after its replay puts five there, so a redirect one cycle later, or a second thread in the bubble, loses the place. A line fetched every 12 or 14 cycles while a new line misses in every odd cycle (in its own set, or in the next bank for the credit), or one of ten lines of one set fetched in rotation, loses its place before each of its own fetches, is never marked retried and never returns a window.
     - high
     - A replay of another line frees a place only once sixteen cycles have passed since its line's last fetch and five other replays have come since it. The table has sixteen places, which can't run out, and the top a fifth scan chain for its flops.
     - bench ``retry`` (its parts ``retry_set_slow``, ``retry_credit_slow`` and ``retry_rotation``); model ``pipe_traffic`` and ``pipe_stream``
