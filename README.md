# Brookite-IC instruction cache

Brookite-IC is the 128 KB instruction cache of one application core: 4 ways,
64-byte lines, virtually indexed and physically tagged, with snoop
invalidation. It returns one eight-instruction window per cycle on hits and
accepts one snoop per cycle. It is built on ASAP7 with a restricted cell list,
at 850 MHz, as eight identical hardened color banks (`icache_bank`, 16 SRAM
macros each) and a top (`icache`) with the fetch pipeline, the snoop unit, the
fill unit with its race table, and AXI4-Lite control registers.

![routed top](runs/route-top.png)

**The design is not signed off.** Both levels have been routed to GDS and the
bank has been through the whole sign-off run; the misses that remain are
listed under Status and in `signoff/pending`.

## Targets and results

Figures name the run in `runs/runs.csv` (records beside it) and the commit of
the files that made them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, bank | 1.176 ns, every mode and corner | setup +61.9 ps SS, hold +8.3 ps FF | signoff-bank-3 (partial, on route-bank-6), commit 234d05b |
| Core clock, top | 1.176 ns, every mode and corner | setup -5.0 ps SS, hold -5.0 ps FF | signoff-top-2 (partial, on route-top-5), commit 234d05b |
| Windows per cycle on hits | 1.0 | 1.000 | bench `+test=workload`, commit 6ac30c6 |
| Snoops per cycle | 1.0 | 1.000 | bench `+test=workload`, commit 6ac30c6 |
| Fetch latency | at most 6 cycles | 5 | bench, every run, commit 6ac30c6 |
| Snoop latency | at most 6 cycles | 5 | bench, every run, commit 6ac30c6 |
| Coverage | 90% lines and branches | 100% and 100%, both levels | sign-off coverage check, commit 5f91d9a |
| Mutants, top's draw | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants check, commit 6ac30c6 |
| Bank utilization | 54% routed | 54.4% | route-bank-6 |
| Top channels | at most 12 um | 12 um | place-top-10 |
| Cells, bank | about 19,000 (limit 38,000) | 9,548 synthesized, 13,974 routed | `runs/synth-first.rst`, route-bank-6 |
| Cells, top | about 12,000 (limit 24,000) | 5,202 synthesized, 21,581 routed | `runs/synth-first.rst`, route-top-5 |
| SLVT share | at most 35% a level | 1.6% bank, 7.9% top (routed) | `make vt-mix` on route-bank-6, route-top-4 |
| Excluded cells | none in a routed database | none at either level | `make vt-mix` on route-bank-6, route-top-4 |
| Static IR drop | 0.5% bank, 2.5% top | bank 0.705%; top VDD 0.70%, VSS 1.16% | signoff-bank-2, signoff-top-1 |
| Layers | bank M1-M5, top M1-M7, M8-M9 power | held by the floorplan check | `scripts/check_floorplan.py` |

## Using it

The test command, run by CI on every landing:

    make ci

It runs the restricted cell-list check, the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, the flow of both levels through
placement with equivalence of the placed bank, the early sign-off check of
both placed levels, and the floorplan check. Outside CI:

- `make model` runs the protocol models (needs Debian's `rumur`);
- `make own-checks` runs the scan shift through every chain, the reset from X
  and the Vt and excluded-cell count;
- the layout flow's targets (`route-bank`, `gds-bank`, `views-bank`,
  `signoff-bank` and the same for the top) take each level to GDS and run the
  sign-off command on it.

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
levels, testbench (100% line and branch coverage, mutant bars met on the top's
draw), restricted cell list, constraints of both modes, synthesis,
floorplans, scan, placement, clock trees and routing of both levels, the
bank's whole sign-off run, and the own checks (scan shift, reset from X, Vt
mix and excluded cells).

Open, each with its figure in `signoff/pending`:

- the bank's static IR drop at its tag macros;
- the top's last setup miss and its whole sign-off run;
- flat timing of the top with the eight banks, `make signoff` from a clean
  checkout, and the declaration of RTL freeze.
