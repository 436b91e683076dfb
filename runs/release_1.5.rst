Release 1.5
===========

Release 1.5 adds the deep-table derivative's three configurations (run record
"Deep-table derivative", ``runs/deep.rst``) to the eleven of release 1.4.1,
which are unchanged.

Release runs
------------

The release runs ran from one fresh clone of ``b493d1d``, placed beside the
main checkout, with no ``build`` folder, one whole sign-off at a time. The
clone built the three layouts first (``make deep-eco`` and ``make
deep-metal-eco``), and their routed DEFs and GDS came out byte-identical to
the record runs':

.. list-table::
   :header-rows: 1

   * - configuration
     - routed DEF, sha256
     - GDS, sha256
   * - deep-table base
     - ``e85feaa058c0f80b...``
     - ``c1f368656b140c82...``
   * - all-layer ECO
     - ``1a4d1a2feebff276...``
     - ``97a11a938a77ef2a...``
   * - metal-only ECO
     - ``c58742d1e8f8bb98...``
     - ``a545ff3c09a03e78...``

The clone was pulled to ``55344b7``, which adds the metal-only ECO's recorded
figures, before that configuration's release run.

::

  make signoff-deep SIGNOFF_FLAGS=--release THREADS=8
    SIGNOFF PASS bi_flow_checker_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  record       20 of 20 items passed
  make signoff-deep-eco SIGNOFF_FLAGS=--release THREADS=8
    SIGNOFF PASS bi_flow_checker_deep_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  record       20 of 20 items passed
  make signoff-deep-metal-eco SIGNOFF_FLAGS=--release THREADS=8
    SIGNOFF PASS bi_flow_checker_deep_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  record       20 of 20 items passed
    layers that differ: 12 (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)

Each run's equivalence proof gave EQUIVALENT, and the project's own checks
(scan shift, reset from X and the targets check) passed. After the three runs
the clone's working tree was clean: the layout pictures that the sign-off
targets draw came out byte-identical to the committed ones.

Releases 1.0 to 1.4.1
---------------------

The eleven configurations of releases 1.0 to 1.4.1 were rebuilt twice, at
eight threads, with ``make gds``, ``eco``, ``compact-gds``, ``compact-eco``,
``compact-metal-eco``, ``lowpower-gds``, ``lowpower-eco``,
``lowpower-metal-eco``, ``fast-gds``, ``fast-eco`` and ``fast-metal-eco``:

- in the main checkout at ``03b1f60``, after the change to ``flow/place.tcl``
  that lets a configuration choose the scan enable's port buffer (the default
  stays a BUFx2);
- in the release clone, at ``55344b7``, after the three release runs, where
  none of their build folders existed yet, in two streams side by side.

Both times every routed DEF and GDS came out byte-identical to release
1.4.1's:

.. list-table::
   :header-rows: 1

   * - build folder
     - routed DEF, sha256
     - GDS, sha256
   * - ``flow``
     - ``2f1278a7297e64e1...``
     - ``43eabe955878633b...``
   * - ``eco``
     - ``533e3da414f876d8...``
     - ``9ff71b9715817cce...``
   * - ``compact``
     - ``caeb9b2c4cc6d7ed...``
     - ``4e7c0110b7397153...``
   * - ``compact_eco``
     - ``ac82e62e198a99c7...``
     - ``e9d4e9f6a64f6eb9...``
   * - ``compact_metal_eco``
     - ``8c182154335a38bb...``
     - ``306c3c502f7c52f9...``
   * - ``lowpower``
     - ``ee44df7ee4604239...``
     - ``4c7cb7e00d721ed7...``
   * - ``lowpower_eco``
     - ``5b7786a5154e0a09...``
     - ``f3828c0e8fb84380...``
   * - ``lowpower_metal_eco``
     - ``7413a2da870e17fd...``
     - ``2925f95ec417c668...``
   * - ``fast``
     - ``bab95b5d5bb010e7...``
     - ``fe1e258181f89e32...``
   * - ``fast_eco``
     - ``54740d6609dafcd9...``
     - ``4f56d02278f3d549...``
   * - ``fast_metal_eco``
     - ``c3698d8af97be29b...``
     - ``a74ca9f69900658f...``
