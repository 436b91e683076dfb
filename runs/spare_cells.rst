Spare cells and the metal-only ECO
==================================

Release 1.2 gives the compact base spare cells and applies the rule select
to it a third way, through the metal and via layers alone. The spares follow
the plan's section "Spare cells", which was committed (``c89ca40``) before
the first layout run with spares. The three compact revisions were rebuilt
from their committed files and signed off one after the other::

  make signoff-compact SIGNOFF_FLAGS=--record THREADS=8              (commit bcaf76b)
  make signoff-compact-eco SIGNOFF_FLAGS=--record THREADS=8          (commit c0438b4)
  make signoff-compact-metal-eco SIGNOFF_FLAGS=--record THREADS=8    (commit 576f87f)

The records of the compact base and of the all-layer ECO were written again,
because the spares change the base that both are built on. The tables of
spares, nets and loop are written by ``scripts/spare_report.py``
(``runs/spare_tables.rst``), and the mask comparison by
``scripts/gds_layer_diff.py`` (``runs/metal_eco_masks.rst``). The layout
pictures are ``runs/layout_compact.png``, ``runs/layout_compact_eco.png`` and
``runs/layout_compact_metal_eco.png``.

The compact base with spares
----------------------------

904 spares are created with the netlist at the floorplan, so the starting
utilization counts them: 69.02% against 68.54% without them. After global
placement each site's cells are dealt out by function into clusters around
the centroid of the site's anchor registers, placed on free sites of the
rows, tied low by one TIELOx1 per cluster and fixed. The spare gates, ties
and tie nets are dont_touch. The 28 spare flops are sinks of the tree and on
the chains, and stay free of dont_touch because the tree builder refuses it.

The first whole run of this base (commit ``9f876d7``) stopped in the
sign-off's netlist reader: each tie net had the name of its tie cell, which
the reader refused, and the tie nets had no parasitics. The nets were renamed
(``spares.<site>.tie_<n>_low``) and the run was made again::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS bi_flow_checker_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  scan chain 15: 205 flops, 912 bits checked, 0 wrong
  reset: 0 of 400 cycles with an unknown control output
  PASS  starting utilization: 69.02%, target 69%
  PASS  loop reserve: worst bank 7 at 118.6 ps, at least 60
  PASS  clock gating: 12111 of 13959 flops behind a clock gate (86.8%), 135 ungated groups, 0 without a reason
  PASS  full scan: 13955 of 13959 flops on the chains (99.97%), 4 groups off them, 0 without a reason
  targets: PASS

The equivalence tool had proved the placed netlist with spares equal to the
RTL before (``make compact-equivalence``, EQUIVALENT).

.. list-table::
   :header-rows: 1

   * - figure
     - compact base, release 1.1 (``81408c4``)
     - compact base with spares (``bcaf76b``)
   * - setup slack, func, slow
     - +72.5 ps
     - +71.0 ps
   * - hold slack, func, fast and slow
     - +9.8 ps, +27.2 ps
     - +10.1 ps, +27.7 ps
   * - loop slack, worst bank (layout tool)
     - +145.5 ps (bank 0)
     - +118.6 ps (bank 7)
   * - placed cells, cell area
     - 70,654, 10,808.4 um2
     - 71,603, 10,913.4 um2
   * - starting utilization
     - 68.54%
     - 69.02%
   * - power at the workload, of it the clock
     - 103.5 mW
     - 103.9 mW, 3.69 mW
   * - static IR drop, VDD and VSS
     - 2.27%, 1.98%
     - 2.24%, 1.98%
   * - wire length
     - 474,288 um
     - 481,123 um
   * - flops, behind a clock gate
     - 13,931, 12,111 (86.9%)
     - 13,959, 12,111 (86.8%)

The loop lost 27 ps in its worst bank. The spares took room beside each bank's
update registers, and the placement of that logic changed with them. The
reserve of 60 ps holds.

The plan against the runs
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - runs
   * - spares
     - 876 gates, 28 flops, 74 ties
     - the same
   * - area, share of cell area
     - about 97 um2, 0.9%
     - 94.8 um2, 0.87% of 10,913 um2
   * - starting utilization
     - about 69.0%
     - 69.02%
   * - outline
     - unchanged
     - unchanged, 171.666 x 115.56 um
   * - nearest spare of a bank to its update registers
     - within about 12 um
     - 1.5 to 10.0 um; the farthest of the bank's spares 18.7 to 22.8 um
   * - clock-gating share
     - 86.9% to 86.8%
     - 86.8%
   * - skew
     - no measurable change
     - port skew of ``core_clk`` 15.6 ps at the slow corner against 11.1 ps, within 30 ps
   * - the change on spares alone
     - every gate on a spare of its function
     - 186 of 188 patch cells on spares (the two tie-lows on cluster ties), one AO33x2 on an AO332x1
   * - the select to the eight banks
     - four BUFx2 at each synchronizer site
     - 24 BUFx2: one at each bank for each of two nets, and the rest at the centre, where the site's four ran out and the ingress and reporter sets served
   * - masks that change
     - 7 (M1 to M4, V1 to V3)
     - 12 (M2 to M7, V1 to V6); M1 unchanged
   * - loop after the change
     - two gate levels, inside the 60 ps reserve
     - at least +90.2 ps in every bank, bank 2 losing 42 ps

Two items went differently. The select's wire from the centre needed more
buffers than the site held, because the patch drives the banks from both the
second stage's output and an inverter behind it, each to all eight banks. And
the masks: the plan assumed that a patch whose gates sit next to their loads
changes only the lower layers, but the router routes a net whole once its
pins change, and 62 of the 385 existing nets whose pins change ran on M5 to
M7 (``runs/spare_tables.rst``). The plan's section was brought up to date
with both.

The metal-only ECO
------------------

``flow/metal_eco.tcl`` reads the gate-level patch (188 cells added, 53
removed, as the logic ECO gives it on this base) and maps it onto spares.
The flops go first: the ring flop to ``spares.ring.flop_0``, the
synchronizer to the pair at the centre (``spares.sync_0``). The gates follow
in rounds, each matched to the free spare of its master nearest the median
of the cells it connects to, the banks' gates ahead of the others. A median,
not a mean, keeps a bank's gate at its bank when one of its inputs is the
select from the centre. The first trial used the mean and put an OA33x2 of
bank 7 on a spare of bank 6, 31 um away, which cost bank 7 79 ps. Nets that
a spare drives to three sites or more are buffered with spare BUFx2. In an
earlier trial the second stage's own output reached five banks unbuffered,
with a slew of 711 ps and the loop at -185 ps. The 53 removed cells and
their inputs stay in place, inputs on the nearest cluster tie. No cell is
added, moved or resized, which the script checks before routing. Then only
the changed nets are routed, with fill left where it is.

The spare-flop registers carry spare names, so the equivalence tool's copy
of the netlist gives them the RTL's register names from the ECO's map
(``tools/README.rst``). Without that the tool had not decided after 480 s
of its 900 s budget.

The run::

  PASS  frozen       9 of 9 items passed
          base_layers | 0 changes; pins | 0 changes; pin_order | 0 changes; outline | 0 changes
          clock_tree | 0 changes; layer/V7 | 0 changes; layer/M8 | 0 changes; layer/V8 | 0 changes
          layer/M9 | 0 changes
  PASS  goals        cells_added | 0 (at most 0); cells_resized | 0 (at most 0); cells_moved | 0 (at most 0)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  ir           drop/VDD 2.2426 %, 15.7 mV at u_reporter.u_fifo_high.u_ram (74.517, 100.368)
                     drop/VSS 1.9816 %, 13.9 mV at u_bank_0.u_table.u_ram (5.26, 97.392)
  SIGNOFF PASS bi_flow_checker_compact_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  Verdict: EQUIVALENT (exit 0)            (the equivalence tool, against the changed RTL)
  frozen macros and grid: PASS
  layers that differ: 12 (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)
  scan chain 8: 917 flops, 200 bits checked, 0 wrong
  scan chain 15: 205 flops, 912 bits checked, 0 wrong
  reset: 0 of 400 cycles with an unknown control output
  PASS  loop after the ECO: worst bank 2 at 90.2 ps, at least 0
  PASS  ECO cells: cells_added 0, cells_resized 0, cells_moved 0, 0 in all, at most 400
  targets: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - all-layer ECO (``c0438b4``)
     - metal-only ECO (``576f87f``)
   * - cells added, removed, resized, moved
     - 192, 53, 0, 0
     - 0, 0, 0, 0
   * - setup slack, func, slow
     - +70.6 ps
     - +70.9 ps
   * - hold slack, func, fast
     - +10.1 ps
     - +10.1 ps
   * - loop slack, worst bank (layout tool)
     - +69.3 ps (bank 2)
     - +90.2 ps (bank 2)
   * - nets rerouted (sign-off)
     - 578
     - 631
   * - power at the workload
     - 103.9 mW
     - 103.9 mW
   * - static IR drop, VDD and VSS
     - 2.24%, 1.98%
     - 2.24%, 1.98%

The spares in use by kind and site, how far each reaches, the changed nets
by layer and each bank's loop before and after are in
``runs/spare_tables.rst``. 210 spares are in use (186 for the patch and 24
buffers), and 694 stay free, among them 141 INVx1 and every site's two
spare flops but those of the ring station and the centre synchronizer.

The worst loop path after the change, bank 2 at +90.2 ps, read by the layout
tool on extracted wires at the slow corner::

  u_bank_2.u_table.u_ram/rdata_out[52]    447.0
  ... nine gates of the read decode ...   785.3  remap6023/Y (OA21x2)
  _081219_/Y (INVx1)                      850.9
  _097335_/Y (AO221x1)                    904.1
  _097336_/Y, _102618_/Y, _103828_/Y      975.6
  _105597_/Y (OR5x1)                     1031.1
  spares.bank_2.invx1_0/Y                1065.0
  spares.bank_2.ao332x1_33/Y             1113.3   (the AO33x2 of the patch)
  spares.bank_2.invx1_52/Y               1130.0
  u_bank_2.update_entry_valid/D          1130.3   required 1220.5, slack +90.2

The three spares lie 6 to 9 um apart and 98.9 ps of the path is theirs, wire
included. The rest of the loss is the patch itself, as on outline B (below).

The masks that change
---------------------

The GDS of the metal-only revision was compared with the compact base's,
layer by layer (``runs/metal_eco_masks.rst``). Twelve masks differ: M2 to M7
and V1 to V6. The front-end layers, V0, M1, V7, M8, V8 and M9 are identical.
The target fails if a held layer differs, and it did on a bad input: the
release 1.1 all-layer ECO against its base failed it with ten held layers
different (gate, gate cut, active, LIG, LISD, V0, M1 and three others).

Review point: the loop drop of outline B
----------------------------------------

Outline B was rebuilt from its settings at commit ``367af42`` (base and ECO,
4 threads), and gave the recorded figures: bank 2 at +145.5 ps before the
ECO and +67.6 ps after. The cause is the patch, not its placement. The
logic ECO moved two pins of cells that stay, ``_097335_/B2`` (AO221x1) and
``_105597_/D`` (OR5x1), onto the loop's latest net, the buffered forward
select 10 gates after the macro read (868 ps). Before the ECO that net
reached ``update_entry_valid`` through one gate, and after it through five
staying gates and three new ones, 255.8 ps in place of 84.1 ps. The new
cells' nets were 4 to 7 um long and cost 0.2 to 0.3 ps each, and no cell was
moved or resized. The logic ECO pairs nets by proved equality and does not
look at timing. On outline C it built the same function from the early
lookup decode instead, by chance.

It can happen on the spare-cell base, and it did: the same two pins moved
onto the late net in both ECOs of release 1.2, and bank 2 lost 63 ps in the
all-layer ECO and 42 ps in the metal-only one. Spare placement cannot prevent
it, since it is a change of connections. What the placement does is keep the
wire part small: every bank's spares lie within 23 um of its update
registers, and the patch's gates in bank 2's loop path are on spares 6 to
9 um from each other. The flow does not steer the logic ECO away from late
nets. The targets check holds the loop at 0 or more after a change, and each
bank's loss is reported in ``runs/spare_tables.rst``.

Review point: the drop on VSS
-----------------------------

The power grid record gives the reason, read from this base's IR reports
(section "The compact outline's drop by rail").

Not checked
-----------

- The metal-only ECO starts from the compact base. A second metal-only change
  on top of it is described in the integration notes but not built.
- The ECO router reroutes a changed net whole, so M5 to M7 change. A router
  that adds a branch to an existing wire was not tried.
- As before: DRC runs on a sample of windows, antennas are not judged, LVS
  treats the register files as black boxes, and every slack through a
  register file rests on its typical-only view.
