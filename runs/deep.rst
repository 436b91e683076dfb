Deep-table derivative
=====================

The deep-table derivative (release 1.5) doubles every bank's flow table to 256
entries in two ``fakeregfile_128x64`` each, twenty macros in all, in release
1.0's outline with release 1.0's pins and M9 straps. The plan is the design
plan's section "Deep-table derivative", committed at ``7955581`` before the
first layout run. This record gives the first synthesis, each floorplan
attempt with its figures, the trials that froze the base, and the sign-off
runs.

.. image:: deep_placed_banks.png
   :width: 480

*Where each bank's named cells land on the frozen base's placement
(``scripts/bank_map.py`` on ``build/deep/placed.def``): one colour a bank, its
lookup and update registers in white, the other units grey and the macros
black. The flat netlist gives the logic gates no names, so only the registers,
clock gates and spares of a bank are coloured.*

First synthesis
---------------

``make deep-synth`` gave 71,088 cells, 15,995 of them registers, against the
plan's 66,000. The count by unit is in the plan. Each bank grew by 1,348 to
1,590 cells, twice the plan's 700, because the slot flags' decode and read
select take about 9 cells a slot where the plan allowed 3.5.

The floorplan measured 72.47% starting utilization of release 1.0's core
(17,153.2 um2 of cells and macros in 23,667.9 um2), against the plan's 70%
and its corrected estimate of 72%. The targets check holds 72.47%.

.. list-table:: Channels, by the floorplan script
   :header-rows: 1

   * - figure
     - um
   * - core width
     - 188.514
   * - outside the ten macros of a row
     - 104.914
   * - each bank's channel, table to table
     - 22.229 (22.091 and 22.204 where a table moved to its column phase)
   * - of it rows inside the halos
     - 18.229

Floorplan attempts
------------------

Every attempt below ran the whole layout flow on the same netlist. Each was
judged at placement or global route, and routed only when those looked
closed. Slacks are the layout tool's at the slow corner on its own
extraction.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - loop at placement, worst bank (ps)
     - global route
     - router markers
     - result
   * - 1
     - the pairs facing across their channels, no guide
     - +110.6 (bank 7)
     - not run
     - not run
     - floorplan check FAIL: 12 to 111 of each bank's 150 loop registers outside the channel
   * - 2
     - an inclusive region a bank over its channel, with the lookup, update
       and slot flag registers and the macro clock gates
     - +66.0 (bank 6)
     - not run
     - not run
     - the loop's gates stayed outside the region: bank 6's path went through
       four select buffers and a long wire back to ``update_entry[17]``
   * - 3
     - the loop's fan-in cone joins the region
     - +128.4 (bank 3)
     - overflow 5,027 tracks on 4,197 edges, 977,676 um of wire (release 1.0:
       664,644)
     - 1,384
     - the regions held 63% and the rest of the core 84 to 87%; congestion in
       bands under the north macros and over the south ones, where the 512
       slot flags' decode and read select reached their flops in the channel
   * - 4
     - the slot flags' fan-in cones join the region, which reaches 13 um below
       the tables
     - +106.4 (bank 2)
     - overflow 142 tracks on 142 edges, 780,562 um
     - 642
     - regions 73%, the rest 80%; 606 M4 spacing markers at the pin edges of
       banks 1 and 5's high tables (column phase 1.497 um)
   * - 5
     - every table on a column phase at which its orientation routed clean,
       banks 1 and 5's high tables 0.112 um west
     - as 4
     - as 4
     - 18
     - M1 to M3 spacing between tables that abut back to back, at
       x = 40.028, 111.697 and 150.645 um
   * - 6
     - back-to-back tables 0.025 to 0.112 um apart by their phases; a net left
       with a ring routed again alone
     - as 4
     - as 4
     - 0
     - routed: setup +49.7 ps, hold +9.9 ps, loop +102.5 ps (bank 2), 84,288
       cells

Attempt 6 is the first candidate base. It carried the low-power revision's
spare mix.

Spare mix and the frozen base
-----------------------------

Both ECOs ran as trials on each candidate base (design review D2). A base is
frozen only when every bank keeps at least 75 ps before the rule select and at
least 0 after both trials.

.. list-table:: Trials, worst bank's loop by the layout tool
   :header-rows: 1

   * - candidate base
     - base (ps)
     - all-layer ECO (ps)
     - metal-only ECO (ps)
     - verdict
   * - 1: attempt 6, the low-power spare mix
     - +102.5 (bank 2)
     - +91.2 (bank 2), 180 cells added
     - stopped: no spare ``AND5x1`` and no fallback form for it
     - not frozen
   * - 2: the derivative's own spare mix, spares in their bank's region
     - +109.2 (bank 2)
     - +107.8 (bank 6), 164 cells added
     - +103.0 (bank 3), 159 spares in use
     - met, but sign-off's electrical check failed (below)
   * - 3: as 2, with a 10% slew margin in the repair on the global routes
     - +109.1 (bank 2)
     - +109.0 (bank 2), 164 cells added
     - +72.9 (bank 2), 159 spares in use
     - sign-off's electrical check still failed (330 ps), margin taken out
   * - 4: as 2, the scan-out gates by their pins
     - +109.0 (bank 0)
     - run, not read
     - run, not read
     - electrical still failed (328 ps), change taken out
   * - 5: as 2, the scan enable's port buffer a BUFx6f
     - +99.8 (bank 1)
     - +72.9 (bank 6), 181 cells added
     - +68.6 (bank 1), 174 spares in use
     - frozen (commit ``1459eae``); electrical passes (``--only electrical``:
       worst slew 288.6 ps, at most 320)

The derivative's spare mix (``flow/deep_spares.tcl``) is the most of each
function that the all-layer patch took in one bank on candidate 1: INVx1 8
(a tie-high counted as an inverter), AO21x1 4, OR3x1 3, AND3x1 3, two each of
AND2x2, AND4x1, OR4x1, AO32x1 and AO221x1, and one each of NOR2x1, OR2x2,
OA21x2, OA332x1, NAND2x1, OA331x1, AND5x1, AO332x1, NOR3x1, AOI21x1 and
BUFx2, twice a bank. The low-power mix has no AND5x1, which stopped candidate
1's metal-only trial.

The first whole sign-off of candidate 2 (``make signoff-deep --record`` at
``d9e356b``) passed 27 checks and failed electrical alone::

  FAIL  electrical   11 of 13 items passed
    slew/func/SS   5 pins over; worst scan_out_gate_14/B 0.33 ns (at most 0.32), scan_out_gate_13/B 0.329 ns (at most 0.32)

``scan_out_gate_*/B`` is ``scan_en`` at the chains' ends. Its first level is
the scan enable's port buffer (``scan_en_buffer``), which is held by the flow
and which repair therefore never resizes or buffers behind. Across release
1.0's wider outline a BUFx2 there is too weak. A slew margin in the repair on
the global routes (candidate 3) and the scan-out gates moved by their pins
(candidate 4) did not reach that net, and both were taken out. A BUFx6f there
(``scan_enable_buffer_cell``, candidate 5) passed. The same first run gave
71.0 mW at the workload (bound 81 mW, estimate 69.7 mW), 1.17% (VDD) and
1.06% (VSS) of drop (estimate 1.1%), setup +54.9 ps and hold +6.7 ps by
sign-off, a port register skew of 19.9 ps by the targets check, coverage
99.46% of lines and 97.15% of branches, and mutants 30 of 30 and 19 of 20 (the
survivor is bank 4's mark load of group 9, stuck at 0). Those figures are of
candidate 2 and are not the frozen base's.

Sign-off runs
-------------

The frozen base and its two ECO revisions were signed off from the committed
files, one whole sign-off at a time::

  make signoff-deep SIGNOFF_FLAGS=--record THREADS=8            (commit 03b1f60, then 56242e8)
  make signoff-deep-eco SIGNOFF_FLAGS=--record THREADS=8        (commit 56242e8)
  make signoff-deep-metal-eco SIGNOFF_FLAGS=--record THREADS=8  (commit 56242e8, then b493d1d)

The first record run of the base, at ``03b1f60``, ended in SIGNOFF PASS with
28 checks, but its mutants check kept one survivor within the bars::

  PASS  mutants      2 of 2 items passed
        note: survivor 104 (control): bfc_bank_slots.sv:58: 'mark_load || (mark_enable[port] && mark_index[port][7:4] == 4'(group))' stuck at 0 ..., in the logic of u_bank_4.u_slots.gen_group[9].mark_load

In the mutated netlist this OR is the one before the last port's term, so
group 9 of bank 4 (slots 144 to 159) loads its marks only on a drop from
port 3: no reset and no read clears them. The mutant runs start every flop at
one, so these sixteen slots stay marked for the whole run. The pair test then
kept to slots 64 to 79 and 192 to 207 (groups 4 and 12), and no other run sent
a tracked flow to bank 4's group 9 after the marks were cleared. A copy of the
sources outside the project with this mutant written into ``bfc_bank_slots.sv``
(only bank 4's group 9, its marks started at one) passed the bench as it stood
and failed ``+test=order`` once the pair test took one pair in each slot
group (``56242e8``; verification plan, "The pair test")::

  BENCH FAIL scoreboard: cycle 5473: bank 4 record differs

The unchanged sources passed the same bench. ``make deep-pick-mutant`` still
fails at bank 0's first pair, and the ECO's bench patch still applies with no
fuzz. The record runs below are of ``56242e8``, and the metal-only ECO's of
``b493d1d`` (below).

.. list-table:: Record runs, by sign-off unless named
   :header-rows: 1

   * - figure
     - base
     - all-layer ECO
     - metal-only ECO
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup WNS, ``func``, SS
     - +25.6 ps (snoop-filter table 0's ``rdata_out[32]`` to ``apply_count[20]``)
     - +25.6 ps
     - +25.6 ps
   * - hold WNS, FF
     - +9.0 ps (bank 0's ``lookup_channel[0]`` to ``outcome_channel[0]``)
     - +9.0 ps
     - +9.0 ps
   * - loop, worst bank, by the layout tool
     - +99.8 ps (bank 1), reserve at least 75
     - +72.9 ps (bank 6), at least 0
     - +68.7 ps (bank 1), at least 0
   * - worst slew, ``func``, SS
     - 288.6 ps (at most 320)
     - 288.3 ps
     - 288.6 ps
   * - power at the workload
     - 71.01 mW (at most 81)
     - 71.04 mW
     - 71.03 mW
   * - static drop at the workload, VDD/VSS
     - 1.17/1.06%
     - 1.17/1.06%
     - 1.17/1.06%
   * - placed cells, by the targets check
     - 85,458
     - 85,600
     - 85,458
   * - SLVT share, by the targets check
     - 0.7% (564 cells)
     - 0.7% (564 cells)
     - 0.7% (564 cells)
   * - port register skew, ``core_clk``, SS, by the targets check
     - 15.4 ps
     - 15.1 ps
     - 15.3 ps
   * - coverage, lines and branches
     - 99.46/97.15%
     - 99.46/97.20%
     - 99.46/97.20%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ECO cells added, resized, moved, by the targets check
     - -
     - 195, 5, 0 (200 in all, at most 400)
     - 0, 0, 0
   * - equivalence tool on the routed netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT

Every run also passed the project's own checks (scan shift, reset from X and
the targets check, with 40 of 40 macro clock pins gated). The all-layer ECO's
frozen check found no change to pins, pin order, outline, clock tree or M8 to
M9. The base's worst setup path starts at a register file, so it rests on the
kit's typical-only view of the macro, like every such slack.

Power by group and drop by rail, at the workload (7,063 ns) and over the
traffic window (254 to 3,254 ns, ``make deep-power-window`` at ``56242e8``,
92.97 mW and 1.69/1.55%):

.. include:: deep_power.rst

Against the low-power revision's 51.43 mW at the workload (record
"Low-power revision: macro clock gating"), the derivative adds 19.58 mW:
16.00 mW is the 2 mW of each of the eight added macros, 1.03 mW their leakage
and other pins, 1.47 mW the logic's clock tree, 0.99 mW the other logic and
0.08 mW the flops. The flow tables' clock pins take 9.21 mW against 9.18 mW,
since a read or write opens only the picked macro's gate. The plan's estimate
was 69.7 mW.

The metal-only ECO
------------------

The first record run of the metal-only ECO, at ``56242e8``, failed
electrical alone (28 checks passed)::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst spares.bank_0.bufx2_38/A 0.3629 ns (at most 0.32), spares.bank_4.bufx2_79/A 0.3563 ns (at most 0.32)

The synchronized rule select reaches nine sites through spare buffers (the
layout log: ``scan_chain_7_link_426 to 9 sites through spare buffers``). At
the driver, one spare BUFx2 served the west sites and one the east, and the
west one's wire to the site buffers of banks 0 and 4, the two ends of the
die's west half, was too long for a BUFx2. This is the fault that the speed
grade met in release 1.4, with the same cure: the driver's spare buffers serve
a quadrant each (``eco_fanout_quadrants`` in ``flow/deep.tcl``, ``b493d1d``).
The base and the all-layer ECO, built again with it in the release clone of
``b493d1d``, came out byte-identical to the record runs' routed DEFs and GDS,
since the setting is read only by the metal-only ECO. ``signoff
run signoff/bi_flow_checker_deep_metal_eco.toml --only electrical`` then passed
(worst slew 288.6 ps, at a pin of the base), the loop moved from +68.6 to
+68.7 ps in bank 1, and the second record run, at ``b493d1d``, passed.

It changes 12 masks against the derivative's own GDS (M2 to M7, V1 to V6, by
``scripts/gds_layer_diff.py``; ``runs/deep_metal_eco_masks.rst``). M5 to M7
change by 86, 21 and 1 polygons of the XOR. The ECO pictures, drawn by the
sign-off targets, are ``runs/layout_deep_eco.png`` and
``runs/layout_deep_metal_eco.png``.

Worst path of each class
------------------------

The sign-off's slack check on the base's record run (``56242e8``) gives the
worst path of each kind of check, in each mode and corner. The kinds that
bound the block, at the corner where each is worst:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - path
   * - setup, ``func``, SS
     - +25.6
     - ``u_snoop_filter.u_table_0.u_ram/rdata_out[32] to u_snoop_filter.gen_table[0].u_pipeline.apply_count[20]$_DFF_P_/D``
   * - output setup, ``func``, SS
     - +77.1
     - ``core_rst_n to event_valid``
   * - recovery, ``func``, SS
     - +857.9
     - ``core_rst_n to u_reset_sync_core.stage_1$_DFF_PN0_/RESETN``
   * - hold, ``func``, FF
     - +9.0
     - ``u_bank_0.lookup_channel[0]$_DFF_P_/QN to u_bank_0.outcome_channel[0]$_DFF_P_/D``
   * - hold, ``func``, SS
     - +24.8
     - ``u_bank_1.u_slots.gen_group[14].group_mark[5]$_DFF_P_/QN to u_bank_1.update_valid$_DFF_P_/SI``
   * - output hold, ``func``, FF
     - +39.7
     - ``u_ring_station.ring_out_data[41]$_DFF_P_/QN to ring_out_data[41]``
   * - removal, ``shift``, FF
     - +15.6
     - ``core_rst_n to u_reset_sync_core.stage_1$_DFF_PN0_/RESETN``
   * - setup, ``shift``, SS
     - +5181.1
     - ``ring_in_data[45] to u_ring_station.ring_out_data[25]$_DFF_P_/D``
   * - output setup, ``shift``, SS
     - +5474.3
     - ``scan_en to scan_out[15]``
   * - minimum period, ``func``, SS
     - +843.0
     - ``u_bank_0.u_table_high.u_ram/rclk``
   * - pulse width, ``func``, SS
     - +436.9
     - ``u_ingress.lane_header[266]$_DFF_P_/CLK``

The loop, which the sign-off times as ordinary setup paths, is in the loop
table by bank below (layout tool). The ECO revisions' worst setup and hold
slacks are within 0.1 ps of the base's.

Pins and straps against release 1.0
-----------------------------------

``make deep-check-drop-in`` (``scripts/check_drop_in.py``) on the frozen
base's routed DEF (sha256 ``e85feaa058c0f80b...``, the record runs' and the
release clone's), after the record runs::

  drop-in check of build/deep/routed.def against build/flow/routed.def
                  compared  differences
  outline                1            0
  signal pins          594            0
  M9 straps             35            0
  DROP-IN PASS

Hand-off views
--------------

``make handoff-deep`` at ``56242e8`` wrote the views of all three revisions
into ``build/handoff/deep`` (``base``, ``eco`` and ``metal_eco``), each timing
view in a session of its own for its corner.

Release runs
------------

The release runs of all three configurations ran from one fresh clone of
``b493d1d`` with no ``build`` folder, one at a time (record "Release 1.5",
``runs/release_1.5.rst``).

Loop by bank on the frozen base and after both ECOs, by the layout tool:

.. include:: deep_loop.rst
