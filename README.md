# bi_flow_checker

The back-invalidate flow checker of the protocol analyzer follows every
back-invalidate flow on one probed CXL 3 x16 port and reports the headers that
break the protocol's ordering and conflict rules. It takes four 80-bit
headers per core cycle, two from the host and two from the device, tracks each
address in eight flow-table banks and a snoop-filter model, and sends its
verdicts as 128-bit records on a valid/ready event stream. Settings and
counters are reached over a 100 MHz register ring. The block is built flat in
ASAP7 at 1.0 GHz, with 12 register-file macros.

![Routed layout](doc/layout.png)

*The routed base revision, drawn by `make picture` from the routed DEF: flow
tables in the north and south rows, the FIFO macros at the north centre and
the snoop-filter macros at the south centre, with the clock nets.*

**Release 1.0.** The block ships in two revisions, and both are signed off.
The base revision is the frozen RTL. The ECO revision adds the rule select
(bit 8 of `RULE_ENABLE`, "Rule select" in the interface specification) by a
functional ECO on the base's routed database. Release 1.0 gives the figures
of commit `a17dc3a` for the base revision (its sixth whole sign-off run) and
of commit `2b42549` for the ECO revision (its first), both SIGNOFF PASS with
the project's own checks passing. The release runs of both configurations
passed from a clean checkout of commit `c82a816` (`runs/release_1.0.rst`),
and nothing stands in `signoff/pending`.

## Targets and results

The base figures come from the base revision's whole sign-off run
(`runs/signoff_6.rst`, commit `a17dc3a`), and the ECO figures from the
ECO revision's whole sign-off run (`runs/eco_signoff_1.rst`, commit
`2b42549`), made on the same base layout. Rows marked "targets check" come from the project's
own check (`make check-targets`) on the same layouts.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +61.1 ps | +60.5 ps | sign-off |
| hold at FF and SS | 10 ps uncertainty | +7.4 ps (FF), +13.8 ps (SS) | +7.6 ps (FF), +13.2 ps (SS) | sign-off |
| ring clock and scan shift, setup | 100 MHz | +5.12 ns (`shift`, SS) | +5.11 ns | sign-off |
| loop setup slack at SS | at least 60 ps kept for the ECO; met after it | +144.0 ps by sign-off timing, +129.4 ps by the layout tool (bank 6) | +131.8 ps by the layout tool (bank 6) | `runs/layout_analysis.rst`, targets check |
| sustained rate | 4 headers per cycle | 4.00 (bench `+test=workload`) | 4.00 | sign-off |
| header to verdict, no contention | at most 7 cycles | 7 (bench `+test=latency`) | 7 | sign-off |
| cells | about 50,000 planned, at most 100,000 | not reached at the smallest queue depth: 61,485 synthesized, 70,659 placed; the plan's size is corrected to the synthesized figure, by unit in the plan's "Sizes" | 70,806 placed | sign-off, targets check |
| ECO cells added, resized, moved | at most 400 in all | | 188, 1, 0 (189), and 41 removed | frozen check, targets check |
| frozen: macros, pins, power grid, clock tree | unchanged by the ECO | | unchanged (3 new flops on existing leaves) | frozen check, `scripts/check_frozen.py` |
| starting utilization, outline | 56%, 3:2, die at most 24,351 um2 | 55.7%, 190.674 x 127.71 um | the same outline | targets check, goals |
| SLVT share | at most 32% of cells | 0.7% | 0.7% | targets check |
| clock gating | clock gating | 86.9% of 13,931 flops gated; every ungated group has a reason | 86.9% of 13,934 | targets check |
| full scan | full scan, 16 chains | 13,927 of 13,931 flops on 16 chains (the 4 reset-synchronizer flops are left off) | 13,930 of 13,934 | targets check, scan shift |
| port register skew, insertion delay | 30 ps, 400 ps | 10.3 ps, 296.8 ps (`core_clk`, SS) | 10.3 ps, 296.9 ps | targets check |
| static IR drop | 3% per rail, 2 mW per macro | 2.05% VDD, 2.10% VSS at 103.8 mW | 2.05%, 2.10% at 103.8 mW | sign-off |
| signal routing | M1 to M7 | M1 to M7, no router marker | the same | sign-off |
| equivalence | layout equal to the RTL | proved (sign-off and the equivalence tool) | proved against the changed RTL (sign-off and the equivalence tool) | sign-off, `make eco-equivalence` |
| line and branch coverage | 90% each | 99.46%, 97.15% | 99.46%, 97.20% | sign-off |
| mutants caught | 85% of all, 70% in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |

Every slack through a register-file macro rests on the kit's typical-only
view of the macro and is an estimate, and so are power and IR drop, which add
the specification's 2 mW to each macro's Liberty power.

## Closed and open

Closed: both revisions sign off from a clean checkout, the ECO netlist is
proved equal to the changed RTL, `make handoff` builds the views of both, and
the layout ECO stays within its 400 cells with macros, pins, power grid and
clock tree unchanged. Nothing stands in `signoff/pending`.

Open, and listed where they are measured:

- The planned size of about 50,000 placed cells is not reached. The plan's
  size is corrected to the synthesized figure, and the function is not cut.
- Hold at the fast corner is +7.4 ps in the base. The 20 worst hold ends are
  now mostly input ports into flops (13 of 20, most of them on the ring's
  inputs); their class was not given a margin of its own
  (`runs/layout_analysis.rst`). The integration notes give the margin that
  the block keeps.
- The layout adds about 9,200 cells to the synthesized netlist. The hold chains
  at the register-file inputs and the one-pin tie cells are measured as
  candidates for a later area recovery, and nothing was recovered.
- Some register groups stay without a clock gate for the reasons that the
  targets check lists, among them a few that load rarely but need an enable
  that the RTL does not have (the banks' copies of the coarse time, the
  record stage's drop backlog).
- The bench's weaknesses are in the verification plan's "Not covered".

## The ECO

The rule-select change is kept as patches that `make` applies to a copy, so
`rtl/` and `tb/` stay the base revision and both revisions build from one
checkout.

| part | where | what |
|---|---|---|
| RTL patch | `eco/rtl.patch` | the ring flop of the bit, its two-flop synchronizer, handshake code 4, and the select in the rule update of every bank |
| bench patch | `eco/bench.patch` | the bit and code 4 in the reference model, and the rule-select runs |
| gate-level patch | `build/eco/gate_patch.tcl`, written by `make eco-patch` | the cells and connections that the layout ECO adds, moves and removes, taken by the layout tool's logic ECO from the changed RTL's netlist; its summary is in `runs/eco_layout.rst` |
| layout ECO | `flow/eco.tcl`, run by `make eco` | the patch applied to the base's routed database, the new flops on existing clock leaves and scan chains, the new cells legalized alone, the touched nets routed, repair limited to the patch |
| sign-off | `signoff/bi_flow_checker_eco.toml` | the same locked limits, the changed RTL and bench, a frozen table from the base routed DEF, and the ECO's own cell goals |

The ECO's macro places and its M5 and M6 straps, which the frozen check
cannot name, are compared with the base by `scripts/check_frozen.py`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the sign-off command's function checks on the base, a bench run from random register values, the ECO revision's function checks, and the flow through placement with equivalence, the early sign-off run and the floorplan check |
| `make signoff` | the base revision from a clean checkout to GDS, its whole sign-off run and the project's own checks |
| `make signoff-eco` | the base and the ECO revision rebuilt, the ECO's whole sign-off run, the equivalence proof of the ECO netlist against the changed RTL, the macro and grid check, and the own checks on the ECO database |
| `make handoff` | the hand-off views of both revisions (`handoff-base`, `handoff-eco`): GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF, and the SDC of each mode, into `build/handoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | one stage of the base revision each, with its database and DEF in `build/flow` |
| `make eco-src`, `eco-test`, `eco-synth`, `eco-patch`, `eco` | the ECO revision's sources, function checks, synthesis, gate-level patch and layout, in `build/eco` |
| `make own-checks` | the project's own checks of the base layout: scan shift, reset from X, targets |
| `make bench-four-state`, `bench-random-start` | the bench in four states, and one run from random register values |
| `make model` | the Murphi models of the protocol and the bank pipeline (Debian package `rumur`; outside CI) |

`.ci/run` is what CI runs on a clean checkout. It calls `make ci`.

The project needs the installed `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS signs the block off, and the project writes no
check of its own where the command makes one. The synthesis, layout,
simulation and equivalence tools and how they are called are described in
[tools/README.rst](tools/README.rst). The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`. `build/` is the work folder of every stage and
is never committed. The integration notes (`doc/integration.rst`) give the
views, clocks, budgets, resets, scan and supply feed points for the chip.

## RTL freeze and outline

The RTL is frozen as of commit `ab38379`, which added the clock gates, with
`QUEUE_DEPTH` = 2. The outline was set at the first freeze (commit `a1a5b58`)
from 56% starting utilization of the scan-inserted area at 3:2, and is held
since then as the locked limits' goal. It now starts at 55.7% utilization.

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 188.514 | 125.550 | 23,668 |
| die | 190.674 | 127.710 | 24,351 (`die_area_um2`) |

## Limits of the sign-off

The antenna check has nothing to judge, because the kit's technology LEF has
no antenna rules. LVS traces the GDS's metal to the cells' pins with the
register files as black boxes, since the kit has no LVS deck. DRC runs on a
seeded sample of the die's windows in each run. The static drop is judged
with the chip's feed points assumed on every fourth M9 strap
(`runs/power_grid.rst`), which the chip's bump map must match.

## Contents

| folder | content |
|---|---|
| `rtl/` | the RTL of the base revision, one module per file, with `bfc_pkg` holding the formats |
| `eco/` | the ECO revision's RTL and bench patches and their make targets |
| `models/` | simulation models of the register-file macros, written from their Liberty views |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | the layout scripts, by stage, the layout ECO and the hand-off views |
| `scripts/` | the project's own checks and the ECO's patch scripts |
| `signoff/` | the sign-off configurations of both revisions and the locked limits |
| `doc/` | the plan, the interface specification, the design review, the verification plan and the integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/` | bad inputs that show the project's own checks failing, and the random-start bench run |
