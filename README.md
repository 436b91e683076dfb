# bi_flow_checker

The back-invalidate flow checker of the protocol analyzer follows every
back-invalidate flow on one probed CXL 3 x16 port and reports the headers that
break the protocol's ordering and conflict rules. It takes four 80-bit headers
per core cycle, two from the host and two from the device, tracks each address
in eight flow-table banks and a snoop-filter model, and sends its verdicts as
128-bit records on a valid/ready event stream, with settings and counters on a
100 MHz register ring. The block is built flat in ASAP7 with 12 register-file
macros, in a base revision and a rule-select ECO revision, and in compact,
low-power, 1.1 GHz and deep-table configurations.

<img src="doc/layout_deep.png" alt="Routed layout of the deep-table derivative" width="480">

*The deep-table derivative in release 1.0's outline, drawn from its routed DEF
by `make deep-picture`. The pictures of earlier releases are kept beside their
run records in `runs/`.*

## Targets and results

The current release is 1.6. It mends three faults that every configuration
shares: a ring reset now acts at once at the ring port and at the rule
select, and a capacity of 65,535 no longer raises capacity records at a
count of 65,535. Every configuration was laid out again from the mended RTL
(run record "Ring reset and capacity repair", `runs/ring_reset_repair.rst`),
and all fourteen are signed off on it.
The release history is in [doc/releases.rst](doc/releases.rst).
Each column gives the figures of a family's configurations in the order of its
heading, from the record runs keyed in the first row. A dash marks a target
that does not apply.

| target | limit | 1.0 (base, ECO) | compact (base, all-layer, metal-only) | low-power (base, all-layer, metal-only) | 1.1 GHz (base, all-layer, metal-only) | deep-table (base, all-layer, metal-only) |
|---|---|---|---|---|---|---|
| record runs | | [1], [2] | [3], [4], [5] | [6], [7], [8] | [9], [10], [11] | [12], [13], [14] |
| sign-off | SIGNOFF PASS | PASS in both | PASS in each | PASS in each | PASS in each | PASS in each |
| setup WNS, `func`, SS, 5% OCV | ≥ 0 ps at 1.0 GHz (909 ps for 1.1 GHz), 30 ps uncertainty | +75.7, +75.9 ps | +43.6, +43.5, +43.5 ps | +64.5, +64.3, +64.6 ps | +39.9, +41.6, +40.0 ps | +50.1, +49.8, +50.1 ps |
| hold WNS, all corners | ≥ 0 ps, 10 ps uncertainty | +2.0, +2.3 ps | +7.9, +7.8, +7.6 ps | +8.1, +8.1, +8.2 ps | +10.4 ps in each | +8.9, +8.9, +9.1 ps |
| loop slack at SS by the layout tool (worst bank) | ≥ 60 ps before the rule select (75 ps for low-power, 1.1 GHz and deep-table), ≥ 0 ps after | +118.7 (6), +116.9 (2) ps | +145.9 (6), +114.4 (2), +50.2 (3) ps | +132.9 (1), +104.7 (4), +41.3 (7) ps | +137.1 (3), +94.9 (1), +121.0 (2) ps | +116.4 (5), +71.9 (7), +78.5 (6) ps |
| bench rate, header to verdict | ≥ 4 headers per cycle, ≤ 7 cycles | 4.00, 7 in both | 4.00, 7 in each | 4.00, 7 in each | 4.00, 7 in each at 909 ps | 4.00, 7 in each |
| power at the workload | ≤ 65 mW (low-power, 1.1 GHz), ≤ 81 mW (deep-table) | 104.6 mW in both | 104.3, 104.4, 104.4 mW | 51.4 mW in each | 52.8 mW in each | 71.8 mW in each |
| power at the sustained rate, base | | not measured | 109.7 mW [15] | 73.2 mW [16] | 77.6 mW [17] | 93.7 mW [18] |
| static IR drop at the workload, VDD/VSS | ≤ 3% per rail | 2.05/2.10% in both | 2.28/2.02% in each | 0.92/0.92% in each | 0.90/0.95% in each | 1.18/1.11% in each |
| die area | ≤ 24,351 um2 (1.0, deep-table), ≤ 20,698 um2 (others) | 24,351 um2 | 19,838 um2 | 19,838 um2 | 19,838 um2 | 24,351 um2 |
| placed cells | ≤ 100,000 (about 50,000 planned) | 70,907, 71,094 | 71,582, 71,761, 71,582 | 72,844, 73,010, 72,844 | 71,313, 71,442, 71,313 | 84,982, 85,155, 84,982 |
| SLVT share | ≤ 32% of cells | 1.7% in both | 1.1% in each | 1.6% in each | 2.3% in each | 1.3% in each |
| port register skew, `core_clk`, SS | ≤ 30 ps | 13.1, 13.3 ps | 15.3, 15.4, 15.4 ps | 19.2 ps in each | 13.5, 13.4, 13.4 ps | 22.0, 21.8, 22.0 ps |
| line and branch coverage | ≥ 90% each | 99.46/97.67%, 99.46/97.71% | 99.46/97.67%, then 99.46/97.71% in the ECOs | 99.46/97.67%, then 99.46/97.71% in the ECOs | 99.46/97.67%, then 99.82/98.47% in the ECOs | 99.46/97.67%, then 99.46/97.71% in the ECOs |
| mutants caught, all and control | ≥ 85%, ≥ 70% | 30 of 30, 20 of 20 in both | the same in each | the same in each | the same in each | the same in each |
| ECO cells added, resized, moved | ≤ 400 in all, 0 in a metal-only ECO | -, 220/0/0 | -, 203/0/0, 0/0/0 | -, 206/0/0, 0/0/0 | -, 165/0/0, 0/0/0 | -, 217/5/4, 0/0/0 |
| masks changed by the metal-only ECO | | - | 12 (M2 to M7, V1 to V6) | 11 (M2 to M6, V1 to V6) | 12 (M2 to M7, V1 to V6) | 12 (M2 to M7, V1 to V6) |

Record runs, by configuration and commit, in the run record "Ring reset and
capacity repair" (`runs/ring_reset_repair.rst`), except runs 10 and 11, which
are in the run record "Speed grade's ECOs on the mended bench"
(`runs/fast_eco_bench.rst`):

1. Base, `b8d5f5e`
2. ECO, `b8d5f5e`
3. Compact base, `9577891`
4. Compact all-layer ECO, `19478a7`
5. Compact metal-only ECO, `c3a7cf6`
6. Low-power base, `dca4e4d`
7. Low-power all-layer ECO, `100c401`
8. Low-power metal-only ECO, `3c13c48`
9. 1.1 GHz base, `f661962`
10. 1.1 GHz all-layer ECO, `2d83fde`
11. 1.1 GHz metal-only ECO, `2d83fde`
12. Deep-table base, `551c8f3`
13. Deep-table all-layer ECO, `5119e3b`
14. Deep-table metal-only ECO, `744a8f9`
15. Traffic window on the compact base of `9577891` (`make compact-power-window`)
16. Traffic window on the low-power base of `dca4e4d` (`make lowpower-power-window`)
17. Traffic window on the 1.1 GHz base of `f661962` (`make fast-power-window`)
18. Traffic window on the deep-table base of `551c8f3` (`make deep-power-window`)

The figures of releases 1.0 to 1.5 are in their release notes and run
records.

Every slack through a register-file macro rests on the kit's typical-only view
of the macro and is an estimate. Power and drop are estimates too, because they
add the specification's 2 mW to each macro's Liberty power.

## Closed and open

Release 1.6 mends the ring reset and the capacity compare in the RTL of every
configuration, and the three tests of the locked bench that show the faults
fail on the old RTL and pass on the new one in every configuration. All
fourteen configurations are signed off on the mended RTL: the base and ECO,
and the three revisions (base, all-layer and metal-only ECO) of the compact,
low-power, 1.1 GHz and deep-table families. Each of these record runs ended
in SIGNOFF PASS with the project's own checks passing, every ECO and
derivative netlist is proved equal to its RTL by the equivalence tool, and
every layout ECO leaves macros, pins, power grid and clock tree unchanged.
The function checks (lock, design, bench, coverage, mutants and gate-level
runs) of every configuration pass on the current locked bench (run record
"Speed grade's ECOs on the mended bench").

Open items:

- Release runs from one fresh clone (`runs/release_1.6.rst`), which rebuilt
  all fourteen layouts byte for byte, passed for the base, the ECO, the
  compact, low-power, 1.1 GHz and deep-table bases, and the compact and
  low-power all-layer ECOs, on the locked bench before its last change.
  Those of the four metal-only ECOs and of the deep-table and 1.1 GHz
  all-layer ECOs were not made.
- The base's worst hold end keeps +2.0 ps (ECO +2.3 ps) at `scan_in[13]`,
  below the 6 ps that the flow repairs to on estimates.
- The deep-table derivative's bench has not been run in four states, and its
  table-conflict rate at the sustained workload is estimated, not measured:
  the generator opens flows only on free slots, so the workload raises none.
- `signoff/pending` holds `floorplan-base`: on the base laid out in release
  1.6, bank 1's table registers sit 2.0 um inside the macro's pin edge, and
  the floorplan check waives this with its reason in
  `scripts/base_floorplan_waivers.csv`. The speed grade's waiver of release
  1.4 is gone, because its fault is.
- The planned size of about 50,000 placed cells is not reached. The
  synthesized base has 60,798 cells.
- The logic ECO pairs nets without regard to timing, so a patch can move a
  loop pin onto a late net. Only the targets check's loop bound of 0 guards it.
- The metal-only ECOs change 11 or 12 masks (M2 to M6 or M7, V1 to V6). New
  branches of nets whose wire runs above M4 still reach M5 and up.
- The bench's known gaps are listed in the verification plan, "Not covered".

Some checks cannot judge everything. The kit's technology LEF has no antenna
rules, and the kit has no LVS deck, so LVS traces the metal to the cells' pins
with the register files as black boxes. DRC runs on a seeded sample of the
die's windows. The static drop assumes that the chip feeds the M9 straps
listed in the integration notes, "Power", and the chip's bump map must match
them.

## Using the repository

CI runs `.ci/run` on a clean checkout, and it calls `make ci`, the test
command. That runs four lanes side by side. The RTL lane runs lint, the
sign-off command's function checks on the base and ECO revisions, a bench run
from random register values, and the low-power bench with its ECO source copy
linted. A second RTL lane runs the speed-grade bench and the deep-table
derivative's bench with their ECO source copies linted, the derivative's pick
coverage and its ECO copy's bench. The layout lane runs the flow through
placement with the equivalence proof, the early sign-off run and the
floorplan check, for release 1.0's outline and for the speed grade, and a
fourth lane does the same for the deep-table derivative.

| configuration | build folders | whole sign-off | single stages |
|---|---|---|---|
| base (1.0) | `build/flow` | `make signoff` | `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` |
| ECO (1.0) | `build/eco` | `make signoff-eco` | `make eco-src`, `eco-test`, `eco-synth`, `eco-patch`, `eco` |
| compact | `build/compact`, `compact_eco`, `compact_metal_eco` | `make signoff-compact`, `signoff-compact-eco`, `signoff-compact-metal-eco` | `make compact-STAGE`, `compact-metal-STAGE` |
| low-power | `build/lowpower`, `lowpower_eco`, `lowpower_metal_eco` | `make signoff-lowpower`, `signoff-lowpower-eco`, `signoff-lowpower-metal-eco` | `make lowpower-STAGE`, `lowpower-metal-STAGE` |
| 1.1 GHz | `build/fast`, `fast_eco`, `fast_metal_eco` | `make signoff-fast`, `signoff-fast-eco`, `signoff-fast-metal-eco` | `make fast-STAGE`, `fast-metal-STAGE` |
| deep-table | `build/deep`, `deep_eco`, `deep_metal_eco` | `make signoff-deep`, `signoff-deep-eco`, `signoff-deep-metal-eco` | `make deep-STAGE`, `deep-metal-STAGE` |

A whole sign-off target builds its configuration from a clean checkout to GDS
and runs the sign-off command and the project's own checks. `make handoff`
writes the hand-off views of the eleven configurations of releases 1.0 to 1.4.1
(GDS, LEF, Liberty and SPEF at three corners, netlists with and without
supplies, and the SDC of each mode) into `build/handoff`, and `make
handoff-deep` those of the deep-table derivative into `build/handoff/deep`.
`make compact-power-window`, `lowpower-power-window`, `fast-power-window` and
`deep-power-window` give power and drop at the sustained rate. `make
deep-check-drop-in` compares the derivative's pins and M9 straps with release
1.0's routed DEF. `make own-checks`, `bench-four-state`, `bench-random-start` and
`model` run the own checks, the bench in four states, the random-start bench
and the Murphi models (Debian package `rumur`, outside CI).

The project needs the installed `signoff` command, which is its sign-off, and
only its SIGNOFF PASS signs a configuration off. The synthesis, layout,
simulation and equivalence tools, their versions and the steps each one runs
are described in [tools/README.rst](tools/README.rst). The ASAP7 kit is read
from `$FLOW_HOME/platforms/asap7`, and `build/` is never committed.

The plan, interface specification, design review, verification plan,
integration notes and release notes are in `doc/`. `runs/runs.csv` lists the
layout runs, `runs/signoff.csv` holds the recorded sign-off figures, and each
run that decided something has a record in `runs/`.
