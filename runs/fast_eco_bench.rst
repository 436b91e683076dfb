Speed grade's ECOs on the mended bench
======================================

The speed grade's all-layer and metal-only ECO revisions were laid out from
the mended RTL of release 1.6 (run record "Ring reset and capacity repair",
``runs/ring_reset_repair.rst``), but their record runs there failed one run
of the locked bench at 909 ps. The locked bench has since been mended, and
this record holds the runs on it: the function checks of every
configuration, and the record runs of the two ECO revisions on their
unchanged layouts. The commit is ``2d83fde`` (the locked files copied into
the project, and the two revisions' rows taken out of ``signoff/pending``).

Before: the locked bench of release 1.6
---------------------------------------

The record runs of release 1.6 (all-layer ECO at ``744a8f9``, metal-only ECO
at ``002fb34``) ended::

    SIGNOFF FAIL bi_flow_checker_fast_eco (not signed off): 25 passed;
      failed: coverage, mutants, gatesim; open: bench; ...
    SIGNOFF OPEN bi_flow_checker_fast_metal_eco (not signed off): 25 passed;
      open: bench, coverage, mutants, gatesim; ...
    OPEN  bench        15 of 16 items passed
      fail run/test=rule_select_all: BENCH FAIL scoreboard: cycle 10091:
      records were lost where the test allows none: kind 10 source 8 rule 0
      ts 0000 address 000000000000 channel 0 opcode 0 detail 000000000001,
      after: [9067] sweep to 0 by a ring reset: ring edge at cycle 8761

The coverage and mutant checks stopped on the same run of the unmutated RTL,
and the gate-level runs of ``rule_select_all`` failed the same way on the
synthesized and the routed netlist, from every starting state. The design
loses that record as the interface specification's "Snoop-filter model"
requires: four unknown-history records in two cycles, two to each table,
meet the one-record slot, and the loss is reported as a records-lost record
of source 8.

What the mended bench changes
-----------------------------

The locked scoreboard, reference model and top of the bench changed, and the
ECO's bench patch only in its hunk line numbers; no stimulus changed. The
scoreboard accepts a bank's lost records until 1,000 cycles after a core
reset that leaves generated flows running, and a records-lost record of
source 8 while at least as many predicted snoop-filter records have not
come; once those are 100 cycles old, the losses reported must cover them,
less those that a merge may explain. The records-lost counter must read
between the bank losses seen at the port and those plus the losses of
source 8. The reference model lets an update of a set merge with the set's
update of one or two cycles before. The verification plan describes these
checks ("Scoreboard and checks", "Reference model", "Not covered").

After: the same run on the mended bench
---------------------------------------

``rule_select_all`` at 909 ps loses the same record and now passes; its log
on the all-layer ECO ends::

    [9067] sweep to 0 by a ring reset: ring edge at cycle 8761, BISnps from
      cycle 8754, 6 of 12 under the old rule
    records by kind: violation 0, untracked 15, saturated 0, conflict 0,
      queue overflow 0, capacity 0, empty 0, unknown 11, snoop overflow 0,
      lost 1
    FIGURE cycles 14136
    BENCH PASS

Function checks of every configuration
--------------------------------------

Each configuration's function checks ran on the locked bench as copied at
``2d83fde``, with ``signoff run signoff/CONFIG.toml --only
lock,design,bench,coverage,mutants,gatesim -j 5`` (``-j 7`` for the
low-power, 1.1 GHz base and deep-table runs; out folders
``build/signoff/fn-NAME``), and those of the two speed-grade ECOs in their
record runs below. The layouts are the ones of release 1.6, rebuilt from the
committed files byte for byte (the routed DEF and GDS checksums of all
fourteen equal those of the release's record runs). Every check passed in
every configuration: lock, design (14 of 14 items), bench, coverage (3 of
3), mutants (2 of 2) and gatesim, each gate-level run on the synthesized and
the routed netlist from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - lines / branches
     - mutants, all / control
     - gate-level runs
   * - base
     - 11 of 11 runs
     - 99.46 / 97.67%
     - 30 of 30 / 20 of 20
     - 22 of 22
   * - ECO
     - 12 of 12 runs
     - 99.46 / 97.71%
     - 30 of 30 / 20 of 20
     - 24 of 24
   * - compact base
     - 11 of 11 runs
     - 99.46 / 97.67%
     - 30 of 30 / 20 of 20
     - 22 of 22
   * - compact all-layer ECO
     - 12 of 12 runs
     - 99.46 / 97.71%
     - 30 of 30 / 20 of 20
     - 24 of 24
   * - compact metal-only ECO
     - 12 of 12 runs
     - 99.46 / 97.71%
     - 30 of 30 / 20 of 20
     - 24 of 24
   * - low-power base
     - 11 of 11 runs
     - 99.46 / 97.67%
     - 30 of 30 / 20 of 20
     - 22 of 22
   * - low-power all-layer ECO
     - 12 of 12 runs
     - 99.46 / 97.71%
     - 30 of 30 / 20 of 20
     - 24 of 24
   * - low-power metal-only ECO
     - 12 of 12 runs
     - 99.46 / 97.71%
     - 30 of 30 / 20 of 20
     - 24 of 24
   * - 1.1 GHz base
     - 11 of 11 runs
     - 99.46 / 97.67%
     - 30 of 30 / 20 of 20
     - 22 of 22
   * - 1.1 GHz all-layer ECO
     - 12 of 12 runs
     - 99.82 / 98.47%
     - 30 of 30 / 20 of 20
     - 24 of 24
   * - 1.1 GHz metal-only ECO
     - 12 of 12 runs
     - 99.82 / 98.47%
     - 30 of 30 / 20 of 20
     - 24 of 24
   * - deep-table base
     - 11 of 11 runs
     - 99.46 / 97.67%
     - 30 of 30 / 20 of 20
     - 22 of 22
   * - deep-table all-layer ECO
     - 12 of 12 runs
     - 99.46 / 97.71%
     - 30 of 30 / 20 of 20
     - 24 of 24
   * - deep-table metal-only ECO
     - 12 of 12 runs
     - 99.46 / 97.71%
     - 30 of 30 / 20 of 20
     - 24 of 24

The check lines of the twelve runs, counted over their logs::

    5 PASS  bench        15 of 15 items passed   (the five bases)
    7 PASS  bench        16 of 16 items passed   (the seven ECOs)
   12 PASS  coverage     3 of 3 items passed
   12 PASS  design       14 of 14 items passed
    5 PASS  gatesim      22 of 22 items passed
    7 PASS  gatesim      24 of 24 items passed
   12 PASS  mutants      2 of 2 items passed
    5 PASS  lock         3 of 3 items passed
    7 PASS  lock         2 of 2 items passed

The speed grade's ECOs reach more lines and branches than the other ECOs
because at 909 ps their rule-select run loses a snoop-filter record: the
lines of ``bfc_snoop_record`` that raise the records-lost record of source 8
(the grant of that record, the count's clear at its grant, and the count's
register loading under its clock gate) are uncovered in the other ECOs and
covered in these (``coverage/uncovered.txt`` of the runs).

Record runs
-----------

``make signoff-fast-eco SIGNOFF_FLAGS=--record THREADS=8`` and then
``make signoff-fast-metal-eco SIGNOFF_FLAGS=--record THREADS=8``, each alone
at ``2d83fde``, on the layouts of release 1.6 (routed DEF ``6630f6b5...`` and
``3f263434...``, GDS ``b520d5af...`` and ``c603e684...``). Both ended in
SIGNOFF PASS, with the equivalence proof, the frozen macros and grid and the
project's own checks passing. Their figures equal those that
``runs/signoff.csv`` holds, so the record left the file unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - all-layer ECO
     - metal-only ECO
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup WNS, ``func``, SS, at 909 ps
     - +41.6 ps
     - +40.0 ps
   * - hold WNS, all corners
     - +10.4 ps
     - +10.4 ps
   * - loop after the ECO, worst bank
     - +94.9 ps (bank 1)
     - +121.0 ps (bank 2)
   * - power at the workload, drop VDD/VSS
     - 52.8 mW, 0.90/0.95%
     - 52.8 mW, 0.90/0.95%
   * - placed cells, SLVT share
     - 71,442, 2.3%
     - 71,313, 2.3%
   * - ECO cells added, resized, moved
     - 165/0/0
     - 0/0/0
   * - bench, coverage
     - 16 of 16, 99.82/98.47%
     - 16 of 16, 99.82/98.47%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - equivalence of the routed netlist with the changed RTL
     - EQUIVALENT
     - EQUIVALENT
   * - masks changed
     - all layers allowed
     - 12 (M2 to M7, V1 to V6); the held layers unchanged

Excerpts::

    SIGNOFF PASS bi_flow_checker_fast_eco: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  loop after the ECO: worst bank 1 at 94.9 ps, at least 0 in every
      bank, none under it
    PASS  ECO cells: cells_added 165, cells_resized 0, cells_moved 0, 165 in
      all, at most 400
    targets: PASS

    SIGNOFF PASS bi_flow_checker_fast_metal_eco: 29 passed; not applicable:
      antenna, rebuilt, levels, faults, record
    PASS  loop after the ECO: worst bank 2 at 121.0 ps, at least 0 in every
      bank, none under it
    PASS  ECO cells: cells_added 0, cells_resized 0, cells_moved 0, 0 in all,
      at most 400
    frozen macros and grid: PASS
    targets: PASS

The layouts did not change, so their pictures stay
``runs/layout_fast_eco.png`` and ``runs/layout_fast_metal_eco.png``.

Not run
-------

- Release runs (``--release``) of the two revisions were not made. Of release
  1.6's fourteen configurations, eight have a release run (record "Release
  1.6", ``runs/release_1.6.rst``), made on the bench before this change.
- The bench was not run in four states on the speed grade's ECOs.
