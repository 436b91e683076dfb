1.1 GHz speed grade
===================

Release 1.4 adds a 1.1 GHz speed grade of the low-power revision: the same
RTL, outline, pins, power grid and macro clock gates, with the core clock at
909 ps and the port budgets at their absolute values. The plan's section
"1.1 GHz speed grade" was committed (``22f5347``) before the first layout run
of the speed grade. The three revisions were built from their committed files
and signed off one after the other::

  make signoff-fast SIGNOFF_FLAGS=--record THREADS=8              (commit c7d92f3)
  make signoff-fast-eco SIGNOFF_FLAGS=--record THREADS=8          (commit 73f5b98)
  make signoff-fast-metal-eco SIGNOFF_FLAGS=--record THREADS=8    (commit bb61647)

Power and drop at the sustained rate come from the sign-off's power and drop
checks on the traffic window configuration, whose window is the one that the
bench prints (254 to 2,984 ns at 909 ps)::

  make fast-power-window      (signoff run signoff/bi_flow_checker_fast_window.toml --only power,ir)

The loop table is written by ``scripts/loop_table.py``
(``runs/fast_loop.rst``) and the power tables by ``scripts/power_table.py``
(``runs/fast_power.rst``) from the sign-off's own reports. The loop budget,
the endpoint classes and the macro capture arrivals come from
``make speed-grade-figures`` (the low-power base at 909 ps) and from the
speed grade's own flow reports (``make fast-loop-budget``, and the
``*_classes.rpt``, ``*_macro_capture.rpt`` and ``*_branch.rpt`` reports that
the flow writes at each stage). The layout pictures are
``runs/layout_fast.png``, ``runs/layout_fast_eco.png`` and
``runs/layout_fast_metal_eco.png``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - low-power base at 1.0 GHz (release 1.3)
     - speed grade base
     - speed grade all-layer ECO
     - speed grade metal-only ECO
   * - sign-off
     - PASS
     - PASS, 28 checks
     - FAIL: 25 checks pass; bench, coverage, mutants open, gatesim failed on the same test (its row came after)
     - OPEN: 25 checks pass; bench, coverage, mutants, gatesim open
   * - setup at SS, hold at FF
     - +57.0 ps, +7.7 ps
     - +23.0 ps, +7.6 ps (at 909 ps)
     - +23.0 ps, +7.7 ps
     - +23.0 ps, +7.8 ps
   * - worst loop by the layout tool
     - +126.6 ps (bank 7)
     - +126.5 ps (bank 7)
     - +100.5 ps (banks 0 and 3)
     - +21.2 ps (bank 7)
   * - power at the workload
     - 51.4 mW
     - 53.1 mW (limit 65)
     - 53.1 mW
     - 53.1 mW
   * - drop at the workload, VDD and VSS
     - 0.93%, 0.93%
     - 1.06%, 0.98%
     - 1.06%, 0.99%
     - 1.06%, 0.98%
   * - port register skew, ``core_clk`` slow
     - 17.0 ps
     - 16.3 ps
     - 16.3 ps
     - 16.2 ps
   * - SLVT share
     - 1.6%
     - 1.2% (884 of 71,987 cells)
     - 1.2%
     - 1.2%
   * - cells
     - 71,765 placed
     - 71,987 placed, 60,409 synthesized
     - 72,170 placed, 219 added
     - 71,987 placed, 0 added, resized or moved
   * - equivalence tool on the routed netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT

At the sustained rate the speed grade draws 78.0 mW over the traffic window,
with 1.31% drop on VDD and 1.43% on VSS, against 73.3 mW, 1.24% and 1.35% for
the low-power base at 1.0 GHz (``runs/fast_power.rst``, and release 1.3's
``runs/lowpower_power.rst``).

The bench ran at the design file's period: the workload gave 4.00 headers per
cycle and 7 cycles from header to verdict, over 7,444 cycles. The bench's own
clock is 0.910 ns, because its 1 ps time precision rounds the half period, and
the sign-off's power check accepts that against the 909 ps mode.

Plan against the runs
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan (section "1.1 GHz speed grade")
     - speed grade base
   * - power at the workload
     - 54.6 mW
     - 53.1 mW
   * - power over the traffic window
     - 78.8 mW
     - 78.0 mW
   * - drop at the workload, VDD and VSS
     - about 1.0% each
     - 1.06%, 0.98%
   * - drop over the window, VDD and VSS
     - about 1.3%, 1.5%
     - 1.31%, 1.43%
   * - SLVT share
     - 8 to 15%
     - 1.2% (3.4% in run 1); it was 5.7% after the tree and fell in the
       repairs on the global routes, which size cells for slack and area
       together
   * - snoop-filter read clock
     - about 230 ps
     - 230.0 and 230.1 ps
   * - loop, worst bank by the layout tool
     - at least 85 ps
     - 126.5 ps
   * - launch-to-capture skew of the loop
     - left as it is
     - 33 to 51 ps (-43 ps in bank 7, whose worst path now starts at its table)
   * - RTL change
     - none
     - none
   * - hold buffers off the macro path
     - on the flop's branch
     - none needed (see "Snoop-filter counters")

Attempts
--------

The plan's measures went into the first run, and both runs were judged at
placement and global route before routing.

.. list-table:: Layout runs at 909 ps, layout tool's reports
   :header-rows: 1

   * - run
     - after the tree
     - global route
     - routed setup, hold
     - worst loop
     - SLVT
   * - 1: the plan's measures, release 1.2's spare mix
     - +25.5 ps
     - +1.7 ps
     - +26.7 ps, +10.3 ps
     - +114.7 ps (bank 4)
     - 3.4%
   * - 2: the same, with the speed grade's own spare mix
     - +42.0 ps
     - +9.9 ps
     - +31.1 ps, +8.2 ps
     - +126.5 ps (bank 7)
     - 1.2%

Run 1 closed at 909 ps with no router marker. Its all-layer ECO gave the
speed grade's own rule-select patch, from which the spare mix of
``flow/fast_spares.tcl`` was taken: the most of each function in one bank is
INVx1 16 (19 with the patch's tie-highs, which take an inverter), OR3x1 4,
three each of NOR2x1, AO221x1, AND3x1, OR4x1, AND2x2, NAND2x1 and OR2x2, two
each of OA331x1, AO32x1, OA211x2 and AND5x1, and one each of seven more.
Release 1.2's set has no AND5x1 and one NOR2x1, AND2x2, NAND2x1 and OR2x2.
Run 2 is the signed-off base. Its patch needed one gate that no spare has, an
SLVT OR2x2, which takes an LVT spare of its function; and the rule select's
wide net used one spare buffer more than a general site has, which the
nearest site with a free buffer lends. No target missed, so no further
attempt was made.

The first sign-off of the metal-only ECO (started at ``e625ef6``, stopped
once it had failed) failed the slew check: the synchronized rule select
reaches ten sites, and one spare BUFx2 at the synchronizer drove the whole
east side, so the site buffers of banks 6 and 7 saw 350.2 and 341.9 ps
against 320 ps::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst spares.bank_6.bufx2_121/A 0.3502 ns (at most 0.32), spares.bank_7.bufx2_121/A 0.3419 ns (at most 0.32)

The driver's spare buffers now serve a quadrant each (``eco_fanout_quadrants``
in ``flow/fast.tcl``, off in every other revision), and the electrical check
passed on the new ECO (``signoff run ... --only electrical``, 13 of 13)
before the record run.

Where the speed grade failed first
----------------------------------

Every end by class, setup at the slow corner, by the layout tool on its own
extraction at 909 ps. Before is the low-power base (release 1.3's layout),
after is the speed grade base:

.. list-table::
   :header-rows: 1

   * - class
     - ends under 0, before
     - worst, before
     - ends under 0, after
     - worst, after
     - worst path after
   * - loop
     - 0 (91 under 75)
     - +35.6 ps
     - 0 (0 under 75)
     - +126.5 ps
     - bank 7, table to ``outcome_rule[0]``
   * - snoop-filter macro reads
     - 25
     - -37.9 ps
     - 0
     - +56.6 ps
     - table 1 to ``apply_count[16]``
   * - crossbar and queues
     - 278
     - -32.4 ps
     - 0
     - +38.3 ps
     - ``lane_header[134]`` to bank 5's queue
   * - clock gate enables
     - 5
     - -18.7 ps
     - 0
     - +35.0 ps
     - ``event_ready`` to the skid clock gate
   * - reporter
     - 9
     - -20.5 ps
     - 0
     - +87.2 ps
     - ``request[1]`` to ``request[3]``
   * - snoop-filter counters
     - 9
     - -14.3 ps
     - 0
     - +59.2 ps
     - ``event_pending[0]`` to ``overflow_count[14]``
   * - input ports
     - 0
     - +56.6 ps
     - 0
     - +31.1 ps
     - ``event_ready`` to ``u_output.refused``
   * - macro inputs
     - 0
     - +21.1 ps
     - 0
     - +49.2 ps
     - reporter FIFO ``wdata_in[57]``
   * - macro gate enables
     - 0
     - +230.1 ps
     - 0
     - +194.6 ps
     - FIFO read gate

By sign-off the speed grade base's worst setup is +23.0 ps, on the ready path
``event_ready`` to ``u_reporter.u_output.refused``, with the ready input at
its absolute 550 ps. The skid clock gate's enable from ``event_ready`` keeps
+27.2 ps, the queues +47.4 ps, the snoop-filter reads +60.9 ps and the loop
+146.3 ps. Hold is +7.6 ps at the fast corner, on a scan link from a spare
flop. Repair at 909 ps fixed the queues, the ready paths and the reporter by
sizing, buffering and SLVT, with the budgets unchanged.

The loop
--------

The budget of each bank's worst loop path at 909 ps, by the layout tool.
Select is the buffers and inverters behind the launch register, skew the
launch arrival less the capture arrival; the stages sum to the slack.

.. list-table::
   :header-rows: 1

   * - bank
     - launch
     - clock to output
     - select
     - rule logic
     - capture
     - skew
     - reconvergence
     - slack before
     - slack after
     - SLVT cells on the path, after
   * - 0
     - 283.6
     - 103.3
     - 80.9
     - 472.1
     - 235.1
     - 48.6
     - 25.4
     - +61.1
     - +174.3
     - 4 of 12
   * - 1
     - 276.3
     - 83.0
     - 34.5
     - 568.6
     - 229.1
     - 47.1
     - 10.4
     - +37.6
     - +136.7
     - 0 of 14
   * - 2
     - 294.2
     - 80.1
     - 30.9
     - 582.9
     - 247.2
     - 47.0
     - 26.4
     - +85.3
     - +146.7
     - 0 of 14
   * - 3
     - 285.4
     - 83.6
     - 34.1
     - 562.2
     - 244.8
     - 40.6
     - 26.4
     - +62.8
     - +168.2
     - 2 of 18
   * - 4
     - 273.6
     - 114.0
     - 142.0
     - 437.6
     - 237.6
     - 36.0
     - 10.4
     - +61.7
     - +132.9
     - 1 of 12
   * - 5
     - 278.5
     - 103.9
     - 73.0
     - 485.7
     - 227.6
     - 50.9
     - 10.4
     - +49.8
     - +150.3
     - 1 of 15
   * - 6
     - 267.9
     - 91.7
     - 97.6
     - 488.8
     - 235.3
     - 32.7
     - 10.4
     - +53.6
     - +153.2
     - 0 of 13
   * - 7
     - 185.8
     - 239.8
     - 11.1
     - 532.6
     - 229.2
     - -43.4
     - 10.4
     - +35.6
     - +126.5
     - 0 of 15

The stage columns are the speed grade's. Setup time is 17 to 27 ps and the
uncertainty 30 ps in every bank. The repair with 75 ps more on the loop's
ends took the rule logic from 515 to 672 ps down to 438 to 583 ps, mostly by
sizing and restructuring, and the trunk of the tree came about 20 ps earlier
at both ends. The launch-to-capture skew stayed at 33 to 51 ps, as planned,
and it remains the next 30 to 50 ps if a later change needs them. Bank 7's
worst path now starts at its table. The bank table before and after both ECOs
is ``runs/fast_loop.rst``: the all-layer ECO took up to 73.8 ps (bank 0) and
the metal-only ECO up to 114.7 ps (bank 3), and every bank stays above 0.

Snoop-filter counters
---------------------

The tables now hang a level higher and their read clock arrives at 230 ps,
against 274.7 ps, with the capturing flops at a mean of 280 ps. Their inputs
keep 49 ps or more. Both paths into ``apply_count[18]`` of table 0, by the
layout tool at 909 ps:

.. list-table::
   :header-rows: 1

   * - path
     - low-power base
     - speed grade
   * - table read, setup at SS
     - -42.4 ps, through two hold buffers (60 ps)
     - +98.8 ps, no hold buffer
   * - ``read_end_from_zero[8]``, hold at FF
     - +33.3 ps with the two buffers
     - +47.1 ps with none

The branch step (``flow/branch_hold.tcl``) found 13 ends after the tree and 57
at global route with setup from a register file under 100 ps, and none of
them missed hold, so it placed no buffer. Synthesis at 909 ps builds the
flop's branch into the pin through two gates (39 ps) where the low-power
netlist had one (7 ps), and the launch flop's clock is 24 ps ahead of the
capture's, so that path meets hold on its own. The hold repair therefore left
the pin alone as well.

Masks of the metal-only ECO
---------------------------

The metal-only ECO changes 12 masks against the speed grade's own GDS: M2 to
M7 and V1 to V6, as in releases 1.2 and 1.3 (``runs/fast_metal_eco_masks.rst``).
The front-end layers, M1, V0 and V7 to M9 are unchanged, and every cell and
fill stays in its place (frozen ``base_layers``). Its patch used 212 spares,
left 36 cells out of use in place, and buffered the rule select's two wide
nets through spare buffers at 7 and 10 sites.

Not checked, or left
--------------------

- In release 1.4 the speed grade's two ECO configurations kept the bench,
  coverage and mutant checks open (``signoff/pending``). Release 1.4.1 traces
  the cause to the bench, drains its generated traffic before the sweep and
  signs both off (``runs/fast_eco_signoff.rst``). At 909 ps the locked ECO bench's
  ``test=rule_select_all`` stops on its own precondition: when its rule-select
  sweep checks bank 4's slot 100 before the trace, the reference model still
  holds a header in bank 4's queue. The model and the scoreboard report no
  error, so the design matches the model in that run, and the run passes at
  1.0 ns on the same RTL (release 1.3). A copy of the bench outside the
  project, with a print of the model's state added to that check, failed the
  same way in the four-state simulator at 0.909 ns (one header in bank 4's
  queue, no flow, no mark) and passed at 1.0 ns. The ECO's
  RTL at 909 ps is covered by the base's bench and by the proofs, while its
  coverage and mutant figures stand at 1.0 ns only.
- The floorplan check's rule that each flow table faces its bank's table
  registers misses on the speed grade's placement. Bank 5's registers sit
  north of the macro, with their mean x at 41.6 um, 1.6 um inside the macro's
  pin edge at 43.2 um (49.7 um in the low-power base). The macro keeps the
  released orientation, and bank 5 keeps 150.3 ps of loop and 206.7 ps on
  its table reads at 909 ps, so the speed grade waives that one fault with
  its reason (``scripts/fast_floorplan_waivers.csv``, and a row of the
  project's own in ``signoff/pending``). CI found it; the placement was not
  run again for it.
- DRC runs on a sample of windows, antennas are not judged, LVS treats the
  register files as black boxes, and every slack through a register file
  rests on its typical-only view.
