Interface specification
=======================

The back-invalidate flow checker watches one CXL 3 x16 port and reports every
back-invalidate flow that breaks the protocol's ordering and conflict rules.
It sees the link through four header lanes, two from the host and two from the
device, and never stalls them. Its verdicts leave as 128-bit records on an
event stream, and its settings and counters are reached over a register ring.
This document states everything that can be seen at the ports and registers.
The encodings are also written out in the RTL package ``bfc_pkg``, which the
testbench shares.

The block ships in two revisions. The ECO revision adds a second rule for a
BISnp that meets a pending host read, chosen by a register bit (see "Rule
select"). Everything else is the same in both.

The deep-table derivative tracks 256 addresses per bank instead of 128, in the
same ports, with both revisions (see "Deep-table derivative"). Everything not
stated there is the same as in the base.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``host0_valid``, ``host0_header[79:0]``
     - in
     - ``core_clk``
     - host lane 0 (M2S Req, RwD and BIRsp)
   * - ``host1_valid``, ``host1_header[79:0]``
     - in
     - ``core_clk``
     - host lane 1
   * - ``device0_valid``, ``device0_header[79:0]``
     - in
     - ``core_clk``
     - device lane 0 (S2M BISnp, NDR and DRS)
   * - ``device1_valid``, ``device1_header[79:0]``
     - in
     - ``core_clk``
     - device lane 1
   * - ``event_valid``, ``event_data[127:0]``
     - out
     - ``core_clk``
     - record stream, valid/ready
   * - ``event_ready``
     - in
     - ``core_clk``
     - the receiver takes the record shown in this cycle
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - ``ring_clk``
     - ring slot arriving at the station
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - ``ring_clk``
     - ring slot leaving the station
   * - ``ring_station_id[3:0]``
     - in
     - ``ring_clk``
     - station number, a strap
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - core clock and its active-low reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     -
     - ring clock and its active-low reset
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode, both 0 in operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains, used only in test

A lane transfers a header in every ``core_clk`` cycle in which its valid is 1.
There is no ready: the checker takes every header that arrives.

Headers
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - channel
   * - 6:3
     - opcode
   * - 52:7
     - line address
   * - 68:53
     - timestamp
   * - 79:69
     - reserved, ignored

The timestamp counts upstream time in core cycles and wraps. Two timestamps
are compared as 16-bit serial numbers: ``a`` is older than ``b`` when
``(b - a) mod 65536`` lies between 1 and 32767.

Each header belongs to one of the classes below. Any channel and opcode not
listed (channel codes 6 and 7 too) is a no-operation header. It is counted as
checked, but it changes no flow and raises no record.

.. list-table::
   :header-rows: 1

   * - channel
     - code
     - opcode
     - code
     - class
     - snoop-filter change
   * - M2S Req
     - 0
     - MemRd
     - 0
     - read
     -
   * - M2S Req
     - 0
     - MemClnEvct
     - 1
     - write
     - invalidation
   * - M2S Req
     - 0
     - BIConflict
     - 2
     - conflict
     -
   * - M2S RwD
     - 1
     - MemWr
     - 0
     - write
     -
   * - M2S BIRsp
     - 2
     - BIRspI, BIRspS, BIRspE
     - 0, 1, 2
     - snoop response
     - invalidation for BIRspI
   * - S2M BISnp
     - 3
     - BISnpCur, BISnpData, BISnpInv
     - 0, 1, 2
     - snoop
     -
   * - S2M NDR
     - 4
     - Cmp
     - 0
     - write done
     -
   * - S2M NDR
     - 4
     - BIConflictAck
     - 1
     - conflict ack
     -
   * - S2M DRS
     - 5
     - MemData
     - 0
     - read done
     - grant

The lane a header arrives on does not restrict its channel. Upstream is
trusted to put host channels on host lanes.

Address hash
------------

Every address maps to one of eight banks and one of 128 slots in that bank.
With the tag ``T`` = address[45:10] and the position

``P = address[9:0] ^ T[9:0] ^ T[19:10] ^ T[29:20] ^ {4'b0, T[35:30]}``

the bank is ``P[2:0]`` and the slot index is ``P[9:3]``. The hash is its own
inverse given the tag, so a record can always carry the full address. For
example, address ``46'h1`` has tag 0 and position 1, so it lands in bank 1,
slot 0, and address ``46'h400`` (tag 1, position 1) lands in the same slot with
another tag.

Flow tracking
-------------

Each bank keeps one entry per slot. An entry is valid while something is
pending on its address or while it carries an untracked mark. Its fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 35:0
     - tag
     - address[45:10] of the flow
   * - 38:36
     - reads
     - host reads (MemRd) waiting for their MemData, 0 to 7
   * - 41:39
     - writes
     - host writes and clean evictions waiting for their Cmp, 0 to 7
   * - 42
     - snoop open
     - a BISnp is outstanding
   * - 44:43
     - snoop type
     - opcode of the outstanding BISnp
   * - 47:45
     - handshake
     - BIConflict handshake state, below
   * - 48
     - untracked
     - the flow has lost state, see "Untracked flows"
   * - 56:49
     - untracked time
     - coarse time at which the mark was last renewed
   * - 63:57
     - spare
     - written as 0

Handshake states: 0 none, 1 expected (a BISnp met a pending host read, so the
host owes a BIConflict before its BIRsp), 2 conflict (BIConflict seen,
BIConflictAck owed), 3 acked (BIConflictAck seen, BIRsp owed), 4 expected
until the read completes. Code 4 is produced only by the ECO revision under
the new rule (see "Rule select"). Codes 5 to 7 are spare and never produced.

Rules
~~~~~

Each header is applied to its entry in the order in which the bank issues it.
The table gives, for each class, the condition under which a rule fails and
the next state. Fields not named keep their value. A failed rule raises a
violation record when its enable bit is set in ``RULE_ENABLE``. The next
state is the same whether or not the rule is enabled.

.. list-table::
   :header-rows: 1

   * - class
     - rule that fails, and when
     - next state
   * - read
     - none (a full count marks the flow, see below)
     - reads + 1
   * - write
     - none (as for reads)
     - writes + 1
   * - read done
     - 0 data without read: reads = 0
     - reads - 1 unless 0
   * - write done
     - 1 Cmp without write: writes = 0
     - writes - 1 unless 0
   * - snoop
     - 2 second snoop: snoop open = 1
     - on failure unchanged, else snoop open = 1, snoop type = opcode,
       handshake = expected if reads > 0, else none
   * - snoop response
     - 3 response without snoop: snoop open = 0;
       6 response before handshake: handshake is expected or conflict
     - on rule 3 unchanged, else snoop open = 0, handshake = none
   * - conflict
     - 4 unexpected conflict: snoop open = 0, or handshake is conflict or
       acked
     - on failure unchanged, else handshake = conflict
   * - conflict ack
     - 5 unexpected ack: handshake is not conflict;
       7 ack before data: handshake is conflict and reads > 0
     - on rule 5 unchanged, else handshake = acked
   * - no-operation
     - none
     - unchanged

A BIConflict is accepted whenever a BISnp is open and no handshake has
started, even with no read pending. The host may have issued its read before
the BISnp reached it, and the device may already have completed that read by
the time the BIConflict is seen. A BIConflict that no read explains is
therefore not flagged. Likewise a BISnp, a MemRd and then a BIRsp with no
BIConflict cannot be told apart from a host that saw the BISnp before it
issued the read, so the BIRsp raises no rule 6 when the BISnp met no pending
read.

The rules assume a device that serves a read which reaches it while its own
BISnp to that line is open before it sends BIConflictAck (rule 7 flags one
that does not). A BISnp may reach the host ahead of an earlier MemData for the
same line, because rule 4 accepts the BIConflict that follows. If the device
serves such a read at once and its MemData reaches the host ahead of the BISnp,
the host may answer with no BIConflict, and rule 6 flags that BIRsp under the
base rule. The new rule of the ECO revision accepts it.

A header raises at most one record. Where two rules could fail the lower
number is reported (rule 3 before rule 6). When a rule fails on a flow whose
untracked mark is set, the record is an untracked-flow record (kind 2) with the
same rule number, not a violation.

An entry is freed when, after a header, reads, writes, snoop open, handshake
and the untracked mark are all zero. A read done, write done, snoop response,
conflict or conflict ack that finds no entry is checked against an all-zero
entry, and so fails its rule.

Example: a host MemRd to A, then a BISnpInv to A, gives reads = 1 and
handshake = expected. A BIRspI to A at that point fails rule 6. Had the host
sent BIConflict first, the device's BIConflictAck would fail rule 7 while the
read is still pending, and pass once its MemData has come.

Rule select
~~~~~~~~~~~

The ECO revision changes how a BISnp that meets a pending host read is
checked. Under the base rule the host must send a BIConflict before its
BIRsp. Under the new rule the BISnp becomes a conflict only if the host's
BIConflict comes before that read's completion (its MemData). If the MemData
is seen first, the BISnp is ordered after the read, and the host may answer
with a BIRsp alone. Bit 8 of ``RULE_ENABLE``, named
``RULE_SELECT``, chooses the rule: 0 for the base rule, 1 for the new rule. It
resets to 0. In the base revision the bit is reserved and reads 0, and only
the base rule exists.

The new rule uses handshake code 4, expected until the read completes. The
table lists the classes that differ from the base rule. Every other class, and
every rule not named, is as in "Rules".

.. list-table::
   :header-rows: 1

   * - class
     - rule that fails, and when
     - next state
   * - snoop
     - 2 second snoop: snoop open = 1
     - on failure unchanged, else snoop open = 1, snoop type = opcode,
       handshake = 4 if reads > 0, else none
   * - read
     - none
     - reads + 1, handshake unchanged (a BISnp in code 4 now waits for every
       pending read)
   * - read done
     - 0 data without read: reads = 0
     - reads - 1 unless 0, and handshake = none if the handshake was 4 and
       reads reaches 0
   * - snoop response
     - 3 as before; 6 response before handshake: handshake is expected,
       conflict or 4
     - as before
   * - conflict
     - 4 as before
     - on failure unchanged, else handshake = conflict (also from 4)
   * - conflict ack
     - 5 unexpected ack: handshake is not conflict (4 fails it, as 1 does);
       7 as before
     - as before

The rule is chosen per flow. A BISnp takes the value of ``RULE_SELECT`` that
its bank sees when the BISnp is applied to its entry, at its update edge (the
fifth of the edges counted under "Verdict latency" when the queue is empty).
An entry in code 4 follows the new rule to its end, and an entry in code 1
follows the base rule, whatever the bit does meanwhile. A change of the bit therefore affects only
BISnps applied after it. An entry in code 4 is not free, and a record reports
code 4 in its entry detail like any other state.

``RULE_SELECT`` is held in a ring-domain flop, loaded at the ring edge that
answers the write. It does not travel with the settings transfer, and
``STATUS`` does not show it. It reaches the banks through a two-flop
synchronizer of its own. Counting core edges from that ring edge, a BISnp
applied at the first core edge or earlier takes the old value, one applied at
the second or third may take either, and one applied from the fourth on takes
the new value. The rule enables of the same write reach the core with the
settings transfer, and the order in which the two take effect is free.
Software can tell the revisions apart by writing the bit and reading it back.

A ring reset returns ``RULE_SELECT`` to 0 on the ring side at once, and the 0
reaches the banks through the synchronizer in the same way as a written value.
BISnps applied from then on take the base rule. Flows already in code 4 keep
the new rule until they end. A core reset leaves the ring flop and its
synchronizer alone, so the first header served after the release sees the
ring's bit. Open flows
under either rule are forgotten as under "Untracked flows", and their later
headers raise untracked-flow records where a rule fails.

For a host that sends a BIConflict both rules end alike. The BIConflict (host
lane) and the read's MemData (device lane) may reach the checker up to one
cycle apart in either order, and they are checked in timestamp order. Under
the new rule:

- BIConflict older: the entry goes from code 4 to conflict. The MemData then
  brings reads to 0, and a BIConflictAck after it passes rule 7.
- MemData older: the MemData clears code 4 to none. The BIConflict then finds a
  BISnp open and no handshake started, is accepted, and sets conflict.
- Equal timestamps: lane order puts the host lane first, so the BIConflict
  counts as older.

No record is raised in any of these orders, under either rule. The rules
differ only for a host that sends no BIConflict because its read completed
before it saw the BISnp.

Example: a host MemRd to A, a BISnpInv to A, the MemData for A, and then a
BIRspI to A with no BIConflict. The BISnpInv finds reads = 1. Under the base
rule it sets handshake = expected, which the MemData leaves in place, and the
BIRspI fails rule 6. Under the new rule it sets code 4, the MemData brings
reads to 0 and the handshake to none, and the BIRspI raises no record. Had the
BIRspI come before the MemData, it would fail rule 6 under the new rule too.
Its violation record then shows the entry with reads = 1, snoop open,
snoop type 2 and handshake 4 (detail 0x941).

Table conflicts and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot holds one address. A header whose slot holds a valid entry of another
tag, without an untracked mark, cannot be tracked. It raises a table-conflict
record (kind 4) with the occupant's tag, changes nothing of its own flow, and
sets the untracked mark on the occupant. No-operation headers never conflict.

A read or write that finds its count at 7 leaves the count at 7, sets the
untracked mark and raises a saturation record (kind 3).

Untracked flows
~~~~~~~~~~~~~~~

A slot is marked untracked when the bank may have lost part of its state: a
header to it was dropped by a full queue, it met a table conflict or a
saturated count, or the core was reset (every slot is marked by a core reset).
While marked, a failing rule raises an untracked-flow record rather than a
violation.

A mark carries a coarse time. The coarse clock advances once every 1,024 core
cycles and wraps at 256. It is 0 after a core reset, and a header whose table
read is at the 1,028th rising edge of ``core_clk`` after the release is the
first to see 1. The mark's time is set to the current coarse time whenever a
read, write or snoop is applied to the marked entry (also when its
rule fails), when another address takes the slot over, and when a table
conflict or a saturated count sets the mark. A mark set by a queue drop or by
a core reset is kept in a flop beside the table without a time, and takes the
coarse time of the next header that reaches the slot. The coarse time used
is the one at the header's table read. Once the current
coarse time is at least ``UNTRACKED_LIFETIME`` beyond the mark's time
(modulo 256), the mark has expired: the next header to the slot finds the
entry cleared (invalid, no mark) and is applied to that. A lifetime of 0 never
expires. A mark therefore lives more than ``UNTRACKED_LIFETIME`` - 1 periods
of 1,024 cycles after it was set, and the lifetime must be programmed at
least one period longer than the longest completion time of the link.

A header of another tag that reaches a marked entry takes the slot over. It
starts a fresh entry with its own tag and the mark still set. The displaced
flow is forgotten, and its later headers are treated the same way.

Drops are marked in flops beside each table, so a dropped header needs no
table access. A drop at one edge is seen by every table read from the next
edge on. A header that has already read its slot does not take it, and the
mark waits in its flop for the next header to that slot, so no mark is lost.

A no-operation header applies expiry and takes a waiting mark, but never
conflicts or takes a slot over. A marked slot with no entry that a
no-operation header reaches keeps that header's tag. Every issued header
writes its entry back.

Records of kinds 1 to 3 report the state that the header was checked
against, after expiry, the fold of a waiting mark and a takeover. An
untracked-flow record, like a violation, needs its rule enabled.

Queues and order
~~~~~~~~~~~~~~~~

Each bank has a queue of ``QUEUE_DEPTH`` headers. The headers of one cycle
that map to a bank are inserted into its queue, which is kept sorted oldest
first by timestamp. The arrivals go in one at a time in lane order
``host0``, ``host1``, ``device0``, ``device1``, each in front of the first
waiting header that it is strictly older than, so equal timestamps keep lane
order behind headers already waiting. The head that issues in a cycle frees
its place before the arrivals of that cycle are placed. A header stays in the queue for at least one full cycle, and the head
leaves for the table in the next cycle in which it has waited that long. Two
headers that reach the checker at most one cycle apart are therefore checked
oldest first, whatever the bank was doing. The largest skew between the two
directions that the checker orders exactly is one cycle. A header that
arrives later than that, older than one already issued, is checked after it in
arrival order.

When a cycle brings more headers than the queue can hold, the youngest of all
waiting and arriving headers are dropped, and each marks its slot untracked.
The bank then raises one queue-overflow record (kind 5) with the number of
headers dropped. It enters the record stage one edge after the drop at the
earliest. If the record stage is busy with a record of kinds 1 to 4 in that
cycle, the overflow record waits for the next free cycle and its count also
covers drops in between. The count stops at 65,535.

An arrival that becomes the head before the waiting head has issued stops
issue for one cycle, because the new head must wait its own cycle. Two such
arrivals in consecutive cycles stop it for two, and that is the longest a
bank with waiting headers stays idle. With
timestamps in order a bank sustains one header per cycle.

Verdict latency
~~~~~~~~~~~~~~~

A header on the pins in cycle 0 that meets an empty queue reaches its verdict
at the reporter's input buffer at the seventh rising edge after it was
sampled: capture, queue, wait, table read, update, record and buffer. Every
bank takes a header in every cycle, including back-to-back headers to the same
address.

Snoop-filter model
------------------

The snoop-filter model counts, for each of 512 sets, the lines that the host
has been granted and not yet given up, and keeps each set's high-water mark.
The set of a header is address[8:0]. A grant (MemData) adds one and an
invalidation (BIRspI or MemClnEvct) takes one off. The model sees the headers
as they arrive, in lane order within a cycle, not in the banks' order.

Two sets share a word (set[8:1]), and the words are spread over two tables by
the parity of the word number's bits (the XOR of ``set[8:1]``). Changes to
one word are merged while they wait, and each table applies one merged word
per cycle. The loss-free rate is therefore two distinct words per cycle on
average, one on each table. The merge buffer holds eight words. A change
that finds it full is dropped, and a snoop-filter overflow record (kind 9)
reports the number dropped. The rate is reached only when the words are
spread over both tables. Strided grants with strides of 1, 2 and 4 lines at
two per cycle drop nothing, and a stride of 3 lines at two per cycle drops
about one change in six.

Each change of a merged update is applied in turn. A count that would go
below zero stays at 0, and later changes continue from there. The peak is the
highest count after any of the merged changes (the starting count does not
count), and a peak above ``SNOOP_CAPACITY`` raises a capacity record
(kind 6). A change that finds the count at 0 and takes one off raises an
empty-set record (kind 7), or an unknown-history record (kind 8) when the
history has not been cleared since the last core reset. One record is raised
per condition, set and merged update, so the number of records depends on
merging. The high-water mark is the largest count ever reached. Counts stop
at 65,535. The stop applies to a merged update's result, so a set at 65,535
that gains a line and loses one in the same update stays at 65,535.

A core reset empties every set and marks all of them as of unknown history,
because the host may still hold lines granted before it. Writing
``SNOOP_HISTORY_CLEAR`` declares the host's caches empty and clears that mark.

A set's count and high-water mark are read with ``SNOOP_PROBE``. The probe
passes through the same update pipeline as a change of zero, so it returns a
value that includes every change that arrived before it. It may also include
changes to the same word that arrive after it but before it is applied.

The model raises at most one record per cycle. Each table has a one-record
slot for its update's records. When a record finds that slot busy it is lost,
and the model reports the loss as a records-lost record (kind 10) with
source 8. These losses are not in the records-lost counter.

Records
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - kind
   * - 123:120
     - source: bank 0 to 7, 8 for the snoop-filter model
   * - 119:116
     - rule number (kinds 1 and 2)
   * - 115:100
     - header timestamp (bank records of kinds 1 to 4)
   * - 99:54
     - address (bank kinds 1 to 4); set number in bits 62:54 (kinds 6 to 8)
   * - 53:51
     - channel of the header (kinds 1 to 4)
   * - 50:47
     - opcode of the header (kinds 1 to 4)
   * - 46:0
     - detail, by kind

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - detail
   * - 1
     - violation
     - the entry before the header: bits 12:0 are entry bits 48:36
   * - 2
     - untracked flow
     - as for a violation
   * - 3
     - saturated count
     - as for a violation
   * - 4
     - table conflict
     - bits 35:0: the occupant's tag
   * - 5
     - queue overflow
     - bits 15:0: headers dropped
   * - 6, 7, 8
     - capacity, empty set, unknown history
     - bits 15:0: count after the update; bits 31:16: peak; bits 46:32: 0
   * - 9
     - snoop-filter overflow
     - bits 15:0: changes dropped
   * - 10
     - records lost
     - bits 15:0: records lost; the source field names whose

Fields that a kind does not use are 0.

Event stream
------------

Each bank and the snoop-filter model has a two-entry buffer in front of the
reporter's FIFO. A record enters its buffer in the cycle it is raised, so
records raised in one cycle by different sources never delay each other. A
round robin moves them on into a FIFO of 64 records. It serves the full
buffers first, because a full buffer loses its next record, and the others
only when no buffer is full. A buffer that holds one record can therefore wait
for as long as other buffers stay full. A buffer that is full
drops a new record and counts it. As soon as the buffer has room again a
records-lost record (kind 10) with that count enters it, ahead of any new
record, and a record that arrives in that same cycle is dropped and counted in
it. A record that arrives at the edge where the buffer's oldest record leaves
is accepted. Lost counts stop at 65,535. The order of records from one source is kept. The order between
records of different sources that are raised in the same cycle is free.

A record leaves on ``event_data`` with ``event_valid`` and is taken at a
rising edge where ``event_ready`` is 1. ``event_ready`` may change in any
cycle, and the record on the port changes only after it has been taken. When
the FIFO is empty and ``event_ready`` is 1, a lone record that enters its
buffer at edge n is shown from edge n + 3 on. The checker's header-to-record
latency seen at the port is therefore 10 cycles for an uncontended header.

Register ring
-------------

The ring carries one 48-bit slot per ``ring_clk`` cycle. A slot with
``ring_in_valid`` at 0 is empty.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - command: 0 empty, 1 read, 2 write, 8 read answer, 9 write answer,
       10 busy, 11 error
   * - 43:40
     - station
   * - 39:32
     - register address
   * - 31:0
     - data

The station acts on read and write commands whose station field equals
``ring_station_id``. Every other slot, empty or not, leaves unchanged in the
next ring cycle. A request for a ring-domain register is answered in its own
slot in the next ring cycle, with the station field kept and the address
echoed. A request for a core-domain address is taken off the ring (its slot
leaves empty) and answered in the first empty slot that arrives after the
core has returned the value. While such a request is outstanding, a second one
is answered at once in its own slot with busy. A core-domain request that is
outstanding when the core is reset is answered with error. If the core's
answer has already reached the ring when the core is reset, the value is sent.

Only ``ring_in_valid`` at 0 makes a slot empty. A valid slot with command 0 is
passed on unchanged and never carries an answer. Busy and error answers echo
the request's station, address and data. Answers to requests taken off the
ring carry ``ring_station_id``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - content
   * - 0x00
     - ``RULE_ENABLE``
     - ring
     - read, write
     - 0xFF
     - bit n enables rule n (0 to 7); bit 8 is ``RULE_SELECT`` in the ECO
       revision (reset 0) and reserved, reading 0, in the base revision;
       others 0
   * - 0x01
     - ``SNOOP_CAPACITY``
     - ring
     - read, write
     - 16
     - bits 15:0
   * - 0x02
     - ``UNTRACKED_LIFETIME``
     - ring
     - read, write
     - 16
     - bits 7:0, in units of 1,024 core cycles
   * - 0x03
     - ``IDENTITY``
     - ring
     - read
     - 0xB1F00001
     -
   * - 0x04
     - ``STATUS``
     - ring
     - read
     -
     - bit 0: core in reset; bit 1: settings not yet loaded by the core
   * - 0x40 + 8b + k
     - bank counters
     - core
     - read
     - 0
     - bank b (0 to 7); k = 0 headers checked, 1 violation records, 2 headers
       dropped by the queue, 3 table conflicts, 4 untracked-flow records.
       k = 0 counts every header that the bank issues to its table,
       no-operation and table-conflict headers too, and none that its queue
       drops. A failed rule whose enable bit is clear counts in neither
       k = 1 nor k = 4.
   * - 0x80
     - merged changes
     - core
     - read
     - 0
     - snoop-filter changes accepted by the merge buffer (a probe is not a
       change)
   * - 0x81
     - snoop-filter drops
     - core
     - read
     - 0
     - snoop-filter changes dropped
   * - 0x82
     - records sent
     - core
     - read
     - 0
     - records taken at the event port
   * - 0x83
     - records lost
     - core
     - read
     - 0
     - records dropped at full buffers
   * - 0x90
     - ``SNOOP_PROBE``
     - core
     - read
     -
     - request data bits 8:0 name the set; answer bits 15:0 count, 31:16
       high-water mark
   * - 0x91
     - ``SNOOP_HISTORY_CLEAR``
     - core
     - write
     -
     - clears the unknown-history mark of every set

Counters are 32 bits wide, wrap, and are cleared only by a core reset. A
write answer carries the data written.

The station refuses a write to a read-only address, a read of
``SNOOP_HISTORY_CLEAR``, a write of ``SNOOP_PROBE``, a counter address with k
from 5 to 7, an unknown address, and a core-domain request while ``STATUS``
bit 0 reads 1. A refused request is answered with error in its own slot, and
error takes precedence over busy. ``STATUS`` bit 0 reads 1 from a core reset
until the ring has withdrawn any request made before it, and a reset much
shorter than a ring cycle may never show there. Bit 1 reads 1 from a ring
reset or a settings write until that transfer is acknowledged, and while the
core has not loaded the settings.

The three settings registers reach the core together. Whenever they change,
after a ring reset, and whenever the core has come out of reset, the station
sends the whole set across in one transfer, and the core applies all three in
the same cycle. Until the first transfer after a core reset has arrived, the
core works with the reset values. A transfer takes at most 6 ring cycles. The core applies the rule enables to headers one cycle after a new set has loaded.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be
asserted in any cycle and for any length of time. Each takes effect at once.
It is released through two synchronizer stages and one stage of
distribution, so the first header (or ring slot) that is served is the one
sampled at the fourth rising edge of its own clock after the release. No
port takes a header or a ring slot, and the event port offers no record, while
the logic behind it is in reset.

A core reset alone empties every queue, table, buffer and the FIFO, clears the
counters, marks every slot untracked and every snoop-filter set as of unknown
history, and sets the settings to their reset values until the ring has sent
them again. While it lasts, ``event_valid`` is 0 and headers on the lanes are
ignored. A header sampled at the fourth edge after the release is checked
normally. The
ring keeps working, and answers core-domain requests with error.

A ring reset alone returns the settings registers to their reset values,
which then reach the core, returns ``RULE_SELECT`` to 0 (see "Rule select"),
and drops an outstanding core-domain request
unanswered. While it lasts ``ring_out_valid`` is 0 and ring slots are
ignored. A request sampled at the fourth ring edge after the release is
served normally.
The core keeps checking with its current settings until the reset values
arrive.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two headers to one address in one cycle
     - applied in timestamp order, ties in lane order
   * - headers to one address in consecutive cycles
     - each sees the update of the one before
   * - a host header and an older device header one cycle later, same bank
     - the older one is checked first
   * - records of several sources in one cycle
     - all enter their buffers in that cycle; order between sources free
   * - two snoop-filter changes to one set in one cycle
     - merged in lane order; the peak and trough between them are checked
   * - a change and a probe of one set
     - the probe sees changes that arrived before it
   * - a ring write to a setting while a transfer is under way
     - the transfer completes with the old set; a second one carries the new
   * - a second core-domain request while one is outstanding
     - busy, at once, or error if the station refuses it
   * - a core-domain answer and a request for this station in the same slot
     - the request is served in its slot; the answer waits for an empty one
   * - a BIConflict and the MemData of the read that its BISnp met, at most
       one cycle apart
     - checked in timestamp order, the BIConflict first on equal timestamps;
       no record in either order under either rule
   * - under the new rule, a BIRsp with no BIConflict and the MemData of the
       read that its BISnp met, at most one cycle apart
     - checked in timestamp order, the BIRsp first on equal timestamps; rule 6
       when the BIRsp comes first, no record when the MemData does
   * - a change of ``RULE_SELECT`` (a write or a ring reset) while BISnps are
       open
     - each open flow keeps the rule of its BISnp; a BISnp applied at the
       second or third core edge after the ring edge may take either rule
   * - in the deep-table derivative, headers to slots i and i + 128 of one
       bank, one or two cycles apart
     - each is checked against its own entry, as in different banks

Deep-table derivative
---------------------

The derivative doubles every bank's flow table to 256 slots, 2,048 addresses in
all, so that a capture with many open flows raises fewer table-conflict
records. Its ports, clocks, resets, latency, throughput, rules, records and
registers are the base's, with the changes below, and it ships in both
revisions.

With the tag ``T`` = address[45:11] and the position

``P = address[10:0] ^ T[10:0] ^ T[21:11] ^ T[32:22] ^ {9'b0, T[34:33]}``

the bank is ``P[2:0]`` and the slot index is ``P[10:3]``, 0 to 255. As in the
base, the hash is its own inverse given the tag. For example, address ``46'h0``
lands in bank 0, slot 0, address ``46'h400`` (tag 0, position 0x400) in bank 0,
slot 128, and address ``46'h800`` (tag 1, position 1) in bank 1, slot 0.

An entry holds the same fields as in the base, with a 35-bit tag:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 34:0
     - tag, address[45:11] of the flow
   * - 37:35
     - reads
   * - 40:38
     - writes
   * - 41
     - snoop open
   * - 43:42
     - snoop type
   * - 46:44
     - handshake
   * - 47
     - untracked
   * - 55:48
     - untracked time
   * - 63:56
     - spare, written as 0

Records keep their format. The detail of a violation, untracked-flow or
saturation record holds the same fields as in the base (reads up to
untracked, in bits 12:0). A table-conflict record carries the occupant's tag
in detail bits 34:0, and bit 35 is 0.

Slots i and i + 128 of one bank are different slots, and nothing passes
between them. A header to slot i followed one or two cycles later in the same
bank by a header of another tag to slot i + 128 is checked against its own
entry, and so is the second one, exactly as if they had reached different
banks. Neither raises a table conflict because of the other.

``IDENTITY`` reads 0xB1F00101. Bits 15:8 of ``IDENTITY`` give the entries per
bank as a power of two above 128: 0 in the base (128 entries) and 1 in the
derivative (256 entries). Bits 31:16 and 7:0 are the same in both.

At the sustained rate of the workload described in the verification plan,
neither the base nor the derivative raises a table conflict. The bench's
``+test=workload`` run (``make test-bench`` for the base, ``make
deep-test-bench`` for the derivative) sends 12,000 headers in 3,000 cycles and
gave 0 table-conflict records on both, because its generator opens a flow only on a
free slot and every slot still carries the untracked mark of the core reset,
so a colliding header would take the slot over instead. For a capture with the
workload's mix of flows on addresses spread evenly over the table, we estimate
about 10 table conflicts per 1,000 headers in the base and about 5 in the
derivative. The workload keeps 42 flows open on average and starts 3,034 flows
in its 12,000 headers (measured on the derivative's run). A new flow therefore
finds its slot held by another open flow with a probability of about 42 in
1,024 in the base and 42 in 2,048 in the derivative, and each such flow raises
one record before the marked slot is taken over.

