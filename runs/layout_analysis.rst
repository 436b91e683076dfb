Layout analysis for the closure
===============================

This record takes apart the final base layout, built from a clean checkout
of commit ``a17dc3a`` and signed off in the sixth whole sign-off run (run
record "Sixth whole sign-off run: the closure of the base revision"). The
routed netlist holds 70,659 placed cells. It gives where the cells that
layout adds come from, which ends set the hold and setup margins, how much
slack the loop keeps by the sign-off timing, and whether the ECO has room
beside bank 4. Every table below comes from the build folder and that
sign-off run's folder, made from the repository's root by::

  python3 scripts/layout_report.py --build build/flow --signoff build/signoff/bi_flow_checker \
    --cluster 25,13 --cluster 165,17 --map runs/layout_analysis_map.png --out runs/layout_analysis_tables.rst

An earlier version of this record was made on the layout of commit
``95cd033``, before the RTL gained its clock gates. Its figures appear below
only where a comparison helps, and they are marked as the earlier layout.

The script on the final run
---------------------------

The script first stopped on the final run::

  layout_report: 1 ends of all hold chains have no hold slack in the sign-off timing

The end was the output port ``event_valid``. Eight hold buffers on the core
reset path (six from the shift session on the input net of ``core_rst_n``)
reach it through a few gates. The script named an end as cell and pin, which
gave ``None/event_valid`` for a port, while the sign-off timing lists a port
under its own name. No hold chain of the earlier layout reached an output
port, so the fault did not show there.

Ends are now named as the sign-off timing names them. The clock gates' enable
pins (``ENA``, and ``SE`` in shift), the flops' scan enables and the reset
pins of the reset synchronizers, which sign-off checks for removal in shift,
now have classes of their own. Before, the enables fell into "other" and the
reset pins into "synchronizer". An end of any kind not named in the script
gets its master and pin in its class, so it shows in the tables instead of
being merged. An end that the sign-off timing does not list still stops the
script, which names it.

The listing also turned out to give one line per path group, so
55 ends in func and 14,253 in shift have more than one setup line. The
script now keeps the worst of them instead of the last, which changed no
table on this run. It also stops on a line of an unknown kind and on a listing that does
not end with its closing line.

The script was run on damaged copies of the inputs, and it stopped with a
message naming the fault on each: the ``event_valid`` hold line taken out,
an end renamed to a cell that the DEF does not hold, a line kind misspelled,
a listing cut short, a slack line with a field missing, a synthesized netlist
cut short, a DEF component with a broken placement keyword, the loop report
missing and a missing sign-off folder.

Cells added by layout
---------------------

Synthesis leaves 61,485 cells (8,882.8 um2). The routed netlist holds 70,659
(10,822.9 um2), and the DEF adds 4,211 taps (122.8 um2) and the fill. Layout
took out 1,326 synthesized cells (124.8 um2), which the setup repair either
rebuilt, as 795 new cells, or removed as buffers. The largest growth in area comes from
the scan flop swap, which changes no count but adds 1,033.3 um2 to 13,927
flops. Resizing for drive adds 71.4 um2 on 2,048 cells, and 3,129 cells
changed threshold voltage alone.

.. list-table::
   :header-rows: 1

   * - cells added by layout
     - count
     - area (um2)
   * - hold buffers
     - 3,691
     - 299.0
   * - setup repair buffers
     - 3,101
     - 294.9
   * - logic rebuilt by the setup repair
     - 795
     - 89.1
   * - design repair buffers
     - 8
     - 0.9
   * - clock tree, ``core_clk`` and ``ring_clk``
     - 291
     - 52.2
   * - clock tree below the clock gates
     - 701
     - 123.3
   * - clock buffers of the macros
     - 12
     - 2.0
   * - tie cells
     - 1,372
     - 60.0
   * - port buffers
     - 497
     - 36.3
   * - scan-out gates and their buffers
     - 32
     - 2.6
   * - taps (DEF only)
     - 4,211
     - 122.8

Walking the nets from ``core_clk`` and ``ring_clk`` through repeaters and
clock gates finds exactly the 1,004 cells that carry the tree builder's
names, so the clock rows hold no other cells.

Hold buffers by session and mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hold repair names its buffers ``holdN`` from one counter, so a name
tells neither the stage nor the mode. The placed and tree-stage DEFs tell the
stage. The tree stage runs in two sessions, func and then shift, and the func
session's database was read once with the layout tool to tell them apart.
Its numbers form two runs in the tree DEF (``hold7542`` to ``hold9878`` and
``hold10109`` to ``hold10190``), but ``hold10109`` belongs to the func
session's last setup repair, so the shift session placed 81 buffers, which
matches its log. The routing stage is one session in func with three repairs.
Its numbers were split in order by the counts in its log, and the last 194,
from the scan-input repair at the 12 ps margin, serve scan inputs alone,
which fits that repair.

.. list-table::
   :header-rows: 1

   * - session
     - mode
     - buffers
     - area (um2)
     - flop D
     - scan input
     - register-file input
     - other
   * - placement, setup repair
     - func
     - 59
     - 4.4
     - 0
     - 0
     - 59
     - 0
   * - clock tree
     - func
     - 2,324
     - 197.0
     - 1,388
     - 828
     - 91
     - 17
   * - clock tree, hold repair
     - shift
     - 81
     - 6.0
     - 45
     - 21
     - 5
     - 10
   * - routing, setup repair
     - func
     - 7
     - 0.6
     - 4
     - 3
     - 0
     - 0
   * - routing, hold repair at 6 ps
     - func
     - 1,026
     - 76.9
     - 664
     - 348
     - 4
     - 10
   * - routing, scan inputs at 12 ps
     - func
     - 194
     - 14.1
     - 0
     - 194
     - 0
     - 0
   * - all
     -
     - 3,691
     - 299.0
     - 2,101
     - 1,394
     - 159
     - 37

A buffer's class comes from the ends that it reaches through repeaters and up
to four gates. "Register-file input" counts every buffer that reaches a macro
input, alone or with flop D inputs. The 37 others are mostly links that reach
both a D and a scan input (21), and the buffers on reset nets and on
``scan_en``. The shift buffers, too, sit mostly on links to D and SI pins
that func also times, so the mode says which session placed a buffer, not
which mode needs it.

What an area recovery could take back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are measured candidates. None of them was removed, and no removal
was timed.

.. list-table::
   :header-rows: 1

   * - candidates
     - cells
     - area (um2)
     - worst hold at their ends
     - cells whose ends all keep 25 ps
     - their area (um2)
   * - hold chains at register-file inputs
     - 159
     - 12.0
     - +14.1 ps
     - 83
     - 6.1
   * - all hold chains
     - 3,691
     - 299.0
     - +7.4 ps
     - 1,568
     - 131.9
   * - tie cells at the macros' ``wmask_in`` pins
     - 768
     - 33.6
     -
     -
     -

The hold chains at the register-file inputs tripled against the earlier
layout (52 buffers, 3.8 um2), but they are still a small share. Of all hold
buffers, 1,568 (131.9 um2) serve only ends that keep at least 25 ps at the
fast corner in both modes. That is an upper bound, because each buffer taken
out lowers its ends' slack by its own delay. Every tie cell drives one pin,
so the 768 ties on the write masks could be shared. Of the other 604, 598
drive the D inputs of register bits whose next state is a constant, and six
drive the first-stage D inputs and the set pins of the reset synchronizers.

Worst hold ends
---------------

At the fast corner the input ports now set the hold margin. The block's
worst end is ``u_ring_station.request_data[30]`` D from ``ring_in_data[30]``
at +7.4 ps, and flop D inputs fed from input ports hold 13 of the 20 worst
ends, in func and in shift alike. Eleven of them come from ``ring_in_data``
into the ring station's request, address and output registers, and two from
``device1_header`` into the ingress lane registers. The other seven are scan
inputs. No end in the bank loop, at a synchronizer, at a register file, at a
clock gate or at an output port is among the 20.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, fast corner, func)
     - earlier layout, ``95cd033``
     - final, ``a17dc3a``
   * - worst hold of the block
     - +7.0 ps (scan input)
     - +7.4 ps (input port)
   * - 20 worst: scan inputs, input ports, other
     - 14, 5, 1
     - 7, 13, 0
   * - worst scan input
     - +7.0 ps
     - +9.1 ps
   * - scan inputs under 10 ps
     - 57
     - 3
   * - scan inputs under 12 ps
     - 227
     - 50
   * - worst flop D from an input port
     - +7.6 ps
     - +7.4 ps
   * - input-port ends under 10 ps
     - 12
     - 9
   * - hold buffers
     - 3,310 (272.2 um2)
     - 3,691 (299.0 um2)

Shift gives the same figures, except that its 20 worst of the earlier layout
held one scan enable in place of a scan input. The scan-input margin did what
the trial in "Wider hold margin at the scan inputs" found. Its repair added
194 buffers (14.1 um2), and only 3 scan inputs stay under 10 ps. It does not
touch the input ports, which now lead. The scan-input repair ended at
+12.0 ps on global-route estimates, and the routed, extracted design keeps
+9.1 ps at its worst scan input in sign-off (+9.0 ps at another scan input by
the layout tool's routed report).

Worst setup paths
-----------------

The worst setup path in func at the slow corner keeps +61.1 ps. It runs from
the ``event_ready`` port to the enable of the output skid buffer's clock
gate. The other nine of the ten worst start at the read data of snoop-filter
table 1 and end in its update pipeline. They rest on the macro's typical-only
view, so their slacks are estimates. None of the ten starts or ends in the
bank loop, and none crosses between the clocks.

.. list-table::
   :header-rows: 1

   * - start class
     - end class
     - paths
     - slack
   * - port (``event_ready``)
     - clock-gate enable, reporter
     - 1
     - +61.1 ps
   * - register-file read (snoop-filter table 1)
     - register, snoop-filter table 1 (``apply_count``, ``apply_peak``)
     - 9
     - +62.7 to +75.8 ps
   * - bank loop, or a crossing
     -
     - 0
     -

The loop
~~~~~~~~

The sign-off timing gives every bank's loop registers more slack than the
layout tool's routed report, which now times extracted wires. The gap is
12.8 to 18.8 ps. Bank 6 is the worst in both, at +144.0 ps against
+129.4 ps.

.. list-table::
   :header-rows: 1

   * - bank
     - into S4, sign-off
     - start of that path
     - into S4, layout tool
   * - 0
     - +162.3 ps
     - the flow table
     - +147.6 ps
   * - 1
     - +167.5 ps
     - ``lookup_select_update``
     - +151.9 ps
   * - 2
     - +152.0 ps
     - ``lookup_select_memory``
     - +136.1 ps
   * - 3
     - +171.2 ps
     - ``lookup_select_write``
     - +154.2 ps
   * - 4
     - +169.7 ps
     - ``lookup_select_update``
     - +156.9 ps
   * - 5
     - +171.9 ps
     - ``lookup_select_update``
     - +153.1 ps
   * - 6
     - +144.0 ps
     - ``lookup_select_update``
     - +129.4 ps
   * - 7
     - +195.1 ps
     - ``lookup_select_update``
     - +181.1 ps

On seven banks the worst path into the loop registers starts at a registered
forward select, not at the table or the update register. The listing gives
only the worst path of each end in each path group, so on banks 4, 6 and 7 it
shows no path from the table or the update and write registers at all. There the loop itself keeps at least
the figure into S4. Every bank keeps more than twice the 60 ps that the ECO
needs (Design plan, "The loop"). On the earlier layout the worst bank was
bank 0, at +164.7 ps by sign-off and +149.5 ps by the layout tool, whose
routed report then timed global-route estimates.

The cluster beside the south-west tables
----------------------------------------

On the earlier layout the picture showed a dense patch of clock wire between
the flow tables of banks 4 and 5. It was the counters, whose clock gates'
leaf wires crossed the same area. In the 30 um square from (11, 1) to
(41, 31) um, 1,337 of the 1,640 um of clock wire belonged to counter gates.

The final layout has no such patch there. Placement put the counters on the
east side this time, beside the tables of banks 6 and 7, and the same square
now holds mostly snoop-filter logic with half its earlier clock wire. Around
the counters' new place, the square from (151, 1) to (181, 31) um holds
2,294 of their cells and 1,188 um of clock wire, 871 um of it from counter
gates. That is 0.9 times the block's mean, so it is not dense either. The
map below shows the busiest routing in the middle of the core, where the
four global-route edges over the adjusted capacity also lie (x 92.9 um,
y 74 to 78 um in the routing stage's congestion report).

.. list-table::
   :header-rows: 1

   * - figure
     - earlier layout, (11, 1) to (41, 31) um
     - final, (11, 1) to (41, 31) um
     - final, (151, 1) to (181, 31) um
   * - placement density
     - 60.5%
     - 58.9%
     - 58.5%
   * - routing use, M2 to M7
     - 14.9%
     - 15.0%
     - 14.1%
   * - clock wire, and against the mean
     - 1,640 um, 1.4 times
     - 813 um, 0.6 times
     - 1,188 um, 0.9 times
   * - unit with the most clock wire
     - counters, 1,337 um
     - snoop filter, 539 um
     - counters, 871 um

Room beside bank 4
~~~~~~~~~~~~~~~~~~

Bank 4's flow update is taken as the logic in front of its update and rule
outcome registers, 647 cells. The middle 90% of them lie between
(13.5, 19.3) and (25.5, 43.1) um, beside the bank's own table. Within 15 um
of those cells there are 1,368 um2 of rows, 548 um2 of which hold only fill,
so the density there is 59.9% against 58.3% for the block. No global-route
edge over the adjusted capacity lies within that reach. The bank and the
snoop filter own most of the cell area there (335 and 305 um2).

The ECO's patch on this base adds 182 cells, 15.6 um2 by their LEF sizes, of
which 18 feed bank 4 (the ECO stage's patch summary on commit ``a17dc3a``).
At the patch's mean cell size that is about 1.5 um2 beside bank 4's loop,
well inside the 548 um2 of fill there.
The ECO record ("Layout ECO of the rule select") states that these cells were
placed without moving any other cell.

The map shows the routed wire over the tracks in 2 um tiles, from dark blue
(none) through green and yellow to red (half the tracks or more), with the
macros in grey.

.. image:: layout_analysis_map.png

Not checked
-----------

- The loop's own slack on banks 4, 6 and 7, where the listing shows a worse
  start. Those paths were not timed apart.
- The mode of a hold buffer rests on the func session's database, which the
  script does not read, and in routing on the log counts and the order of
  the numbers. The script itself reports the runs of numbers only.
- The class of a hold buffer follows its ends through at most four gates, so
  buffers on reset and scan-enable nets get approximate classes.
- The recovery figures are upper bounds. No removal was tried or timed.
- The unit of a cell without a hierarchical name is taken from its
  neighbours on the nets, so the unit figures are close but not exact.
- Routing use is routed wire over the track count of each window. It ignores
  the blockages under the grid's straps and counts the tracks over the
  macros.
- The ECO's own layout was not taken apart here.

.. include:: layout_analysis_tables.rst
