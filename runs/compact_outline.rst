Outline of the compact derivative
=================================

The compact derivative is the release 1.0 block, both revisions, in a smaller
die: the same frozen RTL, constraints, pin order and rule-select ECO, with the
die area at most 20,698 um2 (15% under release 1.0's 24,351 um2) and the
outline still 3:2 with its long edges north and south. Its settings are the
base's with the changes in ``flow/compact.tcl``, and ``make compact-STAGE``
builds it in ``build/compact``.

Three outlines were tried. The third, C, closed with more margin than the
second and is the derivative's outline: 171.666 x 115.56 um, 19,838 um2, 18.5%
under release 1.0.

The estimate from release 1.0
-----------------------------

The release 1.0 layout (sixth base run, commit ``a17dc3a``) gives these
figures. Its core is 188.514 x 125.55 um (23,668 um2). The placer reports
17,518 um2 of free area in it, with the twelve macros (3,277 um2) and the
area blocked around them taken out. The routed block holds
10,823 um2 of cells and 123 um2 of taps, so the rows end 62.5% full. Global
routing uses 29.8% of the M2 to M7 capacity, and about 15% in the 30 um
windows of the layout analysis. Four edges stay over the adjusted capacity
after repair, near the middle of the core just above the middle band, and the
tightest area is at 99%. The
loop keeps +129.4 ps by the layout tool.

Cutting the die by 15% takes about 3,600 um2 from the core, but none from the
macros and their halos, so the free rows shrink by about 21% to about
13,850 um2 and end near 79% full. The wire shortens only a little, so global
routing rises to about 34% and the middle band, already at 99%, goes past
its capacity. Routing in the middle band therefore binds first, and the
legalizer's room for the route stage's repair and hold buffers next. Timing
does not bind: the setup margin (+61 ps) and the loop's reserve are set by
logic depth and the register files' read paths, and shorter wires help both.

With the rows held at about 80% full, the free rows must be at least
10,950 / 0.80 = 13,700 um2, which gives a core of about 19,850 um2 and a die
of about 20,500 um2, 16% under release 1.0. The 20,698 um2 limit was
therefore expected to close with little room. The attempts below showed that
this estimate was too cautious: outline C, at 19,838 um2, closed with less
global-route overflow than outline B, at 20,568 um2. The smallest outline that
closes was not searched for beyond C.

The derivative's floorplan
--------------------------

The floorplan keeps release 1.0's structure at the narrower width.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - compact (outline C)
   * - die
     - 190.674 x 127.71 um, 24,351 um2
     - 171.666 x 115.56 um, 19,838 um2
   * - core, rows by sites
     - 188.514 x 125.55 um, 465 x 3,491
     - 169.506 x 113.40 um, 420 x 3,139
   * - starting utilization (scan-inserted cells and macros)
     - 55.7%
     - 68.5%
   * - free rows for the placer
     - 17,518 um2
     - 13,177 um2
   * - room beside each flow table, centre channel
     - 30.6 um, 16.0 um
     - 25.4 um, 16.0 um
   * - middle gap between the macro rows, lane pin spread
     - 58.3 um, 48 um
     - 46.1 um, 40 um

**Macro rows.** Both rows stay flush with the north and south core edges in
the same order and orientations: banks 0 and 1, the FIFO macros and banks 2
and 3 in the north row, banks 4 and 5, the snoop-filter tables and banks 6 and
7 in the south row, each flow table's pin edge facing its bank's logic. Each
macro sits in the nearest column whose phase on the 1.728 um period (the
common period of the sites and the M2 to M7 tracks) equals its phase in
release 1.0, and the core width is chosen so that the east macros stay flush.
Attempt A below shows why.

**Units by data flow.** The lane pins enter at the west and east edges in the
middle band, so the ingress registers and the broadcast of the four lanes
lie in that band, between the lane edges and the banks. Each bank's logic
sits beside its own flow table's pin edge and reaches down or up to the band
for its steered headers. The snoop filter sits between its two tables in the
south centre, and the reporter under the FIFO macros in the north centre
beside the event pins. The ring station sits on the south edge east of the
snoop-filter tables, at the ring pins. The counters sit in the south-east
quarter beside banks 6 and 7, 25 to 50 um east of the ring station. Their
inputs are increment strobes from all banks, the ingress and the snoop filter
every cycle, while the ring reads them only through the four-phase handshake
on the 10 ns ring clock, so their place is set by the strobes and the
distance to the ring costs nothing. A placement region that held the counters'
registers in the south-east quarter next to the ring station was tried on
outline B. It lengthened the wire by 8.6% (463,654 um against 426,751 um by
the placer's estimate), raised the worst 1% of the routing estimate from 1.13
to 1.38 times the target and cost 12 ps of setup at placement (+49.6 ps
against +61.7 ps), so it was not kept.

**Middle band.** The band stays 12 um high at half density during global
placement. On outline B the tightest global-route area lay in it, as the
estimate expected. On outline C it lies at the pin edge of snoop-filter
table 1 in the south row (x 94.6 um, y 21.7 um), at 101%.

**Pins.** The pin order is unchanged. The lane pins are spread over 40 um
(48 um in release 1.0) in the middle of the west and east edges, so that they
stay clear of the macros in the 46 um gap between the rows. The event pins
keep 64 um in the middle of the north edge. The south edge keeps the clocks
and resets in the centre, the ring to either side and the test ports beyond.

**Power grid and feed points.** The straps keep their widths, pitches and
offsets (M5 and M6 at 5.4 um, M7 to M9 at 10.8 um), so the M9 straps lie at
the same x positions, 16 on each rail. The chip is taken to feed the block at
release 1.0's bump pitch: every fourth M9 strap of each rail (43.2 um apart,
and the VDD strap at the east edge), at four heights 32 um apart centred on
the die, each over 12 um of the strap. That is 60 points on VDD and 48 on VSS,
against 60 on each rail in release 1.0, for the same power.

Attempts
--------

Each outline was judged at placement and global route. A whole route takes
about a minute and a half here, so each was also routed at once.

.. list-table::
   :header-rows: 1

   * - attempt
     - A
     - B
     - C
   * - rows x sites
     - 427 x 3,223
     - 427 x 3,203
     - 420 x 3,139
   * - die, um2 (against release 1.0)
     - 20,696 (-15.0%)
     - 20,568 (-15.5%)
     - 19,838 (-18.5%)
   * - macro columns
     - as spaced by the floorplan
     - release 1.0 phases
     - release 1.0 phases
   * - free rows, least density at placement
     - 14,027 um2, 0.724
     - 13,909 um2, 0.733
     - 13,177 um2, 0.773
   * - global route: edges over capacity, first and after repair
     - 44, 29
     - 67, 37
     - 62, 21
   * - tightest global-route area
     - 98%
     - 102%, middle band
     - 101%
   * - detailed route
     - 904 markers left
     - clean
     - clean
   * - whole sign-off runs
     - none
     - both revisions PASS
     - both revisions PASS (run record "Whole sign-off runs of the compact derivative")

**A.** The first outline took the limit's area at 3:2. Its detailed route left
904 markers after 64 iterations, 873 of them on M4 at the pin columns of the
west-facing register files: banks 3 and 7 (x 166.8 um) and snoop-filter
table 1 (x 96.1 um). The markers lay between the wires to the pins and
the macros' own M4 supply shapes at the pin edge. Release 1.0 places the same
macros on other phases of the track grids, and there no marker was left, so
each macro is now kept on its release 1.0 phase of the 1.728 um period. A's figures came from
an earlier state of the compact flow, before the port hold repairs, the scan
enable's port buffer and the kept port nets were added.

**B.** With the release 1.0 phases and 3,203 sites, so that the east macros
stay flush, B routed clean. Its whole sign-off runs at commit ``367af42``
passed for both revisions: setup +60.8 ps, hold at the fast corner +8.7 ps,
drop 2.21% on VDD and 1.87% on VSS at 103.7 mW, 70,046 placed cells. The ECO
added 191 cells and moved none, but the loop of bank 2 fell from +145.5 ps to
+67.6 ps by the layout tool, on a path from its flow table. That is still
positive, as the targets check asks after the ECO, but less than half of what
release 1.0's ECO kept. The cause was not traced.

**C.** With seven rows and 64 sites less, C's first global route left 19
edges over after repair against B's 37 (tightest 100%). It routed clean and
kept +47.0 ps of setup and +8.4 ps of hold by the layout tool, and an ECO
trial on it kept the loop at +137.4 ps or more in every bank. C became the
derivative's outline. Its first whole sign-off run then failed one item:
``device1_valid`` met logic with no buffer, because the tree stage's setup
repair had taken out the port's buffer. The compact flow now keeps the nets
between the ports and their buffers whole, and repairs shift's port paths to
20 ps (below). The table gives C's figures with those changes: 21 edges over
after repair, tightest 101%, and the whole sign-off runs in the run record
"Whole sign-off runs of the compact derivative". No attempt smaller than C
was made.

Area that layout adds
---------------------

Release 1.0's record named two candidates for recovery.

**Write-mask ties.** The tie repair gives every constant pin a tie of its own,
768 of them on the register files' write masks. The compact flow keeps one
tie in the middle of each macro's mask column and connects the 64 pins to
it, and marks the tie and its net so that later repairs do not split them
again. 756 ties (33.1 um2) are gone, and the tie cells fell from 1,372
(60.0 um2) in release 1.0 to 616 (26.9 um2). The equivalence and sign-off
checks passed on the shared ties.

**Hold buffers whose ends keep 25 ps.** A trial script judged every hold
buffer on release 1.0's own databases by the worst hold slack over the ends
that it reaches through repeaters, in func and in shift, and charged the
buffer's own delay (about 10 ps at the fast corner) to each of those ends, so
that buffers in series share one budget. At a 25 ps budget only 6 buffers
qualified on the global-route timing, and 34 on the routed, extracted
database. At a 12 ps budget, 168 buffers (12.6 um2) came out of the routing
stage. The layout routed clean, but its worst hold fell from +6.26 ps to
+4.80 ps at ``ring_in_data[30]`` by the layout tool, under the 6 ps margin,
because the routes around that end came out differently. The removal was not
free, so it was not kept, and the script is not part of the flow. The 1,568
buffers of release 1.0's record were an upper bound that counted no buffer's
own delay.

The hold margin at the input ports costs area of its own (below), and the
tighter rows needed more hold buffers and fewer setup repairs, so the
derivative's layout adds about as much as release 1.0's. The generated tables
in "Layout tables of the compact derivative" give every class.

.. list-table::
   :header-rows: 1

   * - cells added by layout (area, um2)
     - release 1.0
     - compact (outline C)
   * - tie cells
     - 60.0
     - 26.9
   * - hold buffers, all stages
     - 299.0
     - 388.0
   * - setup repair buffers and rebuilt logic
     - 384.0
     - 289.8
   * - placed cells in the routed netlist
     - 10,822.9
     - 10,808.4

Hold margin at the input ports
------------------------------

In release 1.0 the input ports held the fast-corner hold margin: 13 of the 20
worst ends were flops fed from input ports, the worst at +7.4 ps. The compact
flow gives every path from an input port the 12 ps margin that scan inputs
have. Paths from registers are taken out of hold timing for these repairs and
put back at once. The routing stage repairs the port paths of func on the
global routes. The tree stage's shift session repairs those of shift
(``scan_en``, the scan inputs and the resets), to 20 ps, since nothing
repairs shift after routing: on C at 12 ps, extraction took the removal check
of ``core_rst_n`` at the core's reset synchronizer from 12 ps to +5.1 ps. On outline B, extraction took up
to 8 ps from ends that the global-route repair had left at 12 ps (``scan_in[11]``
to the first flop of its chain kept +7.6 ps), so the routing stage repairs
the port paths once more on the extracted wires after detailed routing. Only
the new buffers are placed there, and only their nets are routed again.

.. list-table::
   :header-rows: 1

   * - port paths, outline C
     - buffers
   * - shift, tree stage, 20 ps
     - 200 (15.2 um2)
   * - func, global routes, 12 ps
     - 138 (10.7 um2)
   * - func, extracted wires after detailed routing, 12 ps
     - 75 (5.5 um2), 150 nets routed again
   * - all
     - 413 (31.4 um2)

By the layout tool on the routed, extracted design at the fast corner, every
path from an input port keeps +19.1 ps or more in func (``ring_in_data`` into
the ring station) and +23.1 ps or more on ``core_clk``. Sign-off reads the
removal check of ``core_rst_n`` in shift at +16.2 ps, and the block's worst
hold end is now a scan link at +9.8 ps. In release 1.0 the input ports held
the worst hold of the block, +7.4 ps at ``ring_in_data[30]``.
