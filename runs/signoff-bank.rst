Bank sign-off
=============

The routed bank was run through the whole sign-off, one run at a time, each
into ``build/signoff/icache_bank``, on four cores. A run takes about 18
minutes, most of it in the DRC deck (4 minutes) and the mutants (5 minutes).

.. code-block:: sh

   make signoff-bank

Runs
----

=================================== ========= ========= ========= ========= ========== ========
Run                                 setup SS  hold SS   setup FF  hold FF   router DRC IR drop
=================================== ========= ========= ========= ========= ========== ========
1: first routed bank                +9.6 ps   +25.4 ps  +153.6 ps +15.0 ps  4          not run
2: macro rows apart, port buffers   +68.0 ps  +13.4 ps  +156.6 ps +5.4 ps   0          0.705%
3: slew repair on global routes     +61.9 ps  +19.9 ps  +141.9 ps +8.3 ps   0          0.705%
4: tags under strap pairs           +16.7 ps  +18.9 ps  +161.0 ps +7.9 ps   0          0.32%
5: run 4 again, record row gone     +16.7 ps  +18.9 ps  +161.0 ps +7.9 ps   0          0.32%
6: run 5 with the victims run       +16.7 ps  +18.9 ps  +161.0 ps +7.9 ps   0          0.32%
=================================== ========= ========= ========= ========= ========== ========

Runs 4 and 5 are whole runs on the bank of the routing record's section on
the tags under the strap pairs (commit 9aeee36 and its successors, which
changed nothing the bank is built from). Run 4 was made with ``--record``,
which wrote the bank's figures into ``runs/signoff.csv``. Every check passed
but ``record`` itself, which failed only because the pending list still
held a row for it:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row icache_bank:record: remove the row
   SIGNOFF FAIL icache_bank (not signed off): 27 passed; failed: record

The row was removed and the same bank run again (run 5): SIGNOFF PASS, 28
checks. Run 6 repeated it on the testbench with the ``victims`` run and the
reset during a tag commit (commit 7d3d62a), on four cores in 56 minutes
beside partial runs of the top, and passed again, the mutant check with four
survivors (28, 90, 102 and 104, the pseudo-LRU reset values; see the mutant
record):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3236 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Run 3 was a partial run (``--only`` placement, routing, electrical, slack,
clocks, corners, parasitics, LVS, DRC, power and IR, into
``build/signoff/icache_bank_check``), made beside the top's first whole run.
All of its checks passed but IR drop: 13,974 cells, 54.4% utilization,
clock latency 286 ps with 23 ps of skew, and 69.0 mW.

Both runs met setup and hold in both modes at every corner, and passed DRC
(0 markers outside the rules that stock blocks break), LVS, clocks, SDC,
constraints, exceptions, equivalence and the RTL comparison. In run 2 the
clock reached the registers at 286 ps (SS) with 23 ps of skew and 26 ps of
slew, and the registers on port paths lay within 14 ps of the mean.

Run 1 failed routing and electrical, besides the checks that run the
testbench's workload, which failed on the RTL of that time (``BENCH FAIL cycle
48: no fill credit``) and passed in run 2 after the fill unit's credit fix:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 4 in routing/violations.txt: _02026_ and
         inst:g_way[0].g_half[0].u_data.u_macro at 33.232 102.264 um, ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 199 ports meet logic with no buffer or pad between

- The four M4 spacing faults were the wires to each north data macro's
  lowest pin, against the obstruction of the macro below. The macro rows are
  now three M4 tracks apart (see the bank's routing record).
- Ports are buffered at placement (``buffer_ports``), with ``scan_en``'s case
  analysis lifted as for the other repairs.

Run 2 failed electrical, IR drop and mutants:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst rebuffer1722/Y 0.3529 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.705 % (at most 0.5), 4.93 mV at g_way[0].u_snoop_tag.u_macro
   FAIL  mutants      0 of 2 items passed
         fail all: 33.333 % (at least 85), 10 of 30 caught

- The slew misses came from run 2's global-route stage, which repaired timing
  alone. The bank's global-route stage repairs slew and load again before
  timing. The top keeps timing alone there (see the tools' notes).
- Power was 69.0 mW (65.9 mW of it in the SRAMs). The drop is worst at the
  tag macros. The checker feeds each macro's power in at its centre, on the
  macro's own 0.096 um M4 rails, and the nearest M5 straps of each rail are
  2.7 um away on either side. Wider straps do not shorten that. A macro grid
  with its own M5 straps over the tag macros cut them off from the core
  straps (PSM-0069), so it was left out. The fix still to be made is more
  strap crossings over the tag macros.
- The mutants are the testbench's: 10 of 30 caught, 2 of 20 in control logic.

The record check fails until ``runs/signoff.csv`` has the bank's row, which a
run with ``--record`` writes.

Open
----

- IR drop at the tag macros (0.705% against 0.5%).
- A whole run on the current bank, with ``--record``. Run 3 left out the
  design, bench, logic and project checks, which passed in run 2 on the same
  netlist and RTL, and the mutants.
- Mutants, for the testbench.
