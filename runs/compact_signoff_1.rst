Whole sign-off runs of the compact derivative
=============================================

The compact derivative's two revisions were rebuilt from their committed
files on outline C (run record "Outline of the compact derivative") and judged
with their own configurations, which include the compact limits::

  make signoff-compact SIGNOFF_FLAGS=--record THREADS=8        (commit 81408c4)
  make signoff-compact-eco SIGNOFF_FLAGS=--record THREADS=8    (commit e701c11)

The first target synthesized the frozen RTL, ran every layout stage with the
derivative's settings to GDS, then the sign-off command and the own checks.
The second rebuilt nothing of the compact base (the commit between them
changed only the layout ECO's handling of the scan enable), applied the ECO
patches to a copy, synthesized the changed RTL, took the gate-level patch and
ran the layout ECO on the compact routed database, then the sign-off command,
the equivalence proof, the macro and grid check and the own checks on the ECO
database. The sign-off command ended in SIGNOFF PASS on both, and
``runs/signoff.csv`` was recorded from them::

  compact base
  PASS  goals        8 of 8 items passed
          die_area_um2 | 19838 (at most 20698); die_width_um | 171.67 (at most 171.67)
          die_height_um | 115.56 (at most 115.56)
  PASS  slack        setup/func/SS 0.072464 ns; hold/func/FF 0.009781 ns; removal/shift/FF 0.01624 ns
  PASS  ir           drop/VDD 2.2650 %; drop/VSS 1.9847 % (at most 3)
  SIGNOFF PASS bi_flow_checker_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  scan chain 15: 203 flops, 912 bits checked, 0 wrong
  reset: 0 of 400 cycles with an unknown control output
  PASS  starting utilization: 68.54%, target 68.5%
  PASS  loop reserve: worst bank 0 at 145.5 ps, at least 60
  targets: PASS

  compact ECO
  PASS  frozen       8 of 8 items passed
          pins | 0 changes; pin_order | 0 changes; outline | 0 changes; clock_tree | 0 changes
          layer/M8 | 0 changes; layer/V8 | 0 changes; layer/M9 | 0 changes
  PASS  goals        cells_added | 189 (at most 400); cells_resized | 0 (at most 400); cells_moved | 0 (at most 400)
          die_area_um2 | 19838 (at most 20698)
  SIGNOFF PASS bi_flow_checker_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  frozen macros and grid: PASS
  scan chain 8: 917 flops, 200 bits checked, 0 wrong
  scan chain 15: 204 flops, 913 bits checked, 0 wrong
  reset: 0 of 400 cycles with an unknown control output
  PASS  loop after the ECO: worst bank 0 at 140.5 ps, at least 0
  PASS  ECO cells: cells_added 189, cells_resized 0, cells_moved 0, 189 in all, at most 400
  targets: PASS

In that run the equivalence step stopped before its proof. The script that
writes the layout's netlist for the equivalence tool takes the scan outputs
off, and the database refused that on the port nets that the compact flow
keeps whole, so ``make signoff-compact-eco`` ended with an error although
every other check passed. Commit ``09e2eeb`` opens those nets first. On the
same databases the equivalence tool then proved the compact ECO's routed
netlist equal to the changed RTL (``make compact-eco-equivalence``) and the
compact base's placed netlist equal to the RTL (``make
compact-equivalence``), both EQUIVALENT. The gate-level patch added 186 cells and removed
55, and the ECO's own repair added 3 buffers, 2 on new nets for slew and 1 for
hold. Its new flops joined
existing leaves and chains 8 and 15, as in release 1.0's ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 base (sixth run)
     - compact base
     - compact ECO
   * - die
     - 24,351 um2
     - 19,838 um2
     - 19,838 um2
   * - setup slack, func, slow
     - +61.1 ps
     - +72.5 ps
     - +72.5 ps
   * - hold slack, func, fast and slow
     - +7.4 ps, +13.8 ps
     - +9.8 ps, +27.2 ps
     - +9.8 ps, +27.0 ps
   * - removal, shift, fast (``core_rst_n``)
     -
     - +16.2 ps
     - +16.3 ps
   * - setup slack, shift, slow
     - +5.12 ns
     - +5.12 ns
     - +5.10 ns
   * - loop slack, worst bank, slow (layout tool, extracted)
     - +129.4 ps (bank 6)
     - +145.5 ps (bank 0)
     - +140.5 ps (bank 0)
   * - cells added, removed, resized, moved
     -
     -
     - 189, 55, 0, 0
   * - placed cells, cell area
     - 70,659, 10,822.9 um2
     - 70,654, 10,808.4 um2
     - 70,788, 10,819.2 um2
   * - flops, on chains, behind a clock gate
     - 13,931, 13,927, 12,111
     - 13,931, 13,927, 12,111
     - 13,934, 13,930, 12,111
   * - SLVT share
     - 0.7%
     - 1.9%
     - 1.9%
   * - power at the workload (typical)
     - 103.8 mW
     - 103.5 mW
     - 103.5 mW
   * - static IR drop, VDD and VSS
     - 2.05%, 2.10%
     - 2.27%, 1.98%
     - 2.27%, 1.98%
   * - wire length
     - 521,569 um
     - 474,288 um
     - 477,389 um
   * - port skew and insertion, ``core_clk``, slow
     - 10.1 ps, 296.8 ps
     - 11.1 ps, 279.6 ps
     - 11.4 ps, 279.7 ps
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 99.46%, 97.15%
     - 99.46%, 97.15%
     - 99.46%, 97.20%

The worst setup path of the compact base runs from snoop-filter table 1's
read data into its update pipeline, as in release 1.0, and rests on the
macro's typical-only view. Its worst hold end is a scan link inside the
reporter. The drop on VDD rose from 2.05% to 2.27% at about the same power, while the
drop on VSS fell from 2.10% to 1.98%. The cause of the fall was not traced. The pictures are
``runs/layout_compact.png`` and ``runs/layout_compact_eco.png``.

The first whole run on outline C, at commit ``cf4914f``, failed the electrical
check at ``device1_valid``, whose buffer the tree stage's setup repair had
taken out; it is described in the outline record. The first run of the ECO on
outline C stopped before sign-off, because the layout ECO tried to put the
new flops' scan enables on the scan_en port's net, which the compact flow now
keeps whole. Commit ``e701c11`` opens that net for the ECO and closes it again.
Both revisions' earlier runs on outline B (commit ``367af42``) passed and were
recorded, and this run's record replaced theirs.

Not judged, as in release 1.0: antennas, the register files' devices in LVS,
and their slow and fast timing. DRC ran on a seeded sample of the die's
windows.
