Ring reset and capacity repair
==============================

Release 1.6 mends three faults of the RTL that every configuration shares.
A ring reset reached ``ring_out_valid`` and the station's flops one ring edge
late, because the station acted only on its registered copy of the
synchronized reset, so the slot that the reset's first edge sampled was
still served and answered. In the ECO revisions the ring-side rule select
was cleared by the same registered copy and fed the core's synchronizer
directly, so BISnps up to the 18th core edge after the assertion still took
the new rule. The snoop filter compared the capacity with the unsaturated
17-bit peak, so a set granted past 65,535 raised capacity records with the
capacity at 65,535.

The station now clears its flops from the synchronized reset and its
registered copy alike (``in_reset``), and ``ring_out_valid`` is its flop
masked by the synchronized reset. The registered copy still holds the station
for one edge after the release, so the first slot served stays the one
sampled at the fourth ring edge. In the ECO's patch the ring flop clears on
``in_reset``, and the ring reset masks the bit on its way into
``u_rule_select_sync``. The capacity compare takes the stopped peak, as the
record and the high-water mark do. The commits are ``875d426`` (RTL and the
ECO's patch) and ``1f8f23e`` (the reset bound's comment).

Bench before and after
----------------------

The bench is the locked one with the three new tests: ``+test=ring_reset``
puts a write to ``SNOOP_CAPACITY`` in the slot that the reset's first edge
samples, ``+test=snoop`` ends with one set granted four times per cycle for
16,400 cycles at a capacity of 65,535, and the ECO bench sweeps twelve
BISnps across a ring reset. Each entry is the sign-off's bench check: on the
unmended RTL (``4d08651`` with the new bench) by ``signoff run ... --only
design,bench``, on the mended RTL by the record runs below, and for the
speed grade's ECO by ``--only design,bench``.

.. list-table::
   :header-rows: 1

   * - configuration
     - unmended RTL
     - mended RTL
   * - base, compact
     - FAIL 13 of 15 (``snoop``, ``ring_reset``)
     - PASS 15 of 15
   * - low-power, 1.1 GHz, deep-table
     - FAIL 13 of 15 (``snoop``, ``ring_reset``)
     - PASS 15 of 15
   * - ECO (base and compact copies), low-power ECO, deep-table ECO
     - FAIL 13 of 16 (``snoop``, ``ring_reset``, ``rule_select_all``)
     - PASS 16 of 16
   * - 1.1 GHz ECO
     - FAIL 13 of 16 (``snoop``, ``ring_reset``, ``rule_select_all``)
     - FAIL 15 of 16 (``rule_select_all``, see below)

The failing lines on the unmended RTL, base and ECO (the other
configurations fail the same runs)::

    fail run/test=snoop: BENCH FAIL scoreboard: cycle 31740: snoop-filter record
      that the model does not expect: kind 6 source 8 rule 0 ts 0000 address
      0000000001d6 channel 0 opcode 0 detail 0000ffffffff
    fail run/test=ring_reset: BENCH FAIL cycle 723: ring_out_valid is not 0
      during the ring reset
    fail run/test=rule_select_all: BENCH FAIL scoreboard: cycle 9575: bank 2
      record differs, after: [8907] sweep to 0 by a ring reset: ring edge at
      cycle 8623, BISnps from cycle 8617, 4 of 12 under the old rule

On the mended RTL the sweep by a ring reset gives, at 1.0 GHz::

    [8907] sweep to 0 by a ring reset: ring edge at cycle 8623, BISnps from
      cycle 8617, 4 of 12 under the old rule

The speed grade's ECO bench
---------------------------

On the mended RTL the speed grade's ECO bench still fails one run::

    fail run/test=rule_select_all: BENCH FAIL scoreboard: cycle 10091: records
      were lost where the test allows none: kind 10 source 8 rule 0 ts 0000
      address 000000000000 channel 0 opcode 0 detail 000000000001

The failure is in ``rule_select_reset``, after the ring-reset sweep. Four
flows of the seeded background traffic got their MemData before the test's
core reset, which empties their sets and marks them of unknown history.
Their BIRspI then arrive in two consecutive cycles (sets 0x79 and 0x33 at
cycle 10073, 0xac and 0x1b at 10074), two to each table, and each raises an
unknown-history record. The record stage takes one record a cycle, so the
record of set 0xac finds its table's slot still holding that of 0x79 and is
lost, and the snoop filter reports the loss as a records-lost record with
source 8, as the specification's snoop-filter model says. The scoreboard
allows no such loss.

The 909 ps period moves seed 1's traffic there: a ring cycle lasts 11 core
cycles instead of 10. The same compiled bench run with ``+period_ns=1.0``
passes, and at 1.0 ns the run gives the same source-8 loss with seeds 12 and
15. Without the ring-reset sweep the timeline moves and seed 1 passes at
909 ps, while seed 9 loses two records. The design is right by the
specification, and the locked bench needs to allow the loss or keep the
burst away. ``signoff/pending`` lists the run for both ECO revisions of the
speed grade, as the locked pending list allows.

Layout runs
-----------

Every configuration was laid out again from the mended RTL with the
committed flow (``make signoff...`` with ``THREADS=8``), and a configuration
is signed off by its record run (``SIGNOFF_FLAGS=--record``). The first runs
found these faults in the flow and the project's checks, each mended before
the record run of the configurations that it touches:

- The first base run failed two checks. The crossings check listed 40
  crossings from ``ring_rst_n`` with no entry, because the station's
  registers now take the synchronized reset itself, through the
  synchronizer's clear. They are listed as the core reset's distribution
  registers are (``2776bac``), and in the ECO revisions the reset's path into
  the rule select's synchronizer too. The electrical check found ``scan_en``
  on logic with no buffer: only a later repair had buffered it in release
  1.0's outline, and this time it did not, so the pin buffer that the
  derivatives place is placed in every outline (``0728f9d``). The targets
  check found the row of ``u_ring_station.ring_out_valid`` stale, since the
  flop is now ``out_valid`` (``b8d5f5e``).
- CI's floorplan check found bank 1's table registers 2.0 um inside its
  macro's pin edge on the new base. The bank's loop keeps 153.1 ps, so the
  fault is waived with its reason (``scripts/base_floorplan_waivers.csv``,
  row ``floorplan-base`` of ``signoff/pending``). On the speed grade's new
  placement bank 5's fault of release 1.4 is gone, so its waiver and the
  ``floorplan-fast`` row are removed.
- On the low-power base a scan link passes a ``CKINVDCx20``, which the ECO's
  scan-form script and the own checks' chain tracer did not count as an
  inverter (``22b8fcf``).
- The metal-only patches on the new bases differ from release 1.5's and
  need gates that the spare mixes lack: OA211x2 and OR5x1 (deep-table),
  AND5x1 and OAI22x1 (low-power), AOI211x1 and OA33x2 (1.1 GHz). Each has
  fallback forms of two or three spares in
  ``flow/metal_eco_fallbacks.tcl``. The speed grade's OAI21x1 went to a
  spare at the ring station, which left bank 5's loop at -52.0 ps on global
  routes, so OAI21 has a form too and takes its own site's spares only.
- In the deep-table and 1.1 GHz patches one inverter of the rule select
  serves six banks. On one spare INVx1 it drove 34 fF at 447 ps of slew and
  left the derivative's bank 6 loop at +0.1 ps, and the speed grade kept
  5.4 ps of setup. The layout ECO now puts a spare inverter at each site,
  fed from the buffered rule select (``eco_fanout_site_inverters``), which
  gave +79.6 ps and +121.0 ps of loop by the layout tool in trials on the
  built bases.

Record runs
-----------

Each record run is ``make signoff... SIGNOFF_FLAGS=--record THREADS=8``, one
at a time. Every run below ended in SIGNOFF PASS with the project's own
checks passing, except the speed grade's two ECOs (see "Not run or not
met"), and every ECO and derivative netlist was proved EQUIVALENT to its
RTL. The "before" figures are release 1.5's record runs. The loop is
the worst bank by the layout tool, before the rule select for a base and
after it for an ECO. The deep-table metal-only ECO's first record run, at
``7f67c03``, was killed by the out-of-memory killer after its macros check,
while a CI run and a partial check shared the machine; it was run again
alone on the same layout at ``744a8f9``.

.. list-table::
   :header-rows: 1

   * - configuration
     - commit
     - setup, before and after
     - hold, before and after
     - loop, before and after
     - power, before and after
   * - base
     - ``b8d5f5e``
     - +61.1, +75.7 ps
     - +7.4, +2.0 ps
     - +129.4 (6), +118.7 (6) ps
     - 103.8, 104.6 mW
   * - ECO
     - ``b8d5f5e``
     - +60.5, +75.9 ps
     - +7.6, +2.3 ps
     - +131.8 (6), +116.9 (2) ps
     - 103.8, 104.6 mW
   * - compact base
     - ``9577891``
     - +71.0, +43.6 ps
     - +10.1, +7.9 ps
     - +118.6 (7), +145.9 (6) ps
     - 103.9, 104.3 mW
   * - compact all-layer ECO
     - ``19478a7``
     - +70.6, +43.5 ps
     - +10.1, +7.8 ps
     - +69.3 (2), +114.4 (2) ps
     - 103.9, 104.4 mW
   * - compact metal-only ECO
     - ``c3a7cf6``
     - +70.9, +43.5 ps
     - +10.1, +7.6 ps
     - +90.2 (2), +50.2 (3) ps
     - 103.9, 104.4 mW
   * - low-power base
     - ``dca4e4d``
     - +57.0, +64.5 ps
     - +7.7, +8.1 ps
     - +126.6 (7), +132.9 (1) ps
     - 51.4, 51.4 mW
   * - low-power all-layer ECO
     - ``100c401``
     - +57.0, +64.3 ps
     - +7.9, +8.1 ps
     - +102.4 (1), +104.7 (4) ps
     - 51.4, 51.4 mW
   * - low-power metal-only ECO
     - ``3c13c48``
     - +57.0, +64.6 ps
     - +7.8, +8.2 ps
     - +88.2 (1), +41.3 (7) ps
     - 51.4, 51.4 mW
   * - 1.1 GHz base
     - ``f661962``
     - +23.0, +39.9 ps
     - +7.6, +10.4 ps
     - +126.5 (7), +137.1 (3) ps
     - 53.1, 52.8 mW
   * - 1.1 GHz all-layer ECO (not signed off, below)
     - ``744a8f9``
     - +23.0, +41.6 ps
     - +7.7, +10.4 ps
     - +100.5 (0), +94.9 (1) ps
     - 53.1, 52.8 mW
   * - 1.1 GHz metal-only ECO (not signed off, below)
     - ``002fb34``
     - +23.0, +40.0 ps
     - +7.8, +10.4 ps
     - +21.2 (7), +121.0 (2) ps
     - 53.1, 52.8 mW
   * - deep-table base
     - ``551c8f3``
     - +25.6, +50.1 ps
     - +9.0, +8.9 ps
     - +99.8 (1), +116.4 (5) ps
     - 71.0, 71.8 mW
   * - deep-table all-layer ECO
     - ``5119e3b``
     - +25.6, +49.8 ps
     - +9.0, +8.9 ps
     - +72.9 (6), +71.9 (7) ps
     - 71.0, 71.8 mW
   * - deep-table metal-only ECO
     - ``744a8f9``
     - +25.6, +50.1 ps
     - +9.0, +9.1 ps
     - +68.7 (1), +78.5 (6) ps
     - 71.0, 71.8 mW

The ECO cells, added, resized and moved, are 220/0/0 (ECO), 203/0/0
(compact), 206/0/0 (low-power) and 217/5/4 (deep-table); each metal-only ECO
adds, resizes and moves none. The low-power metal-only ECO changes 11 masks
(M2 to M6, V1 to V6) and keeps 289.9 ps as its worst slew, the compact one
12 masks (M2 to M7, V1 to V6) and 309.0 ps, and the deep-table one 12 masks
(M2 to M7, V1 to V6) and 313.4 ps, at a scan enable pin. Over the traffic
window the bases draw 109.7 mW (compact), 73.2 mW (low-power), 77.6 mW
(1.1 GHz) and 93.7 mW (deep-table), by ``make compact-power-window`` and its
like on the same layouts.

Excerpt of the base's run::

    SIGNOFF PASS bi_flow_checker: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    PASS  loop reserve: worst bank 6 at 118.7 ps, at least 60 in every bank
    PASS  port skew core_clk (slow, latest): 285 registers within 13.1 ps of
      the mean 318.9 ps, at most 30
    targets: PASS

Not run or not met
------------------

- The speed grade's all-layer and metal-only ECOs are not signed off on the
  mended RTL. Their bench fails ``rule_select_all`` as described above, and
  the coverage, mutant and gate-level runs, which include that run, fail
  with it (for the gate-level runs, on the synthesized and the routed
  netlist from every starting state). Every other check passed in their
  record runs (rows above), and so did the equivalence proof (EQUIVALENT),
  the frozen macros and grid, the mask check (12 masks, M2 to M7 and V1 to
  V6, for the metal-only ECO) and the project's own checks. The all-layer
  ECO adds 165 cells and resizes and moves none; the metal-only ECO adds,
  resizes and moves none. The all-layer ECO's run ended::

    SIGNOFF FAIL bi_flow_checker_fast_eco (not signed off): 25 passed;
      failed: coverage, mutants, gatesim; open: bench; ...

  Those three checks were then listed in ``signoff/pending`` with the bench
  run, and the metal-only ECO's run ended::

    SIGNOFF OPEN bi_flow_checker_fast_metal_eco (not signed off): 25 passed;
      open: bench, coverage, mutants, gatesim; ...
    OPEN  bench        15 of 16 items passed
      fail run/test=rule_select_all: BENCH FAIL scoreboard: cycle 10091:
      records were lost where the test allows none: kind 10 source 8 ...
      detail 000000000001, after: [9067] sweep to 0 by a ring reset: ring
      edge at cycle 8761

  The bench is locked, so the project cannot change it. The mended locked
  bench and the two revisions' sign-off on it are in the run record "Speed
  grade's ECOs on the mended bench" (``runs/fast_eco_bench.rst``).
- The base's worst hold end is +2.0 ps (ECO +2.3 ps), at ``scan_in[13]`` into
  the first flop of chain 13, below the 6 ps that the flow repairs to on
  estimates. It meets the specification's 0 ps.
- The release runs and the hand-off views of release 1.6 are in the record
  "Release 1.6" (``runs/release_1.6.rst``).
