Release 1.4.1
=============

Release 1.4.1 holds the same eleven configurations as release 1.4. It changes
the ECO's bench patch by one line, a drain between the generated traffic and
the rule-select sweep of ``+test=rule_select_change`` (``745f18d``, verification
plan, "The rule-select sweep at 909 ps"), and signs off the 1.1 GHz speed
grade's two ECO revisions (``runs/fast_eco_signoff.rst``). No RTL, constraint,
flow script or layout changes, and the released revisions' rows in
``runs/signoff.csv`` stand as they were.

The released ECO revisions with the changed bench
-------------------------------------------------

The five ECO revisions of releases 1.0 to 1.3 read the same bench patch, at
1.0 GHz. Their layouts were rebuilt in the main checkout from the committed
files (``make eco``, ``make compact-eco``, ``make compact-metal-eco``,
``make lowpower-eco`` and ``make lowpower-metal-eco``, after ``make
base-locked`` and ``make compact-base-locked``), and every routed DEF and GDS
came out byte-identical to its release's, and so did the three bases under
them (the tables in ``runs/release_1.3.rst`` and ``runs/release_1.4.rst``). Each was then judged,
one at a time, by the sign-off's function and gate-level checks on its
rebuilt layout (commit ``745f18d``)::

  signoff run signoff/bi_flow_checker_CONFIG.toml --only lock,design,bench,coverage,mutants,gatesim -j 4

.. list-table::
   :header-rows: 1

   * - configuration
     - lock, design, bench, coverage, mutants, gatesim
     - coverage, lines and branches
     - mutants, all and control
   * - ``bi_flow_checker_eco`` (release 1.0)
     - PASS: 2, 14, 16, 3, 2 and 24 items
     - 99.46%, 97.20%
     - 30 of 30, 20 of 20
   * - ``bi_flow_checker_compact_eco`` (release 1.1)
     - PASS: 2, 14, 16, 3, 2 and 24 items
     - 99.46%, 97.20%
     - 30 of 30, 20 of 20
   * - ``bi_flow_checker_compact_metal_eco`` (release 1.2)
     - PASS: 2, 14, 16, 3, 2 and 24 items
     - 99.46%, 97.20%
     - 30 of 30, 20 of 20
   * - ``bi_flow_checker_lowpower_eco`` (release 1.3)
     - PASS: 2, 14, 16, 3, 2 and 24 items
     - 99.46%, 97.20%
     - 30 of 30, 20 of 20
   * - ``bi_flow_checker_lowpower_metal_eco`` (release 1.3)
     - PASS: 2, 14, 16, 3, 2 and 24 items
     - 99.46%, 97.20%
     - 30 of 30, 20 of 20

Each run ended ``SIGNOFF PARTIAL ... 6 passed`` (the layout checks were not in
``--only``, and those revisions' whole sign-offs stand from their releases).
The gate-level items include ``synth/test=rule_select_all`` and
``final/test=rule_select_all`` on the rebuilt netlists. The sweeps' notes
were the same in all five runs, at 1.0 ns::

  sweep to 1: ring edge at cycle 7878, BISnps from cycle 7874, 2 of 12 under the old rule
  sweep to 0: ring edge at cycle 8148, BISnps from cycle 8144, 2 of 12 under the old rule

So the drain keeps both sweeps' ring edges inside their twelve BISnps at
1.0 ns as well as at 909 ps.

Fresh clone
-----------

The release runs ran in one clone of main at ``626056c`` with no ``build``
folder, beside the main checkout, so that the sign-off's lock check finds the
locked files (a first base release run in a clone elsewhere passed with its
lock check not applicable, ``there is no ../shared/lock``, and was stopped
and run again here). The clone built the speed grade's base, the source
copies and both ECOs from the committed files. Its routed DEFs and GDS are
byte-identical to the record runs' and to release 1.4's (base
``bab95b5d...``, all-layer ECO ``54740d66...``, metal-only ECO
``c3698d8a...``).

Release runs
------------

The speed grade's three configurations were judged against the release bars
in the clone, one whole sign-off after the other::

  make signoff-fast SIGNOFF_FLAGS=--release THREADS=8              (27 min 35 s)
  make signoff-fast-eco SIGNOFF_FLAGS=--release THREADS=8          (23 min 40 s)
  make signoff-fast-metal-eco SIGNOFF_FLAGS=--release THREADS=8    (26 min 6 s)

The base::

  PASS  lock         3 of 3 items passed
  SIGNOFF PASS bi_flow_checker_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)          (the routed netlist against the low-power RTL)
  reset: 0 of 400 cycles with an unknown control output
  targets: PASS

The all-layer ECO::

  PASS  lock         2 of 2 items passed
  SIGNOFF PASS bi_flow_checker_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)          (the ECO's routed netlist against the changed RTL)
  frozen macros and grid: PASS
  targets: PASS

The metal-only ECO::

  PASS  lock         2 of 2 items passed
  SIGNOFF PASS bi_flow_checker_fast_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)          (the ECO's routed netlist against the changed RTL)
  frozen macros and grid: PASS
  layers that differ: 12 (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)
  targets: PASS

Nothing stands in ``signoff/pending`` except ``floorplan-fast``, the
project's own row for the floorplan check's waiver of bank 5's table
registers, with its reason.

CI
--

CI (``.ci/run``, which calls ``make ci``) passed with an empty HOME on a clean
clone of ``626056c`` in 16 minutes 38 seconds (998 s), at the lowest priority
beside the first base release run.
The release's later commits change only run records and documents.
