Hand-off views
==============

``make handoff`` (``flow/handoff.mk``) writes the views that chip integration
takes into ``build/handoff/icache_bank`` and ``build/handoff/icache``, from
the final databases of both levels. It depends on the flow's targets, so a
level is routed again only when an input of it has changed, and each view is
copied or written again only when its source has. Nothing under
``build/handoff`` is committed.

The run recorded here was made on the build of signoff-full-1 (commit
0df8457, a clean clone) once its flow had finished, beside the top's sign-off
run. The bank is route-bank-7 and the top route-top-10, whose final summary
reads +26.5 ps of setup and +15.7 ps of hold on OpenROAD's extraction of the
final DEF. Nothing was routed again. The call wrote the top's abstract and its
three timing models, copied or wrote everything else from the flow's build,
and took 9 min 10 s. It listed 42 files in the MANIFEST.

.. code-block:: sh

   make -j 3 handoff

Views
-----

========================= ================================================== ========================================
File                      Contents                                           Check
========================= ================================================== ========================================
``LEVEL.gds``             the flow's ``6_final.gds``; the top's holds the    the top's read once with KLayout (below)
                          eight banks merged
``LEVEL.odb``,            the router's final database and its DEF; the       none
``LEVEL.def``             ``.odb`` is in the router's schema, which OpenROAD
                          cannot read, so the DEF is the portable form
``LEVEL.lef``             abstract: the bank's from the flow, the top's from read back by ``scripts/check_lef.py``
                          ``flow/icache/abstract.tcl``
``LEVEL_CORNER.lib``      Liberty at SS, TT and FF, one corner a session,    ``make model-accuracy`` at SS and FF
                          from an SDC without ``set_driving_cell``
``LEVEL.v``               routed netlist                                     none
``LEVEL_sim.v``           routed netlist without fill, tap and decap cells   ``scripts/sim_netlist.py``: every removed
                                                                             instance has no connection
``LEVEL_CORNER.spef``     OpenROAD's extraction of ``6_final.def``, the same none
                          file for each corner
``LEVEL_MODE_CORNER.sdc`` constraints with plain port budgets                ``scripts/plain_sdc.tcl``: slacks against
                                                                             the original, within 1 ps
``LEVEL_vt_mix.csv``      cells of each Vt, physical cells, macros and       ``scripts/vt_mix.tcl`` passes
                          excluded cells of ``6_final.def``
``cells/``                the restricted cell list, its counts, the Liberty  none
                          files it was built from, and ``cell_list.tcl``
``MANIFEST``              every file with its md5 sum                        written last, after every check
========================= ================================================== ========================================

The bank's abstract has its 670 signal pins on M5 along the south edge and
obstructions over M1 to M5. The top's closes M1 to M7 and keeps its 865 signal
pins where they were placed: 685 on M5 along the south edge, 142 on M4 on the
west edge and 38 on the east edge. Its M8 and M9
straps are the shapes of the VDD and VSS pins, so the chip's grid can land on
them, and the obstructions that the abstract writer lays over those layers
are taken out. ``scripts/check_lef.py`` reads each abstract back and fails
unless the signal pins are exactly the ports of the routed netlist, each at
the shape and layer placed in the DEF and on an allowed edge, the size is the
die, both supply pins have shapes on the supply layers, and exactly the listed
routing layers are obstructed.

======== =========== ================ ================ ================= ==========
Level    Signal pins Pin layers       Supply layers    Obstructions      Result
======== =========== ================ ================ ================= ==========
bank     670         M5 S             M5               M1 to M5          pass
top      865         M5 S, M4 W E     M8, M9           M1 to M7          pass
======== =========== ================ ================ ================= ==========

The constraints of ``constraints/`` set port budgets against the clock
arrival of the register nearest the mean (``at_mean_arrival``), which needs
the sign-off command's port-budget procedures. ``scripts/plain_sdc.tcl`` reads
them in OpenSTA on the routed netlist and its SPEF, one mode and corner a
session, keeps each port's worst setup and hold slack, and writes the
constraints again with each budget as a number against its clock. The timer moves the clock edge by the
reference register's late arrival for ``-max`` and its early arrival for
``-min``, so an input budget grows by that arrival and an output budget
shrinks by it. A second session reads the written file alone. Every port of
all 12 files agreed within 0.001 ps (bank 670 ports, top 865). The numbers
differ by corner, hence one file a corner. The top's are timed with the
banks' Liberty of the same corner.

Lines from the run's log (four of the twelve ``plain_sdc`` lines):

.. code-block:: text

   check_lef: icache_bank: 670 signal pins on M5, 2 supply pins, size 186.192 by 149.04 um, obstructions on M1 M2 M3 M4 M5, 0 misses: pass
   check_lef: icache: 865 signal pins on M4 M5, 2 supply pins, size 791.856 by 395.82 um, obstructions on M1 M2 M3 M4 M5 M6 M7, 0 misses: pass
   plain_sdc: icache func ss: 865 ports, largest difference 0.001 ps, 0 over 1 ps: pass
   plain_sdc: icache func ff: 865 ports, largest difference 0.000 ps, 0 over 1 ps: pass
   plain_sdc: icache shift ss: 865 ports, largest difference 0.001 ps, 0 over 1 ps: pass
   plain_sdc: icache_bank func ss: 670 ports, largest difference 0.000 ps, 0 over 1 ps: pass
   sim_netlist: 381739 physical-only instances removed, 15168 statements kept, into build/handoff/icache_bank/icache_bank_sim.v
   sim_netlist: 2625132 physical-only instances removed, 20704 statements kept, into build/handoff/icache/icache_sim.v
   vt_mix: PASS, 1 databases
   handoff: 42 files listed in build/handoff/MANIFEST

The statements kept are the cells and macros of the Vt count below (bank
15,152 and 16, top 20,696 and the eight banks).

The top's GDS of this run was read once with KLayout's Python module. Its one
top cell, ``icache``, holds eight instances of ``icache_bank`` in R0, four
with their origin at y = 79.92 um and four at y = 240.84 um, and that cell
holds the bank's own layout in a 186.192 x 149.04 um box. No make target
repeats that reading.

The Vt mix of the routed databases:

============ ======== ====== ======= ====== ======= ========= ======= =========
Level        Cells    LVT    RVT     SLVT   SLVT %  Physical  Macros  Excluded
============ ======== ====== ======= ====== ======= ========= ======= =========
icache_bank  15,152   1,798  12,540  814    5.4     381,739   16      0
icache       20,696   8,407  10,829  1,460  7.1     2,625,132 8       0
============ ======== ====== ======= ====== ======= ========= ======= =========

Model accuracy
--------------

``make model-accuracy`` (``scripts/model_accuracy.tcl``, OpenSTA, SS and FF)
writes ``runs/model_accuracy.csv``. For the bank's Liberty it takes flat
timing of the top with its eight routed banks, the same design as
``make flat-timing``, and keeps the five worst bank pins on each kind of path
across the bank boundary: into bank inputs from the top's registers and from
bank outputs to the top's registers, setup and hold. Each pin's worst path is
then timed again on the routed top with the banks by their Liberty. For the
top's Liberty it compares, in each port group, the two inputs and two outputs
with the least setup slack on the routed top (with the banks' Liberty) against
the top's view placed alone in a wrapper under the same plain constraints. The
check fails on any difference over 10 ps.

The run recorded here read sign-off's exports of signoff-full-1 (the netlists
under ``layout`` and the SPEF under ``parasitics`` of both levels) and the
views of the hand-off run above. It took 4 min 23 s with two jobs and failed
at both corners, as expected.

.. code-block:: sh

   make -j 2 model-accuracy

.. code-block:: text

   model_accuracy: bank SS: 20 points, largest difference 183.3 ps, 17 over 10 ps: FAIL
   model_accuracy: top SS: 34 points, largest difference 76.6 ps, 33 over 10 ps: FAIL
   model_accuracy: bank FF: 20 points, largest difference 103.5 ps, 7 over 10 ps: FAIL
   model_accuracy: top FF: 34 points, largest difference 38.0 ps, 27 over 10 ps: FAIL
   model-accuracy: 108 rows in runs/model_accuracy.csv

Of the 108 rows, 84 differ by more than 10 ps. A positive difference means
the model reads more slack than the timing it stands for.

==== ============ ===== =============== ============= =============
View Paths        Check Worst reference SS difference FF difference
==== ============ ===== =============== ============= =============
bank bank inputs  setup +95.7 ps (SS)   +37 to +64    +33 to +46
bank bank inputs  hold  +92.5 ps (FF)   +7 to +18     -5 to +8
bank bank outputs setup +32.2 ps (SS)   +9 to +14     +6 to +10
bank bank outputs hold  +42.6 ps (FF)   +15 to +183   +6 to +104
top  inputs       setup +21.1 ps (SS)   +50 to +77    +27 to +38
top  inputs       hold  +23.1 ps (FF)   +49 to +58    +24 to +34
top  outputs      setup +236.8 ps (SS)  -14 to -10    -6 to -5
top  outputs      hold  +65.2 ps (FF)   +35 to +48    +19 to +23
==== ============ ===== =============== ============= =============

Two causes account for most of it. OpenROAD's ``write_timing_model`` leaves
the SDC's 5% derates out. On an earlier hand-off run, the bank's SS view
written without the four ``set_timing_derate`` lines was the same file. Every
check arc of both views therefore holds nominal delays. At an input of the
top, where clock latency and data path add to about 1 ns at SS, that is worth
49 to 58 ps of hold at SS and 24 to 34 ps at FF, and input setup differs by as
much or more. The views also hold one clock-to-output arc
for each pin, the late one, which the timer uses for hold too. The bank's
``win_data[200]`` has a single arc of about 320 ps at light load in the FF
view, and hold at the top's response register behind it reads +186.1 ps with
the view and +82.6 ps flat. Flat timing, not the views, must therefore judge
hold across the bank boundary, and the top's view is optimistic by the same
mechanisms for the chip. No path in the table starts, ends or passes at an
SRAM macro, so none rests on their typical-only view.

Not checked
-----------

The GDS files, routed databases, DEF, netlists and SPEF files are copies of
the flow's and are checked only by sign-off, beyond the reading of the top's
GDS above. The simulation netlists were not simulated here. The views' SPEF
and Liberty come from the flow's own extraction of the final DEF, not from
sign-off's files. The top's abstract was not tried as a block in another
design. The SRAM flag of the model-accuracy table was never seen to trip.
