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

Not run yet
-----------

The frozen base (candidate 5) has not had its whole sign-off: a record run of
``make signoff-deep`` was started at ``1459eae`` and stopped unfinished. The
all-layer and metal-only ECOs on it have run as layout builds (the trials
above) but not through sign-off, the traffic window (``make
deep-power-window``) and the hand-off views (``make handoff-deep``) have not
run, and no release run of the derivative has been made. Releases 1.0 to
1.4.1's eleven configurations were rebuilt with the flow files of commit
``d9e356b`` and the working changes of that hour (the channel regions, the
column phases and the ring repair, each off or idle outside the derivative):
every routed DEF and GDS came out byte-identical to release 1.4.1's. The later
change to the scan enable's port buffer keeps the BUFx2 by default and was not
rebuilt for them.

Loop by bank on the frozen base and after both ECOs, by the layout tool:

.. include:: deep_loop.rst
