CI time
=======

CI runs ``.ci/run`` on a clean clone, with an empty ``HOME`` and an empty
``build/``. Serially it took 29 minutes, and almost all of that was the
sign-off command's design checks (lock, design, bench, coverage and mutants),
first for the top and then for the bank. The layout of both levels through
placement, the placed bank's equivalence, the early checks and the floorplan
check took under six minutes together.

We now run the parts side by side with ``make -j 4 -O -k ci THREADS=4``.
``design-check``, ``early`` and ``floorplan-check`` are split by level, and
each part waits only for the files it reads. The mutant check of each level
runs as a sign-off run of its own, into ``build/signoff/NAME.mutants``,
because its proofs and its own build of the bench form the longest chain.
The four jobs are:

- the top's mutant check;
- the top's lock, design, bench and coverage checks;
- the bank's lock, design, bench and coverage checks;
- the layout with its checks, and the bank's mutant check, in whichever order
  make starts them.

Every sign-off run gets ``-j 4``, and the router and OpenROAD get
``-threads 4`` through ``THREADS``. Every check of the serial CI still runs,
on the same configurations and the same mutant draw.

Measurements
------------

Both runs were made on a clean clone with
``env -i PATH HOME=$(mktemp -d) FLOW_HOME PDK_ROOT PDK PYTHON_EXE LANG``,
while other sign-off runs shared the machine. Times are wall clock from the
start of ``.ci/run`` to the end of each part.

=============================== =============== ==========================================
Part                            Serial, 265fcfc Parallel, 925e9b7
=============================== =============== ==========================================
Cell-list check                 0:00            0:00
Top design checks               13:41           14:42 (bench, coverage), 15:58 (mutants)
Bank design checks              9:59            14:35 (bench, coverage), 9:21 (mutants)
Layout and its checks           5:39            4:32, started after the bank's mutants
**Total**                       **29:20**       **15:58**
CPU time (user and system)      116 min         108 min
Load before and after (1 min)   0.68, 15.25     4.58, 3.73
=============================== =============== ==========================================

The layout's row covers synthesis, both levels through placement, the placed
bank's equivalence, the early checks and the floorplan check.

In the parallel run the slowest part was the top's mutant check (956 s
inside the sign-off command). The bench and coverage runs of both levels
each build the bench twice on four threads, and took about 880 s. The load
peaked at about 13 during the run.

A first try put each level's five groups into one sign-off run at ``-j 4``
beside the layout, on three jobs. The bank's mutant build then waited about
14 minutes behind its bench and coverage builds, and the run was stopped
after 22 minutes with both design checks still running.

The failure report of ``.ci/run`` was seen to work with a stand-in ``make``
whose ``ci`` target had one failing part. The other parts ran to their end,
the script printed ``ci: FAILED in:`` with the failed target, and it exited 1.

Later runs
----------

With the survivors' checks added to CI, ``.ci/run`` passed on clean clones
with an empty ``HOME`` in 16 min 19 s (commit 0df8457) and 17 min 9 s (commit
86a87a7). The first ran beside a whole sign-off run of the bank on eight
cores; the second had the machine to itself.
On commit 7936bff (the hand-off views timed with the derates) it passed in
18 min 21 s, beside the release run's flow and bank sign-off.
On commit b6f1154 (the release record), on the replaced build machine with
the machine to itself, it passed in 24 min 32 s, over the 20 minutes that CI
aims at. The bench and coverage groups of both levels took 22 minutes there
(14:35 and 14:42 in the measured run above), the top's mutant check 21
minutes and the bank's 13; the layout and the early checks ended within the
same time. The simulator's runs are what grew; no part was changed.

Open points
-----------

- On the present build machine CI takes 24 to 25 minutes, over its
  20-minute aim, held by the bench and coverage groups of both levels running
  side by side with the mutant checks.

- The four jobs hold up to 16 threads while the layout runs beside three
  sign-off runs, above the 12 that the machine's share allows. The average
  over the run was under seven cores (CPU time over wall time).
- One parallel run was measured, on a shared machine, so the total may move
  by some minutes with the load.
- The layout waited nine minutes for a job behind the bank's mutant check.
  It does not lie on the longest chain, so this costs nothing at present.
