Verification
============

The checker is verified at its top level by one self-checking testbench,
``bi_flow_checker_tb``, written from the interface specification and the
register map. It drives the four header lanes, the event port and the register
ring, and compares every record, ring answer and counter with a reference model
that runs beside the design, cycle by cycle at the core clock. The design stands
once in the bench, as ``dut``, at its default parameters. The bench cannot read
them, so its own queue depth (``QUEUE_DEPTH`` in the reference model, now 2)
must follow the design's default.

Testbench
---------

The bench files in ``tb/`` are locked as they stand at release 1.0. The ECO's
bench patch was locked at release 1.0 too, and release 1.4.1 changes it by one
line: a drain between the generated traffic and the rule-select sweep (see
"The ECO revision"). The compact derivative is judged by the same bench,
unchanged, since its RTL is the same and only its layout differs.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/bi_flow_checker_tb.sv``
     - clocks and resets, lane and event-port drivers, the ring agent with its
       model of the station, the run sequencer
   * - ``tb/bfc_tests.svh``
     - one task for each run
   * - ``tb/bfc_reference_model.sv``
     - bank queues, flow tables, snoop-filter sets and counters
   * - ``tb/bfc_scoreboard.sv``
     - comparison of each record taken at the port with the model
   * - ``tb/bfc_traffic.sv``
     - generator of legal back-invalidate flows, with faults and bursts on request
   * - ``tb/bfc_bench_pkg.sv``
     - field access, the address hash, header classes, register values and a
       seeded random generator

The core clock runs at the period given by ``+period_ns`` and the ring clock at
10 ns, started 3.3 ns late so that its edges never meet the core's. Every input
changes, and every output is sampled, at the falling edge of its own clock. A
header "on the pins in cycle n" is sampled at the rising edge that ends cycle n.
The hash and the header classes are written in the bench from their definitions,
and the register values are typed in from the register map, so that an error in
the RTL package cannot agree with itself. Only encodings are taken from the
package.

Reference model
~~~~~~~~~~~~~~~

The model sees the headers as the pins carry them. In every cycle each bank
issues its queue head once the head has waited one full cycle, loads its record
register, sorts the cycle's ingress headers into the queue by timestamp and
drops the youngest beyond the queue depth. An issued header is applied to its
flow entry by the rules of the specification, and the model predicts the whole
record, timestamp, address and entry detail included, three edges after the
issue. The
snoop filter takes each cycle's changes to one set as one update, in lane order,
and predicts capacity, empty-set and unknown-history records with the count and
peak. Changes to one word are merged while they wait, so an update of a set
that comes one or two cycles after the set's last update may be merged with
it. The later update's records are then optional where the earlier update
raised the same kind, and the records of both also accept the count and peak
of the two updates merged. The model keeps every counter of the register map.

Some outcomes depend on timing that the specification leaves open, such as
when a settings transfer lands. The model carries every setting that may be in
use. It also takes the coarse time as a range of 16 cycles on either side of
each step, although the specification gives the step exactly. When a decision differs between
them it reports the run as failed, so a test that depends on such timing shows
up as a fault of the test.

Scoreboard and checks
~~~~~~~~~~~~~~~~~~~~~

Records are compared per source and in order. Records of different sources may
arrive in any order. Snoop-filter records are matched per set, because the two
tables finish their words independently. A run fails on an extra or different
record, on a record still missing after the drain, on a record that leaves the
port or changes before it is taken, and on ``event_valid`` at 1 from the fourth
cycle of a core reset on.

The runs that play the models' counterexamples also write out each record
that the specification gives, and the model's prediction must equal that list
in every field and in order, so that a fault that the model shares with the
design still shows.

The ring agent sends one slot per ring cycle and checks the slot that leaves in
the next. Packets for other stations, and packets other than requests, must
leave unchanged. Requests for ring-domain registers are answered in their own
slot. A core-domain request must leave its slot empty and be answered in an
empty slot within 12 ring cycles whenever empty slots pass. A second one in the
meantime must be answered busy. ``ring_out_valid`` must be 0 for every slot
sent while a ring reset is asserted, from the first one.

Every run ends by reading all 44 counters over the ring, which must equal the
model exactly. A counter read under traffic must lie between the model's value
16 cycles before the request was taken and its value when the answer arrived.
Snoop-filter changes dropped are compared with the snoop-filter overflow
records seen at the port.

A records-lost record from a bank fails the run, except in the tests that
slow the port (``backpressure`` and ``random``) and after a core reset that
leaves generated flows running. Those flows meet marked slots and sets of unknown history, and raise records faster
at times than the port takes them, so a bank's losses are accepted until
1,000 cycles after the release of such a reset. A lost record is matched with
the bank's next expected record. A records-lost record of source 8 reports
snoop-filter records lost at a table's one-record slot or in the snoop
filter's own buffer, and is accepted while at least as many predicted
snoop-filter records have not come. Once every snoop-filter record still
expected is 100 cycles old, the losses reported must cover them, less those
that a merge may explain, and no more. Only the buffer's losses enter the
records-lost counter, so the counter must read at least the bank losses seen
at the port and at most those plus the losses reported by source 8.

A run passes when its last line is ``BENCH PASS``. Every mismatch prints
``BENCH FAIL`` with the core cycle. A watchdog ends a run after 200 us of
simulated time. The bench uses no DPI, writes no files and reaches nothing
inside the design. It keeps to the language that both simulators take, and it
passes from random initial values of its own variables.

Clearing the reset marks
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset marks every slot untracked, so until the marks expire a failing
rule gives an untracked-flow record, not a violation. Runs that check violations
(latency, order, untracked, random) first set ``UNTRACKED_LIFETIME`` to 1 and
write and complete every slot (a MemWr and its Cmp) twice. The first pass, after
the first coarse step, gives each waiting mark its time. The second, a step
later, finds the marks expired and clears them. This takes about 2,600 cycles.

Runs
----

Directed traffic keeps to slots 64 to 127 and to sets 256 to 511, and the
generator keeps to the rest, so both can run together.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - content
     - review finding
   * - ``+test=workload``
     - 3,000 cycles with all four lanes valid in every cycle: read, write,
       back-invalidate and conflict flows over many addresses, four distinct
       banks and at most one snoop-filter word per table in each cycle. No
       record may be raised. Gives ``headers_per_cycle`` and the power activity.
     - R2
   * - ``+test=latency``
     - Four violations in one cycle to four idle banks (BIRspS, BIRspS, Cmp,
       MemData). Then one lone record for each rule, a table conflict and a
       saturated count, each of which must show at the port exactly 10 cycles
       after its header. Then the protocol model's counterexamples, each on its
       own slot: ``protocol_base_data_first`` (rule 6), ``protocol_early_ack``
       (rule 7, and an unknown-history record for its BIRspI ahead of the
       MemData), ``protocol_rule_four_no_read`` and the read served during the
       BISnp (no record). Gives ``verdict_latency_cycles``.
     - R1
   * - ``+test=order``
     - A MemData stamped 101 and a BIConflict stamped 100 one cycle later, with
       a BISnp and then a read pending and an empty queue (no rule 4). Rule 4
       does not depend on the read, so the order is shown by a
       BIConflictAck stamped after a BIConflict that arrives a cycle later, and
       by a BISnp stamped before a MemRd that arrived a cycle earlier into a
       contended queue (no record in either). Same-cycle order by timestamp,
       lane order on equal stamps, a two-cycle skew checked in arrival order,
       the timestamp wrap, back-to-back headers to one address and to two in
       turn. The bank model's ``bank_no_wait`` (rule 0 for the older MemData,
       and the read left pending) and ``bank_no_forward_two``. In every bank,
       every case of insertion into the sorted queue: an arrival on each lane
       older than the first or only the second waiting
       header, and each pair of lanes with stamps half the range apart, where
       the later lane is older than a waiting header that the earlier one
       stays behind although neither is older than the other, and the same
       with three arrivals to an empty queue (30 drops per bank). Then 400
       cycles of random headers on six addresses in two banks.
     - R11, C1
   * - ``+test=untracked``
     - The bank model's ``bank_clear_wins`` and ``bank_clear_at_write``, at the
       reset rule enables and lifetime, on slots checked to hold no entry and
       no mark, and for a queue depth of 2. A MemData dropped by a full queue,
       then a legal BISnp and BIRspI. A table
       conflict followed by the completions of both flows. Saturated read and
       write counts. Drops behind a read to the same slot in each pipeline
       stage, and drops at every edge while violations to other slots issue
       from the same bank. Mark renewal by a read and by a takeover at a lifetime of 2, and
       expiry after it. No violation record on legal traffic.
     - R7, C2
   * - ``+test=snoop``
     - Grants to both sets of one word in the first two cycles after a core
       reset. Unknown-history and empty-set records before and after the
       history clear. An invalidation then a grant on an empty set, in one cycle
       and in consecutive cycles. A grant and an invalidation on a set at
       capacity, in one cycle and in consecutive cycles. A set probed at 12 and
       at 3 with its high-water mark at 12. ``SNOOP_CAPACITY`` rewritten between
       0x0100 and 0x00FF under traffic with no capacity record. Strided grants:
       two per cycle on every other line or four lines apart and four per cycle
       on consecutive lines must drop nothing; two per cycle three lines apart
       is reported; three and four words per cycle must drop, and the drops
       are counted against the overflow records. With the rules off and a
       capacity of 1, 166 bursts of up to eight words in up to three cycles
       through the merge buffer, in which any lane leads a new word and words
       are joined again in the next cycle. Only the sets granted twice may give
       a capacity record. Sixteen of the bursts aim the second grant at each
       of the eight entries and both sets of a word in turn. Last, one set
       granted four times per cycle for 16,400 cycles with ``SNOOP_CAPACITY``
       at 65,535, past the stop at 65,535, with no capacity record.
     - R2, R3, R4, R5, C5
   * - ``+test=ring``
     - Ring-domain registers with their reset values and the reserved bit,
       writes to read-only and reads of unknown addresses, two counter reads
       back to back, a read among packets for other stations, a ring full for
       25 slots while a read is outstanding, a probe, the history clear and
       every counter under traffic.
     - R10
   * - ``+test=core_reset``
     - A core reset alone in mid-traffic with the ring clock stopped, so the
       core must use the reset values, and the reload when the ring runs again.
       Completions after the reset give untracked-flow records, and an
       invalidation of a line granted before it gives unknown history. One-cycle
       resets after an odd and an even number of transfers. A request
       outstanding at the reset and requests during it (error). Headers sampled
       at the third edge after the release (ignored) and at the fourth
       (checked), and ring requests right after the reset.
     - C3, C4, R3
   * - ``+test=ring_reset``
     - A ring reset alone in mid-traffic, five cycles and one cycle long: an
       outstanding request dropped, a write to ``SNOOP_CAPACITY`` in the slot
       that the reset's first ring edge samples ignored and not answered,
       slots ignored up to the one sampled at the third edge after the
       release, requests served from the fourth, the reset values reaching the
       core, and no capacity record as the capacity falls from 0x0100 to 16.
     - R5
   * - ``+test=backpressure``
     - 3,000 cycles of traffic with faults while ``event_ready`` is random, in
       single-cycle pulses and in single-cycle dips, with no record lost,
       repeated or reordered. Then the port is held for 400 cycles while one bank
       raises a record every other cycle, and the records-lost record and
       counter are checked. Banks 0 to 3, then 4 to 7, raise a record in every
       cycle with the port open for 150 cycles: each must be served in turn,
       with at most eight records of other sources between two of its own.
       Last, a core reset while every bank loses records at the held port, and
       losses again after it, whose counts must start from zero.
     - R6
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Four phases of generated traffic with faults, bursts to one bank, device
       headers up to a cycle late, and random rule enables, capacity and ready.
       Records may be lost here, and each loss must be accounted for by a
       records-lost record.
     - all

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - ``headers_per_cycle``
     - workload
     - headers checked (the sum of the eight banks' counters, read after the
       drain) over the 3,000 input cycles
   * - ``verdict_latency_cycles``
     - latency
     - worst over the lone records of the cycle shown on ``event_valid`` less
       the cycle on the pins, less the 3-cycle pass-through of the reporter
   * - ``traffic_start_ns``, ``traffic_end_ns``
     - workload
     - window of full traffic, for the power activity
   * - ``cycles``
     - every run
     - core cycles the run took

Readings of the specification
-----------------------------

The bench takes these readings where the interface specification is silent:

- A core-domain request within 40 core cycles after a core reset ends may be
  answered with error or with its value.
- A core-domain request is answered within 12 ring cycles when empty slots
  pass. The specification gives no bound.
- The round robin into the FIFO serves every source that keeps its buffer
  full within nine records, one per source. Full buffers go first, so the
  bench checks the turn only while the sources concerned keep their buffers
  full.

The ECO revision
----------------

The ECO revision's bench is the base bench with ``eco/bench.patch`` applied
(``make eco-src``). The reference model gains ``RULE_SELECT``: the ring-side
bit follows ring writes, a ring reset clears it at once and holds it at 0 while
it lasts, and the core-side copy passes two core-clock stages, so the model
stays cycle-exact.
Code 4 follows "Rule select" in the interface specification. The ECO's design
description lists the eleven base runs and ``+test=rule_select_all``, which
plays the four rule-select tests in turn, because the sign-off bench takes
twelve runs at most.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - review finding
   * - ``+test=rule_select``
     - The new rule with the bit at 1: the BIConflict before and after the
       read's completion, no BIConflict with the BIRsp after the completion
       (no record) and before it (rule 6), several reads pending, rules 2, 5
       and 7 with code 4 in the entry, and back-to-back headers to one
       address.
     -
   * - ``+test=rule_select_skew``
     - A BIConflict, BIRsp or BIConflictAck and the MemData one cycle apart in
       both orders and at equal timestamps, under both rules.
     -
   * - ``+test=rule_select_change``
     - The bit changed under traffic with BISnps open under both codes, then
       twelve BISnps in consecutive cycles across each change, by a write to 1,
       by a write to 0 and by a ring reset, judged against the window that the
       specification leaves free.
     - R9
   * - ``+test=rule_select_reset``
     - A ring reset and a core reset in mid-traffic with BISnps open under the
       new rule, and the first access after each.
     - R9

Records in these runs are typed in from the rules. Every base run passes on
the ECO revision with the bit at its reset value, and since the ECO's model
with the bit at 0 is the base model, those runs give exactly the base
revision's records. The ECO's sign-off configuration runs the bench, mutants
and coverage on the changed RTL, and ``make ci`` runs them on both revisions.

The rule-select sweep at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=rule_select_change`` runs generated traffic while it opens and closes
flows around each change of the bit, ends the traffic with ``stop_traffic()``
and then sweeps twelve BISnps across each change. ``stop_traffic()`` returns
once the traffic generator has no open flow, that is once its last header is
on a lane, not once the block has served it; and the sweep's first step,
``expect_clean_slot``, requires the bank's queue in the reference model to be
empty. Up to release 1.4 the sweep followed ``stop_traffic()`` at once. At
1.0 ns the last generated header had left its queue by the time of the check.
At the speed grade's 909 ps (which the bench's 1 ps precision runs as
0.910 ns) the ring's transfers fall on other core cycles, the generated
traffic ends on another cycle, and a header was still queued in bank 4. The
sign-off's bench check on both of the speed grade's ECO configurations, at
``de095f0`` with their pending rows taken out::

  FAIL  bench        15 of 16 items passed
        fail run/test=rule_select_all: BENCH FAIL cycle 7877: sweep: bank 4 slot 100 is busy or marked before the trace

Every base test that follows generated traffic with a directed check calls
``drain()`` after ``stop_traffic()``. Release 1.4.1's bench patch does the
same here (one line, written by ``make eco-patches``); the precondition stays
as strict as it was, and no other check, wait, limit, seed or test changes.
In the other three rule-select tests no directed check follows the end of
generated traffic: ``rule_select`` and ``rule_select_skew`` run none, and
``rule_select_reset`` runs its checks under its traffic, on slots that need no
empty queue, and ends after ``stop_traffic()``. The same check then passed on both configurations at 909 ps (``signoff run
signoff/bi_flow_checker_fast_eco.toml --only design,bench``, and the same for
the metal-only ECO, at ``745f18d``), 16 of 16, with the sweeps' notes:

.. list-table::
   :header-rows: 1

   * - run at 909 ps
     - sweep to 1
     - sweep to 0
   * - before the drain (``de095f0``), failed
     - ring edge at cycle 7921, BISnps from cycle 7916, 3 of 12 under the old rule
     - ring edge at cycle 8206, BISnps from cycle 8202, 3 of 12 under the old rule
   * - with the drain (``745f18d``), passed
     - ring edge at cycle 7965, BISnps from cycle 7960, 3 of 12 under the old rule
     - ring edge at cycle 8250, BISnps from cycle 8246, 3 of 12 under the old rule

Both sweeps still put the ring edge inside their twelve BISnps. Each
rule-select test was also run alone in the four-state simulator at 0.909 and
1.0 ns: before the change ``rule_select_change`` failed alone at 909 ps in
the same way (bank 3's queue), and after it all four pass at both periods
(``runs/fast_eco_signoff.rst``). At 1.0 ns the
changed bench passes on the five released ECO configurations, and the speed
grade's ECO revisions have coverage and mutant figures of their own at
909 ps (``runs/fast_eco_signoff.rst``).

The deep-table derivative
-------------------------

The derivative's bench is the locked bench with ``deep/bench.patch``, which
make applies to the copy in ``build/deep_src/src`` after the low-power and
derivative RTL patches (``make deep-patches DEEP_PARTS=tb`` writes it from an
edited copy). The ECO's bench patch applies on top of it with no fuzz, in
``build/deep_eco_src/src``, so the derivative's ECO revisions run the
rule-select tests unchanged. The patch changes the table's geometry and adds
one test and one printout. No check, wait, limit or seed of the locked bench
changes otherwise.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``bfc_bench_pkg.sv``
     - the hash with the 35-bit tag, the 11-bit position and the 8-bit index,
       256 slots per bank with index bit 7 as the pick bit, and
       ``DEEP_IDENTITY_VALUE`` (0xB1F00101), which the start of every run, the
       ring agent and ``ring_reset`` read. ``IDENTITY_VALUE`` stays, because
       the ECO's patch uses its line as context.
   * - ``bfc_reference_model.sv``
     - tables and waiting marks of 256 per bank, the 35-bit tag, a
       table-conflict detail of the tag in bits 34:0 with bit 35 at 0, and the
       counts behind the ``PICK`` lines
   * - ``bfc_traffic.sv``
     - 256 slot timers per bank. Bit 35 of each draw, which the tag no longer
       uses, picks the register file, so the generator keeps to slots 0 to 63
       and 128 to 191 with the same draws.
   * - ``bi_flow_checker_tb.sv``
     - directed slots with index bit 6 set (64 to 127 and 192 to 255), where
       ``slot_address`` sends an odd index to the high register file, and the
       set helpers keep to the same slots. ``clear_marks`` sends one
       no-operation header to each of the 2,048 slots in each pass, in the
       same 512 cycles as the base's MemWr and Cmp to 1,024 slots (a MemWr and
       its Cmp to every slot would outlast a coarse step), and checks all 256
       slots of every bank. The ``PICK`` lines at the end of every run, and the
       pair test in ``order`` and as ``+test=pair``.
   * - ``bfc_tests.svh``
     - the pair test, the new identity value, and the widths of the snoop
       test's strided addresses (the addresses themselves are unchanged)

The pair test
~~~~~~~~~~~~~

Slots i and i + 128 of a bank differ only in the pick bit. In every bank the
test takes one pair in each group g of 16 slots of the low register file (g
from 0 to 7), so that its pairs reach all sixteen groups of the slot flags,
the eight of each file. Each pair's i is the first of 16 g + 4 + bank % 2,
16 g + 6 + bank % 2 and so on, stepping by two around the group, at which
both slots are idle and unmarked in the model (after ``+test=order``'s own
traces, some slots of groups 6, 7, 14 and 15 still hold flows). Its pairs in
groups 0 to 3 use the generator's slots, which is safe because the test runs
with the generator stopped and after a drain. For each pair
the test sends a MemRd of one tag to one slot of the pair and
a MemRd of another tag to the other slot one or two cycles later, then a
BIRspS to each at the same distance and a MemData to each. The low slot goes
first in half of the cases, and every bank sees both distances in both orders.
Each BIRspS must give exactly one rule 3 violation with reads = 1 in its
detail. The records are typed in and compared with the model's, and the
scoreboard compares the model's with the port as in every other test. No
table conflict may appear, and every flow must be closed at the end. A second
round on the same slots, once every flow of the first has closed, gives both
slots of each pair one tag. That is the case of the bank-pipeline model's two
counterexamples for a bank without the pick in its compares ("Protocol and
bank pipeline models", section "Bank pipeline"), where the tag compare cannot tell the entries apart. Both
lines of such a pair fall in one snoop-filter set, so the test sets the
capacity out of reach and counts the banks' records alone, 128 in each
round. The bench allows twelve runs and the ECO takes the twelfth, so the pair test runs
at the end of ``+test=order``, after that test's own checks and a drain.
``+test=pair`` runs it alone after ``clear_marks`` for debugging.

Coverage of the pick bit
~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot see which register file the design reads, so the model
counts, for each bank, the headers issued to each file (reads) and those whose
write-back changes the entry (writes). Every run prints one line per bank
before its verdict, for example::

  PICK bank 3 low reads 375 writes 338 high reads 354 writes 333

``make deep-pick-coverage``, after ``make deep-test-bench``, sums these lines
over the eleven runs of the derivative's design description
(``scripts/pick_coverage.py``). It fails unless both files of every bank are
read and written, and on a missing log, an unparsed ``PICK`` line or a bank
without one. It was seen to fail on ``tests/cases/pick_unwritten.sed``
applied to every log (``FAIL bank 5 high register file never written``), on a
deleted log, on a changed ``PICK`` line and on a deleted bank line. The counts
come from the model, so they show that the traffic reached both files. That
the design used the right file shows only in the records.

The pick mutant
~~~~~~~~~~~~~~~

``make deep-pick-mutant`` copies the derivative's sources, applies
``tests/cases/pick_dropped.sed`` to ``bfc_bank.sv`` so that both distance
compares (``near_update`` and ``near_write``) see only index bits 6:0, and
fails if the sed changed nothing. It then runs ``+test=order`` through the
sign-off bench on a configuration that names the copy, and passes only when
that run ends in ``BENCH FAIL``. The first failure is in the pair test, at
bank 0's first pair::

  BENCH FAIL scoreboard: cycle 5397: bank 0 record differs

Each compare alone was also dropped in a scratch copy, and both failed in the
pair test (cycle 5226 for ``near_update``, cycle 5252 for ``near_write``).
Those two runs were made with the pair test's first slots (i from 64 to 79 in
every bank), before its pairs were spread over the slot groups, and were not
repeated.

What was run
~~~~~~~~~~~~

``make deep-test-bench`` passed (15 of 15 bench items, the order run with the
pair test's 128 records in each round), ``make deep-pick-coverage`` passed, and
``make deep-eco-test`` passed bench (16 of 16), coverage and mutants on the derivative's
ECO revision. With the pair test's first slots (i from 64 to 79), the mutants
check of the first record run of the base kept one survivor within its bars:
bank 4's group-9 mark load (slots 144 to 159) left with only port 3's drop
term, so that no reset or read clears those marks. No run sent a tracked flow
there after the marks were cleared. With one pair in each slot group the order
run catches it (``BENCH FAIL scoreboard: cycle 5473: bank 4 record differs``
in a copy with the mutant written in), and the record runs of all three
revisions caught 30 of 30 and 20 of 20 (run record "Deep-table
derivative"). The workload can raise no table
conflict (see "Deep-table derivative" in the interface specification), so the
rate of conflicts there is estimated, not measured. The ECO's patch looks for
leftover marks in slots 0 to 127 only, so a mark left only in the high register
file does not start a clear. A rule-select test that then meets such a slot
fails its own clean-slot check, so this cannot pass silently. The derivative's
bench has not been run in four states.

Not covered
-----------

The bank assertions start only once a known reset has been seen. A flag that
only simulation sees arms them, and synthesis does not read it (the netlist is
byte-identical with and without it). ``make bench-random-start``, part of
``make ci``, runs ``+test=latency`` from random initial values (Verilator with
``+verilator+rand+reset+2``, seed 7). Before the flag, the queue-order
assertion fired at its first edge.


The bench does not cover scan and test mode, queue depths other than the
design's default, the wrap of the coarse time at 256, the stop of counts at
65,535 other than for one set granted past it, or a merged update that gains
and loses lines at the stop.
It checks which changes the snoop filter drops only against the counters, not
one by one. Records lost by the snoop filter (kind 10 from source 8) are
checked only in number, once the records still expected are 100 cycles old:
the bench does not tell which record was lost, and tells a slot's loss from
the buffer's only through the bounds of the records-lost counter. No test
sets out to make such a loss; the background traffic after a core reset
makes them. For 1,000 cycles after a core reset that leaves generated flows
running, a bank's lost records are accepted without a check that its buffer
was full. The model accepts an update of a set one or two cycles after the
set's last one both merged with it and apart, so the bench does not check
which of them the design merges. The clock gates are checked only through
the values of the registers behind them: a gate left open where its group does not load changes
power but no output, so no run can see it. At a core reset the scoreboard
forgets the records that it still expects, so a record owed before the reset
and never sent is not reported missing. The rule-select reset test waits for
every expected record before it resets the core, but ``core_reset`` and
``backpressure`` do not. The ECO revision's bench has not been run in four
states.
