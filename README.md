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

The current release is 1.5, which adds the deep-table derivative. The release
history is in [doc/releases.rst](doc/releases.rst).
Each column gives the figures of a family's configurations in the order of its
heading, from the record runs keyed in the first row. A dash marks a target
that does not apply.

| target | limit | 1.0 (base, ECO) | compact (base, all-layer, metal-only) | low-power (base, all-layer, metal-only) | 1.1 GHz (base, all-layer, metal-only) | deep-table (base, all-layer, metal-only) |
|---|---|---|---|---|---|---|
| record runs | | [1], [2] | [3], [4], [5] | [6], [7], [8] | [9], [10], [11] | [15], [16], [17] |
| sign-off | SIGNOFF PASS | PASS in both | PASS in each | PASS in each | PASS in each | PASS in each |
| setup WNS, `func`, SS, 5% OCV | ≥ 0 ps at 1.0 GHz (909 ps for 1.1 GHz), 30 ps uncertainty | +61.1, +60.5 ps | +71.0, +70.6, +70.9 ps | +57.0 ps in each | +23.0 ps in each | +25.6 ps in each |
| hold WNS, FF | ≥ 0 ps, 10 ps uncertainty | +7.4, +7.6 ps | +10.1 ps in each | +7.7, +7.9, +7.8 ps | +7.6, +7.7, +7.8 ps | +9.0 ps in each |
| loop slack at SS by the layout tool (worst bank) | ≥ 60 ps before the rule select (75 ps for low-power, 1.1 GHz and deep-table), ≥ 0 ps after | +129.4 (6), +131.8 (6) ps | +118.6 (7), +69.3 (2), +90.2 (2) ps | +126.6 (7), +102.4 (1), +88.2 (1) ps | +126.5 (7), +100.5 (0), +21.2 (7) ps | +99.8 (1), +72.9 (6), +68.7 (1) ps |
| bench rate, header to verdict | ≥ 4 headers per cycle, ≤ 7 cycles | 4.00, 7 in both | 4.00, 7 in each | 4.00, 7 in each | 4.00, 7 in each at 909 ps | 4.00, 7 in each |
| power at the workload | ≤ 65 mW (low-power, 1.1 GHz), ≤ 81 mW (deep-table) | 103.8 mW in both | 103.9 mW in each | 51.4 mW in each | 53.1 mW in each | 71.0 mW in each |
| power at the sustained rate, base | | not measured | 109.2 mW [12] | 73.3 mW [13] | 78.0 mW [14] | 93.0 mW [18] |
| static IR drop at the workload, VDD/VSS | ≤ 3% per rail | 2.05/2.10% in both | 2.24/1.98% in each | 0.93/0.93% in each | 1.06/0.98, 1.06/0.99, 1.06/0.98% | 1.17/1.06% in each |
| die area | ≤ 24,351 um2 (1.0, deep-table), ≤ 20,698 um2 (others) | 24,351 um2 | 19,838 um2 | 19,838 um2 | 19,838 um2 | 24,351 um2 |
| placed cells | ≤ 100,000 (about 50,000 planned) | 70,659, 70,806 | 71,603, 71,742, 71,603 | 71,765, 71,948, 71,765 | 71,987, 72,170, 71,987 | 85,458, 85,600, 85,458 |
| SLVT share | ≤ 32% of cells | 0.7% in both | 1.1% in each | 1.6% in each | 1.2% in each | 0.7% in each |
| port register skew, `core_clk`, SS | ≤ 30 ps | 10.3 ps in both | 15.6, 15.7, 15.6 ps | 17.0 ps in each | 16.3, 16.3, 16.2 ps | 15.4, 15.1, 15.3 ps |
| line and branch coverage | ≥ 90% each | 99.46/97.15%, 99.46/97.20% | 99.46/97.15%, then 99.46/97.20% in the ECOs | as compact | as compact | 99.46/97.15%, then 99.46/97.20% in the ECOs |
| mutants caught, all and control | ≥ 85%, ≥ 70% | 30 of 30, 20 of 20 in both | the same in each | the same in each | the same in each | the same in each |
| ECO cells added, resized, moved | ≤ 400 in all, 0 in a metal-only ECO | -, 188/1/0 | -, 192/0/0, 0/0/0 | -, 199/0/0, 0/0/0 | -, 219/0/0, 0/0/0 | -, 195/5/0, 0/0/0 |
| masks changed by the metal-only ECO | | - | 12 (M2 to M7, V1 to V6) | 12 | 12 | 12 |

Record runs, by run record and commit:

1. "Sixth whole sign-off run: the closure of the base revision" (`runs/signoff_6.rst`), `a17dc3a`
2. "First whole sign-off run of the ECO revision" (`runs/eco_signoff_1.rst`), `2b42549`
3. "Spare cells and the metal-only ECO" (`runs/spare_cells.rst`), compact base with spares, `bcaf76b`
4. The same record, all-layer ECO, `c0438b4`
5. The same record, metal-only ECO, `576f87f`
6. "Low-power revision: macro clock gating" (`runs/lowpower.rst`), base, `86f2ab2`
7. The same record, all-layer ECO, started at `c72ca92`
8. The same record, metal-only ECO, started at `c72ca92`
9. "1.1 GHz speed grade" (`runs/fast.rst`), base, `c7d92f3`
10. "Speed grade ECO revisions, release 1.4.1" (`runs/fast_eco_signoff.rst`), all-layer ECO, `745f18d`
11. The same record, metal-only ECO, `745f18d`
12. Traffic window on the compact base of `bcaf76b`, in `runs/lowpower.rst`
13. Traffic window on the low-power base of `86f2ab2`, in `runs/lowpower.rst`
14. Traffic window on the speed grade's base of `c7d92f3`, in `runs/fast.rst`
15. "Deep-table derivative" (`runs/deep.rst`), base, `56242e8`
16. The same record, all-layer ECO, `56242e8`
17. The same record, metal-only ECO, `b493d1d`
18. Traffic window on the deep-table base of `56242e8`, in `runs/deep.rst`

Every slack through a register-file macro rests on the kit's typical-only view
of the macro and is an estimate. Power and drop are estimates too, because they
add the specification's 2 mW to each macro's Liberty power.

## Closed and open

The fourteen configurations of releases 1.0 to 1.5 are signed off. Each record
run above ended in SIGNOFF PASS with the project's own checks passing, and each
configuration's release run passed from a clean clone. Every ECO netlist is
proved equal to its changed RTL by the equivalence tool, and every layout ECO
leaves macros, pins, power grid and clock tree unchanged. In the deep-table
derivative, a mutant that survived the first record run got a better pair
test, and a slew fault of the first metal-only record run got quadrant
buffers; both are in `runs/deep.rst`, and the figures above are of the runs
after them.

Open items:

- The deep-table derivative's bench has not been run in four states, and its
  table-conflict rate at the sustained workload is estimated, not measured:
  the generator opens flows only on free slots, so the workload raises none.
- `signoff/pending` holds one row, `floorplan-fast`. In the speed grade, bank
  5's table registers sit 1.6 um inside the macro's pin edge, and the
  floorplan check waives this with its reason in
  `scripts/fast_floorplan_waivers.csv`.
- The planned size of about 50,000 placed cells is not reached, and the plan's
  size is corrected to the synthesized figure (61,485 cells).
- The logic ECO pairs nets without regard to timing, so a patch can move a
  loop pin onto a late net. Only the targets check's loop bound of 0 guards it.
- The metal-only ECO changes 12 masks (M2 to M7, V1 to V6). Keeping the
  changed nets' wire in the low-power revision cut the changed upper-layer wire
  by about 90%, but new branches of nets whose wire runs above M4 still reach
  M5 to M7.
- The bench's known gaps are listed in the verification plan, "Not covered".

Some checks cannot judge everything. The kit's technology LEF has no antenna
rules, and the kit has no LVS deck, so LVS traces the metal to the cells' pins
with the register files as black boxes. DRC runs on a seeded sample of the
die's windows. The static drop assumes that the chip feeds the M9 straps
listed in the integration notes, "Power", and the chip's bump map must match
them.

## Using the repository

CI runs `.ci/run` on a clean checkout, and it calls `make ci`, the test
command. That runs two lanes side by side. The RTL lane runs lint, the
sign-off command's function checks on the base and ECO revisions, a bench run
from random register values, and the low-power and speed-grade benches, with
their ECO source copies linted. The layout lane runs the flow through placement
with the equivalence proof, the early sign-off run and the floorplan check, for
release 1.0's outline and for the speed grade, and a third lane does the same
for the deep-table derivative. The RTL lane also runs the derivative's bench,
its pick coverage and its ECO copy's bench.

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
