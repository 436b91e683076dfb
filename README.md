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

*The routed block, drawn by `make picture` from the routed DEF: flow tables in
the north and south rows, the FIFO macros at the north centre and the
snoop-filter macros at the south centre, with the clock nets.*

**Status: signed off.** `make signoff` on a clean checkout of commit
`43b26fc` rebuilt the block to GDS and ended in SIGNOFF PASS, and the
project's own checks passed on that layout (`runs/signoff_4.rst`). Nothing
stands in a pending list.

## Targets and results

The figures come from the fifth whole sign-off run (`runs/signoff_4.rst`,
commit `43b26fc`), and the rows marked `make check-targets` from the own
checks on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +70.9 ps | sign-off 5 |
| hold, fast and slow corners | 10 ps uncertainty | +7.0 ps (FF), +16.6 ps (SS) | sign-off 5 |
| ring clock and scan shift, setup | 100 MHz | +5.16 ns (`shift`, SS) | sign-off 5 |
| loop setup slack, held for the ECO | at least 60 ps | +149.5 ps, worst bank (layout tool's routed timing) | `make check-targets` |
| sustained rate | 4 headers per cycle | 4.00 (bench `+test=workload`) | sign-off 5 |
| header to verdict, no contention | at most 7 cycles | 7 (bench `+test=latency`) | sign-off 5 |
| cells | about 50,000, at most 100,000 | 63,182 synthesized, 72,255 placed | sign-off 5 |
| starting utilization | 56% | 56.0% | `make check-targets` |
| SLVT share | at most 32% of cells | 1.0% | `make check-targets` |
| port register skew, insertion delay | 30 ps, 400 ps | 7.8 ps slow and 8.5 ps fast, 329 ps slow (`core_clk`) | `make check-targets` |
| static IR drop | 3% per rail, 2 mW per macro | 2.07% VDD, 2.11% VSS at 108.8 mW | sign-off 5 |
| signal routing | M1 to M7 | M1 to M7, no router marker | sign-off 5 |
| line and branch coverage | 90% each | 99.5%, 97.4% | sign-off 5 |
| mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | sign-off 5 |

Every slack through a register-file macro rests on the kit's typical-only
view of the macro and is an estimate, and so are power and IR drop, which add
the specification's 2 mW to each macro's Liberty power.

## RTL freeze

The RTL is frozen as of commit `a1a5b58` (the last change to `rtl/`), with `QUEUE_DEPTH` = 2. From here on the
RTL changes only by an ECO patch. At the freeze, synthesis gives 63,182 cells
and 12,174 um2 with the macros (`make synth`), and the scan flop swap raises
that to 13,256 um2. At 56% starting utilization and an aspect ratio of 3:2
this gives the outline below, which `flow/floorplan.tcl` derives from the
scan-inserted area, and which the sign-off configuration holds as goals.

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 188.514 | 125.550 | 23,668 |
| die | 190.674 | 127.710 | 24,351 (`die_area_um2`) |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the sign-off command's lock, design, bench, mutant and coverage checks, and the flow through placement with equivalence, the early sign-off run and the floorplan check |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, and the project's own checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | one stage each, with its database and DEF in `build/flow` |
| `make own-checks` | the project's own checks of the routed design: scan shift, reset from X, targets |
| `make bench-four-state` | every bench run in four states on the RTL, outside CI (the sign-off command runs the bench in two) |
| `make model` | the Murphi models of the protocol and the bank pipeline (Debian package `rumur`; outside CI) |

`.ci/run` is what CI runs on a clean checkout. It calls `make ci`.

The project needs the installed `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS signs the block off, and the project writes no
check of its own where the command makes one. The synthesis, layout,
simulation and equivalence tools and how they are called are described in
[tools/README.rst](tools/README.rst). The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`. `build/` is the work folder of every stage and
is never committed.

## Limits of the sign-off

The antenna check has nothing to judge, because the kit's technology LEF has
no antenna rules. LVS traces the GDS's metal to the cells' pins with the
register files as black boxes, since the kit has no LVS deck. The static drop
is judged with the chip's feed points assumed on every fourth M9 strap
(`runs/power_grid.rst`), which the chip's bump map must match. One mutant
survives, a one-cycle shift of a capture that the ring clock's period hides
(`runs/signoff_3.rst`).

## Contents

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, with `bfc_pkg` holding the formats |
| `models/` | simulation models of the register-file macros, written from their Liberty views |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | the layout scripts, by stage |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, reset from X, targets |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the design review, the verification plan and the integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/cases/` | bad inputs that show the project's own checks failing |
