First whole sign-off run
========================

The layout of ``first_route.rst`` went through every check of the sign-off
command, in both modes and at the slow, typical and fast corners::

  signoff run signoff/bi_flow_checker.toml -j 8

The run took 22 minutes. 26 checks passed, three failed and five had
nothing to judge::

  FAIL  ir           0 of 2 items passed, 1045 s
          fail drop/VDD: 4.4383 % (at most 3), 31.1 mV at u_reporter.u_fifo_high.u_ram (83.157, 112.512)
          fail drop/VSS: 4.6944 % (at most 3), 32.9 mV at u_bank_0.u_table.u_ram (5.26, 109.584)
  FAIL  mutants      1 of 2 items passed, 1214 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for bi_flow_checker: run once with --record, and commit it
  SIGNOFF FAIL bi_flow_checker (not signed off): 26 passed; failed: mutants, ir, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, slow
     - +82.4 ps
     - +5.14 ns
   * - hold slack, fast
     - +2.7 ps
     - +2.7 ps
   * - hold slack, slow
     - +18.7 ps
     - +11.9 ps

Clock skew was 33.8 ps, registers on port paths lay within 19.6 ps of their
mean, the mean latency of ``core_clk`` was 256 ps at the slow corner, and the
worst clock slew at a register 30.0 ps. The layout had 72,815 placed cells,
10,884 um2 of cells at 60.4% utilization, 510 mm of signal wire and no router
marker. DRC found no marker outside the rules that stock blocks break
(42,131 of those), and LVS traced every pin, with the register files as
black boxes. Power at the workload was 108.9 mW, of which the twelve register
files take 90.2 mW: the 2 mW that the specification adds to each comes on
top of the 5.5 mW that their Liberty view gives at the workload.

Diagnosis
---------

``ir`` failed on the grid, not on the feed points alone (``power_grid.rst``).
``mutants`` is a matter of the testbench: the survivors sit in the reporter's
clock gates, the queue order, the merge buffer and the core access, and no
layout change reaches them. ``record`` fails until a run is recorded.

Not run or not judged here: ``antenna`` (the kit has no antenna rules),
``levels``, ``faults`` and ``rebuilt`` (nothing listed), and ``frozen``. The
hold slack of 2.7 ps at the fast corner was 4 ps below the flow's own figure,
so the flow's hold margin went from 4 to 6 ps for the next run.
