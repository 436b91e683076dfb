Fifth whole sign-off run: the bench with the model counterexamples
==================================================================

The bench gained a directed sequence for every counterexample of the protocol
and bank pipeline models, so the whole flow was rebuilt and judged again from
a clean checkout of commit ``43b26fc``, with the same command as the fourth
run (``signoff_3.rst``)::

  make signoff SIGNOFF_FLAGS=--record THREADS=8

The run took 22 minutes and signed the block off again. No flow input had
changed, so the layout and its figures are those of the fourth run::

  PASS  mutants      2 of 2 items passed, 493 s
          survivor 16 (all): rtl/bfc_core_access.sv:101: 'state == STATE_IDLE && request_sync' inverted ...
  SIGNOFF PASS bi_flow_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - fifth run
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - line and branch coverage
     - 99.5% and 97.4%
     - 99.5% and 97.4%
   * - setup slack, func, slow
     - +70.9 ps
     - +70.9 ps
   * - hold slack, func, fast
     - +7.0 ps
     - +7.0 ps

The own checks passed again: 16 chains with no wrong bit, no unknown control
output after reset, and every target met.
