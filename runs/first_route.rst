First route at depth 2
======================

The design behind the tree of ``clock_tree_hold.rst`` (run 6, with shift
hold repaired) was routed globally, repaired on its global routes, routed in
detail and filled, and then timed on extracted wires at each corner.

Global route
------------

The router worked with 25% of every layer's capacity held back, as the
platform does, and reached no overflow after five extra rounds::

  [INFO GRT-9038] Overflow of the first routes: 5784 tracks on 3641 gcell edges, 1003 edges short of tracks.
  [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
  Total          3116479        881397           28.28%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (90.1, 70.7) (92.3, 73.0) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.

At depth 4 the probe had ended with 17 edges over capacity on the placement
alone (``depth4_placement.rst``). The smaller design, with the same
floorplan rules, left room enough, so no blockage or adjustment was added.

Repair on the global routes found hold short by up to 7.9 ps on 166 ends and
added 1,248 hold buffers. Setup stayed at +50.2 ps.

Detailed route
--------------

The router cleared 7,024 markers of its first pass in nine iterations, and
its own check then found none. The kit's technology LEF has no antenna
rules, so the antenna count is 0 and no diode was placed. Fill is the kit's
spacer cells alone, because decap cells placed behind the router break
spacing to its wires.

::

  [INFO DRT-0199]   Number of violations = 7024.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 510005 um.

Extracted timing
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - after the tree
     - global route
     - routed, extracted
   * - setup WNS, slow
     - +70.9 ps
     - +75.3 ps
     - +50.2 ps
     - +50.2 ps
   * - hold WNS, fast
     - -16.5 ps
     - +5.0 ps
     - -7.9 ps
     - +6.9 ps
   * - worst loop slack
     - 
     - 141.8 ps
     - 
     - 140.2 ps
   * - cells without taps
     - 68,122
     - 71,329
     - 
     - 72,815
   * - utilization
     - 58.3%
     - 59.8%
     - 
     - 60.4%

The worst setup path ends in a bank queue's valid flag
(``u_bank_5.u_queue.entry_valid[1]``), and the worst hold at the fast corner
is a shift link in the snoop filter's merge buffer at +7.2 ps. SLVT is 0.9%
of the cells.

Not checked here: these are the layout tool's own extraction and timing, one
session with both corners. Sign-off extracts and times again, one corner and
mode at a time (``signoff_1.rst``).
