Integration notes
=================

The analyzer holds two instances of ``bi_flow_checker``, one for each probed
x16 port. Both are the same hardened block, built flat in ASAP7 with twelve
register-file macros, and the chip treats it as a hard macro with its own
clock tree and power grid.

The block ships in two revisions. The base revision is the frozen RTL as
``make`` builds it. The ECO revision adds the rule select (bit 8 of
``RULE_ENABLE``, see "Rule select" in the interface specification) as a layout
ECO on the routed base database (``make eco``). The ECO keeps the base
outline, pins, power grid and clock tree, and its sign-off compares them with
the base, so the chip can take either revision into the same floorplan.
In release 1.6 every configuration was laid out again from mended RTL. The
base revision was judged by its record run on commit ``b8d5f5e`` and the ECO
revision by its record run (``make signoff-eco``) on the same commit. Both
ended in SIGNOFF PASS with the own checks passing, the ECO's with the
equivalence proof against the changed RTL and the macro and grid check (run
record "Ring reset and capacity repair").

Compact derivative
------------------

Release 1.1 adds a compact derivative of both revisions: the same RTL,
constraints, pin order and rule-select ECO in an 18.5% smaller die, for a
chip that must save area. Its views have the same pins, clocks, budgets and
modes as the base's, so only the outline, the supply straps and feed points,
the clock insertion and the margins differ, as given in each section below.
The chip must not mix views of the two outlines.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 outline
     - compact derivative
   * - die, um
     - 190.674 x 127.71 (24,351 um2)
     - 171.666 x 115.56 (19,838 um2)
   * - core, um
     - 188.514 x 125.55
     - 169.506 x 113.40
   * - signal pins
     - 594: 324 on M4 on the west and east edges, 270 on M5 on the north and south edges
     - the same pins in the same order; the lane pins spread over 40 um in the middle of the west and east edges (48 um in release 1.0)
   * - supply pins (M9 straps)
     - 17 ``VDD``, 18 ``VSS``
     - 16 ``VDD``, 16 ``VSS``, at the same x positions from the west edge
   * - build folders
     - ``build/flow``, ``build/eco``
     - ``build/compact``, ``build/compact_eco``, ``build/compact_metal_eco``

In release 1.1 the compact base revision was judged by its whole sign-off
run on commit ``81408c4`` and the compact ECO revision by its run on commit
``e701c11`` (run record "Whole sign-off runs of the compact derivative").
Release 1.2 adds spare cells to the compact base and a third compact
revision, the rule select as a metal-only ECO on those spares (see "Spare
cells" below). The three compact revisions of release 1.2 were judged by
their whole sign-off runs on commits ``bcaf76b`` (base), ``c0438b4``
(all-layer ECO) and ``576f87f`` (metal-only ECO), run record "Spare cells
and the metal-only ECO". In release 1.6 the three were laid out again from
mended RTL and judged by their record runs on commits ``9577891`` (base),
``19478a7`` (all-layer ECO) and ``c3a7cf6`` (metal-only ECO), run record
"Ring reset and capacity repair". Every run named here ended in SIGNOFF PASS
with the project's own checks passing.

Low-power revision
------------------

Release 1.3 adds a low-power revision of the compact derivative, with its
ECO revisions: the same block, outline, pins, pin order, power grid, feed
points and spare cells, with each register file's read and write clocks
gated by the macro's own read and write enables. Its views have the compact
derivative's pins, clocks, budgets and modes, so a chip can take it into the
compact floorplan in place of the compact base. Only the power, the drop, the
clock arrivals and the margins differ, as given below. Its build folders are
``build/lowpower``, ``build/lowpower_eco`` (the rule select by the all-layer
ECO) and ``build/lowpower_metal_eco`` (the rule select on the spares, metal
and via layers only), and its views are in ``build/handoff/lowpower``.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each of the 24 register-file clock pins has a clock gate of its own
(``u_gate_read.u_icg`` on ``rclk`` and ``u_gate_write.u_icg`` on ``wclk``
inside each RAM wrapper), an ICGx5 placed 3 to 4 um from its pin. A gate's
enable is the macro's own read or write enable, so the macro sees an edge
exactly in the cycles in which it reads or writes. Every gate's test enable
is ``scan_en``, as for the block's other clock gates. During shift the gates
are open and every macro is clocked. In capture a macro takes an edge only
when the enable loaded into its gate is 1, so a pattern that reads or writes
a macro must load that access's enable, which it does anyway, since the same
register drives the macro's enable pin.

The gates take the place of the clock buffer that each macro had in the
compact base, on the same branch of the tree, so the macros keep their early
clock. At the slow corner the latest clock at a flow table's pins is 181 to
220 ps, at the FIFO's 196 to 197 ps and at the snoop-filter tables' 268 to
278 ps, while the port registers' mean is 284.9 ps. The enables meet their
gates with 293 ps or more of setup at the slow corner and 121 ps or more of
hold at the fast corner (macro gate report of the routed low-power base,
commit ``dca4e4d``, release 1.6).

1.1 GHz speed grade
-------------------

Release 1.4 adds a 1.1 GHz speed grade of the low-power revision, with its
ECO revisions: the same function, outline, pins, pin order, power grid, feed
points and macro clock gates, built and timed with the core clock at 909 ps.
Its build folders are ``build/fast``, ``build/fast_eco`` (the rule select by
the all-layer ECO) and ``build/fast_metal_eco`` (the rule select on the
speed grade's own spares, metal and via layers only), and its views are in
``build/handoff/fast``. Its spare cells sit on release 1.2's sites with a mix
of its own, so its metal-only ECO is a change of its own masks. In release
1.6 the three were laid out again from the mended RTL and signed off on it.

To run the part at 1.1 GHz, the chip must:

- drive ``core_clk`` at 909 ps and time the block with
  ``bi_flow_checker_func.sdc`` of ``build/handoff/fast``, or with
  ``constraints/func_fast.sdc``, and the speed grade's Liberty views, not
  those of another revision;
- keep the port budgets in absolute time: the host and device lanes arrive
  within 400 ps of the core clock edge, ``event_ready`` within 550 ps, and the
  block gives ``event_valid`` and ``event_data`` 500 ps (409 ps of the 909 ps
  cycle are the block's own); the ring's 4.0 ns and the scan ports stay;
- keep ``ring_clk`` and the scan shift clock at 100 MHz, with ``shift``
  unchanged;
- bound the crossings between ``core_clk`` and ``ring_clk`` and the core
  reset's wire to 909 ps, as the speed grade's SDC does;
- allow the power and drop below.

.. list-table:: Speed grade at 1.1 GHz against the low-power revision at 1.0 GHz
   :header-rows: 1

   * - figure
     - low-power, 1.0 GHz
     - speed grade, 1.1 GHz
   * - core clock mean arrival at the port registers, slow corner
     - 284.9 ps
     - 288.4 ps
   * - port register skew, ``core_clk`` slow
     - 19.2 ps
     - 13.5 ps
   * - power at the workload
     - 51.4 mW
     - 52.8 mW
   * - drop at the workload, VDD and VSS
     - 0.92%, 0.92%
     - 0.90%, 0.95%
   * - power over the traffic window
     - 73.2 mW
     - 77.6 mW (254 to 2,984 ns)
   * - drop over the traffic window, VDD and VSS
     - 1.23%, 1.34%
     - 1.32%, 1.43%

Both columns come from the record runs of release 1.6 (``make signoff-lowpower``
on ``dca4e4d`` and ``make signoff-fast`` on ``f661962``) and the traffic
window configurations (``make lowpower-power-window``, ``make
fast-power-window``) on the same layouts. In the speed grade the register
files' read clocks arrive at 185 to 196 ps (flow tables), 233 to 235 ps
(reporter FIFO) and 234 to 235 ps (snoop-filter tables) at the slow corner,
against 277 to 303 ps at the flops that capture their data. The macro gates'
enables keep 207 ps of setup at the slow corner and 129 ps of hold at the
fast corner.

Deep-table derivative
---------------------

Release 1.5 adds a deep-table derivative of the low-power revision: 256
flow-table entries per bank in two register files each, twenty macros, with
both ECO revisions. It is a drop-in for release 1.0's block. Its outline
(190.674 x 127.71 um), every signal pin (layer, shape and place) and its M9
supply straps are release 1.0's, compared pin by pin and strap by strap with
release 1.0's routed DEF (``make deep-check-drop-in``: 594 pins and 35 straps,
no difference). A chip that holds release 1.0 therefore changes nothing in its
floorplan or in its wiring to the block. It must:

- take the derivative's views, built by ``make handoff-deep`` into
  ``build/handoff/deep``, in place of release 1.0's, and the low-power
  revision's constraints, which the derivative keeps at 1.0 GHz;
- allow the derivative's power: 71.8 mW at the workload and 93.7 mW over the
  traffic window with 2 mW on each of its twenty macros, against 104.6 mW at
  the workload for release 1.0's, and a drop of 1.18% (VDD) and 1.11% (VSS) at
  the workload and 1.70% and 1.56% over the window on release 1.0's feed
  points (``make signoff-deep`` at ``551c8f3`` and ``make deep-power-window``
  on the same layout, release 1.6, run record "Ring reset and capacity
  repair");
- tell the derivative from the base by ``IDENTITY``, which reads 0xB1F00101
  (0xB1F00001 in the base).

Hand-off views
--------------

``make handoff-fast`` writes the speed grade's views into
``build/handoff/fast``, in the same form as below. ``make handoff`` writes the views of both revisions, ``make handoff-base``
from ``build/flow`` and ``make handoff-eco`` from ``build/eco``, into
``build/handoff/base`` and ``build/handoff/eco``. The routed databases are
built first where they are missing. The views are build products and are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``bi_flow_checker.gds``
     - copy of the revision's routed GDS
   * - abstract
     - ``bi_flow_checker.lef``
     - abstract LEF written from the routed database
   * - netlist
     - ``bi_flow_checker.v``
     - routed netlist without fill, taps or supply pins
   * - netlist with supplies
     - ``bi_flow_checker_pg.v``
     - every instance, fill and taps included, with ``VDD`` and ``VSS``
   * - timing models
     - ``bi_flow_checker_slow.lib``, ``bi_flow_checker_typical.lib``,
       ``bi_flow_checker_fast.lib``
     - one layout session per corner with only that corner's libraries
       loaded, timed on that corner's extraction from the ``func`` SDC with
       its ``set_driving_cell`` lines removed
   * - parasitics
     - ``bi_flow_checker_slow.spef``, ``bi_flow_checker_typical.spef``,
       ``bi_flow_checker_fast.spef``
     - extracted in the same session as the corner's model
   * - constraints
     - ``bi_flow_checker_func.sdc``, ``bi_flow_checker_shift.sdc``
     - written by a session that read the mode's constraints on the routed
       database with propagated clocks, so each file stands alone

``make handoff`` also writes the compact derivative's views (``make
handoff-compact``) from ``build/compact``, ``build/compact_eco`` and
``build/compact_metal_eco`` into ``build/handoff/compact/base``,
``build/handoff/compact/eco`` and ``build/handoff/compact/metal_eco``, with
the same files and names.

``build/handoff/work/<revision>/files.rst`` (``build/handoff/compact/work/``
for the derivative) lists every file of a revision with its size and sha256.
The target fails when a view is missing or empty. Two builds of one database
give the same files byte for byte, the GDS included.

The abstract of the release 1.0 outline is 190.674 um by 127.71 um, and
that of the compact derivative 171.666 um by 115.56 um. Each has 594 signal
pins, 324 on M4 along the west and east edges and 270 on M5 along the north
and south edges. The supply pins are the M9 straps, 17 for ``VDD`` and 18 for
``VSS`` (16 of each in the compact derivative). The
abstract blocks M1 to M9, so the chip routes nothing across the block.

A few properties of the views need care at the top:

- The header inputs have negative setup and ask 67 to 152 ps of hold at the
  block's ``core_clk`` pin in the fast view (116 to 264 ps in the slow one),
  because the clock tree inside the block takes 160 to 320 ps (views of the
  base revision of release 1.6). "Clocks" below gives the latency that
  removes most of this.
- The models have combinational arcs from ``core_rst_n`` to
  ``event_valid`` and from ``ring_rst_n`` to ``ring_out_valid``, because each
  reset masks its port's valid from its assertion. Both arcs run through
  the reset synchronizer's clear and are bounded by the reset's maximum
  delay of one period of its own clock.
- The models cover ``func`` only. ``scan_en``, ``test_mode``,
  ``scan_out[*]`` and the 44 reserved header bits (79 to 69 of each lane)
  have no arcs. Shift timing at the top needs the ``shift`` SDC with the
  netlist and SPEF.
- The model writer leaves out path exceptions with ``-through`` or ``-to``.
  The maximum delays between the clocks and the hold false paths of the
  crossings are therefore missing from the models, which can make them too
  tight.
- The models were timed with the 5% OCV derate, and 10% on the register
  files. A derate at the top must apply to the chip's own cells and wires
  only, to avoid counting it twice.
- The SDCs name the slow library's ``BUFx2_ASAP7_75t_L`` in
  ``set_driving_cell`` and 5 fF as the load of every output. The port delays
  use ``-reference_pin`` on the clock pins of internal flops, which need the
  instance path prefixed when the files are read at the top.
- The three SPEFs are effectively the same. The kit has one extraction model,
  so only the cells change from corner to corner.
- The register files have a typical view only, so the slow and fast models
  rest in part on typical timing.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - mean insertion at the port registers, slow (latest)
     - mean insertion at the port registers, fast (earliest)
     - skew among the port registers
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 318.9 ps
     - 160.2 ps
     - 13.1 ps slow, 7.6 ps fast
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 141.6 ps
     - 69.3 ps
     - 1.7 ps slow, 2.1 ps fast

The figures come from the targets check (``make check-targets``) of the base
revision's record run on commit ``b8d5f5e`` (release 1.6). The ECO adds its
sinks to existing leaves and leaves the tree as it is. By the targets check
on the ECO database of the same commit, ``core_clk`` arrives at 319.2 ps slow
and 160.3 ps fast with 13.3 ps and 7.7 ps of skew, and ``ring_clk`` at
141.7 ps and 69.3 ps with 1.4 ps and 2.1 ps.

In the compact derivative (targets check of its base's record run on commit
``9577891``, release 1.6), ``core_clk`` arrives at 295.6 ps slow and 149.3 ps
fast at the port registers with 15.3 ps and 8.1 ps of skew, and ``ring_clk``
at 125.3 ps and 61.8 ps with 1.3 ps and 2.4 ps. The compact ECO revisions add
their sinks to existing leaves.

In the low-power revision (targets check of its record run on commit
``dca4e4d``, release 1.6), whose register tree is built to a 15 ps skew bound,
``core_clk`` arrives at 284.9 ps slow and 143.1 ps fast at the port registers
with 19.2 ps and 10.4 ps of skew, and ``ring_clk`` at 134.4 ps and 66.9 ps
with 1.9 ps and 1.4 ps.

The two clocks are asynchronous to each other. Their uncertainties are in
the SDCs (setup 30 ps on ``core_clk`` and 300 ps on ``ring_clk``, hold 10 ps).

Every port budget below counts from the mean clock arrival at the block's
port registers. The chip's tree must therefore reach the block's clock pins
earlier than the chip's own registers at the interface, by the insertion
delays in the table (a pin insertion delay or clock latency on the pin during
clock tree synthesis). The chip's registers and the block's port registers
then see the same edge, and the budgets hold as written. Where the chip
balances the pin like an ordinary sink instead, the block's registers are
clocked up to 300 ps late, and the hold that the models ask at the inputs
has to be repaired at the top.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget in ``func``, max and min
     - what the chip provides
   * - ``host0_*``, ``host1_*``
     - west
     - ``core_clk``
     - input 400 ps, 0
     - the M2S headers of the probed port, resolved to line addresses and
       time-stamped, with their valid bits
   * - ``device0_*``, ``device1_*``
     - east
     - ``core_clk``
     - input 400 ps, 0
     - the S2M headers, likewise
   * - ``event_ready``
     - north
     - ``core_clk``
     - input 550 ps, 0
     - a valid/ready receiver of 128-bit records
   * - ``event_valid``, ``event_data[127:0]``
     - north
     - ``core_clk``
     - output 500 ps, 0
     -
   * - ``ring_in_*``, ``ring_station_id[3:0]``
     - south
     - ``ring_clk``
     - input 4.0 ns, 0
     - a slot of the register ring, and a strap tied differently for the two
       instances
   * - ``ring_out_*``
     - south
     - ``ring_clk``
     - output 4.0 ns, 0
     -
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - ``core_clk``
     - 400 ps, 0
     - scan chains, see "Test"
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - ``ring_clk``
     - 4.0 ns, 0
     - scan chain of the ring domain
   * - ``core_rst_n``, ``ring_rst_n``
     - south
     - none
     - one period of its own clock to the synchronizer and to the valid
       output of its port, no hold check
     - an active-low reset for each clock
   * - ``scan_en``, ``test_mode``
     - south
     - none
     - held at 0
     - 0 in operation

``event_ready`` goes straight to the enables of the output buffer beside the
north pins. The receiver must drive it from a flop close to the north edge.

The upstream pipelines of the two directions may differ in length by at most
one cycle. Headers that arrive further apart than that are still checked, but
in arrival order rather than timestamp order. A BIConflictAck that overtakes
its BIConflict by more than a cycle then raises a false rule 5 violation, and
the host's BIRsp a false rule 6 violation.

The ring master recognizes answers by their command code (8 and above). A
station passes every other slot on unchanged, so answers and requests for
other stations travel round the ring as usual. A counter read is answered only
when an empty slot passes the station, so the master must leave empty slots
on the ring from time to time.

Resets
------

Either reset may be asserted alone, at any time and for any length. It
takes effect at once at the ports and is released through a two-flop
synchronizer and one distribution register, so the first header or ring slot
that is served is the one sampled at the fourth rising edge of its clock
after the release. Every flop other than the synchronizer is reset
synchronously, so the clock must run for the reset to clear the state. The
synchronizer holds the reset for two edges after the release, which covers a
pulse shorter than a cycle.

A core reset alone drops every open flow to the untracked state, so flows
that were open across it are not reported as violations. The ring keeps
working and answers core-domain requests with error until the core is back.
A ring reset alone returns the settings to their reset values, which then
reach the core.

The two resets need no order. After both are released, the core works with
the reset values until the ring has sent the settings across, which takes at
most 6 ring cycles. Software should wait until ``STATUS`` reads 0 (core out of
reset, settings loaded) before it relies on a written setting or reads a
counter.

Rule select
-----------

``RULE_SELECT`` (bit 8 of ``RULE_ENABLE``) exists only in the ECO revision's
databases (``build/eco/routed.*``, and ``build/compact_eco/routed.*`` for the
compact derivative) and views (``build/handoff/eco``,
``build/handoff/compact/eco``). The base
revision reads the bit as 0 and ignores writes to it. Software can tell the
revisions apart by writing the bit and reading it back.

The bit resets to 0, the base rule, so the ECO revision checks as the base
does until software sets it. It is held in a ring-domain flop
(``u_ring_station.rule_select``) and reaches the banks through its own
two-flop synchronizer (``u_rule_select_sync``). In the compact metal-only
revision (``build/compact_metal_eco``) the same registers are the spare flops
``spares.ring.flop_0`` and ``spares.sync_0.stage_1`` and ``stage_2``. The
crossing is inside the block and needs no constraint at the top.

Spare cells
-----------

Since release 1.2 the compact base carries 904 spare cells for changes that
must go in through the metal and via layers alone. Release 1.0's outline has
none.

.. list-table::
   :header-rows: 1

   * - site
     - placed around
     - gates
     - flops
   * - each bank (8)
     - the bank's update registers, in 8 clusters 8 to 12 um out
     - 98: two sets of the rule select's gates, 2 more BUFx2
     - 2, ``core_clk``
   * - ring station
     - the ring output registers, 2 clusters
     - 20
     - 2, ``ring_clk``
   * - synchronizer, at the centre and at the ring station
     - the banks' update registers, the ring output registers
     - 2 INVx1, 4 BUFx2
     - a first and second stage, ``core_clk``
   * - reporter, snoop filter, ingress
     - the unit's registers, 2 clusters
     - 20 general gates
     - 2, ``core_clk``

The gates are INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2 to AND4x1, OR2x2 to
OR5x1, and the AO and OA gates of the rule select's patch. Every input of a
cluster is tied low by the cluster's TIELOx1, and the outputs are open. The
spares are fixed, and their gates, ties and tie nets are dont_touch. The
spare flops are ``SDFHx1`` sinks of the clock tree on the scan chains, their
data inputs tied low, so they shift with the chains and count as ungated
flops. Their names are ``spares.<site>.<function>_<n>``,
``spares.<site>.flop_<n>``, ``spares.sync_<n>.stage_1`` and ``stage_2``.

The metal-only ECO revision (``build/compact_metal_eco``) builds the rule
select from 210 of them, 186 for the patch's gates and flops and 24 BUFx2
that carry the select to the eight banks, and leaves 694 free. Its ring flop is ``spares.ring.flop_0`` and its synchronizer is
``spares.sync_0``. It changes 12 masks (M2 to M7 and V1 to V6) against the
compact base, and holds the front end, M1, V7, M8, V8 and M9 (run record
"Spare cells and the metal-only ECO").

A later metal-only change is made in these steps:

1. Write the change as patches in ``eco/`` against the base RTL and bench,
   and run ``make eco-test``.
2. ``make compact-metal-eco-patch`` writes the gate-level patch against the
   compact base. Compare its cells by function
   (``build/compact_metal_eco/gate_patch_summary.txt``) with the free spares
   of each site, which ``scripts/spare_report.py`` lists.
3. ``make compact-metal-eco`` maps the patch onto spares and routes the
   changed nets. It stops if a function has no spare left.
4. ``make signoff-compact-metal-eco`` signs off the revision. It compares the
   GDS with the base's layer by layer, and fails if a held layer differs.
5. ``make handoff-compact`` writes the views.

The targets build the change from the compact base. A change on top of the
rule select must start from the metal-only revision's database instead, and
find its spares among those still free there. The Makefile does not do that
yet.

Test
----

There are 16 scan chains. Chain 15 holds the ring domain's flops and is
clocked by ``ring_clk``, and the others are clocked by ``core_clk``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, base
     - flops, ECO
   * - 0 to 6
     - ``core_clk``
     - 915 each
     - 915 each
   * - 7
     - ``core_clk``
     - 914
     - 914
   * - 8
     - ``core_clk``
     - 915
     - 917
   * - 9 to 14
     - ``core_clk``
     - 915 each
     - 915 each
   * - 15
     - ``ring_clk``
     - 203
     - 204

In the ECO revision the ring flop of ``RULE_SELECT`` joins chain 15, and the
two flops of its synchronizer join chain 8 inside the chain, with the first
stage ahead of the second.

``scan_en`` at 1 shifts the chains, and every clock gate's test enable is
``scan_en``. ``test_mode`` at 1 bypasses both reset synchronizers, so that the
reset pins reset the block directly. The four flops of the two reset
synchronizers are left out of the chains, because a scan load must not reset
the block:

- ``u_reset_sync_core.stage_1`` and ``u_reset_sync_core.stage_2``
- ``u_reset_sync_ring.stage_1`` and ``u_reset_sync_ring.stage_2``

Every chain ends on a flop of the block's logic, never on the first stage of
a synchronizer, and reaches its ``scan_out`` pin through an AND with
``scan_en``, so ``scan_out`` is 0 in operation. ASAP7's scan flop has only
an inverted output, so a chain may invert its data. ``make scan-shift``
traces each chain's length and inversion from the routed netlist and shifts
a pattern through every chain. Every chain but chain 7 inverts in the base.
In the ECO revision chain 8 gains two flops and still inverts, and chain 15
gains one and no longer inverts. The shift simulation reads each chain's
inversion from the netlist, so a tester must too.

Shift runs at 100 MHz on both clocks, with ``test_mode`` held at 1. The
``shift`` SDC gives ``scan_en``, ``scan_in``, ``scan_out`` and both resets a
budget of 2.0 ns, each chain and each reset on its own clock and ``scan_en``
on both. Every other port keeps its ``func`` budget. ``scan_en`` is timed to
every flop, so the switch between shift and capture is checked at 10 ns. No
capture at 1 GHz is constrained.

Power
-----

The block's supply pins are its M9 straps. The static drop inside the block
is judged at the workload's power plus 2 mW for each macro, with the supplies
fed at the areas below. For each rail these lie on the five M9 straps in the
table, at four heights 32 um apart. The straps are 43.2 um apart, except the
last ``VSS`` strap at 188.68 um, which is 32.4 um from its neighbour. Each
area is fed at three points 6 um apart over 12 um of the strap, as a bump
would feed it. Both revisions use the same feed points.

.. list-table::
   :header-rows: 1

   * - rail
     - strap centres, x (um)
     - fed heights, y (um)
   * - ``VDD``
     - 8.28, 51.48, 94.68, 137.88, 181.08
     - 10 to 22, 42 to 54, 74 to 86, 106 to 118
   * - ``VSS``
     - 26.68, 69.88, 113.08, 156.28, 188.68
     - 10 to 22, 42 to 54, 74 to 86, 106 to 118

At these feed points the block drops
2.05% on VDD and 2.10% on VSS at 104.6 mW in both revisions (their record
runs on ``b8d5f5e``, release 1.6), against the specification's 3%.
In the compact derivative the chip feeds four ``VSS`` straps 43.2 um apart
and five ``VDD`` straps, the first four 43.2 um apart and the last at the east
edge, 32.4 um from its neighbour:

.. list-table::
   :header-rows: 1

   * - rail
     - strap centres, x (um)
     - fed heights, y (um)
   * - ``VDD``
     - 8.28, 51.48, 94.68, 137.88, 170.28
     - 3.8 to 15.8, 35.8 to 47.8, 67.8 to 79.8, 99.8 to 111.8
   * - ``VSS``
     - 26.68, 69.88, 113.08, 156.28
     - 3.8 to 15.8, 35.8 to 47.8, 67.8 to 79.8, 99.8 to 111.8

There the block drops 2.27% on VDD and 1.98% on VSS at 103.5 mW (the compact
base revision's run), and the same in the compact ECO revision. The specification's
Release 1.3 gives both compact-outline bases a second figure, at the
sustained rate of four headers in every cycle, measured over the bench's
traffic window (254 to 3,254 ns) by the sign-off's power and drop checks with
the same feed points:

.. list-table::
   :header-rows: 1

   * - revision, rate
     - power
     - drop on ``VDD``
     - drop on ``VSS``
   * - compact base, workload
     - 104.3 mW
     - 2.28%
     - 2.02%
   * - compact base, sustained rate
     - 109.7 mW
     - 2.30%
     - 2.06%
   * - low-power revision, workload
     - 51.4 mW
     - 0.92%
     - 0.92%
   * - low-power revision, sustained rate
     - 73.2 mW
     - 1.23%
     - 1.34%

The compact figures are those of its base laid out in release 1.6 (commit
``9577891``), and the low-power figures those of its base (commit
``dca4e4d``), whose two ECO revisions draw 51.4 mW at the workload with the
same drop. Every figure
includes the specification's 2 mW for each macro. The chip should budget its
own grid for the sustained rate. The specification's
3% is shared between the levels because their drops add, so the chip's grid
from its bumps down to these areas may take only what the block leaves of
the 3%. A chip grid that feeds the straps elsewhere or more sparsely
invalidates the block's figure.

Hold margin
-----------

The block keeps these hold margins at the fast corner, on top of the 10 ps
hold uncertainty. The flow repairs to them on global-route estimates, and the
sign-off figures below are on the extracted wires.

.. list-table::
   :header-rows: 1

   * - ends
     - release 1.0 outline
     - compact derivative
   * - every end, with the port registers against a minimum input delay of 0
       and the outputs against a minimum output delay of 0
     - 6 ps
     - 6 ps
   * - scan inputs of the flops
     - 12 ps
     - 12 ps
   * - paths from input ports, ``func``
     - none of their own (6 ps)
     - 12 ps, repaired again on the extracted wires after routing
   * - paths from input ports, ``shift``
     - none of their own (6 ps)
     - 20 ps on placement estimates, since nothing repairs ``shift`` after
       routing
   * - worst hold end at sign-off
     - +2.0 ps (base) and +2.3 ps (ECO) in release 1.6, at ``scan_in[13]``
       into the first flop of chain 13 (in ``u_counters``), below the 6 ps
       that the flow repairs to on estimates
     - +9.8 ps (base and ECO), at a scan link inside the reporter
   * - worst path from an input port
     - +2.0 ps (sign-off, release 1.6)
     - +19.1 ps (layout tool, extracted), ``ring_in_data`` into the ring
       station; +16.2 ps for the removal check of ``core_rst_n`` in
       ``shift`` (sign-off)

The low-power revision keeps the compact derivative's margins. Its worst
hold end at sign-off is +8.1 ps at the fast corner, from bank 4's violation
count flag into the counters (``u_counters.bank_increment[4][1][0]``), and its
worst setup +64.5 ps at the slow corner, from ``event_ready`` into the enable
of the output buffer's skid gate (record run on ``dca4e4d``, release 1.6).

Timing the chip flat reads hold inside a block a few picoseconds worse than
the block alone, 4 to 6 ps on this kit. The first whole sign-off run, for
example, read the block's worst hold 4 ps below the flow's own figure. In
release 1.0 the ports keep only the block's worst figure, so the chip's own
hold margin must cover that difference at the ports as well as inside. The
compact derivative's ports keep twice that difference. Inside the block, the
chip must still allow for it on the scan links.

What the sign-off does not judge
--------------------------------

- Antennas. The kit's technology LEF has no antenna rules, so the check has
  nothing to judge.
- Device-level LVS. The kit has no LVS deck, so LVS compares the GDS's metal
  with the cells' pins and treats the register files as black boxes.
- Register-file timing at the slow and fast corners. The register files have
  a typical view only, so every figure through them is an estimate.
- The whole die for DRC. Each run checks a seeded sample of the die's
  windows.
- The hand-off views. Sign-off judges the routed databases, GDS and
  netlists, and the views are only listed with their sizes and checksums.
