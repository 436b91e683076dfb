Release 1.6
===========

Release 1.6 mends the ring reset and the capacity compare in the RTL of every
configuration (run record "Ring reset and capacity repair",
``runs/ring_reset_repair.rst``, which holds the record runs). This record
holds the rebuild of every layout from a fresh clone and the release runs.

Fresh clone
-----------

One clone of main at ``002fb34``, placed beside the main checkout so that the
sign-off's lock check finds the locked files, with ``build`` linked to an
empty folder, built every layout from the committed files, one target after
the other at ``THREADS=8``: ``make eco`` (the base and the ECO, 4 min 53 s),
then ``make compact-eco``, ``compact-metal-eco``, ``lowpower-eco``,
``lowpower-metal-eco``, ``deep-eco``, ``deep-metal-eco``, ``fast-eco`` and
``fast-metal-eco`` (each base with its all-layer ECO in 3 to 6 minutes, each
metal-only ECO in under a minute). Every routed DEF and GDS came out
byte-identical to the one that the configuration's record run judged (the
checksums that the run lists under its inputs in ``report.json``):

.. list-table::
   :header-rows: 1

   * - configuration
     - routed DEF, sha256
     - GDS, sha256
   * - base
     - ``9778233308349592...``
     - ``b10de943d1d0f22c...``
   * - ECO
     - ``c8d7b9a754fe2958...``
     - ``6db75e70da3f0690...``
   * - compact base
     - ``58f3488cbc570640...``
     - ``feece961e9db95ff...``
   * - compact all-layer ECO
     - ``06d56d1a2f51eacf...``
     - ``924dffadab0a1b34...``
   * - compact metal-only ECO
     - ``5ac68ca80af27d2c...``
     - ``98d43503b6490d2c...``
   * - low-power base
     - ``98052eb6b22942c4...``
     - ``ce300780736e8706...``
   * - low-power all-layer ECO
     - ``d8b34088e134a4d3...``
     - ``1d12645d63b40365...``
   * - low-power metal-only ECO
     - ``4246a7873e2004ec...``
     - ``4ddb7830fb369e31...``
   * - 1.1 GHz base
     - ``09fa9e661e204e3e...``
     - ``6d3e82d53311ce6d...``
   * - 1.1 GHz all-layer ECO
     - ``6630f6b5616c22b3...``
     - ``b520d5af1e31c4f6...``
   * - 1.1 GHz metal-only ECO
     - ``3f263434276a8776...``
     - ``c603e6846e92f851...``
   * - deep-table base
     - ``c43e5ef7bc2682b5...``
     - ``0addc6b2ed36e508...``
   * - deep-table all-layer ECO
     - ``92c47ded58ac5aa2...``
     - ``534def67a625b0a9...``
   * - deep-table metal-only ECO
     - ``a087ba60f9074bed...``
     - ``5d8714a4696ff65d...``

During the release runs the machine's disk filled up, in the low-power
base's first release run, with the sign-off folders of the earlier
runs and kept copies of older ones. That run and the six queued after it
stopped on write errors, not on any check: "No space left on device" from
the DRC windows, the patch step and synthesis. Space was freed. The clone's
low-power, deep-table and compact ECO folders, which the failed runs had
partly rewritten, were deleted and built again from the committed files
(``make lowpower-eco``, ``lowpower-metal-eco``, ``compact-eco``,
``compact-metal-eco``, ``deep-eco`` and ``deep-metal-eco``). Their routed DEFs
and GDS again equal the checksums above, and the release runs were then
started again from the low-power base.

Release runs
------------

Each release run is ``make signoff... SIGNOFF_FLAGS=--release THREADS=8`` in
the clone, one whole sign-off at a time. ``--release`` applies the release
bars: nothing may be open, and the record check compares the main figures
with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - lock, record
     - project's own checks
   * - base
     - SIGNOFF PASS, 29 passed
     - 3 of 3, 20 of 20
     - scan shift, reset from X, targets: PASS
   * - ECO
     - SIGNOFF PASS, 30 passed
     - 2 of 2, 20 of 20
     - EQUIVALENT, frozen macros and grid, scan shift, reset from X,
       targets: PASS
   * - 1.1 GHz base
     - SIGNOFF PASS, 29 passed
     - 3 of 3, 20 of 20
     - EQUIVALENT, scan shift, reset from X, targets: PASS
   * - deep-table base
     - SIGNOFF PASS, 29 passed
     - 3 of 3, 20 of 20
     - EQUIVALENT, scan shift, reset from X, targets: PASS
   * - compact base
     - SIGNOFF PASS, 29 passed
     - 3 of 3, 20 of 20
     - scan shift, reset from X, targets: PASS
   * - low-power base
     - SIGNOFF PASS, 29 passed
     - 3 of 3, 20 of 20
     - EQUIVALENT, scan shift, reset from X, targets: PASS
   * - compact all-layer ECO
     - SIGNOFF PASS, 30 passed
     - 2 of 2, 20 of 20
     - EQUIVALENT, frozen macros and grid, scan shift, reset from X,
       targets: PASS
   * - low-power all-layer ECO
     - SIGNOFF PASS, 30 passed
     - 2 of 2, 20 of 20
     - EQUIVALENT, frozen macros and grid, scan shift, reset from X,
       targets: PASS

Every run's make ended with exit status 0, so the project's own checks that
its target runs passed too. The base and compact targets run no separate
equivalence proof: their routed netlists are compared with the RTL by the
sign-off's own equivalence checks. Excerpt of the base's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bi_flow_checker: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    reset: 0 of 400 cycles with an unknown control output
    targets: PASS

Not run
-------

- The release runs of the compact, low-power and deep-table metal-only ECOs
  and of the deep-table all-layer ECO were not made in this round, which was
  ended after the disk had stopped its first pass. Their layouts in the clone
  equal the record runs' byte for byte (table above), and their record runs
  passed (``runs/ring_reset_repair.rst``).
- The speed grade's two ECO revisions were not run with ``--release``: they
  have open rows in ``signoff/pending`` (their bench run and the runs that
  include it), and a release run allows none.

Hand-off views
--------------

``make handoff-compact``, ``handoff-lowpower``, ``handoff-fast`` and
``handoff-deep`` in the main checkout at ``519c809`` wrote the views of the
twelve derivative revisions; the base's and ECO's were written earlier in
the release. Each timing view comes from a session of its own for its
corner. In the slow and the fast Liberty view of all fourteen revisions,
``ring_out_valid`` has a combinational arc from ``ring_rst_n`` beside its
arc from ``ring_clk``. The fast views carry the fast corner's delays: the
base's ``event_valid`` clock-to-output table starts at 226.9 ps in the fast
view against 400.05 ps in the slow one.
