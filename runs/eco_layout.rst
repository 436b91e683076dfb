Layout ECO of the rule select
=============================

The ECO applies a gate-level patch to the routed database of the base
(``flow/eco.tcl``, ``make eco``). The patch comes from the layout tool's
logic ECO command, run on the routed base with the netlist of the changed
RTL. That netlist first takes on the scan structure of the base
(``scripts/eco_scan_form.py``). Every scan flop gets its master from the
base, its SI from the flop or port that feeds it in the routed design, and
its SE on ``scan_en``, and the scan-out gates are added.

The scan form matters. Given the plain synthesized netlist, the command
would have changed the kind of all 13,927 scan flops and taken the chains
apart, and a trial removed 15,340 cells and added 14,121. Given the scan
form, it changed only the logic. It gave 13 of the 58,538 inputs of
registers, blocks and output ports another signal, brought in 112 gates of
the new netlist, and proved 6,681 nets equal.

``scripts/eco_gate_patch.py`` then compares the routed netlist before and
after and writes the edits as cells added, pins moved and cells removed. It
names every net by its driver, because buffers split the synthesized nets in
the layout.

First trial
-----------

Applying the patch and routing the touched nets left setup at -156.9 ps on
global routes. The synchronized rule select, from the second synchronizer
stage (an ``SDFHx1``), drove 9 loads across the block through one ``INVx1``,
into the update registers of every bank. The slew there was 644 ps, and
517 ps further on. The loop itself, from the table and from the update
register, kept over 140 ps.

A global setup and hold repair fixed the slack, but added 396 cells, resized
1,053 and moved 249. That is far over the 400 cells that the ECO may add,
resize or move (Design plan, "The ECO").

Fix
---

The ECO stage now repairs only what the patch broke:

- ``repair_design`` alone for the new nets that break the slew, load or
  length limits, which put 3 buffers on 2 nets
- setup repair only where setup still misses, which after the buffers was
  nowhere
- hold repair only at the 13 ends that the patch gave new fan-in, to the
  12 ps margin that the base keeps on scan inputs
- legalization of the new and resized cells alone, with every other cell
  locked

The scan input of the new ``stage_1`` read +1.8 ps of hold before that
repair.

Results
-------

The figures are from the layout tool's reports. The limited repair was first
run on the base of commit ``4fd221a``, and then on the final base of commit
``a17dc3a``, whose ECO is the one signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - patch, no repair (trial)
     - global repair (trial)
     - limited repair, ``4fd221a``
     - limited repair, ``a17dc3a``
   * - worst setup
     - -156.9 ps (global routes)
     -
     - +76.1 ps (routed)
     - +59.4 ps (routed)
   * - worst hold
     -
     -
     - +5.2 ps (routed)
     - +6.2 ps (routed)
   * - cells added
     -
     - 396
     - 189
     - 188
   * - cells removed
     -
     -
     - 47
     - 41
   * - cells resized
     -
     - 1,053
     - 0
     - 1
   * - cells moved
     -
     - 249
     - 0
     - 0

On the final base the patch itself adds 182 cells (the logic of the rule
select in eight banks, the three flops and their inverters), repair adds 4
buffers on 3 new nets and 2 hold buffers, and resizes one driver.
The worst hold end is a ring input port, as in the base. The loop kept
131.8 ps in its worst bank (bank 6) by the layout tool. The sign-off
figures are in ``eco_signoff_1.rst``.

The three new flops sit on the nearest leaves of their clocks and enter
existing chains:

.. list-table::
   :header-rows: 1

   * - flop
     - clock leaf
     - chain
   * - ``RULE_SELECT`` ring flop
     - ``clknet_leaf_8_ring_clk``
     - chain 15, ahead of ``ring_out_data[7]``
   * - synchronizer ``stage_1``
     - ``clknet_leaf_174_core_clk``
     - a core chain, ahead of ``stage_2``
   * - synchronizer ``stage_2``
     - ``clknet_leaf_164_core_clk``
     - the same chain, ahead of a snoop-filter flop

Checks on the ECO database
--------------------------

- Scan shift found 0 wrong bits on all 16 chains, with 917 flops on chain 8
  and 204 on chain 15.
- No control output was unknown after reset.
- The frozen check passed on pins, pin order, outline, clock tree (with the
  3 new flops excepted), M8, V8 and M9.
- The project's own macro and grid check passed.
- The equivalence tool proved the ECO's routed netlist equivalent to the
  changed RTL.

The macro and grid check fails on a bad ECO DEF (``tests/cases/frozen_bad.sed``)
that moves one flow table by one grid step and removes one M5 strap of VDD::

  FAIL  macro u_bank_4.u_table.u_ram: ('fakeregfile_128x64', 'FIXED', 1080, 1104, 'FN') in the base, ('fakeregfile_128x64', 'FIXED', 1081, 1104, 'FN') in the ECO
  FAIL  special wiring of VDD on M5: 1 shapes differ

The whole ECO stage runs in under a minute at four threads.

Not checked here: the timing figures are the layout tool's own, and the ECO's
whole sign-off run is not part of this record.
