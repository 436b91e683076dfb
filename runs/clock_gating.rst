Clock gates on the rarely loaded registers
==========================================

The block is to be fully scanned and clock-gated. The clock of every flop
in the synthesized netlist was traced back to a clock gate or a clock port,
which found 8,629 of the 13,931 flops (61.9%) behind a gate. Several large
groups that load only now and then had no gate at all:

- the valid and mark flags of the bank slots (1,024 of each)
- the snoop filter's word-valid flags (256)
- the merge-buffer entries (736)
- the copies of the settings
- the read path of the register ring
- the lost-record counts

Change
------

The RTL was changed after the freeze, in commit ``ab38379``. The slot valid
and mark flags and the word-valid flags now sit behind one gate for each
group of 16 slots or words. A group's gate opens on reset, or on a write,
mark set or mark clear in that group. Each merge-buffer entry has its own
gate, and gates were added on the settings, on the data registers of the
ring's read path and on the lost-record counts. Inside every gated block the
load condition was removed, so the gate is the enable.

In the full-rate workload a slot group's gate is open in 6.2% of the cycles
and a word group's in 7.7%. A merge-buffer entry's gate is open in 0 to 62%
of the cycles, 31% on average.

Results
-------

The figures are from the synthesized netlist before and after the change.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flops behind a clock gate
     - 8,629 of 13,931 (61.9%)
     - 12,111 of 13,931 (86.9%)
   * - clock gates
     - 107
     - 278
   * - synthesized cells
     - 63,194
     - 61,497
   * - slack of the layout tool's estimate on the synthesized netlist
     - 2 ps
     - 8 ps
   * - line coverage
     - 99.54%
     - 99.46% (1,100 of 1,106)
   * - branch coverage
     - 97.44%
     - 97.15% (375 of 386)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20 (``signoff_4.rst``)
     - 30 of 30, 20 of 20

.. list-table:: Flops behind a clock gate, by unit
   :header-rows: 1

   * - unit
     - flops
     - before
     - after
   * - each bank
     - 886
     - 551 (62.2%)
     - 807 (91.1%)
   * - control shadow
     - 37
     - 0
     - 32
   * - core access
     - 60
     - 0
     - 49
   * - counters
     - 1,679
     - 1,452
     - 1,452
   * - ingress
     - 281
     - 0
     - 0
   * - reporter
     - 2,825
     - 2,578
     - 2,722
   * - ring station
     - 203
     - 0
     - 137
   * - snoop filter
     - 1,754
     - 191
     - 1,263
   * - reset synchronizers
     - 4
     - 0
     - 0

The groups that stay ungated are listed with their reasons in the targets
check's reasons file (``scripts/register_exceptions.csv``). The outline was
held at the rows and sites of the freeze, so the starting utilization now
reads 55.67% against the target of 56%, within its tolerance of 0.5 points.

Checks
------

The bench passed all 15 runs. The new and the previous RTL were also run side
by side in the simulator on the same inputs, with every register compared in
every cycle. The 11 runs from the zero start showed no mismatch. From random
starts (3 seeds, 6 runs each) the only mismatches were in ``read_data`` of
the counters, which is not gated. Its address register starts at a different
random value in each design. A deliberately narrowed enable was caught by
this comparison. The comparison harness was not committed, so this check
cannot be repeated from the repository.

The mutation check caught 30 of 30 mutants, one of them proved equivalent,
and 20 of 20 in the control logic, three of them proved equivalent. Before a
bench addition one mutant survived. It held the reset term of a slot group's
valid load at 1 in bank 2, group 7. With that gate always open, a table write
with the same low index bits also wrote the group's flag. No run showed this
until a new trace kept a flow waiting in slots 64 to 127 while another flow
completed on the same low bits. That trace is now part of the untracked test.

Coverage fell slightly. The new miss is
the normal update of the snoop filter's lost-record count, which no run
reaches because no run loses a snoop-filter record. It was missed before as
well, and the gate now makes it a block of its own.

Queue assertion from a random start
-----------------------------------

A two-state Verilator run from random initial values
(``+verilator+rand+reset+2``, seed 7, ``+test=latency``) fired the bank's
queue-order assertion at the first clock edge, before reset had acted::

  Assertion failed in ...u_bank_2.u_queue.gen_check[1]

The assertions are now armed by a simulation-only flag that is set once reset
has been seen at 1, inside an ```ifndef SYNTHESIS`` guard. The netlist
synthesized with and without this change is byte for byte the same
(sha256 ``1805324a43fda4f91b2f1271f44784ce1ec2db0f5ea199a83e06bd368853cd40``
for both). ``make bench-random-start`` now passes and is part of
``make ci``. As a probe, 6 tests with 8 seeds each from random starts also
passed.

Known weaknesses and what was not checked
-----------------------------------------

- After a reset shorter than three snoop-filter cycles, the base of a merge
  entry that was never allocated can keep a value that the previous RTL
  would have cleared. Nothing reads it, and allocation clears it.
- Dropping the pending change bits from an entry's enable changes register
  values but no output, so a mutant of that kind cannot be caught at the
  outputs.
- The gate open shares come from the full-rate workload alone.
- The register comparison rests on a harness that is not in the repository.
- The flop counts above are from the synthesized netlist. The targets check
  counts again on the routed netlist, and the first layout of this RTL is in
  ``scan_reorder_equivalence.rst``.
