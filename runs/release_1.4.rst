Release 1.4
===========

Release 1.4 holds eleven configurations: release 1.0's base and ECO, release
1.2's three compact revisions and release 1.3's three low-power revisions, all
unchanged, and the 1.1 GHz speed grade's three: its base, the rule select by
the all-layer ECO, and the rule select on its own spares by a metal-only ECO.
The speed grade's figures come from the record runs in "1.1 GHz speed grade"
(``runs/fast.rst``), and the released revisions' rows in
``runs/signoff.csv`` stand as they were.

Fresh clone
-----------

Everything below ran in one clone of main at ``bb61647`` with no ``build``
folder, pulled to ``c49ffa6`` (run records and documents only) before the
release runs. First ``make fast-eco`` and ``make fast-metal-eco`` were started
together: the metal-only build made the source copies and the speed grade's
base under their locks while the other waited, and both ended with exit 0 in
4 minutes 18 seconds. The base-locked target now makes the build folder before
it takes the base folder's lock, which a fresh clone has not got (the review
point of release 1.3). The same two targets of the low-power revision, started
together in a fresh clone of ``1370f2a``, also both ended with exit 0, and gave
release 1.3's routed DEFs.

The three routed DEFs and GDS of the speed grade from the clone are
byte-identical to those of the record runs (base ``bab95b5d...``, all-layer
ECO ``54740d66...``, metal-only ECO ``c3698d8a...``).

Releases 1.0 to 1.3
-------------------

In the same clone ``make gds``, ``make eco``, ``make compact-gds``,
``make compact-eco``, ``make compact-metal-eco``, ``make lowpower-gds``,
``make lowpower-eco`` and ``make lowpower-metal-eco`` rebuilt the eight
released configurations from the committed files. Every routed DEF and GDS is
byte-identical to release 1.3's:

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
   * - low-power base (release 1.3)
     - ee44df7ee4604239...
     - 4c7cb7e00d721ed7...
   * - low-power all-layer ECO (release 1.3)
     - 5b7786a5154e0a09...
     - f3828c0e8fb84380...
   * - low-power metal-only ECO (release 1.3)
     - 7413a2da870e17fd...
     - 2925f95ec417c668...

Their release runs were therefore not repeated.

Release runs
------------

The speed grade's configurations were judged against the release bars in the
clone, one after the other::

  make signoff-fast SIGNOFF_FLAGS=--release THREADS=8
  make signoff-fast-eco SIGNOFF_FLAGS=--release THREADS=8
  make signoff-fast-metal-eco SIGNOFF_FLAGS=--release THREADS=8

The base passed, with the project's own checks::

  SIGNOFF PASS bi_flow_checker_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)          (the routed netlist against the low-power RTL)
  targets: PASS

The all-layer ECO's release run failed on the open rows alone. Under the
release bars an open item fails, and the bench, coverage, mutant and
gate-level runs of the locked ECO bench's ``test=rule_select_all`` are open
(``signoff/pending``, and "Not checked, or left" in ``runs/fast.rst``). Every
other check passed, with the record check and the project's own checks::

  SIGNOFF FAIL bi_flow_checker_fast_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)          (the ECO's routed netlist against the changed RTL)
  frozen macros and grid: PASS
  targets: PASS

The metal-only ECO's release run failed on the same open rows alone::

  SIGNOFF FAIL bi_flow_checker_fast_metal_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)
  frozen macros and grid: PASS
  layers that differ: 12 (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)
  targets: PASS

So the speed grade's base is released, and its two ECO revisions are
delivered with their open rows until the locked ECO bench passes at 909 ps.
Apart from ``floorplan-fast``, a row of the project's own with a written
waiver, nothing else stands in ``signoff/pending``.

CI
--

CI (``.ci/run``, which calls ``make ci``) passed with an empty HOME on a clean
clone of ``0377fdd`` in 8 minutes 30 seconds, at the lowest priority beside the
release runs. Its layout lane now runs the speed grade through placement with
equivalence, the early sign-off run and the floorplan check, with the speed
grade's one waiver printed. A first pass on ``6d62499`` failed that floorplan
check on bank 5's table registers (see ``runs/fast.rst``), which led to the
waiver.

Hand-off views
--------------

``make handoff-fast`` built the views of the speed grade's three revisions in
the clone (``build/handoff/fast/base``, ``eco`` and ``metal_eco``), each
timing model in a layout session of its own corner, and the ``func`` SDC with
the 909 ps core clock. As ``scripts/release_files.py`` listed them:

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
base/bi_flow_checker.gds      103892678  fe1e258181f89e320468d53d67809038ee52f726729009b959254879aa63f705
base/bi_flow_checker.lef         689172  94d0a9aa32cb474e3157c90d1af28ea074f0d691a11019efd42fc99a4cee958e
base/bi_flow_checker.v          9521557  fbf1afba1b61a38fc6e9d0add1f33db2d47a97412740712a96d55f51fefa567c
eco/bi_flow_checker.gds       104255314  4f56d02278f3d54954c6a2f1922fe115ea2aa8a8b91eead6e8a41767be8b18fe
eco/bi_flow_checker.lef          685301  9fe2af22ee343bab8d7d502627cc35c78c3b34854647195129ea0a6bd39a4dd5
eco/bi_flow_checker.v           9542844  109e4c2628d8f3061134bca9a72664f6e1f5ca2dc71b00cd6e42389a23f4abe9
metal_eco/bi_flow_checker.gds 104361946  a74ca9f69900658fd54972cc47004c7829718ffe161e3427f91f56bab50115cf
metal_eco/bi_flow_checker.lef    683146  216aa72533d28e36d1429d7299fcd8fb7fb6360ea1df20381be0ab44d2dd530a
metal_eco/bi_flow_checker.v     9523871  920a30a06fa3b2d2766eb7deef9008345417d1e9bc40c7329a63a20edf42d2fb
============================  =========  ================================================================
