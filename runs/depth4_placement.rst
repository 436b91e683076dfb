Placement at queue depth 4, and the trial syntheses
===================================================

The first layouts took the RTL at ``QUEUE_DEPTH`` 4 through synthesis,
floorplan, scan swap and stitch, and timing-driven placement, with ideal
clocks. Two probes followed on the placed database: a global route and a
static IR-drop analysis with 2 mW on each macro. Both trial syntheses were run
beside them to choose the depth.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area or use
     - figures
   * - synthesis, depth 2 (trial)
     - 63,948
     - 12,229 um2
     - estimate
   * - synthesis, depth 4 (trial)
     - 74,488
     - 13,696 um2
     - estimate
   * - synthesis, depth 4
     - 75,078
     - 13,740 um2
     - WNS -124.7 ps before repair
   * - placement, depth 4
     - 85,933 with taps
     - 58.4% of the core
     - WNS +66.3 ps, TNS 0, hold -16.4 ps (ideal clocks)
   * - global route probe
     - 
     - 29% of the tracks
     - WNS +51.7 ps
   * - IR probe
     - 
     - 
     - 90 mW at the slow corner, drop VDD 1.18%, VSS 1.51%

The loop of every bank kept 120 to 187 ps of setup slack, against the 60 ps
that the planned rule change needs. The worst setup paths ended in the bank
queues (``u_bank_6.u_queue.entry[261]``), not in the loop.

The global route probe ended with 17 gcell edges over capacity, on M4 and M6::

  [INFO GRT-9038] Overflow of the first routes: 7711 tracks on 4093 gcell edges, 1393 edges short of tracks.
  M4              623492        268635           43.09%             1 /  0 /  1
  M6              428145        180346           42.12%             1 /  0 / 16
  Total          3540203       1031823           29.15%             2 /  0 / 17

Most of the edges over capacity lay in one row along the south edge, 84 to
93 um across and 2.3 um up, where ``core_clk`` runs in from its pin beside
the ring's pins.

Hold into the macros' ``wdata_in`` was already 16 ps short with ideal clocks,
because the register files ask 50 ps of hold on every input.

What followed
-------------

The placed design had 86,000 cells at depth 4, and the tree, hold buffers and
repair were still to come, so the depth was set to 2, which the specification
allows. The outline follows from the scan-inserted area at 56%, so it shrank
with the depth. The probes were not repeated at depth 4; the overflow and the
macro hold are taken up again in the layout at depth 2
(``clock_tree_hold.rst`` and ``first_route.rst``).

Not checked: the probes ran on placement estimates with ideal clocks, and the
IR probe fed the grid over all of its M9 straps, which reads low.
