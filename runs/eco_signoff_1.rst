First whole sign-off run of the ECO revision
============================================

The ECO revision (the rule select) was rebuilt from a clean checkout of commit
``2b42549``, on the base layout of the sixth run, and judged with its own
configuration, which includes the same locked limits::

  make signoff-eco SIGNOFF_FLAGS=--record THREADS=8

The target rebuilt the base (unchanged), applied the ECO patches to a copy,
synthesized the changed RTL, took the gate-level patch and ran the layout ECO,
then the sign-off command, the equivalence proof, the macro and grid check and
the own checks on the ECO database::

  PASS  frozen       8 of 8 items passed
          pins | 0 changes; pin_order | 0 changes; outline | 0 changes; clock_tree | 0 changes
          layer/M8 | 0 changes; layer/V8 | 0 changes; layer/M9 | 0 changes
  PASS  goals        8 of 8 items passed
          cells_added | 188 (at most 400); cells_resized | 1 (at most 400); cells_moved | 0 (at most 400)
  PASS  equiv        registers | 13934 of 13934 registers' next states proved equal to the synthesised netlist
  PASS  rtl          registers | 14038 of 14038 registers' next states proved equal to the RTL
  SIGNOFF PASS bi_flow_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen macros and grid: PASS
  scan chain 8: 917 flops, 200 bits checked, 0 wrong
  scan chain 15: 204 flops, 913 bits checked, 0 wrong
  reset: 0 of 400 cycles with an unknown control output
  PASS  loop after the ECO: worst bank 6 at 131.8 ps, at least 0
  PASS  ECO cells: cells_added 188, cells_resized 1, cells_moved 0, 189 in all, at most 400

The equivalence tool also proved the ECO's routed netlist equal to the changed
RTL. The targets check first failed on the three new flops, which had no
reason in the base's list of ungated registers. The ECO's own rows
(``eco/register_exceptions.csv``) were added and the check was run again on
the same database, where it passed. ``runs/signoff.csv`` was recorded from this
run.

.. list-table::
   :header-rows: 1

   * - figure
     - base (sixth run)
     - ECO (this run)
   * - setup slack, func, slow
     - +61.1 ps
     - +60.5 ps
   * - hold slack, func, fast
     - +7.4 ps
     - +7.6 ps
   * - setup slack, shift, slow
     - +5.12 ns
     - +5.11 ns
   * - loop slack, worst bank, slow (layout tool, extracted)
     - +129.4 ps (bank 6)
     - +131.8 ps (bank 6)
   * - cells added, removed, resized, moved
     -
     - 188, 41, 1, 0
   * - placed cells
     - 70,659
     - 70,806
   * - flops, on chains, behind a clock gate
     - 13,931, 13,927, 12,111
     - 13,934, 13,930, 12,111
   * - power at the workload (typical)
     - 103.8 mW
     - 103.8 mW
   * - static IR drop, VDD and VSS
     - 2.05%, 2.10%
     - 2.05%, 2.10%
   * - port skew, ``core_clk`` and ``ring_clk``, slow
     - 10.1 ps, 1.7 ps
     - 9.9 ps, 2.5 ps
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 99.46%, 97.15%
     - 99.46%, 97.20%

The rule select's ring flop is now one of the ring's port registers, which
moved the ring's port skew from 1.7 to 2.5 ps. The loop kept its slack because
the select reaches each bank through its own buffer and enters the update
logic beside the existing decodes. The ECO's picture is ``runs/layout_eco.png``.

Not judged, as in the base: antennas, the register files' devices in LVS, and
their slow and fast timing.
