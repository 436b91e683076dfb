Release 1.3
===========

Release 1.3 holds eight configurations: release 1.0's base and ECO revisions
and release 1.2's three compact revisions, all unchanged, and the low-power
revision's three: its base, the rule select by the all-layer ECO, and the
rule select on the spares by a metal-only ECO. The low-power figures come from
the record runs in "Low-power revision: macro clock gating", and the released
revisions' rows in runs/signoff.csv stand as they were.

Release runs
------------

The low-power configurations were judged against the release bars from one
clean clone of main, at commit ``9048f8e`` for its layouts and pulled to
``df577f7`` (a Makefile change that adds the equivalence tool's proof of the
routed base to ``make signoff-lowpower``, and run records) before the first
release run, one run after the other::

  make signoff-lowpower SIGNOFF_FLAGS=--release THREADS=8
  make signoff-lowpower-eco SIGNOFF_FLAGS=--release THREADS=8
  make signoff-lowpower-metal-eco SIGNOFF_FLAGS=--release THREADS=8

Each ended as below, with the project's own checks::

  SIGNOFF PASS bi_flow_checker_lowpower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)          (the routed netlist against the low-power RTL)
  targets: PASS

  SIGNOFF PASS bi_flow_checker_lowpower_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)          (the ECO's routed netlist against the changed RTL)
  frozen macros and grid: PASS
  targets: PASS

  SIGNOFF PASS bi_flow_checker_lowpower_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)
  frozen macros and grid: PASS
  layers that differ: 12 (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)
  targets: PASS

Nothing stands in ``signoff/pending``.

Before the release runs, ``make lowpower-eco`` and ``make lowpower-metal-eco``
were started together in the clone (review point 1 of release 1.2). Both
ended with exit 0: the metal-only build made the low-power sources, the base
and the ECO's source copy, the all-layer build waited for each lock and then
found them current, and the two ECO stages ran side by side. The three routed
DEFs from the clone are byte-identical to those of the record runs (base
ee44df7e..., all-layer ECO 5b7786a5..., metal-only ECO 7413a2da...).

Releases 1.0 to 1.2
-------------------

In the same clone ``make gds``, ``make eco``, ``make compact-gds``,
``make compact-eco`` and ``make compact-metal-eco`` rebuilt the five released
configurations from the committed files. Every routed DEF and GDS is
byte-identical to release 1.2's:

.. list-table::
   :header-rows: 1

   * - configuration
     - routed DEF, sha256
     - GDS, sha256
   * - base (release 1.0)
     - 2f1278a7297e64e1...
     - 43eabe955878633b...
   * - ECO (release 1.0)
     - 533e3da414f876d8...
     - 9ff71b9715817cce...
   * - compact base (release 1.2)
     - caeb9b2c4cc6d7ed...
     - 4e7c0110b7397153...
   * - compact all-layer ECO (release 1.2)
     - ac82e62e198a99c7...
     - e9d4e9f6a64f6eb9...
   * - compact metal-only ECO (release 1.2)
     - 8c182154335a38bb...
     - 306c3c502f7c52f9...

Their release runs were therefore not repeated.

CI (``.ci/run``, which calls ``make ci``) passed with an empty HOME on a clean
clone of ``cc9d516`` in 8 minutes 47 seconds, at the lowest priority beside
the first release run. A first pass on a clean clone of ``d984102`` took 7
minutes 37 seconds beside layout runs. Release 1.2's CI took about 27 minutes
on the same machine.

Hand-off views
--------------

``make handoff-lowpower`` built the views of the three low-power revisions
(``build/handoff/lowpower/base``, ``eco`` and ``metal_eco``). The low-power
base was streamed to GDS twice, in main and in the clone, and both streams are
equal. As ``scripts/release_files.py`` listed them:

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
base/bi_flow_checker.gds      107710622  4c7cb7e00d721ed78bae165c48f5e212a38cc95c8fdc14d4bc770a59845572ba
base/bi_flow_checker.lef         688552  9bdacb49425d2259e1dd231b0b2e148dce8f69a0e009e9d50b96a9edccb30f66
base/bi_flow_checker.v          9532974  a11fc5b171ad5d2c158abb586337975b801d83f373275d7a7a7448f5b89f5fdc
eco/bi_flow_checker.gds       108066798  f3828c0e8fb8438038d2bc5e346d0c80aa522fd8434e649105d30b35419414ab
eco/bi_flow_checker.lef          687073  ecebfe32ad8088554e6fb6cd563838aca399a01eb2a7c25f2ab6fd7b676b91d7
eco/bi_flow_checker.v           9553375  a357c7e4c05f33e9e36a06de28a9ba6d871119dd0453f5a01f2d39fab0dbe8e4
metal_eco/bi_flow_checker.gds 108192000  2925f95ec417c66841acffc4e0f921789f9bf8facdc92f723017346ae2ad7ff1
metal_eco/bi_flow_checker.lef    686434  8b5469358375a7c5de05310d854ac7b57e36acd7f31c04c81f64d0d18d22e98f
metal_eco/bi_flow_checker.v     9534895  d41b2b7a1ea5225b30e7585c6b78e4cf14e0e9c3ffb8d1893ef4a96bee3d3a8c
============================  =========  ================================================================

Each folder also holds the netlist with supplies, Liberty and SPEF at the
slow, typical and fast corners, each written in a session of its own, and the
SDC of each mode. The released revisions' views were not built again.
