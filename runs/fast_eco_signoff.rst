Speed grade ECO revisions, release 1.4.1
========================================

Release 1.4.1 changes the ECO's bench patch by one line: ``drain()`` between
the generated traffic of ``+test=rule_select_change`` and its rule-select
sweep (``745f18d``; the cause and the fix are in the verification plan,
"The rule-select sweep at 909 ps"). The RTL patch is byte-identical, and the
speed grade's pending rows for the bench, coverage, mutant and gate-level
runs of ``test=rule_select_all`` are removed. The two ECO revisions of the
1.1 GHz speed grade were then signed off from the committed files, one after
the other::

  make signoff-fast-eco SIGNOFF_FLAGS=--record THREADS=8          (commit 745f18d)
  make signoff-fast-metal-eco SIGNOFF_FLAGS=--record THREADS=8    (commit 745f18d)

The speed grade's base is release 1.4's (``make signoff-fast``, commit
``c7d92f3``, ``runs/fast.rst``). The layout pictures are
``runs/layout_fast_eco.png`` and ``runs/layout_fast_metal_eco.png``, which the
two runs drew again byte-identical to release 1.4's.

The bench before and after the change
-------------------------------------

The sign-off's bench check of each ECO configuration, at 909 ps (the bench
runs 0.910 ns, since its 1 ps precision rounds the half period)::

  signoff run signoff/bi_flow_checker_fast_eco.toml --only design,bench -j 4
  signoff run signoff/bi_flow_checker_fast_metal_eco.toml --only design,bench -j 4

Before, at ``de095f0`` with the speed grade's ECO rows taken out of
``signoff/pending``, both configurations failed alike::

  FAIL  bench        15 of 16 items passed, 114 s
        fail run/test=rule_select_all: BENCH FAIL cycle 7877: sweep: bank 4 slot 100 is busy or marked before the trace, after: [0] test rule_select_all, seed 1, station 5
  SIGNOFF FAIL bi_flow_checker_fast_eco (not signed off): 1 passed; failed: bench; ...
  SIGNOFF FAIL bi_flow_checker_fast_metal_eco (not signed off): 1 passed; failed: bench; ...

After, with the changed patch (``745f18d``)::

  PASS  bench        16 of 16 items passed, 125 s
  SIGNOFF PARTIAL bi_flow_checker_fast_eco (not signed off): 2 passed; ...
  PASS  bench        16 of 16 items passed, 131 s
  SIGNOFF PARTIAL bi_flow_checker_fast_metal_eco (not signed off): 2 passed; ...

The sweeps' notes in ``run.test=rule_select_all.log`` (the bench does not stop
at a failed check, so the sweeps ran before the change too):

.. list-table::
   :header-rows: 1

   * - run at 909 ps
     - sweep to 1
     - sweep to 0
   * - before (``de095f0``), failed
     - ring edge at cycle 7921, BISnps from cycle 7916, 3 of 12 under the old rule
     - ring edge at cycle 8206, BISnps from cycle 8202, 3 of 12 under the old rule
   * - after (``745f18d``), passed
     - ring edge at cycle 7965, BISnps from cycle 7960, 3 of 12 under the old rule
     - ring edge at cycle 8250, BISnps from cycle 8246, 3 of 12 under the old rule

The drain adds 44 cycles before the first sweep. Both sweeps still put the
ring edge inside their twelve BISnps. At 1.0 ns the changed bench is judged on
the five released ECO revisions (``runs/release_1.4.1.rst``).

A probe outside the sign-off ran each rule-select test on its own in the
four-state simulator (``poppy sim`` on the ECO's source copy, ``+test=NAME
+period_ns=P``), with the bench patch before and after the change:

.. list-table::
   :header-rows: 1

   * - test
     - before, 0.909 ns
     - before, 1.0 ns
     - after, 0.909 ns
     - after, 1.0 ns
   * - ``rule_select``
     - not run
     - not run
     - BENCH PASS
     - BENCH PASS
   * - ``rule_select_skew``
     - not run
     - not run
     - BENCH PASS
     - BENCH PASS
   * - ``rule_select_change``
     - BENCH FAIL: bank 3 slots 100 and 101 busy before the trace (cycle 3792)
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
   * - ``rule_select_reset``
     - not run
     - not run
     - BENCH PASS
     - BENCH PASS
   * - ``rule_select_all``
     - BENCH FAIL: bank 4 slot 100 (cycle 7877)
     - BENCH PASS
     - not run (the sign-off ran it)
     - not run (the sign-off ran it)

Run alone, ``rule_select_change`` meets the same fault at the same line on
another bank's queue. No other rule-select test failed, so no second fault of
this kind was found.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade base (release 1.4, ``c7d92f3``)
     - all-layer ECO (``745f18d``)
     - metal-only ECO (``745f18d``)
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup at SS; hold at FF and SS
     - +23.0 ps; +7.6, +25.2 ps
     - +23.0 ps; +7.7, +25.3 ps
     - +23.0 ps; +7.8, +25.1 ps
   * - shift setup at SS
     - +5.10 ns
     - +5.07 ns
     - +5.06 ns
   * - worst loop by the layout tool
     - +126.5 ps (bank 7)
     - +100.5 ps (bank 0)
     - +21.2 ps (bank 7)
   * - power at the workload
     - 53.1 mW
     - 53.1 mW
     - 53.1 mW
   * - drop at the workload, VDD and VSS
     - 1.06%, 0.98%
     - 1.06%, 0.99%
     - 1.06%, 0.98%
   * - coverage, lines and branches
     - 99.46%, 97.15%
     - 99.46%, 97.20%
     - 99.46%, 97.20%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - cells
     - 71,987 placed
     - 72,170 placed, 219 added, 0 resized or moved
     - 71,987 placed, 0 added, resized or moved
   * - port register skew, ``core_clk`` slow
     - 16.3 ps
     - 16.3 ps
     - 16.2 ps
   * - SLVT share
     - 1.2%
     - 1.2% (886 of 72,170)
     - 1.2% (884 of 71,987)
   * - equivalence tool on the routed netlist
     - EQUIVALENT
     - EQUIVALENT (changed RTL)
     - EQUIVALENT (changed RTL)
   * - own checks (scan shift, reset X, targets)
     - pass
     - pass
     - pass

The ECOs' coverage and mutant figures are their own at 909 ps, in place of
release 1.3's at 1.0 ns; they come out the same as the low-power ECO's there.
Every figure that ``--record`` keeps came out equal to the row already in
``runs/signoff.csv``, so the file did not change.

The layouts
-----------

The bench is not an input of any layout. The changed patch made the ECOs'
source copy again, and synthesis, the gate-level patch and both layout ECOs
ran again from it, to the same results as release 1.4's:

.. list-table::
   :header-rows: 1

   * - revision
     - routed DEF, sha256
     - GDS, sha256
   * - speed grade base
     - ``bab95b5d5bb010e7...``
     - ``fe1e258181f89e32...``
   * - all-layer ECO
     - ``54740d6609dafcd9...``
     - ``4f56d02278f3d549...``
   * - metal-only ECO
     - ``c3698d8af97be29b...``
     - ``a74ca9f69900658f...``

Written again from the two runs' reports, the loop table by bank
(``scripts/loop_table.py``, ``runs/fast_loop.rst``) and the metal-only ECO's
mask table (``scripts/gds_layer_diff.py``, ``runs/fast_metal_eco_masks.rst``)
are byte-identical to release 1.4's. The loop by bank, by the layout tool at
the slow corner:

.. list-table::
   :header-rows: 1

   * - bank
     - base (ps)
     - all-layer ECO (ps)
     - change (ps)
     - metal-only ECO (ps)
     - change (ps)
   * - 0
     - 174.3
     - 100.5
     - -73.8
     - 116.0
     - -58.3
   * - 1
     - 136.7
     - 136.1
     - -0.6
     - 124.6
     - -12.1
   * - 2
     - 146.7
     - 146.7
     - +0.0
     - 140.4
     - -6.3
   * - 3
     - 168.2
     - 100.5
     - -67.7
     - 53.5
     - -114.7
   * - 4
     - 132.9
     - 118.8
     - -14.1
     - 74.1
     - -58.8
   * - 5
     - 150.3
     - 149.6
     - -0.7
     - 149.1
     - -1.2
   * - 6
     - 153.1
     - 152.5
     - -0.6
     - 113.7
     - -39.4
   * - 7
     - 126.5
     - 116.0
     - -10.5
     - 21.2
     - -105.3

The metal-only ECO changes 12 masks against the speed grade's own GDS (M2 to
M7, V1 to V6); the front-end layers, M1, V0 and V7 to M9 are unchanged, and
every cell and fill stays in its place (frozen ``base_layers``).

Report excerpts
---------------

From each run's console, then items of its ``report.json`` (paths cut):

All-layer ECO (``make signoff-fast-eco``)::

  PASS  bench        16 of 16 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 285 s
  PASS  mutants      2 of 2 items passed, 637 s
  PASS  gatesim      24 of 24 items passed, 638 s
  SIGNOFF PASS bi_flow_checker_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  Verdict: EQUIVALENT (exit 0)
  frozen macros and grid: PASS
  PASS  loop after the ECO: worst bank 0 at 100.5 ps, at least 0 in every bank, none under it
  PASS  ECO cells: cells_added 219, cells_resized 0, cells_moved 0, 219 in all, at most 400
  targets: PASS

  slack     setup/func/SS 0.023016 ns (at least 0), event_ready to u_reporter.u_output.refused$_DFF_P_/D
  slack     hold/func/FF 0.007669 ns (at least 0), spares.bank_0.flop_1/QN to u_bank_0.u_slots.gen_group[0].group_mark[15]$_DFF_P_/SI
  ir        drop/VDD 1.0594 % (at most 3), 7.42 mV at clkbuf_leaf_1_core_clk (46.116, 32.13)
  ir        drop/VSS 0.985 % (at most 3), 6.9 mV at clkbuf_leaf_1_core_clk (46.116, 32.4)
  coverage  lines 99.463 % (at least 90), 1111 of 1117 covered
  coverage  branches 97.201 % (at least 90), 382 of 393 covered
  mutants   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  mutants   control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
  gatesim   synth/test=rule_select_all passes from seed1, seed2, seed3, ones
  gatesim   final/test=rule_select_all passes from seed1, seed2, seed3, ones

Metal-only ECO (``make signoff-fast-metal-eco``)::

  PASS  gatesim      24 of 24 items passed, 719 s
  PASS  mutants      2 of 2 items passed, 736 s
  SIGNOFF PASS bi_flow_checker_fast_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  Verdict: EQUIVALENT (exit 0)
  frozen macros and grid: PASS
  layers that differ: 12 (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)
  PASS  loop after the ECO: worst bank 7 at 21.2 ps, at least 0 in every bank, none under it
  PASS  ECO cells: cells_added 0, cells_resized 0, cells_moved 0, 0 in all, at most 400
  targets: PASS

  slack     setup/func/SS 0.023007 ns (at least 0), event_ready to u_reporter.u_output.refused$_DFF_P_/D
  slack     hold/func/FF 0.007752 ns (at least 0), spares.bank_0.flop_1/QN to u_bank_0.u_slots.gen_group[0].group_mark[15]$_DFF_P_/SI
  ir        drop/VDD 1.0593 % (at most 3), 7.41 mV at clkbuf_leaf_1_core_clk (46.116, 32.13)
  ir        drop/VSS 0.98486 % (at most 3), 6.89 mV at clkbuf_leaf_1_core_clk (46.116, 32.4)
  coverage  lines 99.463 % (at least 90), 1111 of 1117 covered
  coverage  branches 97.201 % (at least 90), 382 of 393 covered
  mutants   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  mutants   control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

Not checked, or left
--------------------

- The floorplan check's waiver for bank 5's table registers
  (``floorplan-fast``, ``scripts/fast_floorplan_waivers.csv``) stands, as in
  release 1.4: the placement is unchanged.
- DRC runs on a sample of windows, antennas are not judged, LVS treats the
  register files as black boxes, and every slack through a register file
  rests on its typical-only view.
