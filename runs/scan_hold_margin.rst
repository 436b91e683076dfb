Wider hold margin at the scan inputs
====================================

This trial decided the 12 ps hold margin that the routing stage keeps on
scan inputs (commit ``8373d26``). It was measured on the layout of commit
``95cd033``, before the RTL gained its clock gates, so its figures are those
of that earlier layout. The final run's figures follow at the end.

In that layout the scan inputs set the hold margin of the block. They ended
14 of the 20 worst hold paths at the fast corner in func and 13 in shift,
including the worst at +7.0 ps, and 57 of them kept under 10 ps (run record
"Layout analysis for the closure")::

  u_snoop_filter.u_merge_buffer.entry_base[27]$_DFF_P_/SI   +7.0 ps   from entry_base[104]
  u_reporter.gen_source[7].u_buffer.gen_slot[1].data[54]$_DFF_P_/SI   +7.5 ps

These are links between neighbours on a chain, with setup to spare, so a
hold margin for them alone was tried. The routing stage runs a second hold
repair on the global routes right after the first. It aims at
``scan_hold_margin`` for the scan inputs, while every other end (data pins,
clock-gate inputs and output ports) is taken out of hold timing for that
repair only::

  set_false_path -hold -to $other_ends
  repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent $hold_buffer_percent
  unset_path_exceptions -hold -to $other_ends

The exception never reaches a report, a written SDC or sign-off. On the final
run's tree database, hold in func was timed before the exception, with it and
after it was taken back. The three worst ends of each clock were the same
before and after, and with the exception in place the ring input
``request_data[30]`` D left the list as it should. The sign-off timing of the
final run holds only the constraints' own hold exceptions (between the two
clocks, and from the reset ports in func).

Runs
----

Each trial routed the same tree database as the baseline. The earlier
stages' outputs were copied from the baseline build and held by make's
``-o``, so only the routing stage ran again, and sign-off's slack check alone
then timed the result::

  make BUILD=<trial build> THREADS=4 route -o <trial build>/floorplan.odb -o <trial build>/placed.odb \
    -o <trial build>/cts.odb
  signoff run signoff/bi_flow_checker.toml --only slack -j 2 --out <trial folder>
  python3 scripts/layout_report.py --build <trial build> --signoff <trial folder> \
    --baseline-build build/flow --baseline-signoff build/signoff/bi_flow_checker --out <tables>

Running the unchanged routing stage again on the same database gave the same
fast and slow reports, line for line, so the differences below come from the
change. By the routing logs the second repair inserted 140 buffers at a
10 ps margin and 267 at 12 ps. The slack check passed on both layouts::

  PASS  slack        45 of 45 items passed, 542 s
  figures: period_ns=1 setup_slack_ns=0.07119 hold_slack_ns=0.007454
  PASS  slack        45 of 45 items passed, 564 s
  figures: period_ns=1 setup_slack_ns=0.071116 hold_slack_ns=0.007167

Results
-------

Slacks are sign-off's, at the fast corner for hold and the slow corner for
setup, on the earlier layout. func and shift gave the same figures for every
row.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - margin 10 ps
     - margin 12 ps
   * - hold buffers
     - 3,310
     - 3,450
     - 3,577
   * - their area
     - 272.2 um2
     - 284.4 um2
     - 293.6 um2
   * - placed cells
     - 72,255
     - 72,395
     - 72,522
   * - utilization
     - 60.4%
     - 60.4%
     - 60.5%
   * - worst hold, scan inputs
     - +7.0 ps
     - +8.8 ps
     - +9.7 ps
   * - scan inputs under 10 ps
     - 57
     - 17
     - 1
   * - scan inputs under 12 ps
     - 227
     - 150
     - 43
   * - worst hold, flop D from an input port
     - +7.6 ps
     - +7.5 ps
     - +7.2 ps
   * - worst hold, block
     - +7.0 ps
     - +7.5 ps
     - +7.2 ps
   * - worst setup, func
     - +70.9 ps
     - +71.2 ps
     - +71.1 ps

The layout tool's routed report put the worst scan input at +10.0 ps and
+12.0 ps. At that time it still timed the global-route estimates, not
extracted wires, so the estimates were 1 to 2 ps kinder at these links than
sign-off's extraction. With the 12 ps margin only one scan input stayed under
10 ps, and the worst hold of the block moved to the ring and host inputs,
which the change does not touch. Four of the five worst there came from
``ring_in_data`` into the ring station's request and address registers. The
cost was 267 buffers, 21.4 um2, or 0.2% of the cell area. The margin was set to 12 ps.

The final run
-------------

The final base layout (commit ``a17dc3a``, the sixth whole sign-off run)
keeps the 12 ps margin. Its scan-input repair added 194 buffers (14.1 um2),
each of which serves scan inputs alone. They were told from the routing
stage's other hold buffers by the counts in its log and the order of their
numbers. Sign-off gives the same figures in func and shift.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, fast corner)
     - trial at 12 ps, ``95cd033``
     - final, ``a17dc3a``
   * - buffers of the scan-input repair
     - 267 (21.4 um2)
     - 194 (14.1 um2)
   * - worst hold, scan inputs
     - +9.7 ps
     - +9.1 ps
   * - scan inputs under 10 ps
     - 1
     - 3
   * - scan inputs under 12 ps
     - 43
     - 50
   * - scan inputs among the 20 worst ends
     - 1
     - 7
   * - worst hold, block
     - +7.2 ps (input port)
     - +7.4 ps (``ring_in_data[30]`` to ``u_ring_station.request_data[30]``)

The repair ended at +12.0 ps on global-route estimates. After detailed
routing and extraction the worst scan input keeps +9.1 ps in sign-off, and
the layout tool's routed report, which now times extracted wires, gives
+9.0 ps at another scan input. As in the trial, the input ports now set the
block's hold margin and hold 13 of the 20 worst ends (run record "Layout
analysis for the closure"). The final layout keeps more scan inputs near
10 ps than the trial did, so seven of them stay among the 20 worst, against
one in the trial.

Not checked
-----------

Only the slack check ran on the trial layouts. Electrical, routing, DRC, IR
drop, the scan shift simulation and equivalence were not run on them. The
added buffers sit only on scan links, which the equivalence check holds off
with ``scan_en``, and the router left no marker in either trial. The worst
hold at the input ports moved by 0.1 to 0.4 ps between the trial runs, which
is the spread that the placement of the new buffers brings. The final run was
judged in full by its sign-off run.
