Release 1.0
===========

Release 1.0 holds both revisions of the block. The base revision's figures
come from its sixth whole sign-off run (``signoff_6.rst``, commit
``a17dc3a``) and the ECO revision's from its first (``eco_signoff_1.rst``,
commit ``2b42549``). Both runs were recorded in ``runs/signoff.csv``. The
release runs then judged both configurations against the release bars, from a
clean checkout of commit ``c82a816``, which adds the record and no change to
the RTL, the patches or the flow::

  make signoff SIGNOFF_FLAGS=--release THREADS=8
  make signoff-eco SIGNOFF_FLAGS=--release THREADS=8

Both passed, with the own checks, and nothing stands in ``signoff/pending``::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bi_flow_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  targets: PASS

  SIGNOFF PASS bi_flow_checker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  frozen macros and grid: PASS
  targets: PASS

The equivalence tool proved the ECO's routed netlist equal to the changed RTL
again in the same run. The sign-off command refuses ``--record`` and
``--release`` in one run, so the record runs and the release runs are separate.

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - record run
     - release run
   * - base
     - ``build/flow/routed.odb``, ``routed.def``, ``bi_flow_checker.gds``
     - SIGNOFF PASS, 28 checks, record written
     - SIGNOFF PASS, 29 checks with the record
   * - ECO (rule select)
     - ``build/eco/routed.odb``, ``routed.def``, ``bi_flow_checker.gds``
     - SIGNOFF PASS, 29 checks, record written
     - SIGNOFF PASS, 30 checks with the record

Hand-off views
--------------

``make handoff`` built the views of both revisions in the same clean checkout
in 52 seconds. The tables are the file lists that ``scripts/release_files.py``
writes into ``build/handoff/work/<revision>/files.rst``. Every view but the GDS
repeats byte for byte from build to build (the same lists came from an earlier
build of the same databases). The GDS carries the time it was written, so its
checksum changes with each build while its size does not.

Base revision:

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
bi_flow_checker.gds           114734332  f29964688a4241e277894dab60e7aa9add42adc1399704f7e4051dc5c47d8896
bi_flow_checker.lef              785801  99f8aa28c0e32cf52b5c7c31490308fe622a19c8ef61aee88e47ba698fe5abe1
bi_flow_checker.v               9357102  aa201f30825799ef938b013dd5151be2b7066b6f1e89317778c46e44690f01a0
bi_flow_checker_fast.lib        1464705  fd84ede1c01f2fa7df411f1ddbc9ed3412dd0fcfc790a2bf40cc739a61fedf0c
bi_flow_checker_fast.spef      88322175  cef4f3936b38652c69efdabf376750ccf0edc8ddc775c3dd8bbff1883c675648
bi_flow_checker_func.sdc         323230  dfc945a76a1059ca94538b0f5a4bc73bb2bcc81ad89541cc45c5368b73881091
bi_flow_checker_pg.v           29622065  970697bf9102b52087594a32f7d486a3e00319039cdde5380e934b31ea7ac2c2
bi_flow_checker_shift.sdc        324440  3e1fff5f9a62832c1bfc05b4cac11880dd26bf35367210522960bd64a11f9236
bi_flow_checker_slow.lib        1533680  513218eae2ccac33e8ad814a813a123e08f4a45a882ca0da9fb0936f817c8c9d
bi_flow_checker_slow.spef      88322170  2c4f7dfa80af87bab22068273a313337b596454e24ecca323ad1ad65c8ee04d1
bi_flow_checker_typical.lib     1475852  cc79dbcfc6023f2c2718610733e5cfd4d552a81c1e1836999707cf1ed541ee45
bi_flow_checker_typical.spef   88322165  c0842e073f1173e18ff5e21be6436a6f8eb67243679299152f0de9564a2c02c4
============================  =========  ================================================================

ECO revision:

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
bi_flow_checker.gds           115042950  b12106a37d8ce745d99b2084d63257f28359265334275b3ec3467c8df0b6205a
bi_flow_checker.lef              778468  892f9be63152f0796beff23ea3117d20bbc312c1d85103a03a0854f829eb5f30
bi_flow_checker.v               9374963  0ce32dc19181cf9e256af53b307f3bb1c63b8db19bdd8a2bb8c2e85ab47bf914
bi_flow_checker_fast.lib        1464960  976bed43f725ac3c91f47e62b1f492f0278c6606c31f87059680f667da766993
bi_flow_checker_fast.spef      88796146  bbfe66a1115bd7e80366284eae16ee32d5c98a5c53ab2a0a19ef742409e1c11f
bi_flow_checker_func.sdc         298062  e91f09023957a4218b3af38305f011c0396b7361b0191994f857f21b79e91238
bi_flow_checker_pg.v           29619943  5b7627ddf82d3ecbbfd1785c08adaad34703cf0ec5a12d98f667f311f61cbc36
bi_flow_checker_shift.sdc        299168  492bc11d02ec5dcc3bca64fbc8e0e700a2f08257cc80f63acdb49ef650f3c5bf
bi_flow_checker_slow.lib        1533767  0f3eb19c52e27e79d7ef1c317a4a443ba71c7e546054dcd7d0f371da4525ff0c
bi_flow_checker_slow.spef      88796141  12a1df8de39555b371345eb48474145404d69b9c66cc8de0174e3917818cf1d5
bi_flow_checker_typical.lib     1476459  f70c0bd84d88b5590bb1646e7b8c049fc3d4ca7a343968767ef1da2cd381e801
bi_flow_checker_typical.spef   88796136  59f420f48d0471d739733b358850dab98af4037cffc5a12a60345cf719c8cab0
============================  =========  ================================================================
