Hand-off views
==============

``make handoff`` (``flow/handoff.mk``) writes the views that chip integration
takes into ``build/handoff/icache_bank`` and ``build/handoff/icache``, from
the final databases of both levels. It depends on the flow's targets, so a
level is routed again only when an input of it has changed, and each view is
copied or written again only when its source has. Nothing under
``build/handoff`` is committed.

The release run release-1.0 (commit 8840798, ``runs/release-1.0.rst``) ran
``make -j 6 handoff`` on a clean build in 24 minutes and ``make -j 2
model-accuracy`` in 7. It listed 48 files, of the kinds in the views table
below, passed the same checks and wrote the same model-accuracy table, byte
for byte.

The run recorded here was made on the build of signoff-full-1 (commit
0df8457, a clean clone) once its flow had finished, beside the top's sign-off
run. The bank is route-bank-7 and the top route-top-10, whose final summary
reads +26.5 ps of setup and +15.7 ps of hold on OpenROAD's extraction of the
final DEF. Nothing was routed again. The call wrote the top's abstract and its
three timing models, copied or wrote everything else from the flow's build,
and took 9 min 10 s. It listed 42 files in the MANIFEST. Once the timing
views below were added, a second call on the same build (``make -j 6
handoff``, 14 min) timed both levels' views again and wrote their late and
early files, leaving every other file as it was, and listed 48 files.

.. code-block:: sh

   make -j 3 handoff

Views
-----

========================== ================================================== ========================================
File                       Contents                                           Check
========================== ================================================== ========================================
``LEVEL.gds``              the flow's ``6_final.gds``; the top's holds the    the top's read once with KLayout (below)
                           eight banks merged
``LEVEL.odb``,             the router's final database and its DEF; the       none
``LEVEL.def``              ``.odb`` is in the router's schema, which OpenROAD
                           cannot read, so the DEF is the portable form
``LEVEL.lef``              abstract: the bank's from the flow, the top's from read back by ``scripts/check_lef.py``
                           ``flow/icache/abstract.tcl``
``LEVEL_CORNER.lib``       late Liberty view at SS, TT and FF, with the       ``make model-accuracy`` at SS and FF
                           derates (below)
``LEVEL_CORNER_early.lib`` early Liberty view, the same with the earliest     ``make model-accuracy`` at SS and FF
                           clock-to-output
``LEVEL.v``                routed netlist                                     none
``LEVEL_sim.v``            routed netlist without fill, tap and decap cells   ``scripts/sim_netlist.py``: every removed
                                                                              instance has no connection
``LEVEL_CORNER.spef``      OpenROAD's extraction of ``6_final.def``, the same none
                           file for each corner
``LEVEL_MODE_CORNER.sdc``  constraints with plain port budgets                ``scripts/plain_sdc.tcl``: slacks against
                                                                              the original, within 1 ps
``LEVEL_vt_mix.csv``       cells of each Vt, physical cells, macros and       ``scripts/vt_mix.tcl`` passes
                           excluded cells of ``6_final.def``
``cells/``                 the restricted cell list, its counts, the Liberty  none
                           files it was built from, and ``cell_list.tcl``
``MANIFEST``               every file with its md5 sum                        written last, after every check
========================== ================================================== ========================================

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

Timing views
------------

OpenROAD's ``write_timing_model`` writes each level's view from the routed
DEF and SPEF, one corner a session, from an SDC without ``set_driving_cell``
(``flow/icache_bank/timing_model.tcl``, ``flow/icache/timing_model.tcl``).
Those views serve the flow: the top is closed and signed off with the bank's.
They leave the SDC's 5% derates out (the bank's SS view written without the
four ``set_timing_derate`` lines was the same file), and hold one
clock-to-output arc for each pin, the latest, which the timer uses for hold
too. The bank's ``win_data[200]`` has a single arc of about 320 ps at light
load in the FF view, and hold at the top's response register behind it read
+186.1 ps with that view and +82.6 ps flat.

The hand-off views are therefore timed again. ``scripts/view_timing.tcl``
reads a level's routed netlist, SPEF and view SDC in OpenSTA, one corner a
session, with the derates, and times every arc of OpenROAD's view as that view
defines it: for an input and each clock it captures on, the largest setup
margin (data late, less the clock's early latency, plus the setup time) and
the largest hold margin (clock late, less the data early, plus the hold time),
each less the input's own arrival; for an output and each clock that launches
it, the latest and the earliest arrival at the constraints' 5 fF load. It does
so with the clock pins at 5, 20, 40 and 80 ps of transition and the data pins
at 5, 20, 50, 100 and 200 ps: each check at every data transition with the
clock at 20 ps, and at every clock transition with the data at 50 ps, and the
views add the two effects, which act on separate paths. Over the bank's inputs
at SS, the setup margin moved by 26 ps from 0 to 80 ps of data transition and
by 10 ps from 0 to 30 ps of clock transition, so neither can stay out of the
view. ``scripts/view_derate.py`` then writes the late view
(``LEVEL_CORNER.lib``) and the early view (``LEVEL_CORNER_early.lib``): both
with the margins as tables over clock and data transition, the late one with
each clock-to-output table moved at each clock transition to the latest
arrival at 5 fF, the early one to the earliest, keeping OpenROAD's slope
against load. The top is timed with the banks' hand-off views, not derated
again. The script fails if an arc lacks a figure at a point of its table, if a
figure has no arc, or if the SDC does not give one load for all outputs; it
was seen to fail on each of the three, with one row taken out of the bank's SS
figures, one row added for a pin that does not exist, and the load set on some
outputs only.

On signoff-full-1's build the clock-to-output arcs moved by +20.7 to +71.3 ps
in the bank's late SS view and by -254.3 to -6.6 ps in its early one, and by
+32.1 to +94.6 and -119.7 to -59.9 ps in the top's. Timing the arcs took
about 6 minutes a corner for the bank and 11 for the top.

Model accuracy
--------------

``make model-accuracy`` (``scripts/model_accuracy.tcl``, OpenSTA, SS and FF)
writes ``runs/model_accuracy.csv``. For the bank's views it takes flat timing
of the top with its eight routed banks, the same design as ``make
flat-timing``, and keeps the five worst bank pins on each kind of path across
the bank boundary: into bank inputs from the top's registers and from bank
outputs to the top's registers, setup and hold. Each pin's worst path is then
timed again on the routed top with the banks by their late and early views,
read with ``-max`` and ``-min`` and not derated again. For the top's views it
times every port of the routed top under its hand-off SDC, with the banks by
their views, and compares, in each port group, the two inputs and two outputs
with the least setup slack against the top's views placed alone in a wrapper
under the same constraints. The check fails on any difference over 10 ps.

The run recorded here read sign-off's exports of signoff-full-1 (the netlists
under ``layout`` and the SPEF under ``parasitics`` of both levels) and the
views that ``make -j 6 handoff`` wrote on the same build with the scripts of
this commit (14 min). It took 4 min 40 s with two jobs and passed at both
corners:

.. code-block:: sh

   make -j 2 model-accuracy

.. code-block:: text

   model_accuracy: bank SS: 20 points, largest difference 4.9 ps, 0 over 10 ps: pass
   model_accuracy: bank FF: 20 points, largest difference 4.6 ps, 0 over 10 ps: pass
   model_accuracy: top SS: 34 points, largest difference 1.7 ps, 0 over 10 ps: pass
   model_accuracy: top FF: 34 points, largest difference 0.8 ps, 0 over 10 ps: pass
   model-accuracy: 108 rows in runs/model_accuracy.csv

A positive difference means the view reads more slack than the timing it
stands for. With OpenROAD's views the same check had failed at both corners,
84 of the 108 rows over 10 ps:

==== ============ ===== =============== ============== ============== =================
View Paths        Check Worst reference SS, new views  FF, new views  SS, OpenROAD's
==== ============ ===== =============== ============== ============== =================
bank bank inputs  setup +95.7 ps (SS)   +2.0 to +2.8   +0.3 to +1.3   +37 to +64
bank bank inputs  hold  +92.5 ps (FF)   -0.1 to +1.7   +0.0 to +1.0   +7 to +18
bank bank outputs setup +32.2 ps (SS)   -4.2 to +1.4   +0.4 to +4.6   +9 to +14
bank bank outputs hold  +42.6 ps (FF)   +0.8 to +4.9   +0.4 to +2.2   +15 to +183
top  inputs       setup +21.1 ps (SS)   +0.6 to +1.2   +0.2 to +0.6   +50 to +77
top  inputs       hold  +23.1 ps (FF)   +0.5 to +0.8   +0.2 to +0.3   +49 to +58
top  outputs      setup +236.8 ps (SS)  -0.6 to -0.3   -0.3 to -0.2   -14 to -10
top  outputs      hold  +65.2 ps (FF)   +1.0 to +1.7   +0.4 to +0.8   +35 to +48
==== ============ ===== =============== ============== ============== =================

The check was seen to fail on a bad view: with the bank's late SS view's
clock-to-output tables of ``win_data[119]`` raised by 20 ps, the bank's SS
session read 18.6 ps of difference at ``u_bank0/win_data[119]`` and failed.
No path in the table starts, ends or passes at an SRAM macro, so none rests on
their typical-only view.

The flow's own views are unchanged, and with them the top's closure and
sign-off read the bank boundary optimistically by the amounts in the last
column. Flat timing judges those paths.

On the 1.1 layouts
------------------

``make -j 6 handoff`` and then ``make -j 2 model-accuracy`` were run on the
build of signoff-full-2 (commit 387fc23 for the scripts; the layouts are
bank-tree-1 and route-top-18, ``runs/signoff-full-2.rst``), once that run had
ended. The hand-off took 19 minutes and listed 48 files; model accuracy took
5 minutes and wrote ``runs/model_accuracy.csv`` again. Every check passed.
Lines from the logs:

.. code-block:: text

   check_lef: icache_bank: 670 signal pins on M5, 2 supply pins, size 186.192 by 149.04 um, obstructions on M1 M2 M3 M4 M5, 0 misses: pass
   check_lef: icache: 865 signal pins on M4 M5, 2 supply pins, size 791.856 by 395.82 um, obstructions on M1 M2 M3 M4 M5 M6 M7, 0 misses: pass
   plain_sdc: icache func ss: 865 ports, largest difference 0.000 ps, 0 over 1 ps: pass
   plain_sdc: icache_bank shift ff: 670 ports, largest difference 0.001 ps, 0 over 1 ps: pass
   sim_netlist: 384770 physical-only instances removed, 14122 statements kept, into build/handoff/icache_bank/icache_bank_sim.v
   sim_netlist: 2642847 physical-only instances removed, 19540 statements kept, into build/handoff/icache/icache_sim.v
   view_derate: 1063 arcs; clock-to-output moved +19.1 to +74.3 ps late, -239.2 to +1.4 ps early
   view_derate: 1259 arcs; clock-to-output moved +17.6 to +77.5 ps late, -85.3 to -35.8 ps early
   handoff: 48 files listed in build/handoff/MANIFEST
   model_accuracy: bank SS: 20 points, largest difference 8.8 ps, 0 over 10 ps: pass
   model_accuracy: bank FF: 20 points, largest difference 7.8 ps, 0 over 10 ps: pass
   model_accuracy: top SS: 34 points, largest difference 4.0 ps, 0 over 10 ps: pass
   model_accuracy: top FF: 34 points, largest difference 1.7 ps, 0 over 10 ps: pass

All twelve plain SDC files agreed with the originals within 0.001 ps. The two
``view_derate`` lines are the bank's and the top's at SS (the SS lines of
the log that the views' clock-to-output ranges are read from; the bank's TT
and FF lines read +14.2 to +56.2 and +11.3 to +43.6 ps late). The top's GDS
was read once with KLayout's Python module: one top cell, ``icache``, with
eight ``icache_bank`` instances in R0 without mirroring, at x = 6.048,
203.904, 401.76 and 599.616 um and y = 79.92 and 240.84 um, the bank cell
186.192 x 149.04 um. The Vt mix of the final databases:

============ ======== ====== ======= ====== ======= ========= ======= =========
Level        Cells    LVT    RVT     SLVT   SLVT %  Physical  Macros  Excluded
============ ======== ====== ======= ====== ======= ========= ======= =========
icache_bank  14,106   2,043  10,851  1,212  8.6     384,770   16      0
icache       19,532   7,878  10,900  754    3.9     2,642,847 8       0
============ ======== ====== ======= ====== ======= ========= ======= =========

Model accuracy, the difference between the view and the timing it stands for
(a positive one means the view reads more slack), in ps:

==== ============ ===== =============== ============== ==============
View Paths        Check Worst reference SS             FF
==== ============ ===== =============== ============== ==============
bank bank inputs  setup +118.6 (SS)     +2.4 to +3.0   +1.8 to +2.1
bank bank inputs  hold  +79.7 (FF)      -0.6 to +0.0   -0.4 to +0.4
bank bank outputs setup +139.2 (SS)     -4.7 to +5.0   -0.5 to +7.8
bank bank outputs hold  +54.7 (FF)      +4.4 to +8.8   +2.6 to +4.4
top  inputs       setup +193.7 (SS)     +3.6 to +3.7   +1.5 to +1.6
top  inputs       hold  +35.4 (FF)      +0.7 to +0.9   +0.2 to +0.3
top  outputs      setup +156.8 (SS)     -0.4 to -0.3   -0.3 to -0.2
top  outputs      hold  +66.6 (FF)      +3.9 to +4.0   +1.6 to +1.7
==== ============ ===== =============== ============== ==============

The largest difference, +8.8 ps of hold at SS on ``u_bank6/win_data[228]``,
is within the 10 ps bar but nearly twice release-1.0's largest (4.9 ps): the
bank's early view reads a bank output's hold up to 8.8 ps too kindly at SS,
where that output's flat hold slack is +86.1 ps (+67.3 ps at FF). A probe
of that one path at SS (OpenSTA, the same netlists, SPEF and SDC as the
check, with a full clock report) found the clock at ``u_bank6/clk`` within
1 ps in both, the same reconvergence credit (7.9 ps), and the difference in
the bank's clock-to-output: 341.3 ps through the early view against 333.6 ps
flat (``u_bank6/f4_word[2]`` through ``u_bank6/output3777``). About 2 ps of
it come from the load: the view sees 2.6 fF at the pin, while flat the
bank's output buffer drives 2.0 fF. The extraction is not the cause: the
bank's SS arcs timed again on sign-off's netlist and SPEF in place of the
flow's (``scripts/view_timing.tcl``, 6 minutes, outside the make targets)
gave the same figures for ``win_data[228]`` (earliest rise 342.1 ps at a
5 ps clock and 5 fF), and ``scripts/view_derate.py`` the same clock-to-output
ranges. Nor is the slope against load: the view is timed at the
constraints' 5 fF and carries OpenROAD's slope of about 2.9 ps a femtofarad
below it, which matches the output buffer's own (BUFx2 at SS, 2.7 to 2.9 ps
a femtofarad between 1.44 and 5.76 fF). The remaining 5 ps were not traced.

On release 1.1's build
----------------------

The release run release-1.1 (commit da00016, ``runs/release-1.1.rst``) ran
``make -j 6 handoff`` in 18 minutes and ``make -j 2 model-accuracy`` in 5 on
its build, a fresh clone with an empty ``build/``. Every line quoted above
from signoff-full-2's build came out the same, the twelve plain SDC files
agreed with the originals within 0.001 ps, the MANIFEST listed 48 files, and
``runs/model_accuracy.csv`` was written again byte for byte as committed.

On signoff-full-3's build
-------------------------

The whole sign-off run signoff-full-3 (commit 280b3ab, the RTL with the retry
table, run record *Forward progress and its sign-off (signoff-full-3)*) was
made on a fresh clone with an empty ``build/``. Once it had ended, the
hand-off and model accuracy were run on its build:

.. code-block:: sh

   make -j 6 handoff
   make -j 2 model-accuracy

The hand-off took 13 minutes and listed 48 files. Model accuracy took 4
minutes and wrote ``runs/model_accuracy.csv`` again. Every check passed: both
abstracts, the simulation netlists, the Vt count (SLVT 12.6% of the bank's
cells and 7.1% of the top's, no excluded cell) and the twelve plain SDC files,
which agreed with the originals within 0.001 ps. Lines from the logs:

.. code-block:: text

   check_lef: icache_bank: 670 signal pins on M5, 2 supply pins, size 186.192 by 149.04 um, obstructions on M1 M2 M3 M4 M5, 0 misses: pass
   check_lef: icache: 865 signal pins on M4 M5, 2 supply pins, size 791.856 by 395.82 um, obstructions on M1 M2 M3 M4 M5 M6 M7, 0 misses: pass
   plain_sdc: icache func ss: 865 ports, largest difference 0.000 ps, 0 over 1 ps: pass
   sim_netlist: 384362 physical-only instances removed, 14370 statements kept, into build/handoff/icache_bank/icache_bank_sim.v
   sim_netlist: 2627248 physical-only instances removed, 21050 statements kept, into build/handoff/icache/icache_sim.v
   view_derate: 1063 arcs; clock-to-output moved +17.2 to +72.9 ps late, -232.1 to +7.8 ps early
   view_derate: 1259 arcs; clock-to-output moved +17.9 to +79.8 ps late, -99.7 to -31.5 ps early
   handoff: 48 files listed in build/handoff/MANIFEST
   model_accuracy: bank SS: 20 points, largest difference 8.9 ps, 0 over 10 ps: pass
   model_accuracy: bank FF: 20 points, largest difference 9.4 ps, 0 over 10 ps: pass
   model_accuracy: top SS: 34 points, largest difference 4.1 ps, 0 over 10 ps: pass
   model_accuracy: top FF: 34 points, largest difference 1.7 ps, 0 over 10 ps: pass

The two ``view_derate`` lines are the bank's and the top's at SS. The largest
difference between a view and the timing it stands for, in ps:

==== ====== =========== ============== ====================================
View Corner release-1.1 signoff-full-3 Point in signoff-full-3
==== ====== =========== ============== ====================================
bank SS     8.8         8.9            hold of ``u_bank6/win_data[149]``
bank FF     7.8         9.4            setup of ``u_bank0/win_data[133]``
top  SS     4.0         4.1            hold of ``snoop_rsp_valid``
top  FF     1.7         1.7            hold of ``fetch_rsp_data[18]``
==== ====== =========== ============== ====================================

All four are under the 10 ps bar, but the bank's FF figure rose by 1.6 ps and
is now 0.6 ps from it. Both bank figures are on outputs with wide flat slack
(+161.7 ps of hold at SS and +447.6 ps of setup at FF), and the cause of the
rise was not traced. The top's GDS was read once with KLayout's Python
module: one top cell, ``icache``, with eight ``icache_bank`` instances of
186.192 x 149.04 um at x = 6.048, 203.904, 401.76 and 599.616 um and y =
79.92 and 240.84 um, the floorplan's positions.

On signoff-full-4's and signoff-full-5's builds
-----------------------------------------------

signoff-full-4 (commit 69607fd, the sixteen-place retry table and the fifth
``clk`` scan chain, run record *A place that lasts sixteen cycles between
fetches, and its sign-off (signoff-full-4)*) ran ``make handoff`` (13 minutes,
48 files) and ``make model-accuracy`` (3 minutes) on its build, and both
passed; its build was lost with its machine, so its log lines are not quoted
here beyond the figures of that record. signoff-full-5 is a second
``make signoff`` on a fresh clone of 3e7b3c7, which changes no RTL, constraint
or layout script after 69607fd, on another build machine, followed by the same
two targets on its build:

.. code-block:: sh

   make signoff WHOLE_RUN_JOBS=12    # 89 min
   make -j 6 handoff                 # 14 min
   make -j 2 model-accuracy          # 4 min

Every check passed, and ``runs/model_accuracy.csv`` came out byte for byte as
committed from signoff-full-4. Lines from the logs:

.. code-block:: text

   check_lef: icache_bank: 670 signal pins on M5, 2 supply pins, size 186.192 by 149.04 um, obstructions on M1 M2 M3 M4 M5, 0 misses: pass
   check_lef: icache: 867 signal pins on M4 M5, 2 supply pins, size 791.856 by 395.82 um, obstructions on M1 M2 M3 M4 M5 M6 M7, 0 misses: pass
   plain_sdc: icache func ss: 867 ports, largest difference 0.001 ps, 0 over 1 ps: pass
   sim_netlist: 384362 physical-only instances removed, 14370 statements kept, into build/handoff/icache_bank/icache_bank_sim.v
   sim_netlist: 2612889 physical-only instances removed, 23937 statements kept, into build/handoff/icache/icache_sim.v
   view_derate: 1063 arcs; clock-to-output moved +17.2 to +72.9 ps late, -232.1 to +7.8 ps early
   view_derate: 1262 arcs; clock-to-output moved +18.0 to +87.2 ps late, -97.6 to -31.5 ps early
   handoff: 48 files listed in build/handoff/MANIFEST
   model_accuracy: bank SS: 20 points, largest difference 6.9 ps, 0 over 10 ps: pass
   model_accuracy: bank FF: 20 points, largest difference 6.5 ps, 0 over 10 ps: pass
   model_accuracy: top SS: 34 points, largest difference 4.1 ps, 0 over 10 ps: pass
   model_accuracy: top FF: 34 points, largest difference 1.7 ps, 0 over 10 ps: pass

The two ``view_derate`` lines are the bank's and the top's at SS; the top's
view has three more arcs than signoff-full-3's 1,259, with one more bit on
each scan port; the arcs were not compared one by one. The twelve plain SDC
files agreed with the originals within 0.001 ps. The largest difference
between a view and the timing it stands for, in ps:

==== ====== ============== ============================== ====================================
View Corner signoff-full-3 signoff-full-4, signoff-full-5 Point in signoff-full-5
==== ====== ============== ============================== ====================================
bank SS     8.9            6.9                            hold of ``u_bank1/win_data[172]``
bank FF     9.4            6.5                            setup of ``u_bank0/win_data[8]``
top  SS     4.1            4.1                            hold of ``snoop_rsp_hit``
top  FF     1.7            1.7                            hold of ``fetch_rsp_data[116]``
==== ====== ============== ============================== ====================================

The bank's layout is the same in all three runs, and the top's is new; the
cause of the change in the bank's two figures was not traced. The top's GDS
was read once with KLayout's Python module: one top cell, ``icache``, with
eight ``icache_bank`` instances of 186.192 x 149.04 um at x = 6.048, 203.904,
401.76 and 599.616 um and y = 79.92 and 240.84 um, none empty, the floorplan's
positions.

Not checked
-----------

The GDS files, routed databases, DEF, netlists and SPEF files are copies of
the flow's and are checked only by sign-off, beyond the reading of the top's
GDS above. The simulation netlists were not simulated here. The views' SPEF
and Liberty come from the flow's own extraction of the final DEF, not from
sign-off's files. The top's abstract was not tried as a block in another
design. The SRAM flag of the model-accuracy table was never seen to trip.
