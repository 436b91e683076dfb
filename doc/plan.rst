Design plan
===========

The back-invalidate flow checker follows every back-invalidate flow on one
probed CXL 3 x16 port. Four 80-bit headers can arrive in each core cycle, two
from the host (M2S Req, RwD and BIRsp) and two from the device (S2M BISnp, NDR
and DRS). The link is never stalled, so every stage takes a header in every
cycle, and whatever the block cannot absorb becomes an overflow record.
Verdicts leave as 128-bit records on a valid/ready event stream, and settings
and counters are reached over a 100 MHz register ring. What is visible at the
ports and registers is specified in the interface specification; this
document explains how the block is built and why.

The block is built flat, as one level named ``bi_flow_checker``, in ASAP7.
Its hardest path sits inside each bank, so a partition would add boundary
budgets without relieving anything.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 1.0 ns
     - ingress, banks, snoop-filter model, reporter, counters, core side of
       the ring crossing
   * - ``ring_clk``
     - 10 ns
     - ring station and the settings registers, asynchronous to ``core_clk``

Each clock has its own active-low reset. A reset is asserted asynchronously
and released through a two-flop reset synchronizer in its own domain. Every
other flop is reset synchronously from that synchronizer, because no ASAP7
scan flop has an asynchronous reset. Each unit registers the synchronized
reset once more before using it, so that the reset fanout of about 3,000
flops closes at 1 GHz. Only control state is reset. The ports must still act
on a reset from its assertion, so ``event_valid`` and ``ring_out_valid`` are
masked by the synchronizer's output itself. The ring station, at 100 MHz,
also clears its flops from that output, so a slot sampled at the first ring
edge of a reset is neither acted on nor answered.

Two signals cross between the domains, and both use four-phase handshakes
with the data held stable while the request is up: the settings bundle from
the ring to the core, and core-domain register accesses. A third, the core's
reset state, crosses as a level through a two-flop synchronizer. In the ECO
revision a fourth, the rule select bit, crosses the same way through a
synchronizer of its own. Every other path between the clocks is a bounded
maximum delay in the constraints.

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``core_clk`` 1.0 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - ``test_mode`` = 1
     - both clocks at 10 ns

In ``shift`` the scan enable is timed as an input on the 10 ns clocks, so its
buffer tree is built and the switch between shift and capture is checked.
``test_mode`` bypasses the reset synchronizers so that the reset pins control
reset directly during test.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``bfc_ingress``
     - captures the four lanes in flops next to their pins
   * - bank 0 to 7
     - ``bfc_bank``
     - sorted queue, flow-table lookup, rule update and record for one
       eighth of the addresses, with one ``fakeregfile_128x64`` each
   * - snoop-filter model
     - ``bfc_snoop_filter``
     - merge buffer and two read-modify-write pipelines over two
       ``fakeregfile_128x64``
   * - reporter
     - ``bfc_reporter``
     - nine two-entry input buffers, a round robin, a 64-record FIFO in two
       ``fakeregfile_64x64`` and a two-entry output buffer
   * - counters
     - ``bfc_counters``
     - the counters of the register map and the coarse time
   * - ring station
     - ``bfc_ring_station``
     - ring slots, settings registers and the ring side of both handshakes

A header on the pins in cycle 0 moves through the stages below. The edge is
the rising edge of ``core_clk`` at which the stage's registers are loaded.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 1
     - S1 capture
     - ingress registers beside the pins, with no logic ahead of them
   * - 2
     - S2 steer
     - hash, broadcast of the four lanes, each bank's choice of its own
       headers, sorted insertion into the queue
   * - 3
     - wait
     - every header waits one full cycle in the queue
   * - 4
     - S3 lookup
     - the queue head reads the flow table, the valid and mark flops, and
       the forwarding compares are registered
   * - 5
     - S4 update
     - the loop: forward select, expiry, tag compare, rule update
   * - 6
     - S5 record
     - write-back of the new entry, record built from the verdict
   * - 7
     - S6 report
     - the record enters its source's buffer, the FIFO's input stage

The verdict latency is therefore 7 cycles, the limit. The plan first had six
stages and kept the seventh in reserve for the wire-dominated broadcast in S2.
The wait stage spends it: without it a completion that meets an empty queue
goes straight to lookup, and a BIConflict stamped one cycle earlier that
arrives one cycle later is checked after it (case C1 of the design review).
S2 must therefore close in one cycle with its broadcast.

The loop
--------

The flow-table macros read synchronously, so an entry arrives one cycle after
its read and the new entry is written one cycle after that. A header therefore
takes its entry from the update register when the header ahead of it hit the
same slot, from the write register (a copy of the update register one cycle
later) when the header two ahead did, and from the macro otherwise. The slot
compares are made in S3, so only a registered select enters the loop. The
update register feeds itself through the forward select, the tag compare and
the rule logic, and this path cannot be pipelined.

Its budget at the slow corner is the period less the setup uncertainty and the
flop's setup time, about 945 ps. The path from the macro starts with the
macro's clock-to-output of 218 ps, which the kit gives at the typical corner
only and which carries the 10% typical-view derate, 240 ps. That leaves about
700 ps of logic for the path through the macro and about 900 ps for the path
from the update register. The ECO adds two gate levels to the loop, so the
loop keeps at least 60 ps of setup slack.

The event ready path
--------------------

``event_ready`` arrives 550 ps after the clock. After 30 ps of uncertainty and
the flop's setup, about 380 ps remain, so only the enables of the two-entry
output buffer beside the north pins depend on it. The FIFO read is decoupled
from the pin through that buffer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - instances
     - macro
     - size (um)
   * - flow table, one per bank
     - 8
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
   * - snoop-filter model
     - 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
   * - reporter FIFO
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.0

Each macro has separate read and write clocks, both tied to ``core_clk``, and
its pins on the M4 layer along one long edge. Each stands behind a wrapper
module, as do the clock gates and synchronizers. The kit ships no usable
simulation model of these register files, so the project has its own, written
from the Liberty view. Their timing has a typical view only, so every slack
that passes through a macro is an estimate.

Sizes
-----

The queue depth ``QUEUE_DEPTH`` only sets how large a same-bank burst is
absorbed without an overflow record. It may be 2 to 8, and it is set to 2, the
smallest depth. The planned 50,000 placed cells are not reached even there, so
the planned size is corrected to the synthesized figure: the block with its
clock gates synthesizes to 61,485 cells and places at 70,659 (the sixth whole
sign-off run). Before the clock gates it synthesized to 63,182 cells at depth 2
and to about 74,500 at depth 4. The planned size is exceeded mainly because
the snoop-filter model, with its merge buffer, and the counters came out far
larger than their first estimates of 3,000 and 4,500 cells (with the ring
station). The merge buffer needs a word, a parity, a probe flag and a base
count for each of eight entries, and a change in every cycle, and the counters
are 44 32-bit counters with their read multiplexer. Synthesized alone for area
at depth 2 before the clock gates, a bank takes about 5,000 cells, the
snoop-filter model 10,100, the counters 6,900, the reporter 6,100, and the
ingress and the ring station about 700
each. The cell ceiling of the specification is 100,000. The merge buffer holds
eight words. At the loss-free rate of two words per cycle, a burst of eight
changes to distinct words in one cycle drains in four cycles. The reporter's
FIFO holds 64 records, two macros of 64 words side by side. The coarse time
advances every 1,024 cycles and wraps at 256, so a mark lifetime can reach
about 260 us at 1 GHz.

Floorplan
---------

The outline is a rectangle with an aspect ratio of 3:2, long edges north and
south, at 56% starting utilization. The host lanes enter on the west edge and
the device lanes on the east edge, 162 pins each. The event stream leaves on
the north edge (130 pins), and the ring, clocks, resets and test ports are on
the south edge (140 pins).

The macros stand upright in two rows flush with the north and south core
edges, so that no short row is left beside them. The north row holds the flow
tables of banks 0 to 3 from west to east, with the two FIFO macros in the
middle next to the event pins. The south row holds banks 4 to 7 the same way,
with the two snoop-filter macros in the middle. Each flow table is turned so
that its pin edge faces its own bank's logic, which is placed beside the pin
edge and down toward the centre.

A horizontal band through the middle of the core carries the ingress
registers at the west and east edges and the broadcast of the four lanes
across the block. Each bank's steering logic sits at the edge of that band
below or above its macro. The band and the space beside each macro are where
bank logic and the broadcast compete, so partial placement blockages keep the
band's density down. Macros have a halo of at least 2 um, and the channels
between neighbouring macros are either wide enough for rows with taps or
blocked.

Signal routing uses M1 to M7. M8 and M9 carry only the power grid. The block's
supply pins are its M9 straps, and M5 and M6 straps feed the row rails and the
macros' M4 supply pins.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is the same block, both revisions, in 18.5% less die:
171.666 x 115.56 um (19,838 um2) against 190.674 x 127.71 um. Its core is
169.506 x 113.40 um, 3:2 as in the base outline, at a starting utilization of
68.5%, or 69.0% with the spare cells of release 1.2 (section "Spare cells"). The die must stay within 20,698 um2, 15% under the base outline, and
the outline was taken from three attempts (run record "Outline of the compact
derivative").

The floorplan is the base's at the narrower width. The macro rows keep their
order and orientations, with 25.4 um beside each flow table and a 16 um
centre channel. Each macro stands on the same phase of the site and track
grids as in the base outline, since other phases left router markers at the
pin edges of the west-facing macros. The lane pins spread over 40 um of the
west and east edges, inside the 46 um gap between the macro rows, and the
event and south-edge pins keep their spans and order.

Units sit by their data flow. The ingress registers and the lane broadcast
lie in the middle band between the lane edges and the banks, and each bank's
logic beside its own flow table. The snoop filter lies between its tables in
the south centre, the reporter under the FIFO macros in the north centre, and
the ring station on the south edge at the ring pins. The counters take
increments from every bank each cycle and are read by the ring only through
a slow handshake, so they sit in the south-east quarter beside banks 6 and 7,
25 to 50 um from the ring station. Holding them next to the ring station
lengthened the wire by 8.6% and was not kept. The middle band is the tightest
routing of the layout.

The straps keep their widths and pitches. The chip feeds the M9 straps
listed in the integration notes, "Power", at four heights as in the base
outline, at the same power. The derivative's settings are ``flow/compact.tcl``.

Clock structure
---------------

The clock enters at the south centre. The macros' clock pins join the register
tree rather than a separate macro tree, so that the macros are clocked with
the flops around them. Flops, clock buffers and clock gates are LVT. SLVT is
used only where the loop or a port path needs it, and stays under 32% of the
cells.

Test
----

There are 16 scan chains. The ring domain has its own chain, and the core's
flops are spread evenly over the other fifteen, stitched by placement. The
reset synchronizer flops are not scanned, and no chain ends on a
synchronizer's first stage. ASAP7's scan flop has only an inverted output, so
the chains invert along the way.

The ECO
-------

The ECO changes one rule in every bank: a BISnp that meets a pending host
read becomes a conflict only if the host's BIConflict comes before that
read's completion, and is otherwise ordered after the read. A ring bit
selects the rule and resets to the base rule. Both revisions ship. The base
revision is the frozen RTL as it stands, and the ECO revision is that RTL with
a patch kept in ``eco/``, which make applies to a copy. The interface
specification gives the rule under "Rule select".

The base design was prepared for it. ``RULE_ENABLE`` keeps bit 8 reserved,
and the ECO revision turns it into ``RULE_SELECT``. The handshake field has
spare codes, so the new rule's state, code 4 (expected until the read
completes), fits the entry format as it is. Codes 5 to 7 stay spare.

The select lives in one new ring-domain flop. It does not join the settings
bundle, because a single bit can cross as a level and need not wait for a
transfer. A two-flop synchronizer behind a ``bfc_sync`` wrapper brings it into
the core, and its output is buffered to the eight banks. The ring reset
masks the bit on its way into the synchronizer, so the 0 of a ring reset
starts across at its assertion. Like the other
synchronizers it has no reset, so it follows the ring's bit through a core
reset, and the first header served after the release sees that bit. Each
bank reads the select only when it applies a BISnp, and writes its choice
into the entry as code 1 or code 4, so a flow ends under the rule that it
started with and a ring reset cannot leave a flow in a code that its rule
does not handle.

In each bank the change is about 12 gates in the loop: a select on the
existing "reads pending" decode of the snoop class, the code-4 decode in
rules 5 and 6, and the clear of code 4 when the last read completes. That is
about 100 gates over the eight banks, plus the ring flop, the two
synchronizer flops and the buffers to the banks, well inside the 400 cells
that the ECO may add, resize or move. The new flops join existing clock
leaves and scan chains. The loop gains two gate levels, for which it keeps
at least 60 ps of setup slack. Macros, pins, power grid and clock tree stay as
frozen.

Spare cells
-----------

The compact base carries spare cells, so that the rule select, and a later
change of its kind, can go in through the metal and via layers alone if the
reading of the erratum is signed off after the base's masks are made. The
all-layer ECO stays the route for a change that is settled before the masks.
Release 1.0's two configurations have no spares and stay as released.

Mix
~~~

The all-layer ECO of release 1.1 on the compact base shows what the rule
select needs. Its gate-level patch has 186 cells: 179 gates, 3 flops and 4 tie
cells. The gates by function and drive:

.. list-table::
   :header-rows: 1

   * - function
     - cells in the patch
     - most in one bank
   * - INVx1
     - 69
     - 12
   * - AO32x1
     - 14
     - 5
   * - AND3x1
     - 13
     - 4
   * - OR4x1
     - 10
     - 2
   * - AO221x1, AO21x1
     - 9, 9
     - 2, 2
   * - AND2x2, OA211x2
     - 6, 6
     - 1, 2
   * - OA331x1, OR3x1
     - 5, 5
     - 1, 2
   * - AND4x1, AO332x1
     - 4, 4
     - 1, 2
   * - OR2x2, OA21x2, NOR2x1, OA332x1, OA33x2
     - 3 each
     - 1, 1, 1, 1, 1
   * - OR5x1, NAND2x1, OAI21x1, AOI21x1
     - 2 each
     - 1 each
   * - AO331x1, BUFx2
     - 1 each
     - 1 each

The banks take 18 to 27 of these gates each, the ring station 9 and the
synchronizer 2 inverters. The flops are the ring-domain select (a DFFHQNx1
with an enable in logic) and the synchronizer's two core-domain stages. After
placement its repair added two BUFx2 on the select's net to the eight banks
for slew and one buffer for hold.

One set of the most that any bank took of each function is 48 gates, and it
covers the change in every bank, whichever bank's mapping synthesis chose. A
second change of the same kind, in the same rule update, needs as much again.
So each bank gets two such sets, two BUFx2 for hold and two core flops. The
ring station gets two copies of its own part (the enable and write logic of
one ring bit) and two ring flops, and each synchronizer site a pair of core
flops with two inverters and four BUFx2 for the select's fanout. The
reporter, the snoop filter and the ingress each get a small general set for
a change elsewhere: four INVx1, two each of NAND2x1, NOR2x1, AND2x2, OR2x2,
AO21x1, OA21x2 and BUFx2, one AO32x1, one AO221x1, and two core flops.

.. list-table::
   :header-rows: 1

   * - site
     - gates
     - flops
     - ties
   * - each bank (8)
     - 98
     - 2 core
     - 8
   * - ring station
     - 20
     - 2 ring
     - 2
   * - synchronizer, centre and ring station (2)
     - 6
     - 2 core
     - 1
   * - reporter, snoop filter, ingress (3)
     - 20
     - 2 core
     - 2
   * - all
     - 876
     - 28
     - 74

This is about 97 um2, 0.9% of the compact base's 10,808 um2 of cells, and
raises the starting utilization from 68.5% to about 69.0%. The outline stays
171.666 x 115.56 um.

Places
~~~~~~

The change lands in each bank's rule update, inside the one-cycle loop. Its
gates feed the update stage's registers (``update_entry``,
``update_entry_valid`` and ``outcome_rule_failed``), so each bank's spares
are placed around the centroid of those registers, in eight clusters of
about 13 cells on a ring 8 to 12 um from it, at different heights, so that
they spread over the rows rather than one band. Each cluster holds a share
of every function, so that the nearest spare of any function is within
about 12 um of the update registers. The all-layer ECO placed its gates a
median of 5 to 14 um from that centroid, so the spares put the gates about
as far from their loads.

The ring station's spares lie around its output registers on the south
edge. The synchronizer has two sites: one at the centre of the banks, where
the second stage can reach all eight banks in under 80 um, and one at the
ring station. Each site's two flops are placed side by side and stitched
one after the other, first stage ahead, as the other synchronizers are. The
general sets lie around the registers of the reporter, the snoop filter and
the ingress.

Spare flops
~~~~~~~~~~~

A metal-only change cannot add a clock buffer, and a flop tied off and
joined to a leaf by metal later hangs an unbalanced branch on that leaf. So
the spare flops are clocked as sinks of the tree from the start, ungated,
from the clock of their site, and they are on the scan chains with their
scan enable on ``scan_en``. Their data inputs are tied low. The tree
balances them with the other sinks, so skew does not change measurably. They
add 28 clock pins to about 14,000 (0.2% of the tree's load), lower the
clock-gating share from 86.9% to 86.8% of flops, and keep full scan. The
targets check lists them as ungated with that reason.

Ties and keeping
~~~~~~~~~~~~~~~~

Every input of a cluster's spares, flops' data inputs included, is tied to
one TIELOx1 of that cluster. The spares, their ties and the tie nets are
fixed and kept from repair, resizing and removal, and the spares' outputs
are left open. They are created with the netlist at the floorplan, so that
the starting utilization counts them, and placed after global placement,
before the scan chains are stitched.

Metal-only ECO
~~~~~~~~~~~~~~

The rule select is then applied to the routed compact base with spares
alone. Each gate of the patch is mapped onto a free spare of its function,
the nearest to the middle of what it connects to, the loop's gates first. A
wider spare serves where its extra inputs, left on the tie, drop out (an
AO332x1 for an AO33x2, an OR5x1 for an OR4x1). The three flops are spare
flops of their clock, already on leaves and chains, the synchronizer taking
the pair at the centre. A net that a spare drives to three sites or more,
the rule select on its way to the eight banks, is buffered with spare BUFx2,
one at each bank and one for each side of the die at the centre. Hold is
mended with spare buffers or by the route. Cells that the change takes out
of use stay in place, their inputs tied and outputs open.

The spares' pins are on M1 and are reached by V1 from M2, so V1 and M2
change in any case. The router routes a net whole once its pins change, and
a net keeps no wire on a layer that it no longer uses, so every layer that a
touched net ran on before changes too. In the rule select's patch, 62 of the
385 existing nets whose pins change run on M5 to M7. The ECO therefore routes
on the signal layers, M2 to M7 with V1 to V6 (12 masks), and holds the rest:
the front-end layers, every cell's place, M1 (which carries only the cells'
own shapes and the vias' landings inside the pins), and V7, M8, V8 and M9,
which carry only the power grid. Holding M5 to M7 as well would need a
router that adds a branch to a net's existing wire rather than routing the
net again, and saves 5 masks of the 12. The plan first allowed only M1 to M4
with V1 to V3 (run record "Spare cells and the metal-only ECO").

Macro clock gating
------------------

The low-power revision (release 1.3) is the compact derivative with its
register files' clocks gated by their accesses. The compact base with spare
cells draws 103.9 mW at the bench's workload (sign-off run of release 1.2), and
64.6 mW of it is the macros' clock pins, which toggle in every cycle although a
flow table is read and written in about 21% of the workload's cycles, a
snoop-filter table in about 26%, and the reporter FIFO in none. The limit for
this revision is 65 mW at the workload, with the specification's 2 mW added
for each macro.

Power by group
~~~~~~~~~~~~~~

The groups below sum to the sign-off's total. Leakage is a column across them,
not a group of its own. The measured figures are the compact base's sign-off
power at the workload (release 1.2). The estimate scales each macro's clock
pins by the share of cycles in which that run held the macro's read and write
enables high: 21.2% on average for the flow tables (20.8% to 21.5% by bank),
26.1% for the snoop-filter tables and 0% for the FIFO. Every other group is
taken as unchanged, since the revision adds 24 clock gates (about 0.6 uW each
in the base's own gates) and changes no other logic.

.. list-table:: Power at the workload, mW
   :header-rows: 1

   * - group
     - measured
     - of it leakage
     - estimated
   * - macro clock pins, flow tables (8)
     - 43.08
     - 
     - 9.15
   * - macro clock pins, snoop-filter tables (2)
     - 10.77
     - 
     - 2.81
   * - macro clock pins, reporter FIFO (2)
     - 10.76
     - 
     - 0.00
   * - macro leakage and other pins
     - 1.58
     - 1.55
     - 1.58
   * - 2 mW per macro
     - 24.00
     - 
     - 24.00
   * - clock tree of the logic
     - 3.69
     - 
     - 3.74
   * - flops
     - 4.93
     - 0.04
     - 4.93
   * - other logic
     - 5.08
     - 
     - 5.08
   * - total
     - 103.89
     - 1.66
     - 51.3

The logic's 0.11 mW of leakage lies in its three groups (0.04 mW in the flops).
At the sustained rate of four headers in every cycle the bench's traffic
window (254 to 3,254 ns) reads and writes each flow table in half of its
cycles and each snoop-filter table in about 62%, so the clock pins come to
about 28 mW there against 64.6 mW ungated. That window is measured by a
sign-off configuration of its own for both bases.

Gates and enables
~~~~~~~~~~~~~~~~~

Each macro gets two gates, one per clock pin, inside its RAM wrapper: the read
clock is gated by the read enable and the write clock by the write enable. One
gate per macro would open on either access and give back about half of the
saving on the flow tables, whose reads and writes fall in different cycles.
Each gate is an integrated clock gate whose enable is the macro's own enable
pin, so the macro sees an edge exactly in the cycles in which it acts.

.. list-table:: Enables
   :header-rows: 1

   * - macros
     - read clock enable
     - write clock enable
   * - flow tables
     - ``issue``: the queue head's valid and aged registers, one AND
     - ``update_valid``: the S4 update register
   * - snoop-filter tables
     - ``issue_valid``: the merge buffer's grant, an OR over its
       registered requests
     - ``apply_valid``: a register
   * - reporter FIFO
     - read pointer not equal to write pointer, and no skid entry: registers
       and a 7-bit compare
     - any record buffer granted: the arbiter over registered requests

No enable comes from the bank's one-cycle loop. The loop starts at the
macro's read data and at the update register, and ends at the update
register. The enables are the same signals that reach the macros' enable
pins, which the compact base times against the same early macro clock. At a
gate they lose the gate's own delay, since the gate's clock pin is upstream of
the macro's, and the gate's setup time. The record gives each gate's setup
slack at the slow corner. If an enable came too late for its gate, that gate
would take the enable's registered inputs one cycle earlier, which opens it
in more cycles, and at worst its pin would stay ungated at 2.69 mW.

Place and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~

The flow clocks the macros early on purpose. The register files ask 50 ps of
hold at every input, and the loop launches from the macro's read, so each
macro hangs on its own clock buffer a few levels above its nearest leaf
(``macro_clock_levels``). A gate in that path would add its delay to the
macro's clock and take it from the loop and from hold at the macros' inputs.

The gates therefore sit beside the macros' clock pins on the M4 pin edge and
take the place of each macro's clock buffer. They are off the clock net while
the register tree is built, so the tree builder neither balances them nor
builds a tree behind them, and then hang where the buffers hung, one level
higher where the gate's delay needs it, so that each macro's clock arrives no
later than in the compact base. The gate is sized for the macro pin's load.
The record gives each macro's clock arrival beside the compact base's.
In the runs no level was added, since the gate is no slower than the buffer
it replaces, and the register tree of this revision is built to a 15 ps skew
bound, because at 25 ps a group of ingress registers ended 30.2 ps from the
port registers' mean (run record "Low-power revision: macro clock gating").

Test
~~~~

Every gate's test enable is ``scan_en``, so the gates are open during shift.
In capture a macro is clocked only when its loaded enable is 1. The logic that
feeds a macro is observed in test only through a read of that macro, and a
pattern that sets a read also opens the read gate, since the gate's enable is
the same register. The gates therefore add no test blind spot beyond the one
the macros already have as black boxes, and their own enables are tested by
the same patterns. The flop gating figure does not change, since the flops do
not. The targets check counts the 24 macro clock pins beside the flops, each
gated or listed with its reason.

Hold and drop
~~~~~~~~~~~~~

With each macro's clock arrival kept, hold at the macros' pins stays as in the
compact base. The gate's enable has hold to spare, because it is launched
from the register tree after the early gate clock. The static drop follows
the power: the compact base dropped 2.24% at 103.9 mW, and the drop at the
workload should fall to about half. The drop at the sustained rate is judged
at the traffic window's power, with the compact base's feed points, and must
stay within 3% on each rail for both bases.

Keeping the releases
~~~~~~~~~~~~~~~~~~~~

The change is a patch, ``lowpower/rtl.patch``, applied to a copy of the RTL, as
the ECO's patch is. Its ECO revisions apply the rule select's patches on top,
in a copy of their own. The flow's handling of the gates stands behind the
setting ``macro_clock_gates``, which only ``flow/lowpower.tcl`` turns on. The
released RTL, settings and configurations are untouched, so releases 1.0 to
1.2 build as before. The revision has its own build folders and make targets
(``signoff-lowpower``, ``signoff-lowpower-eco``, ``signoff-lowpower-metal-eco``,
``handoff-lowpower``).

Because the gate's delay is kept out of the macro's clock arrival, the loop
keeps its reserve, which rises from 60 to 75 ps in every bank before the rule
select: the rule select took up to 63 ps from bank 2 in release 1.2. After the
rule select each bank keeps at least 0.

1.1 GHz speed grade
-------------------

The speed grade (release 1.4) is the low-power revision with the core clock at
909 ps. Function, outline, pins, power grid and the 24 macro clock gates stay
as they are, and so do the port budgets in absolute time (host and device lanes
400 ps, event stream 500 ps out and 550 ps for ready, ring 4.0 ns), because the
block's neighbours are no faster in a faster part. The ring and scan shift stay
at 100 MHz. The figures below were read from the low-power base's routed
database (the layout of release 1.3) timed at 909 ps, before any layout run of
the speed grade.

Constraints
~~~~~~~~~~~

``constraints/func_fast.sdc`` is the speed grade's ``func`` mode file. It sets
``core_period`` to 909 ps and reads the same clock, port, scan, reset and
crossing files as ``func.sdc``, which releases 1.0 to 1.3 keep. The crossing
bounds and the core reset's bound follow ``core_period`` and so tighten to
909 ps. ``shift`` keeps its 10 ns. The flow reads the mode file that the
setting ``func_constraints`` names, synthesis the one that the make variable
``SYNTH_CONSTRAINTS`` names, and the speed grade's design description gives
0.909 ns, so the bench and the workload run at 1.1 GHz.

Where it fails first
~~~~~~~~~~~~~~~~~~~~

Sign-off's timing of the low-power base at 909 ps (``signoff run
signoff/bi_flow_checker_fast.toml -D build=build/lowpower --only timing``) has
121 setup misses at the slow corner and none in hold. By path class, from the
ends of that run:

.. list-table:: Setup at 909 ps on the low-power base, sign-off's timing
   :header-rows: 1

   * - class
     - ends under 0
     - worst, ps
     - worst path
   * - snoop-filter macro reads
     - 24
     - -34.0
     - table 0 ``rdata_out[33]`` to ``apply_count[18]``
   * - crossbar and queues
     - 87
     - -16.7
     - ``u_ingress.lane_header[66]`` to bank 1's queue entries
   * - clock gate enables
     - 1
     - -16.1
     - ``event_ready`` to the reporter's skid clock gate
   * - reporter
     - 8
     - -8.0
     - ``u_reporter.request[0]`` to ``request[7]``
   * - snoop-filter counters
     - 1
     - -7.7
     - ``event_pending[0]`` to ``u_record.lost_count[14]``
   * - loop
     - 0
     - +49.5
     - bank 7, ``lookup_select_memory`` to ``outcome_rule[1]``

The layout tool's report of every end on its own extraction
(``flow/endpoint_report.tcl``, which the speed grade's flow also writes at
placement, after the tree, at global route and after routing) is more
pessimistic by up to 16 ps and has 327 ends under 0: 278 in the queues, 25 in
the snoop-filter reads, 9 in the counters, 9 in the reporter, 5 clock gate
enables and one counter read. Port paths keep 56 ps or more apart from the
ready path, the macros' inputs 21 ps, the macro gates' enables 230 ps, and hold
is at least 9.9 ps at the fast corner in every class.

Causes and fixes:

- Snoop-filter reads. The table's read clock arrives at 274.7 ps, later than in
  any bank (164 to 214 ps), and 239.8 ps of clock to output follow by the
  macro's typical view. The read data runs through a ripple of eight full
  adders and then through two hold buffers (60 ps) at the counter's pin, which
  another path into the same pin needs (``read_end_from_zero[8]`` to
  ``apply_count[18]``, +33.3 ps of hold at the fast corner with them). The
  tables' inputs keep 105 ps. Fix: the snoop-filter tables hang one level
  higher in the tree (``macro_clock_levels``), about 40 ps earlier, and the
  hold delay goes onto the flop's branch (below).
- Queues. One ingress register drives the bank select of bank 1's queue
  entries, 62 ends in a group. Fix: repair at 909 ps, which splits the net.
- Ready into the skid clock gate. The input budget counts from the mean
  register clock, while the gate's own clock pin arrives earlier, so the path
  has less than 909 - 550 ps. Fix: repair at 909 ps on that path. The budget
  stays at 550 ps.
- Reporter and counters: short misses, repaired at 909 ps.

No class calls for a change of the RTL, so none is planned. Synthesis runs at
909 ps (worst slack by its own estimate -75 ps, against -68 ps for the
low-power netlist at 1.0 ns).

The loop at 909 ps
~~~~~~~~~~~~~~~~~~

Each bank's worst path into its update registers, timed by the layout tool on
its extraction (``flow/loop_budget.tcl``). Launch and capture are the clock
arrivals at the two registers, skew is their difference, and select is the
buffers and inverters right behind the launch register. The stages sum to the
slack:

.. list-table:: Loop budget at 909 ps, low-power base, ps
   :header-rows: 1

   * - bank
     - launch
     - clock to output
     - select
     - rule logic
     - capture
     - skew
     - reconvergence
     - setup
     - uncertainty
     - slack
   * - 0
     - 300.9
     - 95.8
     - 62.0
     - 625.4
     - 256.5
     - 44.4
     - 28.0
     - 18.3
     - 30.0
     - 61.1
   * - 1
     - 303.3
     - 77.6
     - 40.8
     - 672.3
     - 254.5
     - 48.8
     - 19.4
     - 21.4
     - 30.0
     - 37.6
   * - 2
     - 201.8
     - 239.8
     - 0.2
     - 569.1
     - 236.1
     - -34.2
     - 11.1
     - 29.9
     - 30.0
     - 85.3
   * - 3
     - 314.0
     - 123.2
     - 115.1
     - 529.8
     - 258.9
     - 55.2
     - 27.2
     - 20.1
     - 30.0
     - 62.8
   * - 4
     - 294.7
     - 67.6
     - 157.2
     - 550.6
     - 251.0
     - 43.7
     - 26.8
     - 25.1
     - 30.0
     - 61.7
   * - 5
     - 295.5
     - 107.6
     - 66.5
     - 621.5
     - 251.9
     - 43.5
     - 26.8
     - 16.8
     - 30.0
     - 49.8
   * - 6
     - 299.6
     - 95.2
     - 80.9
     - 593.1
     - 250.8
     - 48.9
     - 18.0
     - 25.3
     - 30.0
     - 53.6
   * - 7
     - 303.1
     - 96.3
     - 153.8
     - 514.9
     - 238.4
     - 64.8
     - 11.1
     - 24.6
     - 30.0
     - 35.6

Bank 2's worst path starts at its table, the others at a lookup register. The
skew of 44 to 65 ps comes from the tree: the lookup registers sit behind the
lookup clock gate, whose clock pin hangs at a later leaf than the update gate's.
Seven banks fall under the 75 ps reserve here; by sign-off's extraction bank 7
keeps 49.5 ps, bank 1 60.0 ps, bank 5 64.8 ps and bank 6 72.8 ps, so up to
26 ps are missing.

Planned measure: repair holds the loop's ends 75 ps above the common setup
margin. During each setup repair the loop registers' clock pins carry 75 ps
more setup uncertainty (``loop_setup_margin``), so that sizing, SLVT and
buffering go into the rule logic and the select until every bank shows 85 ps
in the layout tool. The rule logic is 515 to 672 ps of LVT cells and the
select's 44-load net has one ``BUFx4``, so these have room. The skew is left as
it is: recovering it would move the lookup registers' clock, and hold on the
same register groups is the block's tightest (``u_bank_3.lookup_timestamp[4]``
to ``outcome_timestamp[4]``, +7.7 ps at the fast corner by sign-off), so any ps
taken from the skew would need as much hold delay on those paths. It stays
the next measure if repair falls short. The loop is not pipelined and no RTL
changes.

Clock tree
~~~~~~~~~~

The register files are clocked ahead of the flops that capture their data:

.. list-table:: Read clock against the capturing flops, slow corner, low-power base at 909 ps
   :header-rows: 1

   * - register file
     - read clock, ps
     - capturing flops, mean late arrival, ps
     - worst read path, ps
   * - flow tables, banks 0 to 7
     - 164.3 to 214.0
     - 279.9 to 308.0
     - +58.1 (bank 1)
   * - reporter FIFO
     - 250.1 to 251.1
     - 305.1
     - +435.0
   * - snoop-filter table 0
     - 274.7
     - 307.0
     - -37.9
   * - snoop-filter table 1
     - 275.1
     - 307.7
     - -22.0

The snoop-filter tables get their clock one level above their nearest leaf's
feed, as the reporter FIFO does, which should bring them to about 230 ps. Their
inputs then lose as much and keep about 65 ps, and their hold improves.

Hold delay is put where it is needed. Before the hold repair, every end whose
setup path starts at a register file with under 100 ps of slack is checked at
the fast corner, and where its hold path comes from a flop, buffers go onto the
input pin where that path joins the setup path's cone (``flow/branch_hold.tcl``).
For ``apply_count[18]`` that is the gate input that ``read_end_from_zero[8]``
drives, so the 60 ps leave the macro's path. The general hold repair then finds
these ends met. Both paths into each such pin are read out in the run record.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops, clock gates and clock buffers stay LVT. Every logic cell may become
SLVT in synthesis and repair, which choose it by slack. Synthesis at 909 ps
gives 4,258 SLVT cells of 60,421 (7.0%), against 3,207 at 1.0 ns, and the
low-power base has 1.6% after layout. We expect 8 to 15% after repair, well
under the 32% allowed, with the loop's rule logic the largest share. Standard
cell leakage at the workload was 0.12 mW in the low-power base (1.67 mW with
the macros'), and SLVT leaks about ten times as much as LVT at the typical
corner, so 10% SLVT adds about 0.1 mW.

Spare cells
~~~~~~~~~~~

The speed grade is a new set of masks, so its spare mix is derived from its own
rule-select patch, with release 1.2's sites. The patch is computed by the
all-layer ECO on a first routed base of the speed grade, and its summary gives
the most of each function that one bank took. Each bank site holds that set
twice, as in release 1.2, with its buffers and flops, and the ring and general
sites keep their sets. From the low-power revision's patch the bank set would
be INVx1 9, AND2x2 7, AND4x1 4, AND3x1 3, OR4x1 3, OA211x2 3, two each of
NOR2x1, AO221x1, OR2x2, AO21x1, OR3x1 and NOR3x1, and one each of NAND2x1,
OA331x1, OA21x2, OA332x1, OA33x2, AO32x1 and AO331x1. Release 1.2's set has no
NOR3x1 and one AND2x2 and AND4x1 each, which is why release 1.3's metal-only ECO
built those gates from other spares.

Power and drop
~~~~~~~~~~~~~~

The workload runs the same cycles at 1.1 GHz, so the switching groups scale by
1.1 and the fixed ones stay:

.. list-table:: Power at 1.1 GHz, estimate from the low-power base's sign-off (release 1.3), mW
   :header-rows: 1

   * - group
     - workload, 1.0 GHz
     - workload, 1.1 GHz
     - traffic window, 1.0 GHz
     - traffic window, 1.1 GHz
   * - macro clock pins
     - 12.00
     - 13.20
     - 28.22
     - 31.04
   * - macro leakage and other pins
     - 1.57
     - 1.57
     - 1.61
     - 1.61
   * - 2 mW per macro
     - 24.00
     - 24.00
     - 24.00
     - 24.00
   * - clock tree of the logic
     - 3.60
     - 3.96
     - 5.03
     - 5.53
   * - flops
     - 4.95
     - 5.45
     - 7.63
     - 8.39
   * - other logic, with 10% for repair
     - 5.30
     - 6.41
     - 6.80
     - 8.23
   * - total
     - 51.43
     - 54.6
     - 73.28
     - 78.8

That leaves 10 mW under the 65 mW limit at the workload. The drop follows the
power on the same feed points: 0.93% on each rail at the workload becomes
about 1.0%, and 1.24% (VDD) and 1.35% (VSS) in the window become about 1.3% and
1.5%, all within 3%.

The traffic window is not a fixed span of cycles, because it starts after the
ring transfers at 10 ns. The window configuration takes its times from the
figures that the bench prints (``traffic_start_ns`` and ``traffic_end_ns``)
and includes the speed grade's limits without the workload's power goal.

Keeping the releases
~~~~~~~~~~~~~~~~~~~~

The speed grade has its own design description (a patch on the low-power
copy), mode file, settings (``flow/fast.tcl``), spare file, configurations,
build folders and make targets (``signoff-fast``, ``signoff-fast-eco``,
``signoff-fast-metal-eco``, ``handoff-fast``, ``fast-power-window``). Every new
setting is off in ``flow/settings.tcl``, so releases 1.0 to 1.3 build to the
same databases. Each idea is judged at placement and global route on the
layout tool's reports at 909 ps; sign-off runs on the layouts that look
closed.

Deep-table derivative
---------------------

The deep-table derivative (release 1.5) is the low-power revision with twice
the flow table: 256 entries per bank in two register files each, twenty macros
in all, so that long captures with many open flows raise fewer table-conflict
records. It is a drop-in for release 1.0's block. It keeps release 1.0's
outline (190.674 x 127.71 um), its pins in their places and its M9 straps, so a
chip that holds release 1.0 takes it without a change to its floorplan or its
wiring to the block. Clocks, modes, ports, budgets, the macro clock gates,
spare cells and both rule-select revisions are the low-power revision's, at
1.0 GHz. The specification's section "Deep-table derivative" gives what is
seen at the ports and registers.

The bank
~~~~~~~~

The hash gives a 3-bit bank, an 8-bit index and a 35-bit tag and stays
invertible. The index's top bit picks the macro of the pair: the low table
holds slots 0 to 127 and the high table slots 128 to 255. A read goes to the
picked macro only, so only that macro's read clock gate opens, and a write
likewise, and each bank's four macro clock gates stay enabled by the macros'
own enables.

The pick is registered in S3 with the other slot compares. The forward select
becomes a registered one-hot select of four inputs (update register, write
register, low table, high table), so the loop takes the macro word through the
same AND-OR level as before, one input wider, and no gate level is added
behind the select. The distance-one and distance-two compares cover all eight
index bits, so two back-to-back headers to slots i and i + 128 of one bank use
different entries.

The valid and mark flops grow to 256 each per bank, still in groups of 16 with
their own clock gates, 32 gates per bank. The entry keeps its 64-bit format
with the tag one bit shorter (35 bits, with eight spare bits on top). The queue
depth stays at 2. ``IDENTITY`` reads 0xB1F00101, so software can tell the
derivative from the base over the ring.

Floorplan
~~~~~~~~~

The macros stand upright in release 1.0's two rows, flush with the north and
south core edges, banks 0 to 3 north with the FIFO pair in the middle and banks
4 to 7 south with the snoop-filter pair in the middle. Every signal pin of the
register file is on one long edge and the body blocks M1 to M4, so a side-by-
side pair could face its bank with only one of its pin edges. Each bank's two
tables therefore face each other across a channel of their own: the low table
west, turned MY with its pins east, and the high table east in R0 with its pins
west. Neighbouring banks' tables, and the FIFO and snoop-filter pairs' outer
macros, stand back to back and abut, since their backs carry no pins.

The floorplan script derives the channels from the row:

.. list-table:: Channels in release 1.0's core
   :header-rows: 1

   * - figure
     - um
   * - core width (3,491 sites)
     - 188.514
   * - ten macros of 8.36 um
     - 83.600
   * - outside the macros
     - 104.914
   * - centre channel between the middle pair
     - 16.000
   * - each bank's channel, table to table
     - 22.229
   * - of it rows inside the 2 um halos
     - 18.229

The compact outline gave each bank 25.4 um beside its one table. Each bank's
loop, its slot flags (512 scan flops) and its four macro clock gates sit in the
channel, between the two pin edges, and the rest of the bank continues below
it toward the centre. The project's floorplan check holds every lookup and
update register of a bank in its channel. The band through the middle of the
core carries the broadcast as before. The pins are placed from a table taken
from release 1.0's routed DEF (``flow/release_1_0_pins.tcl``), and the grid is
release 1.0's, so the M9 straps fall where they did. A check of the project's
own compares the derivative's pins and M9 straps with release 1.0's routed DEF,
pin by pin and strap by strap.

The loop
~~~~~~~~

The budget starts from the low-power base's loop at 1.0 ns, timed by the
layout tool on its routed extraction (``make lowpower-loop-budget``, the
stages of ``flow/loop_budget.tcl``, whose slack is the period plus capture and
reconvergence less every other stage). Its worst bank keeps 126.6 ps (bank 7,
from the forward select's register) and its best path from a table keeps
176.3 ps (bank 2). The derivative changes three stages:

- Select. The one-hot select drives 64 bits of four inputs instead of three,
  so its registers carry a third more load and the AND-OR gets one more
  input, about 15 ps.
- The pair's wire. Each bank's logic sits between the two pin edges, at most
  18.2 um from either, where the low-power bank had up to 21.4 um of room
  beside its one table. The read data of either table therefore runs no
  farther than before, and the high table's data reaches the select over
  the channel rather than past the table's end.
- Clock. The four macro gates of a bank hang at the same tree level as the
  low-power revision's two, so launch and capture stay as they are.

.. list-table:: Loop budget at the slow corner, ps
   :header-rows: 1

   * - stage
     - low-power, from a table (bank 2)
     - derivative, from either table
     - low-power, from the select (bank 7)
     - derivative, from the select or update register
   * - launch
     - 201.8
     - 202
     - 303.1
     - 303
   * - clock to output
     - 239.8
     - 240
     - 96.3
     - 96
   * - select
     - 0.2
     - 15
     - 153.8
     - 169
   * - pair's wire
     - (in the rule stage)
     - 10
     - (in the rule stage)
     - 0
   * - rule logic
     - 569.1
     - 569
     - 514.9
     - 515
   * - capture
     - 236.1
     - 236
     - 238.4
     - 238
   * - reconvergence
     - 11.1
     - 11
     - 11.1
     - 11
   * - setup
     - 29.9
     - 30
     - 24.6
     - 25
   * - uncertainty
     - 30.0
     - 30
     - 30.0
     - 30
   * - slack
     - 176.3
     - about 150
     - 126.6
     - about 110

Every bank should therefore keep about 110 ps before the rule select, above
the 75 ps floor, and about 50 ps after an ECO that takes what release 1.3's
took (up to 56 ps). The first placement and the first route read the same
stages for each bank.

Size
~~~~

The plan first took the size from the low-power revision's 60,421 cells
plus about 700 cells for each bank's 256 added flops, their decode and read
select, about 66,000 cells. The first synthesis of the derivative
(``make deep-synth``) gives 71,088 cells, 15,995 of them registers, and
15,783.6 um2 with the macros, against 60,433 cells, 13,931 registers and
12,031.4 um2 for the low-power netlist. By unit, from a synthesis of the same
RTL that keeps the hierarchy (71,988 cells, 900 more than the flat netlist):

.. list-table:: Cells by unit, first synthesis
   :header-rows: 1

   * - unit
     - low-power
     - derivative
     - added
   * - each bank (``u_bank_0`` to ``u_bank_7``)
     - 4,120 to 4,333
     - 5,654 to 5,710
     - 1,348 to 1,590
   * - ingress
     - 285
     - 285
     - 0
   * - reporter
     - 6,714
     - 6,683
     - -31
   * - snoop-filter model
     - 10,097
     - 10,044
     - -53
   * - ring station
     - 523
     - 513
     - -10
   * - counters
     - 7,873
     - 7,864
     - -9
   * - the rest
     - 1,159
     - 1,231
     - 72

Each bank grows by about twice the plan's figure. Its slot flags take 2,784
cells against 1,139, about 9 cells per added slot beyond the flop (the four
drop-mark decoders and the read select) where the plan allowed 3.5. With the
11,300 cells that layout added to the low-power netlist, the derivative should
place at about 82,400 cells, under the ceiling of 100,000.

Scan flops and spare cells added 1,173 um2 to the low-power netlist at the
floorplan. The derivative has about a tenth more flops, so it should start at
about 17,070 um2 of cells and macros, about 72% of release 1.0's core of
23,668 um2, against the plan's 70% and the compact outline's 68.7%. The
targets check holds the figure that the floorplan measures. The twenty macros
and their halos take about 7,400 um2, which leaves about 16,300 um2 of rows for
about 11,550 um2 of logic, a density of about 71% outside the macros.

Spare cells and the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is a new set of masks, so its spare mix is derived from its own
all-layer patch on its first routed base, which carries the low-power
revision's mix to start with. One set is the most of each function that the
rule select's patch takes in any one bank, and each bank gets two sets, hold
buffers and two core flops, as in the earlier mixes. Both ECOs then run as
trials on each candidate base: the all-layer ECO, and the metal-only ECO on
that base's own spares. The 75 ps loop reserve before the rule select stays as
a floor, but the speed grade's metal-only ECO took 105 ps from one bank, so the
reserve alone does not prove a base. A base is frozen only when every bank
keeps at least 75 ps before the rule select and at least 0 after both trials.
The targets check holds the 75 ps on the base.

Power and drop
~~~~~~~~~~~~~~

Estimated from the low-power revision's power by group (its record runs at the
workload and over the traffic window) before the first layout run:

.. list-table:: Power estimate, mW
   :header-rows: 1

   * - group
     - low-power, workload
     - derivative, workload
     - low-power, window
     - derivative, window
   * - macro clock pins, flow tables
     - 9.18
     - 9.2
     - 21.59
     - 21.6
   * - macro clock pins, snoop-filter tables
     - 2.82
     - 2.8
     - 6.63
     - 6.6
   * - macro leakage and other pins
     - 1.57
     - 2.6
     - 1.61
     - 2.6
   * - 2 mW per macro
     - 24.00
     - 40.0
     - 24.00
     - 40.0
   * - clock tree of the logic
     - 3.60
     - 4.1
     - 5.03
     - 5.8
   * - flops
     - 4.95
     - 5.2
     - 7.63
     - 7.9
   * - other logic
     - 5.30
     - 5.8
     - 6.80
     - 7.5
   * - total
     - 51.43
     - 69.7
     - 73.28
     - 92.0

Each header still reads one macro and writes one, so the flow tables' clock
pins take the same edges as in the low-power revision. The eight added macros
add their leakage (about 0.13 mW each by the low-power run) and the
specification's 2 mW each. The logic groups grow by about a tenth for the 2,048
added flag flops, their 128 added gates and the longer wires of the larger
outline. That is about 70 mW at the workload, against the bound of 81 mW.

The grid is release 1.0's on release 1.0's feed points. Release 1.3's drop was
0.93% on each rail at 51.4 mW in the compact outline. The derivative spreads
about 70 mW over 23% more core with the same strap pitches, about a tenth more
power per area, so we expect about 1.1% at the workload and about 1.5% in the
traffic window, within 3% per rail with 2 mW on each of the twenty macros.

Keeping the releases
~~~~~~~~~~~~~~~~~~~~

The derivative has its own RTL and bench patches (``deep/rtl.patch`` and
``deep/bench.patch`` on the low-power copy), settings (``flow/deep.tcl``),
spare file, configurations, build folders and make targets (``signoff-deep``,
``signoff-deep-eco``, ``signoff-deep-metal-eco``, ``deep-power-window``,
``handoff-deep``). Every new setting is off in ``flow/settings.tcl``, so
releases 1.0 to 1.4.1 build to the same databases.
