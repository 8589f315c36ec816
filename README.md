# Brookite-IC instruction cache

Brookite-IC is the 128 KB instruction cache of one application core: 4 ways,
64-byte lines, virtually indexed and physically tagged, with snoop
invalidation. It returns one eight-instruction window per cycle on hits and
accepts one snoop per cycle. It is built on ASAP7 with a restricted cell list,
at 850 MHz, as eight identical hardened color banks (`icache_bank`, 16 SRAM
macros each) and a top (`icache`) with the fetch pipeline, the snoop unit, the
fill unit with its race table, and AXI4-Lite control registers.

![routed top](runs/route-top.png)

**The design is not signed off.** The bank passes its whole sign-off run
(SIGNOFF PASS, signoff-bank-6 on the current testbench). The top's last whole
run (signoff-top-3) passed every check but the static IR drop. Its power grid
was then changed; on that grid a partial run (signoff-top-5) passed the IR
drop, timing and most layout checks and found one DRC rule broken, and the
current top (route-top-8) carries the fixes for both findings without a
sign-off run yet.

## Targets and results

Figures name the run in `runs/runs.csv` (records beside it) and the commit of
the files that made them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, bank | 1.176 ns, every mode and corner | setup +16.7 ps SS, hold +7.9 ps FF | signoff-bank-6 (whole, PASS), commit 7d3d62a |
| Core clock, top | 1.176 ns, every mode and corner | setup +14.1 ps SS, hold +24.8 ps FF | signoff-top-3 (whole), commit db916be; signoff-top-5 (partial, setup +4.9 ps, hold +30.2 ps), commit 7d3d62a |
| Flat timing, top with banks | met at SS and FF, both modes | setup +15.9 ps SS, hold +12.2 ps FF | `make flat-timing` on signoff-top-3 and signoff-bank-5, commit e53a674 |
| Windows per cycle on hits | 1.0 | 1.000 | bench `+test=workload`, commit 9594b47 |
| Snoops per cycle | 1.0 | 1.000 | bench `+test=workload`, commit 9594b47 |
| Fetch latency | at most 6 cycles | 5 | bench, every run, commit 9594b47 |
| Snoop latency | at most 6 cycles | 5 | bench, every run, commit 9594b47 |
| Coverage | 90% lines and branches | 100% and 100%, both levels | sign-off coverage check, commit 9594b47 |
| Mutants | 26 of 30, 14 of 20 | top 29 and 19, bank 29 and 17 | sign-off mutants check, commit 9594b47 (`runs/mutants.rst`) |
| Bank utilization | 54% routed | 54.6% | route-bank-7 |
| Top channels | at most 12 um | 11.88 um | floorplan check, commit 7d3d62a |
| Cells, bank | about 19,000 (limit 38,000) | 9,548 synthesized, 15,152 routed | `runs/synth-first.rst`, route-bank-7 |
| Cells, top | about 12,000 (limit 24,000) | 5,202 synthesized, 21,786 routed | `runs/synth-first.rst`, route-top-6 |
| SLVT share | at most 35% a level | 5.4% bank, 6.3% top (routed) | `make vt-mix` on route-bank-7, route-top-6 |
| Excluded cells | none in a routed database | none at either level | `make vt-mix` on route-bank-7, route-top-6 |
| Static IR drop | 0.5% bank, 2.5% top | bank 0.31% VDD, 0.32% VSS; top 1.54% VDD, 2.21% VSS (route-top-7) | signoff-bank-6; signoff-top-5 (partial), commit 7d3d62a; not run on route-top-8 |
| Layers | bank M1-M5, top M1-M7, M8-M9 power | held by the floorplan check | `scripts/check_floorplan.py` |

## Using it

The test command, run by CI on every landing:

    make ci

It runs the restricted cell-list check, the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, the flow of both levels through
placement with equivalence of the placed bank, the early sign-off check of
both placed levels, and the floorplan check. CI runs it as
`make -j 4 -O -k ci THREADS=4` (`.ci/run`), with the design checks beside the
layout, in 16 minutes on the build machine (`runs/ci.rst`). Outside CI:

- `make model` runs the protocol models (needs Debian's `rumur`);
- `make own-checks` runs the scan shift through every chain, the reset from X
  and the Vt and excluded-cell count, and `make flat-timing` times the top
  with its eight banks from the netlists and parasitics of both levels' last
  sign-off runs;
- the layout flow's targets (`route-bank`, `gds-bank`, `views-bank`,
  `signoff-bank` and the same for the top) take each level to GDS and run the
  sign-off command on it;
- `make signoff` does all of it from a clean checkout: both levels to GDS and
  views, both whole sign-off runs, the own checks, the floorplan check and flat
  timing, each part even if an earlier one failed (`SIGNOFF_ARGS=--record`
  writes the runs' figures into `runs/signoff.csv`).

A clean checkout rebuilds both levels to the same GDS, DEF and Liberty bytes
as the build area the runs were made in (checked at commit fb1fdae, in about
six minutes from synthesis to the top's GDS on four threads). `make signoff`
has not been run end to end in one go: its parts were run one by one, as the
run table shows.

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

## Status

RTL freeze is declared at commit 12b52bc, the last change to `rtl/`. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Closed: specification and design review, protocol models, RTL of both
levels, testbench (100% line and branch coverage, mutant bars met at both
levels), restricted cell list, constraints of both modes, synthesis,
floorplans, scan, placement, clock trees and routing of both levels, the top's
timing ECO, the bank's whole sign-off run (PASS), flat timing of the top with its
banks, and the own checks (scan shift, reset from X, Vt mix and excluded
cells, floorplan and scan chains).

Open:

- the top's whole sign-off run on route-top-8 (commit 7dac765), with
  `--record`. On the previous grid (route-top-7, signoff-top-5) the IR drop
  (1.54% VDD, 2.21% VSS), slack, LVS and the netlist checks passed, and the
  DRC deck marked V7.M7.EN.1 at the M5-to-M8 stacks; route-top-8 keeps those
  stacks to seven rows and its ECO keeps 20 ps of setup, and neither change
  has been checked by the sign-off command. The record check will compare
  with the figures of signoff-top-3 until a run with `--record`;
- `make signoff` end to end in one go;
- six mutants that survive and change no port by the reasoning in
  `runs/mutants.rst`, not proved by a tool.

`signoff/pending` is empty: no check is known to fail on the current
layouts, though the top's have not all been run on them.
