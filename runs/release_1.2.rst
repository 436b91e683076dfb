Release 1.2
===========

Release 1.2 holds five configurations: release 1.0's base and ECO revisions,
unchanged, and three compact revisions: the compact base, now with spare
cells, the all-layer ECO on it, and the metal-only ECO on its spares. The
compact figures come from the record runs in "Spare cells and the metal-only
ECO" (commits bcaf76b, c0438b4 and 576f87f), and release 1.0's from its own
record runs, whose rows in runs/signoff.csv stand as they were. Release 1.1's
compact rows were replaced by the new records, since the spares change the
compact base.

Release runs
------------

All five configurations were judged against the release bars from one clean
clone of main at commit 358bbfb, one run after the other::

  make signoff-compact-metal-eco SIGNOFF_FLAGS=--release THREADS=8
  make signoff-compact SIGNOFF_FLAGS=--release THREADS=8
  make signoff-compact-eco SIGNOFF_FLAGS=--release THREADS=8
  make signoff SIGNOFF_FLAGS=--release THREADS=8
  make signoff-eco SIGNOFF_FLAGS=--release THREADS=8

Each run built its layout from the committed files and ended as below, with
the project's own checks::

  SIGNOFF PASS bi_flow_checker_compact_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)
  frozen macros and grid: PASS
  layers that differ: 12 (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)
  targets: PASS

  SIGNOFF PASS bi_flow_checker_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  targets: PASS

  SIGNOFF PASS bi_flow_checker_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  Verdict: EQUIVALENT (exit 0)
  frozen macros and grid: PASS
  targets: PASS

  SIGNOFF PASS bi_flow_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  targets: PASS

  SIGNOFF PASS bi_flow_checker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  frozen macros and grid: PASS
  targets: PASS

Release 1.0's routed DEFs from the clone are byte-identical to release 1.0's
(base sha256 2f1278a7..., ECO 533e3da4...), since the spare cells are off for
them.

The compact base's and the metal-only ECO's routed DEFs from the clone are
byte-identical to those of the record runs.

CI (``.ci/run``, which calls ``make ci``) passed with an empty HOME on a
clean clone of the same commit in about 27 minutes, at the lowest priority
beside the first two release runs.

Hand-off views
--------------

``make handoff`` then built the views of all five configurations in the same
clone in under two minutes. The compact base's and the metal-only ECO's
routed DEFs were streamed to GDS a second time, and each second stream equals
the first (compact base 4e7c0110..., metal-only ECO 306c3c50...). The new
revision's views (build/handoff/compact/metal_eco), as
scripts/release_files.py listed them:

============================  =========  ================================================================
file                          bytes      sha256
============================  =========  ================================================================
bi_flow_checker.gds           105425832  306c3c502f7c52f9995a91e8556c68848ada847855c8f64445171b8834ce7c5b
bi_flow_checker.lef              641047  de9f4dd4c9784328dc7ab3130f6ac4f6322c4f50bc772c7c34785938b7e22ccc
bi_flow_checker.v               9501290  aa1e9279ab85efd7d43571a2c0dd0ea0819e8ce3898322bcf4d4b0d9b5551f4a
bi_flow_checker_fast.lib        1431575  efa8ef671d9bd5e74dbd5b01822ba7093bbb7cb5ffb0122a7a5eedd3b040883d
bi_flow_checker_fast.spef      87836264  989632c7813898042e2fc09a1f059705df040c168f50b69622fd5ae531fe9134
bi_flow_checker_func.sdc         295702  c1f9f1f23507ce3116d5ee85ebf0e9b3a35c4efab99bb6aa5a8a9d49323ecda5
bi_flow_checker_pg.v           19716633  f7118584a8c07c31dbb56b891ff34b83037bb18bc5416fbc8f3c6b268a18226b
bi_flow_checker_shift.sdc        296748  b64e3d4e207ddd3baff8a413e22c6c41421588f9320b60e144aa466b553cc55a
bi_flow_checker_slow.lib        1511476  e00568bb00a08c05461f036a922ac6d5d4c5812da957faaf3c7327a9dec2c129
bi_flow_checker_slow.spef      87836286  6cbbceb78a2af64776bb318e775bdc6d8d9aed8e33108f96ea7aff7fe427cfe1
bi_flow_checker_typical.lib     1446809  3dc229ee0dd8b863e3708d9e8c477c7389b2d51add18eee2de19a976607bfc8f
bi_flow_checker_typical.spef   87836271  4b25129ad1feee70ca9e613b935e422556c174163259b9e997c589018707e737
============================  =========  ================================================================

