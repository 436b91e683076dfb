Second and third whole sign-off runs
====================================

The second run judged the layout with the wider M5 and M6 straps of
``power_grid.rst``, rebuilt from a clean build folder at commit ``99660e4``.
The third run judged the same flow after one fix to the scan stitch, at
commit ``f40d974``. Both ran every check in both modes at the slow, typical
and fast corners::

  signoff run signoff/bi_flow_checker.toml -j 8 --record

Second run
----------

The drop now passed on both rails, and 26 checks passed. Two failed::

  PASS  ir           2 of 2 items passed, 858 s
  FAIL  electrical   12 of 13 items passed, 227 s
          fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
  FAIL  mutants      1 of 2 items passed, 978 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL bi_flow_checker (not signed off): 26 passed; failed: mutants, electrical

Each ``scan_out`` pin was driven straight from the AND gate that holds it at 0
in operation (``own_checks.rst``). The placement buffers every port, but it
leaves a port alone when the cell behind it must not be touched, and the gate
is marked so that the repairs keep it. The stitch now adds a ``BUFx2`` by each
``scan_out`` pin behind the gate. The gate stays beside the chain's last flop,
so the long wire to the pin is driven by the gate in shift only.

Third run
---------

The electrical check passed, and only the mutation check failed. The lock
check had nothing to compare, because the run was made from a second work tree
of the same commit, which has no lock folder beside it::

  PASS  electrical   13 of 13 items passed, 251 s
  PASS  slack        45 of 45 items passed, 252 s
  PASS  ir           2 of 2 items passed, 927 s
  FAIL  mutants      1 of 2 items passed, 985 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL bi_flow_checker (not signed off): 26 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup slack, func, slow
     - +79.8 ps
     - +70.9 ps
   * - hold slack, func, fast
     - +0.3 ps
     - +7.0 ps
   * - hold slack, func, slow
     - +0.1 ps
     - +16.6 ps
   * - setup slack, shift, slow
     - +5.17 ns
     - +5.16 ns
   * - placed cells
     - 71,788
     - 72,255
   * - cell area
     - 10,805 um2
     - 10,887 um2
   * - utilization
     - 60.0%
     - 60.4%
   * - IR drop, VDD and VSS
     - 2.07% and 2.11%
     - 2.07% and 2.11%
   * - power at the workload
     - 108.6 mW
     - 108.8 mW
   * - clock skew, core_clk
     - 29.5 ps
     - 18.4 ps
   * - wire length
     - 509 mm
     - 518 mm
   * - line and branch coverage
     - 99.5% and 97.2%
     - 99.5% and 97.2%

The worst setup path in both runs starts at a snoop-filter macro's read data
and ends at a peak register of the update pipeline, and that path rests on the
macro's typical-only view. The worst drop lies at the north FIFO macro. The
own checks passed on the third layout (``make own-checks``): every chain
shifted without error, no control output was unknown after reset, and the loop
kept 149.5 ps in the layout tool's routed timing.

The global route of the third layout ended with 22 edges over the capacity
that the router keeps in hand, each with tracks still free, and detailed
routing left no marker. The tightest area was at the south edge, where the
new buffers stand by the scan pins.

The surviving mutants are a matter of the testbench, and stand in
``signoff/pending``.
