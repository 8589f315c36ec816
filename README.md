# Brookite-IC instruction cache

Brookite-IC is the 128 KB instruction cache of one application core: 4 ways,
64-byte lines, virtually indexed and physically tagged, with snoop
invalidation. It returns one eight-instruction window per cycle on hits and
accepts one snoop per cycle. It is built on ASAP7 with a restricted cell list,
at 850 MHz, as eight identical hardened color banks (`icache_bank`, 16 SRAM
macros each) and a top (`icache`) with the fetch pipeline, the snoop unit, the
fill unit with its race table, and AXI4-Lite control registers.

![routed top of signoff-full-4](runs/signoff-full-4.png)

**The RTL with the sixteen-place retry table is signed off at both levels.**
Its RTL is the frozen RTL named under *Status*. One
`make signoff SIGNOFF_ARGS=--record` on a fresh clone of 69607fd with an empty
`build/` (signoff-full-4, `runs/signoff-full-4.rst`) gave SIGNOFF PASS at the
bank (27 checks) and at the top (28 checks), with the lock checked in the
working copy, and the own checks, the floorplan check, flat timing and the
layout figures passed in the same run; `make handoff` and
`make model-accuracy` passed on its build. A second `make signoff` on a fresh
clone of 3e7b3c7 on another build machine (signoff-full-5, in
`runs/signoff-full-4.rst`) passed again at both levels, its record check
finding every recorded figure of signoff-full-4, and the hand-off views and
model accuracy passed on its build. Later commits change the protocol models
and documents only. No release run has been made of this RTL: release 1.1
(da00016, `runs/release-1.1.rst`) and release 1.0 (8840798,
`runs/release-1.0.rst`) stay the releases, each named by its commit.

## Releases

| Release | Commit | Run | Verdict | Headline figures |
|---|---|---|---|---|
| 1.0 | 8840798 | release-1.0 (`runs/release-1.0.rst`) | SIGNOFF PASS at both levels, release bars | setup +16.7 / +22.3 ps SS, hold +7.9 / +15.7 ps FF (bank / top); `clk` at the top's registers 803.1 ps at SS; 21,469 hold buffers; 565.3 mW at the workload (e) |
| 1.1 | da00016 | release-1.1 (`runs/release-1.1.rst`) | SIGNOFF PASS at both levels, release bars | setup +17.3 / +87.2 ps SS, hold +11.0 / +17.4 ps FF (bank / top); `clk` at the top's registers 545.3 ps at SS; `ctrl_clk` within 10.4 ps of `clk` at every corner; 12,873 hold buffers; 564.3 mW at the workload (e); flat setup +87.2 ps SS, hold +13.0 ps FF |

## Targets and results

Figures are from signoff-full-4, `make signoff` from a clean checkout at
commit 69607fd (`runs/signoff-full-4.rst`), unless the row names another run
in `runs/runs.csv`. Release 1.1's are in `runs/release-1.1.rst` and release
1.0's in `runs/release-1.0.rst`. Figures that rest on the SRAM macros'
typical-only Liberty (derated 10% either way) are estimates, as marked.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, bank | 1.176 ns, every mode and corner | setup +25.6 ps SS, hold +12.6 ps FF (estimate: SRAM paths) | signoff-full-4, SIGNOFF PASS |
| Core clock, top | 1.176 ns, every mode and corner | setup +70.7 ps SS, hold +17.1 ps FF | signoff-full-4, SIGNOFF PASS |
| Flat timing, top with banks | met at SS and FF, both modes | func setup +69.3 ps SS, hold +13.2 ps SS and +11.3 ps FF; shift hold +20.9 ps SS and +12.6 ps FF (estimate: SRAM paths) | signoff-full-4, `make flat-timing` |
| Windows per cycle on hits | 1.0 | 1.000 | signoff-full-4, bench `+test=workload` |
| Snoops per cycle | 1.0 | 1.000 | signoff-full-4, bench `+test=workload` |
| Fetch latency | at most 6 cycles | 5 | signoff-full-4, bench, every run |
| Snoop latency | at most 6 cycles | 5 | signoff-full-4, bench, every run |
| A retried line is returned in the end | every legal input | while its fetches come at most sixteen cycles apart, whatever else is fetched (the interface, *Ordering and collisions*); lines fetched every 12 and 14 cycles among a stream of misses and ten lines of one set in rotation keep returning windows | signoff-full-4, bench `retry` (`retry_set_slow`, `retry_credit_slow`, `retry_rotation`) and `resets`; model `pipe_traffic` and `pipe_stream` |
| Coverage | 90% lines and branches | 100% and 100%, both levels | signoff-full-4 |
| Mutants | 26 of 30, 14 of 20 | top 29 and 19, bank 29 and 17; the bank's four and the top's two survivors backed by `make survivors` (`runs/mutants.rst`) | signoff-full-4 |
| Bank utilization | 54% routed | 54.1% (floorplan check, cells and macros over the die, band 53% to 55%) | signoff-full-4 |
| Top channels | at most 12 um | 11.88 um, the widest between neighbouring banks | signoff-full-4, floorplan figures |
| Outline | bank 27,751 um2, top 313,433 um2 | 27,750.1 um2 and 313,432.4 um2 | signoff-full-4 (goal `die_area_um2`) |
| Cells, bank | about 19,000 (limit 38,000) | 14,354 routed | signoff-full-4 |
| Cells, top | about 12,000 (limit 24,000) | 23,929 routed; 10,135 at synthesis | signoff-full-4 |
| Static IR drop | 3% a rail, shared 0.5% bank and 2.5% top | bank 0.31% VDD, 0.31% VSS; top 1.54% VDD, 2.22% VSS; together 1.86% and 2.53% | signoff-full-4, `make ir-figures` |
| Layers | bank M1-M5, top M1-M7, M8-M9 power | held | floorplan check, signoff-full-4 |

Cells by threshold voltage in the routed databases of signoff-full-4 (`make
vt-mix`, limit 35% SLVT, no cell of the restricted list; hold buffers by
`make layout-figures`):

| Level | Cells | LVT | RVT | SLVT | Excluded cells | Hold buffers |
|---|---|---|---|---|---|---|
| bank (each of eight) | 14,354 | 1,068 | 11,484 | 1,802 (12.6%) | 0 | 1,356 |
| top | 23,929 | 7,960 | 14,397 | 1,572 (6.6%) | 0 | 2,931 |

## Using it

The test command, run by CI on every landing:

    make ci

It runs the restricted cell-list check, the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, the checks behind the
surviving mutants, the flow of the bank to its routed views and of the top
through placement, with equivalence of the placed bank, the early sign-off
check of both placed levels, and the floorplan check, which must also fail on
a bank of the wrong utilization and a top with one wide channel. CI runs it as
`make -j 7 -O -k ci THREADS=4` (`.ci/run`), with six sign-off runs of the
design checks beside the layout. On the build machine of release 1.1 that
took 18 to 19 minutes while other work held up to five cores, and 24 minutes
beside seven (run record *CI time*, section *Seven jobs*); on the present one
it took 10 min 25 s alone on b9fe721. Outside CI:

- `make model` runs the protocol models (needs Debian's `rumur`);
- `make own-checks` runs the scan shift through every chain, the reset from X,
  the Vt and excluded-cell count and the checks behind the surviving mutants
  (`make survivors`); `make flat-timing` times the top with its eight banks
  from the netlists and parasitics of both levels' last sign-off runs, and
  `make layout-figures` writes the clock-tree, IR, hold-buffer, Vt and
  floorplan figures that the sign-off command does not give;
- the layout flow's targets (`route-bank`, `gds-bank`, `views-bank`,
  `signoff-bank` and the same for the top) take each level to GDS and run the
  sign-off command on it;
- `make signoff` does all of it from a clean checkout: both levels to GDS and
  views, both whole sign-off runs, the own checks, the floorplan check, flat
  timing and the layout figures, each part even if an earlier one failed
  (`SIGNOFF_ARGS=--record` writes the runs' figures into `runs/signoff.csv`);
- `make handoff` then writes every view that chip integration takes into
  `build/handoff` (GDS, DEF and the router's database, LEF abstracts, Liberty
  late and early with the derates at SS, TT and FF, netlists, SPEF,
  self-contained SDC, the cell list and Vt counts), and `make model-accuracy`
  compares the Liberty views with flat timing and the routed top's own timing
  (`runs/handoff.rst`, `doc/integration.rst`).

A clean checkout rebuilds both levels to the same GDS, DEF and Liberty bytes:
the top's GDS of signoff-full-1 equals, byte for byte, the one that the
partial run signoff-top-7 read.

The sign-off command `signoff`, installed on the build machine, is the
project's sign-off, and only its SIGNOFF PASS counts. The tools used for each
step, their versions and how they are called are in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, L2 model and SRAM models |
| `model/` | protocol models (Murphi) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout scripts, one per stage, and their make include |
| `scripts/` | restricted cell list and own checks |
| `tests/cases/` | inputs and harnesses the own checks use |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | plan, interface specification, design review, protocol models |
| `runs/` | run table, run records and layout pictures |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |

## Release 1.0

Release 1.0 is commit 8840798, which stays buildable as it stands. Its run,
release-1.0 (`runs/release-1.0.rst`), was one `make signoff
SIGNOFF_ARGS=--release` on a fresh clone with an empty `build/` (186 min),
then `make handoff` (24 min) and `make model-accuracy` (7 min) on the same
build:

| Level | Verdict with the release bars | Setup, SS | Hold, FF | IR drop, worst rail | DRC |
|---|---|---|---|---|---|
| bank `icache_bank` | SIGNOFF PASS, 29 checks | +16.7 ps | +7.9 ps | 0.32% | 0 |
| top `icache` | SIGNOFF PASS, 30 checks | +22.3 ps | +15.7 ps | 2.22% | 0 |

The own checks, the floorplan check, flat timing and the layout figures
passed in the same run; `make handoff` wrote the 48 files of the hand-off and
passed its checks, and the views agree with flat timing and the routed top
within 4.9 ps. Integration notes: `doc/integration.rst`.

## Release 1.1

Release 1.1 is commit da00016. It changes the clock plan, the clock-tree stage
of both levels and the views that the top's closure and sign-off read; the
outline, the pins, the RTL, the testbench and every locked limit stay as in
1.0. The clock distribution is derived in the plan (section *Clock
distribution*) and was reviewed once (the design review, section *Clock
distribution review*). The layouts are the flow's at commit 49a0c90; the
top's was rebuilt at 1bc00b1 to the same DEF byte for byte, and no later
commit touches the bank's layout scripts. The whole sign-off with `--record`,
signoff-full-2 (`runs/signoff-full-2.rst`, commit b487cfa), wrote the record
in `runs/signoff.csv`. The release run, release-1.1 (`runs/release-1.1.rst`),
was one `make signoff SIGNOFF_ARGS=--release` on a fresh clone of da00016
with an empty `build/` (168 min), then `make handoff` (18 min) and
`make model-accuracy` (5 min) on the same build. Both levels passed with
the release bars, every recorded figure equal to signoff-full-2's, and the
own checks, flat timing and layout figures passed in the same run.

| Figure | 1.0 (release-1.0) | 1.1 target | 1.1 (release-1.1) | State |
|---|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS (--release) | SIGNOFF PASS (--release), flat timing and own checks pass | SIGNOFF PASS at both levels with `--release`: setup +17.3 / +87.2 ps SS, hold +11.0 / +17.4 ps FF (bank / top); own checks, flat timing (func setup +87.2 ps SS, hold +13.0 ps FF) and layout figures pass | met |
| mean `clk` arrival at the top's registers, SS (`make clock-figures`) | 803.1 ps | at most 600 ps | 545.3 ps (release-1.1's layout figures) | met |
| `ctrl_clk` registers' mean against the top's `clk` registers, SS / TT / FF | 0.4 / 48 / 72.7 ps | within 25 ps | 10.4 / 6.6 / 4.4 ps later (release-1.1's layout figures) | met |
| hold buffers, 8 x bank + top | 21,469 | at most 12,000 | 12,873 (8 x 1,167 + 3,537; release-1.1's layout figures) | missed, in `signoff/pending` |
| workload power, banks and top (e) | 565.3 mW | below 565.3 mW, clock network's share before and after | 564.310 mW (release-1.1; 565.349 in release-1.0): bank 69.107 mW (69.097), top's own cells 11.429 mW (12.572, signoff-top-10); clock-tree cells of the block 7.02 mW, 1.24% (6.35 mW, 1.12%), hold buffers 1.65 mW (2.51) | met, an estimate (e) |
| the top's hold on paths from bank outputs | nominal late-only view | an early view of the bank at FF, derated once | the bank's nominal early view at FF in the top's closure and sign-off | met (route-top-11 and signoff-top-8; route-top-18, signoff-top-9 and release-1.1) |
| CI on this machine (`runs/ci.rst`) | 24 min 32 s | at most 20 min, every check kept | 17 min 45 s, 17 min 13 s, 21 min 19 s and 20 min 33 s on clean clones of f6492e9, 1ec17a7, 8fa1137 and 4000f6c (release 1.1's records) and 17 min 55 s on 4bcc24e, each with the machine to itself; 15 min 40 s on 49a0c90 beside four to six cores of other work (`runs/ci.rst`) | not always met: two of the last four runs alone took over 20 minutes, not traced; in `signoff/pending` |

What changed, with the runs that measured it:

- the bank's tree is four cells deep from its pin (was six), with a branch of
  its own for the SRAMs; its registers are clocked at 227.2 ps at SS (264.8)
  and it holds 1,167 hold buffers (2,093), `runs/bank-tree.rst`;
- the top's `clk` pin feeds a hand-built trunk to the bank pins (reached at
  280 to 322 ps at SS, against 482 to 542) and, beside it, the top's register
  tree, balanced to the banks' registers by delay cells; `ctrl_clk` gets a
  copy of `clk`'s path in place of the 31-buffer chain (`runs/top-tree.rst`);
- the top's closure and sign-off read the bank's nominal early view at FF
  (`runs/route-top.rst`, route-top-11);
- CI runs its design checks as six sign-off runs beside the layout
  (`runs/ci.rst`).

## Forward progress after release 1.1

Tests at the ports showed that, on release 1.1's RTL, a line fetched again
and again could be refused for good by the victim choice, the miss credits or
its set, whatever its retries, and the bank's bound check fired on a reuse in
the first cycle of a core reset. The fill unit now keeps a retry table of
sixteen lines and one retry reservation (the interface note, section *Retry
reservation*; the plan, section *Retry reservation*): a line refused twice,
or allocated twice, while it keeps its place takes the reservation in turn,
and while it holds it no other line allocates and no request to its bank is a
reuse. A line keeps its place while its fetches come at most sixteen cycles
apart, whatever other lines are fetched between them, and loses it only at a
replay of another line once sixteen cycles and five other replays have passed
since its own last fetch, so sixteen places never run out. The bank's F4
result is cleared in its reset. The design review's section *Forward
progress review* lists the cases, the review of the rules and the runs that
cover them. Hits, snoops and both latencies are unchanged (bench figures of
signoff-full-4). The table's flops need a fifth scan chain port at the top:
`scan_in` and `scan_out` are 37 bits wide, with the `ctrl_clk` chain on bit
36 (the integration notes, section *Scan*).

| Figure | release-1.1 | signoff-full-3 (six places) | signoff-full-4 (sixteen places) |
|---|---|---|---|
| setup SS, bank / top | +17.3 / +87.2 ps | +25.6 / +70.2 ps | +25.6 / +70.7 ps |
| hold FF, bank / top | +11.0 / +17.4 ps | +12.6 / +17.1 ps | +12.6 / +17.1 ps |
| flat timing, func | +87.2 ps SS setup, +13.0 ps FF hold | +37.5 ps SS setup, +4.9 ps SS hold, +12.6 ps FF hold | +69.3 ps SS setup, +13.2 ps SS hold, +11.3 ps FF hold |
| top scan flops on `clk` | 1,493 on three chains | 1,765 on three chains (589, 589, 587) | 2,298 on four chains (575, 575, 575, 573) |
| cells routed, bank / top | 14,106 / 19,532 | 14,354 / 21,042 | 14,354 / 23,929 |
| hold buffers, 8 x bank + top | 12,873 | 13,822 (8 x 1,356 + 2,974) | 13,779 (8 x 1,356 + 2,931) |
| mean `clk` at the top's registers, SS | 545.3 ps | 551.0 ps | 550.1 ps |
| `ctrl_clk` registers against `clk`'s, SS / TT / FF | 10.4 / 6.6 / 4.4 ps later | 23.0 / 5.1 ps earlier, 5.4 ps later | 15.7 / 6.8 / 1.7 ps earlier |
| workload power (e) | 564.310 mW | 565.106 mW | 566.025 mW |

No layout script changed beyond the fifth chain's pins, and no ECO or
metal-change script or patch stands outside the flow: the top's timing ECO
is a stage of the flow (`5_3_eco`) and ran on the new layout as on release
1.1's.

## Status

RTL freeze is declared at commit cfa5d8c, the last change to `rtl/`; the
bench, coverage and mutant checks passed on its RTL in signoff-full-4. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Closed: specification and design review, protocol models, RTL of both
levels, testbench (100% line and branch coverage, mutant bars met at both
levels), restricted cell list, constraints of both modes, synthesis,
floorplans, scan, placement, clock trees and routing of both levels, the
top's timing ECO, whole sign-off of both levels from a clean checkout
(signoff-full-4), flat timing, the own checks and layout figures, the
hand-off views (`make handoff`, `runs/handoff.rst`), the integration notes
(`doc/integration.rst`), releases 1.0 and 1.1, and the forward progress of a
retried line.

Open:

- the hold buffers miss their target (13,779 against 12,000; 12,873 in
  release 1.1) after three attempts on release 1.1's layouts; the bank's
  count rose with its layout of signoff-full-3. Half of the top's buffers sit on the
  fill-data inputs, whose registers see the 5% derates on 300 ps of insertion
  at FF against a minimum input delay of 0; the row stands in
  `signoff/pending`;
- the top's closure and sign-off read the bank through nominal views, one a
  corner: OpenROAD's late views at SS and TT, and the bank's early view at FF.
  Hold at SS and TT on paths from the bank's outputs, and setup on the bank's
  inputs, are still read through a late view. Flat timing, which passes,
  judges those paths;
- the bank's own input hold check assumes a minimum input delay of 0, which
  the plan's derivation shows is up to 23 ps too kind at FF (the plan, section
  *Hold budget at the bank's edge*); flat timing judges those paths;
- the top's registers are 62 ps after the banks' at SS and 9 ps at FF
  (signoff-full-4), since the delay cells that balance them scale unlike the
  trunk, and the bank pins are reached within 61 ps of each other at SS
  (the design review, C4 and C6);
- the workload power estimate of signoff-full-4, 566.025 mW, is 0.7 mW over
  release 1.1's target of 565.3 mW, which release 1.1 met; the sixteen-place
  table adds about 0.9 mW at the top;
- the top's routed cell count, 23,929, is twice the plan's estimate of
  12,000 (the sign-off size check reads 10,135 at synthesis, against a bar of
  36,000);
- CI on the build machine of release 1.1, alone, took 17 min 13 s to 21 min
  19 s, so the 20-minute target was not always met there; on the present
  machine one run alone took 10 min 25 s (b9fe721), on the one before it
  8 min 53 s (88b1709, partly beside other work), and on the one before that
  11 min 26 s alone (bd55954). The row stays in
  `signoff/pending` until more runs here show how much that varies
  (`runs/ci.rst`);
- the forward-progress guarantee holds while a line's fetches come at most
  sixteen cycles apart; a fetch unit that waits longer after a replay can
  still lose its place to a stream of other replays. The model's traffic runs
  check the rule scaled to 3 cycles and 2 replays, one bank and one way,
  without snoops, and the stream run with a fixed place for each line (the
  models note, *What the models leave out*); the testbench's rotation part
  allows 400 cycles for a window, since ten lines take the reservation in
  turn;
- five of the six older surviving mutants rest on assertions that hold over
  the testbench's runs, not on proofs (`runs/mutants.rst`).

`signoff/pending` holds two rows of the project's own, the hold buffers and
the CI time. Every check of the sign-off command
passed on the layouts of signoff-full-4.
