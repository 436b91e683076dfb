ECO: the rule select
====================

The ECO revision adds the rule select, bit 8 of ``RULE_ENABLE``, to the frozen
design. The base RTL, bench and flow scripts stay as they are, so ``make``
still rebuilds the base database. The ECO's RTL and bench changes are kept here
as two patches, which make applies to a copy of the sources in
``build/eco/src``. The sign-off configuration of the ECO is
``signoff/bi_flow_checker_eco.toml``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - the ring flop of the bit in the ring station, its synchronizer
       ``u_rule_select_sync`` at the top level, the select in the rule update
       of every bank, and handshake code 4 in the package
   * - ``bench.patch``
     - the bit in the reference model and in the bench's copy of the station
       registers, code 4 in the model, and the rule-select runs in
       ``tb/bfc_rule_select_tests.svh``
   * - ``eco.mk``
     - the make targets below

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-src``
     - copies ``rtl/``, ``tb/``, ``models/`` and ``design.json`` into
       ``build/eco/src``, applies both patches, and points the copy's design
       description at the copy with the ECO's bench run added. Any reject or
       fuzz stops it. It is redone when the content of an input changes.
   * - ``eco-lint``
     - lint of the patched RTL
   * - ``eco-test``
     - lint, then the function checks of the ECO's sign-off configuration
       into ``build/signoff/eco-test``
   * - ``eco-patches``
     - writes both patches again from an edited copy in ``build/eco/src``

Bench runs
----------

The ECO's design description lists the eleven base runs and
``+test=rule_select_all``. The sign-off bench takes twelve runs at most, so
that one run plays the four rule-select tests in turn. Each can also be run on
its own:

.. list-table::
   :header-rows: 1

   * - test
     - cases
   * - ``rule_select``
     - the new rule with the bit at 1: BIConflict before and after the read's
       completion, no BIConflict with the BIRsp after it, the BIRsp before it
       (rule 6), several reads pending, rules 2, 5 and 7 with code 4 in the
       entry, and back-to-back headers to one address
   * - ``rule_select_skew``
     - a BIConflict, BIRsp or BIConflictAck and the MemData one cycle apart in
       both orders and at equal timestamps, under both rules
   * - ``rule_select_change``
     - the bit changed under traffic with BISnps open under both codes, then
       twelve BISnps in consecutive cycles across each change
   * - ``rule_select_reset``
     - a ring reset and a core reset in mid-traffic with BISnps open under the
       new rule, and the first access after each (review finding R9)

Records in these tests are typed in from the rules, and the scoreboard
compares the design's records with the reference model's, as in the base
runs. With the bit at 0 the ECO's model is the base model.

The change sweep relies on the window that the specification gives for a
change of the bit. Counted from the ring edge that takes the write, a BISnp
applied at the first core edge or earlier takes the old rule, one applied at
the second or third either rule, and one applied from the fourth on the new
rule. A BISnp sampled in core cycle n is applied at the edge n + 4, and the
first core edge after the ring edge is the edge m. The sweep therefore expects
the old rule for n up to m - 4, the new one from m - 1, and accepts either in
between.

Changing the ECO
----------------

Edit the copy after ``make eco-src`` and run ``make eco-patches``. When the
base files have moved under the patches so that they no longer apply without
fuzz, apply them to a fresh copy by hand, resolve the rejects there and write
the patches again the same way.
