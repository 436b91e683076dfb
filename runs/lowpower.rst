Low-power revision: macro clock gating
======================================

Release 1.3 gives the compact derivative a low-power revision in which each
register file's read and write clocks run only in the cycles that read or
write it. The plan's section "Macro clock gating" was committed (``10d2b1c``)
before the first layout run of the revision. The three revisions were built
from their committed files and signed off one after the other::

  make signoff-lowpower SIGNOFF_FLAGS=--record THREADS=8              (commit 86f2ab2)
  make signoff-lowpower-eco SIGNOFF_FLAGS=--record THREADS=8          (started at c72ca92)
  make signoff-lowpower-metal-eco SIGNOFF_FLAGS=--record THREADS=8    (started at c72ca92, code of 2ad58d5)

The first run of the base passed the sign-off on commit ``c3c2589`` and failed
the project's targets check, as described below. The power and drop at the
sustained rate come from the sign-off's power and drop checks on the traffic
window configurations::

  signoff run signoff/bi_flow_checker_compact_window.toml --only power,ir    (compact base of release 1.2)
  signoff run signoff/bi_flow_checker_lowpower_window.toml --only power,ir   (low-power base of 86f2ab2)

The power tables are written by ``scripts/power_table.py`` from the sign-off's
own reports (``runs/lowpower_power.rst``) and the loop table by
``scripts/loop_table.py`` (``runs/lowpower_loop.rst``). The layout pictures
are ``runs/layout_lowpower.png``, ``runs/layout_lowpower_eco.png`` and
``runs/layout_lowpower_metal_eco.png``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - compact base (release 1.2)
     - low-power base
     - low-power all-layer ECO
     - low-power metal-only ECO
   * - sign-off
     - PASS
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - power at the workload
     - 103.9 mW
     - 51.4 mW (limit 65)
     - 51.4 mW
     - 51.4 mW
   * - setup at SS, hold at FF
     - +71.0 ps, +10.1 ps
     - +57.0 ps, +7.7 ps
     - +57.0 ps, +7.9 ps
     - +57.0 ps, +7.8 ps
   * - worst loop by the layout tool
     - +118.6 ps (bank 7)
     - +126.6 ps (bank 7)
     - +102.4 ps (bank 1)
     - +88.2 ps (bank 1)
   * - port register skew, ``core_clk`` slow
     - 15.6 ps
     - 17.0 ps
     - by the targets check, passed
     - by the targets check, passed
   * - register-file clock pins behind a gate
     - 0 of 24 (listed)
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - cells placed
     - 71,603
     - 71,765
     - 71,948 (199 added)
     - 71,765 (0 added, resized or moved)

Every figure through a register file rests on its typical-only view.

The plan against the runs
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - runs
   * - power at the workload
     - 51.3 mW, with the flow tables' clock pins at 9.15 mW and the
       snoop-filter tables' at 2.81 mW
     - 51.4 mW, with 9.18 mW and 2.82 mW
   * - gates
     - one per clock pin, on the macro's own enables, none from the loop
     - as planned: 24 gates, each on the enable of the pin it drives
   * - enable timing at the gate
     - the enables of the macros' pins, less the gate's delay and setup
     - 321 ps or more of setup at the slow corner (the FIFO's read gates),
       113 ps or more of hold at the fast corner
   * - place and size
     - beside the pins, in the clock buffer's place, one level higher where
       the gate's delay needs it
     - ICGx5 3 to 4 um from its pin, on the buffer's own branch. No level was
       added, since the ICGx5 driving one pin (64.2 ps from the feed net on
       the first routed layout) is no slower than the buffer that drove both
       pins (70.1 ps)
   * - clock arrival at the macros
     - no later than in the compact base
     - the flow tables 164 to 214 ps, the FIFO 250 to 251 ps and the
       snoop-filter tables 275 ps at the slow corner, against 155 to 216 ps,
       232 ps and 258 to 267 ps. The register tree itself came out 10 ps
       later at the port registers (296.3 against 286.4 ps), so each macro
       stays as far ahead of its flops as before or further, except the
       snoop-filter tables, which lose up to 7 ps of lead
   * - drop
     - about half of the compact base's 2.24% at the workload
     - 0.93% on VDD and VSS
   * - register tree
     - unchanged
     - built to a 15 ps skew bound in place of 25 ps (see below)

The first base run
------------------

The first whole run of the base (commit ``c3c2589``, the compact tree
settings) ended in SIGNOFF PASS, and the targets check failed on the port
register skew::

  FAIL  port skew core_clk (slow, latest): 285 registers within 30.2 ps of the mean 304.8 ps, at most 30

71 of the ingress lane registers sat about 45 ps ahead of the other port
registers, in one group of leaves. Two trials from the same placement, at
skew bounds of 20 and 15 ps, were judged by the routed reports: 20 ps gave
the same tree, and 15 ps gave 17.0 ps of skew, with setup +53.1 ps, hold
+9.9 ps and the loop +126.6 ps by the layout tool, all better than at 25 ps.
The low-power settings build the register tree to 15 ps, and the record run
was made on that (``86f2ab2``). The compact base keeps its 25 ps.

Power at the workload and at the sustained rate
-----------------------------------------------

.. list-table:: Power by group, mW (from ``runs/lowpower_power.rst``)
   :header-rows: 1

   * - group
     - compact base, workload
     - low-power, workload
     - compact base, traffic window
     - low-power, traffic window
   * - macro clock pins, flow tables
     - 43.08
     - 9.18
     - 43.14
     - 21.59
   * - macro clock pins, snoop-filter tables
     - 10.77
     - 2.82
     - 10.78
     - 6.63
   * - macro clock pins, reporter FIFO
     - 10.76
     - 0.00
     - 10.76
     - 0.00
   * - macro leakage and other pins
     - 1.58
     - 1.57
     - 1.62
     - 1.61
   * - 2 mW per macro
     - 24.00
     - 24.00
     - 24.00
     - 24.00
   * - clock tree of the logic
     - 3.69
     - 3.60
     - 4.74
     - 5.03
   * - flops
     - 4.93
     - 4.95
     - 7.63
     - 7.63
   * - other logic
     - 5.08
     - 5.30
     - 6.55
     - 6.80
   * - total
     - 103.89
     - 51.43
     - 109.22
     - 73.28

Leakage is 1.66 to 1.67 mW in every run, 1.55 mW of it in the macros. At the
workload the revision saves 52.5 mW (50.5%), and at the sustained rate of four
headers in every cycle 35.9 mW (32.9%). At that rate each flow table is read
and written in half of the cycles and each snoop-filter table in about 62%,
so the gated clock pins still draw 28.2 mW there. The 24 gates themselves draw
about 0.1 mW. The clock tree of the logic draws a little more in the window
because the 15 ps bound built a larger tree.

.. list-table:: Static drop by rail, with the compact base's feed points
   :header-rows: 1

   * - run
     - VDD
     - VSS
   * - compact base, workload
     - 2.24% (15.7 mV)
     - 1.98% (13.9 mV)
   * - compact base, traffic window
     - 2.28% (16.0 mV)
     - 2.02% (14.1 mV)
   * - low-power, workload
     - 0.93% (6.5 mV)
     - 0.93% (6.5 mV)
   * - low-power, traffic window
     - 1.24% (8.7 mV)
     - 1.35% (9.5 mV)

Every rail stays within 3% in both configurations at both rates. In the
low-power base the worst VSS node is still bank 0's table at the west edge,
and the worst VDD node moves from the FIFO's supply pin, whose clocks are now
stopped, to a clock leaf buffer at the workload and to snoop-filter table 0 in
the window.

Macro clock gates
-----------------

Each gate's enable slack and the clock arrival that it gives its macro, from
the macro gate report of the routed low-power base
(``build/lowpower/reports/routed_macro_gates.rpt``, commit ``86f2ab2``), with
the compact base's arrival at the same pin. Times are in ps. Setup is the
enable's clock-gating check at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - macro
     - read gate setup, hold
     - write gate setup, hold
     - latest clock at slow, low-power (compact)
     - earliest clock at fast, low-power (compact)
   * - bank 0
     - 550.4, 156.5
     - 569.1, 154.4
     - 214.0 (204)
     - 115.6 (107)
   * - bank 1
     - 505.3, 180.9
     - 599.0, 143.1
     - 211.7 (203)
     - 114.0 (106)
   * - bank 2
     - 544.2, 175.0
     - 555.3, 162.9
     - 201.9 (207)
     - 100.5 (107)
   * - bank 3
     - 451.6, 188.8
     - 547.4, 151.8
     - 207.4 (208)
     - 107.7 (108)
   * - bank 4
     - 403.3, 219.7
     - 484.8, 191.7
     - 164.3 (196)
     - 89.0 (102)
   * - bank 5
     - 517.6, 176.7
     - 554.3, 166.3
     - 198.7 (194)
     - 100.6 (98)
   * - bank 6
     - 543.1, 161.2
     - 598.3, 139.3
     - 201.0 (155)
     - 103.7 (80)
   * - bank 7
     - 479.4, 198.9
     - 556.1, 160.5
     - 199.3 (216)
     - 102.5 (110)
   * - FIFO, high half
     - 321.1, 147.4
     - 335.4, 184.5
     - 251.1 (232)
     - 123.6 (121)
   * - FIFO, low half
     - 321.2, 147.6
     - 335.2, 185.0
     - 250.1 (232)
     - 123.0 (121)
   * - snoop-filter table 0
     - 376.8, 149.9
     - 658.3, 113.5
     - 274.7 (258)
     - 140.3 (131)
   * - snoop-filter table 1
     - 422.8, 148.3
     - 620.5, 128.3
     - 275.1 (267)
     - 140.6 (133)

The clock pins' slew at the slow corner is 52 to 54 ps, against 83 ps in the
compact base, where one buffer drove both pins. The compact base's arrivals
were read from its routed database by the same report in a session of its
own. The gates are placed, sized and locked at the tree and stay unchanged
to the routed database. In the flow's ``shift`` session ``scan_en`` is timed
as an input, not held at 1, so the gates pass the clock there and hold at the
macros' inputs is repaired in ``shift`` as before.

Review points of release 1.2
----------------------------

1. Two ECO builds side by side. Each revision's changed sources are a copy
   in a folder of its own (``build/eco/src``, ``build/lowpower_src/src``,
   ``build/lowpower_eco_src/src``), and each copy's stamp and files are
   written under a lock of their own. The ECO targets also build their base
   under the base folder's lock, so two ECO builds on one base build it once.
   From a clean clone of ``9048f8e``, ``make lowpower-eco`` and
   ``make lowpower-metal-eco`` were started together and both ended with
   exit 0. The metal-only build made the low-power sources, the base and the
   ECO's source copy, and the all-layer build waited for each lock and found
   them current. The two ECO stages then ran side by side, and their routed
   DEFs are byte-identical to those of the record runs.

2. Routing only the changed connections. With ``eco_keep_wires`` (a
   low-power setting), the metal-only ECO decodes each changed net's wire,
   keeps the parts that still join its kept pins, drops the branches that led
   only to removed pins, writes the kept wire back after the incremental
   global route, and routes only the new connections, held to M2 to M4 where
   the net's kept wire allows. The router keeps existing wire and connects
   new pins to it, but the incremental global route takes the wire of every
   net that it reroutes, which is why the wire is written back. On the compact
   base this cut the nets whose upper-layer wire changed from 302 to 42 and
   the changed M5 area from 43.1 to 3.7 um2, with clean routing. The masks
   that change are still the 12 layers M2 to M7 with V1 to V6: in the low-power metal-only ECO the
   changed areas above M4 are V4 0.06, M5 3.38, V5 0.03, M6 1.57, V6 0.02
   and M7 1.50 um2 (``runs/lowpower_metal_eco_masks.rst``), where release
   1.2's changed 43.1 um2 of M5 alone.
   What stops the rest is new branches of the 59 nets whose kept wire runs
   above M4, which the router took up to M5 to M7 in spite of every layer
   limit tried (a hold to M2 to M4 reroutes their upper wire whole, and a
   limit on the global route alone did not change the detailed router's
   choice), a few branches to removed pins on M5 and above, and neighbouring
   nets that the router moved. The frozen table therefore holds what it held
   in release 1.2, V7 to M9, and no further layer.

3. The loop before and after both ECOs. The rule select took up to 41.0 ps
   (bank 3) in the all-layer ECO and 56.3 ps (bank 3) in the metal-only one,
   and every bank keeps more than 75 ps before and more than 0 after
   (``runs/lowpower_loop.rst``). The worst bank after the all-layer ECO is
   bank 1 at +102.4 ps. Its path starts at the registered forward select
   ``u_bank_1.lookup_select_write`` (clocked at 303 ps), runs through the
   select's fanout (two inverters, 118 ps), the rule logic, and four cells
   of the patch (``eco12303`` to ``eco12305``), and ends at
   ``update_entry[47]``. If a bank's loop would go below 0, the all-layer ECO
   repairs setup by sizing and buffering (it runs setup repair whenever the
   worst slack is negative), and the targets check fails the revision if any
   bank is still below 0. The metal-only ECO can neither size nor add cells,
   so its stage stops with an error naming the bank and its slack, and the
   change must then go in as an all-layer ECO. Where fallback forms are in
   use, the metal-only ECO takes a spare of a gate's own function only at the
   gate's own site, because a bank 7 gate that took bank 4's spare left bank
   7 at -108.6 ps in a trial, which the guard stopped.

The metal-only ECO on release 1.2's spares
------------------------------------------

The low-power patch was derived from its own netlist and needs functions and
counts that release 1.2's spare mix, chosen from the compact patch, lacks: 5
NOR3x1 (none in stock), 32 AND2x2 (24) and 17 AND4x1 (16). The spares are in
the base's masks and cannot change, so the metal-only ECO builds such a gate
from spares of other functions, after the usual matching: an AND2 as an
AO21x1, OA21x2, OA33x2 or AO221x1 with the extra inputs on the tie, an AND4 as
an AND3x1 then an AND2 or AO21x1, and a NOR3 as an OR3x1 or OR4x1 then an
INVx1. The forms are in the low-power settings, one per line with its
function. In the record run 213 cells of the patch and its
buffers went onto 221 spares. The forms built 17 of the AND2 gates (3 as
AO21x1, 2 as OA21x2, 5 as OA33x2, 7 as AO221x1), 3 of the AND4 gates (AND3x1
then AO21x1) and the 5 NOR3 gates (3 as OR3x1, 2 as OR4x1, each then INVx1). The equivalence proof of the ECO's netlist against
the changed RTL covers every form in use, and a wrong form (an AND2 as an
AO21x1 with its B pin on the gate's B) was seen to fail it.

Further recovery
----------------

After the gates, the 24 mW that the specification adds for the macros and
their 1.55 mW of leakage are fixed. The next three items by size, at the
workload and in the traffic window:

.. list-table::
   :header-rows: 1

   * - item
     - now, workload / window
     - what it would take
     - what it would save
   * - flow tables' clock pins
     - 9.18 / 21.59 mW
     - write the entry back only when the update changed it. The enable
       would be a compare of the new entry with the old one at the end of the
       loop, registered beside ``update_valid``
     - at most the write pins' half, 4.6 / 10.8 mW, and only the share of
       updates that leave the entry as it was, which the bench does not
       report
   * - other logic
     - 5.30 / 6.80 mW
     - hold the lane broadcast and the queues' insertion logic still in idle
       cycles (operand isolation on the lane valid bits)
     - at most the difference between window and workload rates in idle
       cycles, well under 1 mW, since idle lanes already hold their values
   * - flops
     - 4.95 / 7.63 mW
     - clock gates for the groups still ungated for want of an enable (the
       banks' coarse-time copies, the record stage's drop backlog)
     - about 0.1 mW: their 272 flops draw some 0.35 uW each
   
None was taken. The two items under 1 mW fall below the bar. The flow-table
write gate adds a 64-bit compare on the loop's latest nets, the same nets on
which the rule select took up to 63 ps in release 1.2, and its saving rests
on a share of unchanged updates that nothing has measured, so it cannot be
shown to cost no timing target without a layout run of its own. It is left
as the first candidate for a later revision, after the share of unchanged
writes is counted in the bench.

Not checked
-----------

- The sustained rate is the bench's traffic window. Traffic with other
  access patterns (more snoop-filter changes, FIFO use under back-pressure)
  draws more. The FIFO's gates stay closed in the workload because no record
  is buffered there.
- The gates' hold and setup rest, like every path through a register file,
  on the macros' typical-only view.
- The first base run at 25 ps of skew bound and the two skew trials were
  judged by the layout tool's reports, and only the record runs by the
  sign-off.
