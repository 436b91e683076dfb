Release 1.1
===========

Release 1.1 holds four configurations: release 1.0's base and ECO revisions,
unchanged, and the compact derivative's base and ECO revisions. The compact
figures come from the record runs in "Whole sign-off runs of the compact
derivative" (commits 81408c4 and e701c11), and release 1.0's from its
own record runs, whose rows in runs/signoff.csv stand as they were.

Release runs
------------

All four configurations were judged against the release bars from one clean
clone of main::

  make signoff SIGNOFF_FLAGS=--release THREADS=8
  make signoff-eco SIGNOFF_FLAGS=--release THREADS=8
  make signoff-compact SIGNOFF_FLAGS=--release THREADS=8
  make signoff-compact-eco SIGNOFF_FLAGS=--release THREADS=8

The clone was taken at commit 092e77d, which holds both compact records.
The first two runs and most of the third ran there. During the third run the
clone was moved to commit 09e2eeb, which changes only the equivalence
tool's netlist script and documents. The script is not an input of the
third run's target, and it let the fourth run's equivalence proof take the
scan outputs off the compact flow's kept port nets. The fourth run used that
commit, and make rebuilt nothing of the compact base for it. Every run built
its layout from the committed files, passed, and passed its own checks::

  SIGNOFF PASS bi_flow_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  targets: PASS

  SIGNOFF PASS bi_flow_checker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  frozen macros and grid: PASS
  targets: PASS

  SIGNOFF PASS bi_flow_checker_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  targets: PASS

  SIGNOFF PASS bi_flow_checker_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  frozen macros and grid: PASS
  targets: PASS

The equivalence tool proved both ECO netlists equal to the changed RTL in the
same runs (EQUIVALENT). Nothing stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, func, slow
     - hold, fast
     - cell area
     - power
     - against runs/signoff.csv
   * - base
     - +61.1 ps
     - +7.4 ps
     - 10,823 um2
     - 103.75 mW
     - equal to the release 1.0 record
   * - ECO
     - +60.5 ps
     - +7.6 ps
     - 10,835 um2
     - 103.77 mW
     - equal to the release 1.0 record
   * - compact base
     - +72.5 ps
     - +9.8 ps
     - 10,808 um2
     - 103.48 mW
     - equal to its record
   * - compact ECO
     - +72.5 ps
     - +9.8 ps
     - 10,819 um2
     - 103.50 mW
     - equal to its record

Release 1.0's configurations came out with the same figures as their record
runs of release 1.0, since the changes since then are off for them. Their
routed DEFs were also compared with builds made before those changes, and are
byte-identical.

Hand-off views
--------------

make handoff then built the views of all four configurations in the same
clone in 1 minute 56 seconds. The lists below are the files that
scripts/release_files.py wrote.

The GDS is now written without its write time. Each routed DEF was streamed
to GDS a second time in the same clone, with the same script, and every
second stream equals the first byte for byte:

.. list-table::
   :header-rows: 1

   * - configuration
     - sha256 of both builds of the GDS
   * - base
     - 43eabe955878633b5e6df7174677c41c55cb72605e14958acbc7a49524d23ce1
   * - ECO
     - 9ff71b9715817cce826b9a922001dea35324bddd33c8b09e7f615e1486af8c78
   * - compact base
     - 3a879760a1cc51b6faf1ef4ceb396536cb11568e2532bf6b6d1df344b93ab656
   * - compact ECO
     - 242757e88fd95d18c6c7b7485d374c63db388730b20baced80af8bc446e484b7

The base GDS had the same checksum when the base's routed DEF was streamed
twice in the main work tree. Release 1.0's GDS files differ from the 1.0
hand-off list only by the write times that they no longer carry.

Base revision (build/handoff/base):

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
bi_flow_checker.gds           114734332  43eabe955878633b5e6df7174677c41c55cb72605e14958acbc7a49524d23ce1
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

ECO revision (build/handoff/eco):

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
bi_flow_checker.gds           115042950  9ff71b9715817cce826b9a922001dea35324bddd33c8b09e7f615e1486af8c78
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

Compact base revision (build/handoff/compact/base):

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
bi_flow_checker.gds           104292422  3a879760a1cc51b6faf1ef4ceb396536cb11568e2532bf6b6d1df344b93ab656
bi_flow_checker.lef              705030  9271c03f36cdf49bfedf45b4d322e225425363afc15f0f333ed4442fc4c04be4
bi_flow_checker.v               9348139  e952dc12337f5df1508fc2c9ca7f6e4f08d7751e6fba9bedb71cda4e7e2a01c0
bi_flow_checker_fast.lib        1462124  bba24dce820ff3935f69733c99a7f522ab2824dd6817a8e2859fb0610233602f
bi_flow_checker_fast.spef      85810960  99714822f346c65c360a086d6a7a10e84b5a32df08ee6c4eaee19bd3ccbff71f
bi_flow_checker_func.sdc         298054  feb6516ca5bec3b31ced056cacf44605bbbf6a23951b18ef7d2a22ae88f3024c
bi_flow_checker_pg.v           19773025  f5b381c65ce8acef7095b6561ec65e4cee25202e4d55b4842e6bfc018c419d47
bi_flow_checker_shift.sdc        299116  449d33ca17442955d065265d533069d0942f1ac5c34e9bc2536e9225a2c70738
bi_flow_checker_slow.lib        1517416  c74eeeb302483ce72d9d161befb269aa212cd182f31ebc07d3b60837d5e766af
bi_flow_checker_slow.spef      85810956  1f57994ced597e4ffee550b12d2970c5aabc716929e004e9db74f2a9cad40d1e
bi_flow_checker_typical.lib     1481801  ffa1db2a57205abd15ebcad8ebbdd629db68d9761cdc9cb303beeceb88ef649f
bi_flow_checker_typical.spef   85810959  17106a17acc1fa218bdbc859e996b386c3effafffaec1601a4531f9ce36b6cef
============================  =========  ================================================================

Compact ECO revision (build/handoff/compact/eco):

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
bi_flow_checker.gds           104641228  242757e88fd95d18c6c7b7485d374c63db388730b20baced80af8bc446e484b7
bi_flow_checker.lef              702399  9f68c8dd2eaf5a4ec66d67ea7ac25a8a4b728f370936ee10a382441248fc551e
bi_flow_checker.v               9364784  4762651570abaa3463635e62ae95fc5ce09177691165a7114ef54ef79df4a69c
bi_flow_checker_fast.lib        1462286  8dfbb8a66b79391ad046adf22f93b4903cb391cf20d4e3509a2fca8f71e0375b
bi_flow_checker_fast.spef      86269854  cbe8b934a3dedbba9d1f9e5c0f0ad3e20b6e5bcd9270f83697432b88d4dca013
bi_flow_checker_func.sdc         298054  957b737f1d1fbf115226cf034607f624cb45d0b6703d6ba94e10630d186b47cb
bi_flow_checker_pg.v           19770388  f396f9dcb51699fc790968963c59d3b4e94dca8a0d927678c2af006b35d80da5
bi_flow_checker_shift.sdc        299116  0de2a337c0780d87372b36a7b010d182d6d5cb5af339106687b96f0b500de81b
bi_flow_checker_slow.lib        1517960  ad7d0e0627ca0dd97b3745fcc8660be5f68b5be1d9dac13cde3e0cdb0c7ed88e
bi_flow_checker_slow.spef      86269850  1b36328ed0b0f6bcb833eb82dfce5cfd36da968f3c9adcafc64472ec4ba85f93
bi_flow_checker_typical.lib     1480997  bbd749ae1ea8d9dec236e95361238e00c64e5c02b1dd178e2a02337ecc3a0aea
bi_flow_checker_typical.spef   86269853  5d092ab752a591b4a8905318a3fb14c1d9cbbfd992bb21f40f26b1192e4b8470
============================  =========  ================================================================

CI
--

.ci/run (make ci) passed on a clean clone of commit 09e2eeb with
an empty HOME. It ran beside the third release run at the lowest priority and
took about 21 minutes. make ci now also runs the compact derivative's flow
through placement, with its equivalence proof, early sign-off run and
floorplan check.
