The project's own checks of the routed design
=============================================

Three checks stand beside sign-off: ``make scan-shift``, ``make reset-x`` and
``make check-targets``. Each was run on the routed design and on a bad input
of its own, and each failed on the bad input.

Scan shift
----------

``scripts/scan_chains.py`` traces the 16 chains of the routed netlist from
``scan_in`` to ``scan_out`` and writes their lengths and inversions. The
simulator then shifts a pseudo-random pattern into every chain with
``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns, and checks that each
output repeats its input after exactly the chain's length, inverted as the
trace says. The trace also fails when the chains leave out a scan flop.

On the routed design all chains passed, 15 core chains of 914 or 915 flops
and the ring chain of 203::

  scan chain 7: 914 flops, 201 bits checked, 0 wrong
  scan chain 15: 203 flops, 912 bits checked, 0 wrong

The bad input is ``tests/cases/scan_enable_cut.sed``, which ties the scan
enable of one counter flop to 0 in a copy of the netlist. The trace still
finds every chain whole, and the simulation fails on chain 4::

  make scan-shift ROUTED_NETLIST=build/flow/scratch/routed_scan_cut.v
  chain 4, cycle 915: scan_out x, expected 0
  scan chain 4: 915 flops, 200 bits checked, 200 wrong

Reset from an unknown start
---------------------------

``scripts/reset_x_tb.sv`` starts the routed netlist from X in four states,
holds both resets for four ring cycles with every input known, releases them
and checks ``event_valid``, ``ring_out_valid`` and ``scan_out`` over the next
400 core cycles.

Its first run failed::

  reset: 400 of 400 cycles with an unknown control output
  reset: first at 8300: event_valid 0, ring_out_valid 0, scan_out 1xx1111111111111

Chains 13 and 14 ended on data flops, which no reset clears, so their
``scan_out`` followed an unknown value in operation. The stitch now passes
each chain's last output through an AND with ``scan_en`` (``scan_out_gate_N``,
kept from the repairs). In operation ``scan_out`` is then 0, as the RTL ties
it, and in shift it is the chain. After that change the check passed::

  reset: 0 of 400 cycles with an unknown control output

The equivalence check and the floorplan check passed on that layout too.

The bad input is ``tests/cases/reset_clear_cut.sed``, which ties the clear of
the core's reset synchronizer high, so that the core never sees its reset::

  reset: first at 8300: event_valid x, ring_out_valid 0, scan_out 0000000000000000

Targets
-------

``scripts/check_targets.py`` reads the flow's reports and holds them to the
starting utilization of 56%, at most 32% SLVT cells, the cell ceiling of
100,000, registers on port paths within 30 ps of their clock's mean at both
corners, an insertion delay of at most 400 ps at those registers, and 60 ps
of setup slack in every bank's loop. Any missing file or unparsed line fails.

The bad input is ``tests/cases/targets_bad``, whose reports miss each target::

  FAIL  starting utilization: 60.00%, target 56%
  FAIL  SLVT share: 48000 of 120000 cells, 40.0%, at most 32%
  FAIL  port skew core_clk (slow, latest): 3 registers within 40.0 ps of the mean 440.0 ps, at most 30
  FAIL  loop reserve: worst bank 3 at 40.0 ps, at least 60
  targets: FAIL

Since release 1.3 the loop reserve is a setting (60 ps in the released
revisions, 75 ps in the low-power revision), and the check also counts the 24
register-file clock pins: each must be behind a clock gate, directly or
through clock buffers and inverters, or listed with its reason
(``scripts/macro_clock_exceptions.csv``, the released revisions' 24 pins).
It was seen to fail on these bad inputs, all taken from release 1.2's compact
base or the low-power revision's synthesized netlist::

  tests/cases/macro_clock_bypassed.sed (bank 3's read clock taken from core_clk):
    FAIL register file clock gating: 23 of 24 clock pins behind a clock gate, 0 listed
  the exceptions file without one row:
    u_reporter.u_fifo_low.u_ram/wclk ungated and not listed
  the gated netlist with the released exceptions:
    u_bank_0.u_table.u_ram/rclk listed but gated by u_bank_0.u_table.u_gate_read.u_icg
  tests/cases/macro_removed.sed (one FIFO macro left out):
    22 clock pins in the netlist, 24 expected
  a loop report with bank 3 at 70.0 ps, at a reserve of 75 ps:
    FAIL loop reserve: worst bank 3 at 70.0 ps, at least 75 in every bank, banks under it: 3
  an ECO loop report with bank 2 at -2.0 ps:
    FAIL loop after the ECO: worst bank 2 at -2.0 ps, at least 0 in every bank, banks under it: 2

The generators of the run records fail in the same way. ``scripts/loop_table.py``
stops on a missing report, an unparsed line or a bank without a timed path,
and ``scripts/power_table.py`` stops when a run's power table holds 11 macros,
or 20 without ``--macros 20`` (the deep-table base's record, ``power table:
FAIL ...: 20 macros in the power table, 12 expected``), or when its groups sum to 52.067 mW against the run's 51.067 mW (a copy of the
low-power base's report with the clock group raised by 1 mW). The metal-only
ECO's loop guard stopped a scratch run whose threshold was raised to 100 ps
(``bank 2 at 83.6 ps``), and its fallback forms stopped on an empty table, an
unmapped input, no free spare and a misplaced series pin. A wrong form (an AND2
as an AO21x1 with its B pin on the gate's B) routed and was then refused by
the equivalence proof (``NOT-EQUIVALENT``).

Release 1.4's additions were seen to fail on bad inputs as well. The floorplan
check's waiver file fails the check when a waiver meets no fault (the speed
grade's waiver on the low-power base's placement: ``FAIL waivers: no fault
starts with 'macros: u_bank_5.u_table.u_ram faces east'``). The loop budget
(``flow/loop_budget.tcl``) stops when its stages do not sum to the report's
slack within 0.1 ps, and stopped on its first try, when the path report was
not captured (``bank 0: no loop path``). The endpoint class report stops on an
end that no class matches and on fewer than 10,000 timed ends, and the branch
step stopped on its first try, when its query for the register files found
none (``find_timing_paths has nothing to report on``).

Not checked: the simulations have no delays but the 10 ps of each flop, so
they show function, not timing, and the reset check covers one start state
with all inputs at rest.
