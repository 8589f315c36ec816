Hand-off views
==============

``make handoff`` (``flow/handoff.mk``) writes the views that chip integration
takes into ``build/handoff/icache_bank`` and ``build/handoff/icache``, from
the final databases of both levels. It depends on the flow's targets, so a
level is routed again only when an input of it has changed, and each view is
copied or written again only when its source has. Nothing under
``build/handoff`` is committed.

The run recorded here was made at commit 265fcfc with four threads. The bank
is the stored database of route-bank-7. The top was routed again from its
power grid with the scripts of route-top-8, since its grid and ECO scripts had
changed since the stored database. Its final summary reads +60.4 ps of setup
and +22.4 ps of hold on the router's extraction. A second call rebuilt nothing
and took 9 s, most of it for the content stamps and the MANIFEST.

.. code-block:: sh

   make -j 3 handoff

Views
-----

========================= ================================================== ========================================
File                      Contents                                           Check
========================= ================================================== ========================================
``LEVEL.gds``             the flow's ``6_final.gds``; the top's holds the    read once by hand (below)
                          eight banks merged
``LEVEL.odb``,            the router's final database and its DEF; the       none
``LEVEL.def``             ``.odb`` is in the router's schema, which OpenROAD
                          cannot read, so the DEF is the portable form
``LEVEL.lef``             abstract: the bank's from the flow, the top's from read back by ``scripts/check_lef.py``
                          ``flow/icache/abstract.tcl``
``LEVEL_CORNER.lib``      Liberty at SS, TT and FF, one corner a session,    ``make model-accuracy`` at SS and FF
                          from an SDC without ``set_driving_cell``
``LEVEL.v``               routed netlist                                     none
``LEVEL_sim.v``           routed netlist without fill, tap and decap cells   every removed instance has no connection
``LEVEL_CORNER.spef``     the final stage's extraction, once for each corner none
``LEVEL_MODE_CORNER.sdc`` constraints with plain port budgets                slacks against the original, within 1 ps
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
the sign-off command's helper. ``scripts/plain_sdc.tcl`` reads them in OpenSTA
on the routed netlist and its SPEF, one mode and corner a session, keeps each
port's worst setup and hold slack, and writes the constraints again with each
budget as a number against its clock. The timer moves the clock edge by the
reference register's late arrival for ``-max`` and its early arrival for
``-min``, so an input budget grows by that arrival and an output budget
shrinks by it. A second session reads the written file alone. Every port of
all 12 files agreed within 0.001 ps (bank 670 ports, top 865). The numbers
differ by corner, hence one file a corner. The top's are timed with the
banks' Liberty of the same corner.

The top's GDS was read once with KLayout's Python module: its one top cell,
``icache``, holds eight instances of ``icache_bank``, a cell with the bank's
own layout under it. No make target repeats that reading.

The Vt mix of the routed databases:

============ ======== ====== ======= ====== ======= ========= ======= =========
Level        Cells    LVT    RVT     SLVT   SLVT %  Physical  Macros  Excluded
============ ======== ====== ======= ====== ======= ========= ======= =========
icache_bank  15,152   1,798  12,540  814    5.4     381,739   16      0
icache       21,088   8,242  11,393  1,453  6.9     2,638,125 8       0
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

The run recorded here read the flow's final netlists and SPEF of both levels
in place of sign-off's exports, which this copy does not have
(``FLAT_TOP_NETLIST``, ``FLAT_BANK_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_BANK_SPEF`` on the command line). It failed at both corners.

.. code-block:: sh

   make -j 2 model-accuracy \
     FLAT_TOP_NETLIST=build/handoff/icache/icache_sim.v \
     FLAT_BANK_NETLIST=build/handoff/icache_bank/icache_bank_sim.v \
     FLAT_TOP_SPEF=SPEF_DIR/icache_{corner}.spef \
     FLAT_BANK_SPEF=SPEF_DIR/icache_bank_{corner}.spef

``SPEF_DIR`` held links named by the upper-case corner to the flow's
``LEVEL_ss.spef`` and ``LEVEL_ff.spef``. Of the 108 rows, 84 differ by more
than 10 ps. A positive difference means the model reads more slack than the
timing it stands for.

==== ============ ===== =============== ============= =============
View Paths        Check Worst reference SS difference FF difference
==== ============ ===== =============== ============= =============
bank bank inputs  setup +51.1 ps (SS)   +17 to +48    +18 to +33
bank bank inputs  hold  +69.1 ps (FF)   +4 to +14     -3 to +9
bank bank outputs setup +49.7 ps (SS)   +9 to +11     +4 to +10
bank bank outputs hold  +50.1 ps (FF)   +14 to +164   +5 to +102
top  inputs       setup +132.3 ps (SS)  +46 to +71    +25 to +35
top  inputs       hold  +37.1 ps (FF)   +46 to +49    +23 to +28
top  outputs      setup +229.0 ps (SS)  -14 to -11    -6 to -5
top  outputs      hold  +66.7 ps (FF)   +31 to +48    +18 to +20
==== ============ ===== =============== ============= =============

Two causes account for most of it. OpenROAD's ``write_timing_model`` leaves
the SDC's 5% derates out: the bank's SS view written without the four
``set_timing_derate`` lines is the same file. Every check arc of both views
therefore holds nominal delays, and at a port of the top, where clock latency
and data path add to about 1 ns at SS, that is worth 46 to 49 ps of setup and
of hold alike (27 ps at FF). The views also hold one clock-to-output arc for
each pin, the late one, which the timer uses for hold too. The bank's
``win_data[133]`` leaves 217 ps after the bank's clock pin on its shortest
path in flat timing (from ``f4_word[1]`` through two AO22 and an AO21) and
313 ps in the view at FF, so hold at the top's response register reads
+198.0 ps with the view and +96.4 ps flat. Flat timing, not the views, must
therefore judge hold across the bank boundary, and the top's view is
optimistic by the same mechanisms for the chip. No path in the table starts,
ends or passes at an SRAM macro, so none rests on their typical-only view.

Not checked
-----------

The GDS files, routed databases, DEF, netlists and SPEF files are copies of
the flow's and are checked only by sign-off, beyond the reading of the top's
GDS above. The simulation netlists were not simulated here. The views were written on the router's extraction of the
final databases, not on sign-off's. The top's abstract was not tried as a
block in another design. ``model-accuracy`` was not run on sign-off's exports,
and the SRAM flag of its table was never seen to trip.
