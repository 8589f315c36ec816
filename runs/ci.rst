CI time
=======

CI runs ``.ci/run`` on a clean clone, with an empty ``HOME`` and an empty
``build/``. Serially it took 29 minutes, and almost all of that was the
sign-off command's design checks (lock, design, bench, coverage and mutants),
first for the top and then for the bank. The layout of both levels through
placement, the placed bank's equivalence, the early checks and the floorplan
check took under six minutes together.

CI now runs seven jobs, as described under *Seven jobs* below. Before that
the parts ran side by side with ``make -j 4 -O -k ci THREADS=4``.
``design-check``, ``early`` and ``floorplan-check`` are split by level, and
each part waits only for the files it reads. The mutant check of each level
runs as a sign-off run of its own, into ``build/signoff/NAME.mutants``,
because its proofs and its own build of the bench form the longest chain.
The four jobs were:

- the top's mutant check;
- the top's lock, design, bench and coverage checks;
- the bank's lock, design, bench and coverage checks;
- the layout with its checks, and the bank's mutant check, in whichever order
  make starts them.

Every sign-off run got ``-j 4``, and the router and OpenROAD get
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

Seven jobs
----------

We measured one run of 2dd0fe7 on a clean clone of the present build
machine. In a scratch copy, make's shell was replaced by one that logs the
start, end and CPU time (user and system, children included) of every recipe
line. Every process on the machine was sampled each 5 s, and the steps inside
each sign-off run were read from the dates of the files in its folder. The
run passed in 22 min 42 s and used 151 CPU-minutes, 6.7 cores on average.
Another layout run held about three cores on average, and the 1-minute load
was 0.5 at the start and 8.8 at the end.

Every sign-off run of the design checks builds the bench in Verilator. The
Verilator step takes about a minute, and in the C++ build that follows one
generated file of 30 to 35 MB takes 520 to 560 s on one core. The rest of
the build takes under two minutes. The bench's own runs take seconds, so the
time that grew on this machine is the build of the bench, not its runs. The
measured run was held up in three places:

- In the run of lock, design, bench and coverage, the coverage build started
  only when the bench build had ended (1:08 to 11:06, then 11:06 to 20:27).
  Each level's run took 20.5 minutes at 1.3 cores.
- The top's mutant check prepared its mutants and ran Verilator until 2:44,
  built its bench until 12:06, and ran its mutants and proofs until 20:31,
  with about 3.5 of its four cores busy in that last part.
- The layout shared the fourth job with the bank's mutant check (0:40 to
  13:45) and the survivors' checks. The bank's flow started at 15:01, and the
  top's early check ended last, at 22:41.

We changed how the checks are called, and nothing in them:

- Coverage runs as a sign-off run of its own, into
  ``build/signoff/NAME.coverage``, so that the bench and coverage builds of
  a level go side by side.
- make gets seven jobs. The six sign-off runs start at once, and the layout
  with its checks and the survivors' checks follow one another in the
  seventh.
- The top's mutant check gets ``-j 12``. Its mutant runs and proofs keep
  every core busy and come after the other runs have ended.
- The four bench and coverage runs get ``-j 2``, because after its first
  minute a bench build keeps one compiler busy. A first try with ``-j 4``
  for them and eight jobs passed in 19 min 27 s, but the load stayed at 25
  to 32 for its first six minutes. The top's Verilator step took 187 s for
  68 s of CPU there, and its bench build ended at 15:05 against 12:45 with
  ``-j 2``. Other work held about 6.5 cores in those minutes of the first
  try and 3.5 in the second, so part of that gain is the quieter machine.
- The bank's mutant check, the early checks and the layout keep ``-j 4`` and
  ``THREADS=4``.

Both runs below were measured with the logging shell. The second ran the
recipes of 198d64a, with older comments in the Makefile. Times are from the
start of ``.ci/run``, and CPU time is user and system time of the recipe line
and its children.

=============================== ========================= =========================
Part                            Before, 2dd0fe7           After, 198d64a
=============================== ========================= =========================
Cell-list check                 0:00 to 0:13, 0.2 min     0:00 to 0:10, 0.2 min
Top lock, design, bench         0:00 to 20:32, 27.3 min   0:00 to 11:45, 13.2 min
Top coverage                    in the run above          0:00 to 13:34, 14.4 min
Top mutants                     0:00 to 20:32, 56.5 min   0:00 to 18:21, 54.5 min
Bank lock, design, bench        0:00 to 20:43, 27.6 min   0:00 to 11:48, 13.2 min
Bank coverage                   in the run above          0:00 to 12:57, 14.9 min
Bank mutants                    0:40 to 13:45, 21.9 min   0:00 to 14:08, 21.4 min
Survivors' checks               13:45 to 14:54, 2.4 min   0:31 to 1:43, 2.8 min
Layout with its checks          14:55 to 22:41, 14.4 min  1:44 to 12:15, 16.5 min
**Total**                       **22:42**, 151 min        **18:21**, 152 min
Load before and after (1 min)   0.5, 8.8                  5.8, 13.0
Other work, mean cores          about 3                   about 4, 8 at the end
=============================== ========================= =========================

Before, the two runs of lock, design, bench and coverage held coverage as
well. The layout row covers both levels through placement, the bank's routing
and views (which the top's early check reads), the placed bank's equivalence,
the early checks and the floorplan check. Synthesis took about 20 s in both runs.

The top's mutant check is now the longest chain: 2:31 to prepare the mutants
and run Verilator, 10:08 to build the bench, and 5:36 of mutant runs and
proofs. Those runs took 4:20 at ``-j 12`` in the first try, with about three
cores of other work beside them, and 5:36 in the second, with about eight.

The same mutants were drawn at each level, with the same verdicts and the
same survivors. For 11 of the top's caught mutants the first failing run
named in ``mutants.csv`` changed from ``test=flush`` to ``test=retry``, which
fails as well and finished first with more cores. Every other item of every
check was the same, and both levels kept every line and branch covered.

On 198d64a itself, ``.ci/run`` passed unchanged on a clean clone with an
empty ``HOME`` (the ``env -i`` command above) in 24 min 13 s, using 158
CPU-minutes. The 1-minute load was 8.9 at the start and 9.4 at the end, and
it peaked at 27. Other work held at least seven cores on average through that
run (timing sessions, sign-off runs and layout runs), against three to four in
the measured runs, and each build of the bench took about 17 minutes instead
of 10 to 12.

On 76383e7, with only this record added, it passed again in 19 min 0 s and
150 CPU-minutes. The 1-minute load was 7.6 at the start and 5.4 at the end,
with a peak of 27 in the first ten minutes, and other work held about five
cores on average. The top's mutant check ended last, its bench build at 14:48
and its mutant runs at 18:58. Both verifying runs drew the same mutants, with
the same verdicts, as the measured ones.

On 49a0c90 (the clock trees of both levels, the bank's early view and its
latency files, so the layout part now builds the bank's nominal early view
too) it passed in 15 min 40 s on a clean clone with an empty ``HOME``. The
1-minute load was 1.0 at the start; layout and partial sign-off runs of about
four to six cores ran beside it for most of its length. On 4bcc24e (records
and the README on top of that) it passed in 17 min 55 s with the machine to
itself, the 1-minute load 0.0 at the start and 2.9 at the end. On f6492e9
(release 1.1's run record), on the replaced build machine that made the
release run release-1.1 and once that run had ended, it passed in 17 min
45 s with the machine to itself. On 1ec17a7 and on 8fa1137 (records only),
each on a clean clone with the machine to itself, it passed in 17 min 13 s
and in 21 min 19 s, and on 4000f6c (records only) in 20 min 33 s, the
1-minute load peaking at 17.9: on this machine alone CI is not always under
20 minutes, and the extra time of the last two runs was not traced.

The build machine was replaced once more before the retry reservation. On
bd55954 (the run record of signoff-full-3, with the retry runs inside the
bench's twelve) CI passed in 11 min 26 s on a clean clone with an empty
``HOME`` and the machine to itself. The top's mutant check ended last, at
684 s. One run does not show how much that time varies on this machine.

The machine was replaced again before the sixteen-place retry table. On
88b1709 (its protocol models, after the testbench of signoff-full-4) CI
passed in 8 min 53 s on a clean clone with an empty ``HOME``, for its first
four minutes beside the hand-off views and model accuracy of signoff-full-4
(six and two jobs).

The machine was replaced once more after signoff-full-4. On b9fe721 (the
integration notes read from signoff-full-5's build) CI passed in 10 min 25 s
on a clean clone with an empty ``HOME`` and the machine to itself.

Open points
-----------

- CI stays under 20 minutes only while other work leaves it about eight
  cores. It needs 150 to 160 CPU-minutes, which is 7.5 cores on average over
  20 minutes, and every core that other work takes slows the one-file builds
  and the top's mutant runs alike. It took 19 minutes beside about five
  cores of other work and 24 beside seven or more, and no grouping or job
  count of these checks can win that back. A faster build of the bench's
  largest C++ file would, but its compile settings are the sign-off
  command's.
- The bench builds cannot go faster than their one large file, so about 12.5
  minutes of the top's mutant check do not depend on the number of cores.
- The seven jobs may be given up to 28 cores at once (12 for the top's
  mutants, 4 for the bank's, 2 for each bench and coverage run and 4 for the
  layout), but they overlap little. CI averaged 8.3 cores, and the top's 12
  are used only in its last five minutes.
