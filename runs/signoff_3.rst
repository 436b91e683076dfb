Fourth whole sign-off run: signed off
=====================================

After the bench gained its sharper tests, the whole flow was rebuilt from a
clean checkout of commit ``77b9d12`` into an empty build folder, and judged by
every check of the sign-off command with the project's own checks after it::

  make signoff SIGNOFF_FLAGS=--record THREADS=8

The run took 21 minutes. The layout came out the same as that of the third
run (``signoff_2.rst``), since no flow input had changed, and so did every
timing, drop and power figure. The bench caught 29 of the 30 drawn mutants,
and the block was signed off::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 562 s
          survivor 16 (all): rtl/bfc_core_access.sv:101: 'state == STATE_IDLE && request_sync' inverted ...
  PASS  slack        45 of 45 items passed, 294 s
  PASS  ir           2 of 2 items passed, 612 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS bi_flow_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - fourth run
   * - mutants caught, all modules
     - 24 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 20 of 20
   * - line and branch coverage
     - 99.5% and 97.2%
     - 99.5% and 97.4%
   * - setup slack, func, slow
     - +70.9 ps
     - +70.9 ps
   * - hold slack, func, fast
     - +7.0 ps
     - +7.0 ps

The own checks passed on the same database: all 16 chains shifted with no
wrong bit, no control output was unknown in the 400 cycles after reset, and
every target of ``scripts/check_targets.py`` was met, the loop's 149.5 ps of
setup slack among them.

The remaining mutant moves the capture of the probed set by one core cycle.
The ring station holds that request's data from one ring edge to the next, at
least ten core cycles at the specified clocks, so the capture sees the same
value either way and no output changes. The proof of the mutation check cuts
the ring station away and so cannot show this.

Not judged: antennas, because the kit's technology LEF has no antenna rules.
LVS traced the GDS's metal to the cells' pins with the register files as black
boxes, and every figure that passes through a register file rests on its
typical-only view.
