# bi_flow_checker

The back-invalidate flow checker of the protocol analyzer follows every
back-invalidate flow on one probed CXL 3 x16 port and reports the headers that
break the protocol's ordering and conflict rules. It takes four 80-bit
headers per core cycle, two from the host and two from the device, tracks each
address in eight flow-table banks and a snoop-filter model, and sends its
verdicts as 128-bit records on a valid/ready event stream. Settings and
counters are reached over a 100 MHz register ring. The block is built flat in
ASAP7 at 1.0 GHz, with 12 register-file macros, and in a 1.1 GHz speed grade
of its low-power revision.

![Routed layout](doc/layout.png)

*The routed base revision, drawn by `make picture` from the routed DEF: flow
tables in the north and south rows, the FIFO macros at the north centre and
the snoop-filter macros at the south centre, with the clock nets.*

![Routed layout of the compact derivative](doc/layout_compact.png)

*The compact derivative, 171.666 x 115.56 um, drawn the same way by
`make compact-picture`.*

![Routed layout of the compact metal-only ECO](doc/layout_compact_metal_eco.png)

*The compact derivative's metal-only ECO revision: every cell where the
compact base has it, the rule select built from spare cells.*

![Routed layout of the low-power revision](doc/layout_lowpower.png)

*The low-power revision of the compact derivative: the compact outline, pins
and spares, with each register file's two clock gates beside its clock pins.*

![Routed layout of the 1.1 GHz speed grade](doc/layout_fast.png)

*The 1.1 GHz speed grade of the low-power revision: the same outline, pins
and macro clock gates, with its own spare mix, laid out at 909 ps.*

**Release 1.4.1.** Release 1.4.1 signs off the speed grade's two ECO
revisions. The ECO's bench patch now drains the generated traffic before the
rule-select sweep of `test=rule_select_change`, whose first step requires
empty queues in the reference model; at 909 ps a header was still queued
there (verification plan, "The rule-select sweep at 909 ps"). The RTL patch
and every layout are unchanged. On commit `745f18d`, `make signoff-fast-eco`
and `make signoff-fast-metal-eco` gave SIGNOFF PASS (29 checks each), with
the project's own checks and the equivalence tool's EQUIVALENT passing, and
routed DEFs and GDS byte-identical to release 1.4's
(`runs/fast_eco_signoff.rst`). The release runs (`--release`) of the speed grade's three
configurations passed from one fresh clone of `626056c` with no `build`
folder, each with its record check 20 of 20 and the own checks, and the five
released ECO revisions pass their function and gate-level checks with the
changed bench at 1.0 GHz (`runs/release_1.4.1.rst`).

**Release 1.4.** Release 1.4 adds a 1.1 GHz speed grade of the low-power
revision (plan, section "1.1 GHz speed grade"): the same function, outline,
pins, power grid and macro clock gates, with the core clock at 909 ps, the
port budgets at their absolute values and its own spare mix. Its base was
signed off on commit `c7d92f3` (SIGNOFF PASS, setup +23.0 ps at 909 ps, 53.1
mW at the workload, 78.0 mW at the sustained rate), with the project's own
checks and the equivalence tool's proof passing (`runs/fast.rst`). Its two
ECO revisions were not signed off in release 1.4: at 909 ps the ECO bench's
`test=rule_select_all` stops on its own precondition (a header still in the
reference model's bank 4 queue when the test checks that bank's slot before
its trace), so their bench, coverage, mutant and gate-level runs of that test
stood in `signoff/pending`. Every other check of both ECOs passed, and both
were proved equal to the changed RTL. The release runs (`--release`) of the three speed-grade configurations ran
from one fresh clone with no `build` folder: the base passed, and both ECOs
failed only on those open rows (`runs/release_1.4.rst`). Release 1.4.1
closes them.
Releases 1.0 to 1.3 are unchanged: their eight configurations rebuild from
this checkout to routed DEFs and GDS byte-identical to release 1.3's
(`runs/release_1.4.rst`).

**Release 1.3.** Release 1.3 adds a low-power revision of the compact
derivative, in which each register file's read and write clocks are gated by
the macro's own read and write enables (plan, section "Macro clock gating").
It draws 51.4 mW at the bench's workload against 103.9 mW for the compact
base with spares, and 73.3 mW against 109.2 mW at the sustained rate of four
headers per cycle, in the same outline, pin order, power grid and spare
cells. Its three revisions, the base, the rule select by the all-layer ECO
and the rule select on the spares by a metal-only ECO, were signed off on
commit `86f2ab2` (base) and from `c72ca92` (both ECOs), each SIGNOFF PASS with
the project's own checks passing (`runs/lowpower.rst`). The release runs (`--release`) of all three passed from
one clean checkout (layouts at `9048f8e`, pulled to `df577f7`), and nothing
stands in `signoff/pending`.
Releases 1.0 to 1.2 are unchanged: their five configurations rebuild from
this checkout to routed DEFs and GDS byte-identical to release 1.2's
(`runs/release_1.3.rst`).

**Release 1.2.** Release 1.2 gives the compact base 904 spare cells (94.8
um2, 0.87% of its cell area) in the same 171.666 x 115.56 um outline, and
adds a third compact revision: the rule select as a metal-only ECO on those
spares, for the case that the erratum's reading is signed off after the
compact base's masks are made. It adds, moves and resizes no cell and changes
12 masks (M2 to M7, V1 to V6). The compact base with spares was signed off on
commit `bcaf76b`, the all-layer compact ECO on it on `c0438b4` and the
metal-only ECO on `576f87f`, each SIGNOFF PASS with the project's own checks
passing (`runs/spare_cells.rst`). The release runs (`--release`) of all five configurations passed from one clean checkout of commit `358bbfb`, and nothing stands in `signoff/pending` (`runs/release_1.2.rst`). Release 1.0's
revisions are unchanged and still build from this checkout byte for byte in
their routed databases, and release 1.1's compact figures stay below for
comparison.

**Release 1.1.** Release 1.1 adds a compact derivative: the same block, both
revisions, in 19,838 um2 of die, 18.5% under release 1.0 and within the
derivative's limit of 20,698 um2. Its RTL, constraints, pin order, testbench
and rule-select ECO are release 1.0's. The compact base revision's figures
come from its whole sign-off run on commit `81408c4`, and the compact ECO
revision's from its run on commit `e701c11`, both SIGNOFF PASS with the
project's own checks passing (`runs/compact_signoff_1.rst`). The outline came
from three attempts (`runs/compact_outline.rst`). The release runs of all
four configurations passed from one clean checkout, at commit `092e77d` for
the first three and `09e2eeb` (a fix of the equivalence tool's netlist
script) for the fourth (`runs/release_1.1.rst`), and nothing stands in
`signoff/pending`. Release
1.0's revisions are unchanged and still build from this checkout, byte for
byte in their routed databases.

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
`2b42549`), made on the same base layout. The compact figures come from the
compact derivative's runs (`runs/compact_signoff_1.rst`): the compact base on
commit `81408c4` and the compact ECO on commit `e701c11`, made on the compact
base layout. Rows marked "targets check" come from the project's own check
(`make check-targets`) on the same layouts.

| target | specification | base revision | ECO revision | compact base | compact ECO | source |
|---|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +61.1 ps | +60.5 ps | +72.5 ps | +72.5 ps | sign-off |
| hold at FF and SS | 10 ps uncertainty | +7.4 ps (FF), +13.8 ps (SS) | +7.6 ps (FF), +13.2 ps (SS) | +9.8 ps (FF), +27.2 ps (SS) | +9.8 ps (FF), +27.0 ps (SS) | sign-off |
| ring clock and scan shift, setup | 100 MHz | +5.12 ns (`shift`, SS) | +5.11 ns | +5.12 ns | +5.10 ns | sign-off |
| loop setup slack at SS | at least 60 ps kept for the ECO; met after it | +144.0 ps by sign-off timing, +129.4 ps by the layout tool (bank 6) | +131.8 ps by the layout tool (bank 6) | +145.5 ps by the layout tool (bank 0) | +140.5 ps by the layout tool (bank 0) | `runs/layout_analysis.rst`, targets check |
| sustained rate | 4 headers per cycle | 4.00 (bench `+test=workload`) | 4.00 | 4.00 | 4.00 | sign-off |
| header to verdict, no contention | at most 7 cycles | 7 (bench `+test=latency`) | 7 | 7 | 7 | sign-off |
| cells | about 50,000 planned, at most 100,000 | not reached at the smallest queue depth: 61,485 synthesized, 70,659 placed; the plan's size is corrected to the synthesized figure, by unit in the plan's "Sizes" | 70,806 placed | 61,485 synthesized, 70,654 placed | 70,788 placed | sign-off, targets check |
| ECO cells added, resized, moved | at most 400 in all | | 188, 1, 0 (189), and 41 removed | | 189, 0, 0 (189), and 55 removed | frozen check, targets check |
| frozen: macros, pins, power grid, clock tree | unchanged by the ECO | | unchanged (3 new flops on existing leaves) | | unchanged (3 new flops on existing leaves) | frozen check, `scripts/check_frozen.py` |
| starting utilization, outline | 56%, 3:2; die at most 24,351 um2 (release 1.0) or 20,698 um2 (compact) | 55.7%, 190.674 x 127.71 um | the same outline | 68.5% by the derivative's design, 171.666 x 115.56 um, 19,838 um2 | the same outline | targets check, goals |
| SLVT share | at most 32% of cells | 0.7% | 0.7% | 1.9% | 1.9% | targets check |
| clock gating | clock gating | 86.9% of 13,931 flops gated; every ungated group has a reason | 86.9% of 13,934 | 86.9% of 13,931 | 86.9% of 13,934 | targets check |
| full scan | full scan, 16 chains | 13,927 of 13,931 flops on 16 chains (the 4 reset-synchronizer flops are left off) | 13,930 of 13,934 | 13,927 of 13,931 | 13,930 of 13,934 | targets check, scan shift |
| port register skew, insertion delay | 30 ps, 400 ps | 10.3 ps, 296.8 ps (`core_clk`, SS) | 10.3 ps, 296.9 ps | 11.1 ps, 279.6 ps | 11.4 ps, 279.7 ps | targets check |
| static IR drop | 3% per rail, 2 mW per macro | 2.05% VDD, 2.10% VSS at 103.8 mW | 2.05%, 2.10% at 103.8 mW | 2.27%, 1.98% at 103.5 mW | 2.27%, 1.98% at 103.5 mW | sign-off |
| signal routing | M1 to M7 | M1 to M7, no router marker | the same | the same | the same | sign-off |
| equivalence | layout equal to the RTL | proved (sign-off and the equivalence tool) | proved against the changed RTL (sign-off and the equivalence tool) | proved (sign-off, and the equivalence tool on the placed design in CI) | proved against the changed RTL (sign-off and the equivalence tool) | sign-off, `make eco-equivalence` |
| line and branch coverage | 90% each | 99.46%, 97.15% | 99.46%, 97.20% | 99.46%, 97.15% | 99.46%, 97.20% | sign-off |
| mutants caught | 85% of all, 70% in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |

Release 1.2's three compact revisions, from their whole sign-off runs
(`runs/spare_cells.rst`): the compact base with spares on commit `bcaf76b`,
the all-layer ECO on it on `c0438b4`, and the metal-only ECO on `576f87f`.

| target | specification | compact base with spares | compact all-layer ECO | compact metal-only ECO | source |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +71.0 ps | +70.6 ps | +70.9 ps | sign-off |
| hold at FF and SS | 10 ps uncertainty | +10.1 ps (FF), +27.7 ps (SS) | +10.1 ps (FF), +27.6 ps (SS) | +10.1 ps (FF), +27.7 ps (SS) | sign-off |
| ring clock and scan shift, setup | 100 MHz | +5.14 ns (`shift`, SS) | +5.12 ns | +5.11 ns | sign-off |
| loop setup slack at SS | at least 60 ps kept for the ECO; met after it | +118.6 ps by the layout tool (bank 7) | +69.3 ps (bank 2) | +90.2 ps (bank 2) | targets check |
| sustained rate, header to verdict | 4 headers per cycle, at most 7 cycles | 4.00, 7 | 4.00, 7 | 4.00, 7 | sign-off |
| cells | about 50,000 planned, at most 100,000 | 71,603 placed, 904 of them spares | 71,742 placed | 71,603 placed, 210 spares in use | sign-off, targets check |
| ECO cells added, resized, moved | at most 400 in all; 0 for the metal-only ECO | | 192, 0, 0, and 53 removed | 0, 0, 0; 53 cells out of use stay in place | frozen check, targets check |
| frozen | unchanged by the ECO | | macros, pins, pin order, outline, power grid, clock tree (3 new flops on existing leaves) | every cell and fill in place (`base_layers`), pins, pin order, outline, clock tree, V7 to M9; front end and M1 by the GDS comparison | frozen check, `scripts/check_frozen.py`, `scripts/gds_layer_diff.py` |
| starting utilization, outline | 171.666 x 115.56 um, at most 20,698 um2 | 69.0% with the spares, 19,838 um2 | the same outline | the same outline | targets check, goals |
| SLVT share | at most 32% of cells | 1.1% | 1.1% | 1.1% | targets check |
| clock gating | clock gating | 86.8% of 13,959 flops; spare flops listed as ungated with their reason | 86.7% of 13,962 | 86.8% of 13,959 | targets check |
| full scan | full scan, 16 chains | 13,955 of 13,959 | 13,958 of 13,962 | 13,955 of 13,959, the new registers on the chains as spares | targets check, scan shift |
| port register skew, insertion delay | 30 ps, 400 ps | 15.6 ps, 286.4 ps | 15.7 ps, 286.5 ps | 15.6 ps, 286.5 ps | targets check |
| static IR drop | 3% per rail, 2 mW per macro | 2.24% VDD, 1.98% VSS at 103.9 mW | 2.24%, 1.98% at 103.9 mW | 2.24%, 1.98% at 103.9 mW | sign-off |
| equivalence | layout equal to the RTL | proved (sign-off; the equivalence tool on the placed design) | proved against the changed RTL (sign-off and the equivalence tool) | proved against the changed RTL (sign-off and the equivalence tool) | sign-off, `make eco-equivalence` |
| coverage, mutants | 90% each; 85% and 70% | 99.46%, 97.15%; 30 of 30, 20 of 20 | 99.46%, 97.20%; 30 of 30, 20 of 20 | the same as the all-layer ECO | sign-off |

Release 1.3's three low-power revisions, from their whole sign-off runs
(`runs/lowpower.rst`): the base on commit `86f2ab2`, and the all-layer and
metal-only ECOs started from `c72ca92` on that base. Power and drop at the
sustained rate come from the traffic window configurations' power and drop
checks on the same base.

| target | specification | low-power base | low-power all-layer ECO | low-power metal-only ECO | source |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +57.0 ps | +57.0 ps | +57.0 ps | sign-off |
| hold at FF and SS | 10 ps uncertainty | +7.7 ps (FF), +21.3 ps (SS) | +7.9 ps (FF), +21.2 ps (SS) | +7.8 ps (FF), +21.4 ps (SS) | sign-off |
| ring clock and scan shift, setup | 100 MHz | +5.09 ns (`shift`, SS) | +5.09 ns | +5.09 ns | sign-off |
| loop setup slack at SS | at least 75 ps before the rule select, at least 0 after it | +126.6 ps by the layout tool (bank 7) | +102.4 ps (bank 1) | +88.2 ps (bank 1) | targets check, `runs/lowpower_loop.rst` |
| sustained rate, header to verdict | 4 headers per cycle, at most 7 cycles | 4.00, 7 | 4.00, 7 | 4.00, 7 | sign-off |
| power at the workload | at most 65 mW, 2 mW per macro | 51.4 mW | 51.4 mW | 51.4 mW | sign-off |
| power at the sustained rate | (measured) | 73.3 mW over the traffic window (compact base: 109.2 mW) | | | sign-off, window configuration |
| static IR drop | 3% per rail, 2 mW per macro | 0.93% VDD, 0.93% VSS at the workload; 1.24% and 1.35% at the sustained rate | 0.93%, 0.93% | 0.93%, 0.93% | sign-off |
| cells | about 50,000 planned, at most 100,000 | 60,421 synthesized, 71,765 placed, 904 of them spares | 71,948 placed | 71,765 placed, 221 spares in use | sign-off, targets check |
| ECO cells added, resized, moved | at most 400 in all; 0 for the metal-only ECO | | 199, 0, 0 | 0, 0, 0 | frozen check, targets check |
| frozen | unchanged by the ECO | | macros, pins, pin order, outline, power grid, clock tree (3 new flops on existing leaves) | every cell and fill in place (`base_layers`), pins, pin order, outline, clock tree, V7 to M9, from the low-power base's own routed DEF; front end and M1 by the GDS comparison | frozen check, `scripts/check_frozen.py`, `scripts/gds_layer_diff.py` |
| starting utilization, outline | 171.666 x 115.56 um, at most 20,698 um2 | 68.7% with the spares and gates, 19,838 um2 | the same outline | the same outline | targets check, goals |
| SLVT share | at most 32% of cells | 1.6% | 1.6% | 1.6% | targets check |
| clock gating | clock gating | 86.8% of 13,959 flops; 24 of 24 register-file clock pins gated | 86.7% of 13,962; 24 of 24 | 86.8% of 13,959; 24 of 24 | targets check |
| full scan | full scan, 16 chains | 13,955 of 13,959 | 13,958 of 13,962 | 13,955 of 13,959 | targets check, scan shift |
| port register skew, insertion delay | 30 ps, 400 ps | 17.0 ps, 296.3 ps | 17.0 ps, 296.5 ps | 17.0 ps, 296.4 ps | targets check |
| equivalence | layout equal to the RTL | proved (sign-off and the equivalence tool on the routed netlist) | proved against the changed RTL (sign-off and the equivalence tool) | proved against the changed RTL (sign-off and the equivalence tool) | sign-off, `make lowpower-eco-equivalence` |
| coverage, mutants | 90% each; 85% and 70% | 99.46%, 97.15%; 30 of 30, 20 of 20 | 99.46%, 97.20%; 30 of 30, 20 of 20 | the same as the all-layer ECO | sign-off |

The 1.1 GHz speed grade at 909 ps, from its record runs: the base on commit
`c7d92f3` (release 1.4, `runs/fast.rst`), and the all-layer and metal-only
ECOs on `745f18d`, on that base (release 1.4.1,
`runs/fast_eco_signoff.rst`). Power and drop at the sustained rate come from
its traffic window configuration on the same base. Release 1.4's ECO runs
(`73f5b98`, `bb61647`) gave the same figures where they ran, with the bench,
coverage, mutant and gate-level runs of the rule-select test open.

| target | specification | speed grade base | speed grade all-layer ECO | speed grade metal-only ECO | source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | PASS | PASS | sign-off |
| core clock, setup at SS with 5% OCV | 1.1 GHz (0.909 ns), 30 ps uncertainty | +23.0 ps | +23.0 ps | +23.0 ps | sign-off |
| hold at FF and SS | 10 ps uncertainty | +7.6 ps (FF), +25.2 ps (SS) | +7.7 ps (FF), +25.3 ps (SS) | +7.8 ps (FF), +25.1 ps (SS) | sign-off |
| ring clock and scan shift, setup | 100 MHz | +5.10 ns (`shift`, SS) | +5.07 ns | +5.06 ns | sign-off |
| port budgets | 400 ps lanes, 550 ps ready, 500 ps event out, 4.0 ns ring, absolute | met; the worst path is `event_ready` to the reporter, +23.0 ps | met | met | sign-off |
| loop setup slack at SS | at least 75 ps before the rule select, at least 0 after it | +126.5 ps by the layout tool (bank 7), +146.3 ps by sign-off | +100.5 ps (bank 0) | +21.2 ps (bank 7) | targets check, `runs/fast_loop.rst` |
| sustained rate, header to verdict | 4 headers per cycle, at most 7 cycles | 4.00, 7 at 1.1 GHz | 4.00, 7 | 4.00, 7 | sign-off |
| power at the workload | at most 65 mW, 2 mW per macro | 53.1 mW | 53.1 mW | 53.1 mW | sign-off |
| power at the sustained rate | (measured) | 78.0 mW over the traffic window | | | sign-off, window configuration |
| static IR drop | 3% per rail, 2 mW per macro | 1.06% VDD, 0.98% VSS at the workload; 1.31% and 1.43% at the sustained rate | 1.06%, 0.99% | 1.06%, 0.98% | sign-off |
| cells | about 50,000 planned, at most 100,000 | 60,409 synthesized, 71,987 placed | 72,170 placed | 71,987 placed, spares in use for the patch | sign-off, targets check |
| ECO cells added, resized, moved | at most 400 in all; 0 for the metal-only ECO | | 219, 0, 0 | 0, 0, 0; 12 masks changed (M2 to M7, V1 to V6) | frozen check, targets check |
| outline | 171.666 x 115.56 um, at most 20,698 um2 | 68.7% starting utilization with spares and gates, 19,838 um2 | the same outline | the same outline | targets check, goals |
| SLVT share | at most 32% of cells | 1.2% | 1.2% | 1.2% | targets check |
| clock gating | clock gating | 86.8% of 13,959 flops; 24 of 24 register-file clock pins gated | | | targets check |
| full scan | full scan, 16 chains | 13,955 of 13,959 | | | targets check, scan shift |
| port register skew, insertion delay | 30 ps, 400 ps | 16.3 ps, 280.0 ps | 16.3 ps, 280.1 ps | 16.2 ps, 280.1 ps | targets check |
| equivalence | layout equal to the RTL | proved (sign-off and the equivalence tool on the routed netlist) | proved against the changed RTL (sign-off and the equivalence tool) | proved against the changed RTL (sign-off and the equivalence tool) | sign-off, `make fast-eco-equivalence` |
| coverage, mutants | 90% each; 85% and 70% | 99.46%, 97.15%; 30 of 30, 20 of 20 | 99.46%, 97.20%; 30 of 30, 20 of 20 at 909 ps | the same as the all-layer ECO | sign-off |

The compact derivative's starting utilization is its own figure, 68.5%, and
not the specification's 56%: the derivative exists to put the same block in
less area. With the spares of release 1.2 it is 69.0%, which the targets
check holds (`STARTING_UTILIZATION` of the compact targets in the Makefile).

Every slack through a register-file macro rests on the kit's typical-only
view of the macro and is an estimate, and so are power and IR drop, which add
the specification's 2 mW to each macro's Liberty power.

## Closed and open

Closed: all eleven configurations of releases 1.0 to 1.4.1 sign off, every
ECO netlist is proved equal to the changed RTL, `make handoff` builds the
views of all eleven, and every layout ECO stays within its cells with macros,
pins, power grid and clock tree unchanged. For release 1.4.1 in particular:

- The speed grade's two ECO revisions sign off at 909 ps, with coverage and
  mutant figures of their own there (`runs/fast_eco_signoff.rst`).
- The ECO bench's rule-select sweep starts on drained queues, as every base
  test does after generated traffic, and its precondition is as strict as
  before. It fails at 909 ps without the drain and passes with it, and
  passes at 1.0 GHz on the five released ECO revisions.

For release 1.4:

- The speed grade meets 909 ps at the slow corner (+23.0 ps by sign-off) with
  every port budget at its absolute value, and its loop keeps 126.5 ps or
  more in every bank by the layout tool before the rule select and stays
  positive after both ECOs (`runs/fast.rst`, `runs/fast_loop.rst`).
- It draws 53.1 mW at the workload and 78.0 mW at the sustained rate, with
  at most 1.43% drop (`runs/fast_power.rst`). SLVT is 1.2% of its cells.
- ECO targets start from a fresh clone with no `build` folder, and two ECO
  targets started together pass (`runs/release_1.4.rst`).

Open in release 1.4.1:

- The floorplan check's rule that a flow table faces its bank's table
  registers is waived for bank 5 of the speed grade, whose registers lie
  north of the macro 1.6 um inside its pin edge (`scripts/fast_floorplan_waivers.csv`).
- The launch-to-capture skew of the loop (33 to 51 ps by bank) is left in
  the tree. Repair gave the reserve without it.

For release 1.3 in particular:

- The register files' 24 clock pins are gated by their accesses, and the
  power at the workload falls from 103.9 to 51.4 mW, under the 65 mW limit.
  The drop stays within 3% per rail at the workload and at the sustained
  rate in the compact base and in the low-power revision
  (`runs/lowpower.rst`, `runs/lowpower_power.rst`).
- Two ECO builds started together on one base pass: each revision's changed
  sources have their own folder and lock, and the base is built under its
  own lock.
- The metal-only ECO keeps the wire of each changed net and routes only the
  new connections (low-power revision), and builds a gate that the spare mix
  lacks from spares of other functions.
- The loop keeps at least 75 ps in every bank before the rule select and
  stays positive after both ECOs, and the metal-only ECO stops if a bank
  would go below 0.

For release 1.2:

- The compact base carries 904 spares in its release 1.1 outline, and the
  rule select goes in as a metal-only ECO on them: no cell added, moved or
  resized, every cell and fill in its place, 12 masks changed
  (`runs/spare_cells.rst`, `runs/metal_eco_masks.rst`).
- The loop drop of outline B is traced to the logic ECO's patch, which moves
  two pins of bank 2 onto the loop's latest net. The same happens on the
  spare-cell base (bank 2 loses 63 ps in the all-layer ECO, 42 ps in the
  metal-only one), and both keep a positive loop.
- The compact outline's VSS drop is lower than VDD's because a fed VSS
  column lies next to the reporter's FIFO macros, where the current is
  highest (`runs/power_grid.rst`).

For release 1.1:

- The compact derivative's die is 19,838 um2, 18.5% under release 1.0
  (`runs/compact_outline.rst`).
- Two builds of one database give the same GDS byte for byte, since the
  stream no longer carries its write time (`runs/release_1.1.rst`).
- In the compact derivative every path from an input port has its own hold
  margin: 12 ps in `func`, repaired again on the extracted wires after
  routing, and 20 ps in `shift`. The integration notes give the block's
  margins for both outlines.
- The compact flow shares one tie among each register file's 64 write-mask
  pins, which took out 756 ties (33.1 um2).

Open, and listed where they are measured:

- The planned size of about 50,000 placed cells is not reached. The plan's
  size is corrected to the synthesized figure, and the function is not cut.
- Release 1.0's revisions keep their hold figures (+7.4 ps in the base, at an
  input port) and have no port margin of their own. The port margin was not
  carried into them, so that they stay as released.
- Layout still adds about 9,200 cells to the synthesized netlist in both
  outlines. A trial that removed hold buffers whose ends kept slack found
  only 168 removable (12.6 um2), and even those cost 1.5 ps of worst hold
  after routing, so none was removed (`runs/compact_outline.rst`).
- The logic ECO pairs nets without looking at timing, so a patch can move a
  loop pin onto a late net (bank 2 in both ECOs of release 1.2). Nothing in
  the flow steers it, and only the targets check's loop of 0 or more guards
  it.
- The metal-only ECO still changes 12 masks (M2 to M7, V1 to V6). In the
  low-power revision it keeps each changed net's wire, which cut the changed
  upper-layer wire by about 90%, but new branches of nets whose kept wire
  runs above M4 still reach M5 to M7 (`runs/lowpower.rst`). A second
  metal-only change on top of the rule select is described in the
  integration notes but the Makefile does not build it.
- The next power items after the macro gates were listed and none was taken:
  the flow-table write gate needs a compare on the loop's latest nets and a
  count of unchanged updates that the bench does not give, and the others
  save under 1 mW (`runs/lowpower.rst`, "Further recovery").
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
| sign-off | `signoff/bi_flow_checker_eco.toml`, `signoff/bi_flow_checker_compact_eco.toml` | the same locked limits (the compact limits for the derivative), the changed RTL and bench, a frozen table from the base's routed DEF of the same outline, and the ECO's own cell goals |
| metal-only ECO | `flow/metal_eco.tcl`, run by `make compact-metal-eco`; `signoff/bi_flow_checker_compact_metal_eco.toml` | the same patch mapped onto the compact base's spare cells (`flow/compact_spares.tcl`), the select's fanout buffered with spares, only the changed nets routed; frozen `base_layers` and goals of 0 cells added, resized and moved, and a GDS comparison by layer |

The ECO's macro places and its M5 and M6 straps, which the frozen check
cannot name, are compared with the base by `scripts/check_frozen.py`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, in two lanes side by side. The RTL lane: lint, the sign-off command's function checks on the base, a bench run from random register values, the ECO revision's function checks, the low-power RTL's bench at 1.0 GHz and at 1.1 GHz, and the low-power and speed-grade ECO source copies linted. The layout lane: the flow through placement with equivalence, the early sign-off run and the floorplan check, for release 1.0's outline and for the 1.1 GHz speed grade, whose settings are the compact derivative's with the low-power revision's (which act only at the tree) and its own, so it covers the compact and low-power flows through placement too, at 909 ps. Mutants and coverage of the RTL that the revisions share come from the base and ECO runs |
| `make signoff` | the base revision from a clean checkout to GDS, its whole sign-off run and the project's own checks |
| `make signoff-eco` | the base and the ECO revision rebuilt, the ECO's whole sign-off run, the equivalence proof of the ECO netlist against the changed RTL, the macro and grid check, and the own checks on the ECO database |
| `make signoff-compact`, `make signoff-compact-eco`, `make signoff-compact-metal-eco` | the same for the compact derivative's three revisions, in `build/compact`, `build/compact_eco` and `build/compact_metal_eco`; the metal-only one also compares its GDS with the base's by layer |
| `make signoff-lowpower`, `make signoff-lowpower-eco`, `make signoff-lowpower-metal-eco` | the same for the low-power revision's three revisions, in `build/lowpower`, `build/lowpower_eco` and `build/lowpower_metal_eco`; the metal-only one compares its GDS with the low-power base's by layer |
| `make signoff-fast`, `make signoff-fast-eco`, `make signoff-fast-metal-eco` | the same for the 1.1 GHz speed grade's three revisions, in `build/fast`, `build/fast_eco` and `build/fast_metal_eco`, timed at 909 ps (`constraints/func_fast.sdc`); the metal-only one compares its GDS with the speed grade's base by layer |
| `make compact-power-window`, `make lowpower-power-window`, `make fast-power-window` | the sign-off's power and drop checks at the sustained rate, over the workload's traffic window, for the compact base, the low-power base and the speed grade's base |
| `make speed-grade-figures`, `make fast-loop-budget` | the loop's budget by bank and every endpoint by class, for the low-power base timed at 909 ps and for the speed grade's base |
| `make handoff` | the hand-off views of all eleven configurations (`handoff-base`, `handoff-eco`, `handoff-compact`, `handoff-lowpower`, `handoff-fast`): GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF, and the SDC of each mode, into `build/handoff`, `build/handoff/compact`, `build/handoff/lowpower` and `build/handoff/fast` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | one stage of the base revision each, with its database and DEF in `build/flow` |
| `make lowpower-STAGE`, `lowpower-metal-STAGE` | the same for the low-power revision (`flow/compact.tcl`, then `flow/lowpower.tcl`) and its metal-only ECO |
| `make fast-STAGE`, `fast-metal-STAGE` | the same for the speed grade (`flow/compact.tcl`, `flow/lowpower.tcl`, then `flow/fast.tcl`) and its metal-only ECO |
| `make compact-STAGE` | any of these targets for the compact derivative, for example `compact-route` or `compact-eco`, with its settings (`flow/compact.tcl`) over the base's; `compact-metal-STAGE` for the metal-only ECO, for example `compact-metal-eco` |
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
`QUEUE_DEPTH` = 2. The testbench is locked as of release 1.0, and so was the
ECO's bench patch until release 1.4.1, which adds its one drain. The release 1.0 outline was set at the first freeze (commit
`a1a5b58`) from 56% starting utilization of the scan-inserted area at 3:2,
and is held since then as the locked limits' goal. It starts at 55.7%
utilization. The compact derivative's outline has a 3:2 core and starts at
68.5%, or 69.0% with the spares of release 1.2.

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| release 1.0 core | 188.514 | 125.550 | 23,668 |
| release 1.0 die | 190.674 | 127.710 | 24,351 (`die_area_um2`) |
| compact core | 169.506 | 113.400 | 19,222 |
| compact die | 171.666 | 115.560 | 19,838 (at most 20,698) |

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
| `eco/` | the ECO revision's RTL and bench patches, and the make rules that apply every revision's patches to copies |
| `lowpower/` | the low-power revision's RTL patch |
| `fast/` | the speed grade's patch of the design description (the core clock at 0.909 ns) |
| `models/` | simulation models of the register-file macros, written from their Liberty views |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`, and the speed grade's `func_fast`) and interface |
| `flow/` | the layout scripts, by stage, the compact derivative's settings, the layout ECO and the hand-off views |
| `scripts/` | the project's own checks and the ECO's patch scripts |
| `signoff/` | the sign-off configurations of all eleven configurations and the three traffic windows, the locked limits, and the pending list |
| `doc/` | the plan, the interface specification, the design review, the verification plan and the integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/` | bad inputs that show the project's own checks failing, and the random-start bench run |
