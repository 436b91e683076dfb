Sixth whole sign-off run: the closure of the base revision
==========================================================

The RTL gained clock gates on its rarely loaded registers
(``clock_gating.rst``), the outline was held at the freeze's rows and sites,
scan inputs were repaired for hold to 12 ps (``scan_hold_margin.rst``), and
the scan reorder no longer moves a shared buffer (``scan_reorder_equivalence.rst``).
The whole flow was then rebuilt and judged from a clean checkout of commit
``a17dc3a``, with the locked limits that now hold the outline as a goal::

  make signoff SIGNOFF_FLAGS=--record THREADS=8

The run signed the block off, and the project's own checks passed::

  PASS  mutants      2 of 2 items passed, 548 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS bi_flow_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  scan chain 15: 203 flops, 912 bits checked, 0 wrong
  reset: 0 of 400 cycles with an unknown control output
  PASS  clock gating: 12111 of 13931 flops behind a clock gate (86.9%), 123 ungated groups, 0 without a reason
  PASS  full scan: 13927 of 13931 flops on the chains (99.97%), 4 groups off them, 0 without a reason
  targets: PASS

``runs/signoff.csv`` was recorded from this run. An earlier attempt on the same
commit asked for ``--record`` and ``--release`` together, which the sign-off
command refuses, and was repeated with ``--record`` alone.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run (``43b26fc``)
     - sixth run (``a17dc3a``)
   * - setup slack, func, slow
     - +70.9 ps
     - +61.1 ps (``event_ready`` to the output buffer's clock gate)
   * - hold slack, func, fast
     - +7.0 ps
     - +7.4 ps (``ring_in_data[30]`` to ``u_ring_station.request_data[30]``)
   * - hold slack, func, slow
     - +16.6 ps
     - +13.8 ps
   * - setup slack, shift, slow
     - +5.16 ns
     - +5.12 ns
   * - removal, shift, fast
     -
     - +13.6 ps (``ring_rst_n``)
   * - synthesized cells
     - 63,182
     - 61,485
   * - placed cells, SLVT share
     - 72,255, 1.0%
     - 70,659, 0.7%
   * - starting utilization
     - 56.0%
     - 55.67% (outline held)
   * - flops behind a clock gate
     - 61.9%
     - 86.9%
   * - power at the workload (typical)
     - 108.8 mW
     - 103.8 mW
   * - static IR drop, VDD and VSS
     - 2.07%, 2.11%
     - 2.05%, 2.10%
   * - insertion and port skew, ``core_clk``, slow
     - 329 ps, 7.8 ps
     - 296.8 ps, 10.3 ps (targets check); 276.5 ps, 10.1 ps (sign-off)
   * - loop slack, worst bank
     - +149.5 ps (layout tool)
     - +129.4 ps, bank 6 (layout tool, now on extracted wires)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 99.5%, 97.4%
     - 99.46%, 97.15%

The worst setup path now starts at a port, not at a register file. Power fell
by 5 mW with the clock gates. The layout tool's loop figure was taken on
global-route estimates before, and on extracted wires since the routed
reports were corrected, so the two loop figures are not measured alike. The
sign-off timing's loop figure is in ``layout_analysis.rst``.

Not judged: antennas (no rules in the kit's technology LEF), the devices of
the register files in LVS (black boxes), and the register files' slow and fast
timing (typical view only). DRC ran on the command's sample of windows.
