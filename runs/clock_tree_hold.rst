Clock tree and hold repair at depth 2
=====================================

These runs built the clock trees on the placed design at depth 2 (63,194
synthesized cells, 68,122 placed cells without taps, WNS +70.9 ps and hold
-16.5 ps with ideal clocks) and repaired setup and hold in func with the slow
and fast corners loaded. Each row below is one run of the tree stage on the
same placement, changed as the last column says. Hold buffers are those of
the hold repair in func, at the placement's estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - hold ends
     - hold buffers
     - WNS after
     - utilization
     - change
   * - 1
     - 10,410
     - 14,631
     - 
     - 64.4%
     - hold margin 15 ps, chains as stitched before the tree
   * - 2
     - 3,666
     - 9,278
     - +5.1 ps
     - 62.5%
     - hold margin 4 ps
   * - 3
     - 1,439
     - 5,502
     - +43.4 ps
     - 61.2%
     - chains reordered by clock leaf, setup repaired after hold
   * - 4
     - 1,496
     - 7,829
     - +59.2 ps
     - 61.8%
     - macros clocked one to three buffers later
   * - 5
     - 844
     - 2,653
     - +61.4 ps
     - 60.1%
     - macros clocked from 3 (tables), 2 (FIFO) and 2 (snoop filter) levels above their nearest leaf
   * - 6
     - 675
     - 2,101
     - +75.3 ps
     - 59.8%
     - 4, 3 and 2 levels

The tree itself was the same in every run: 966 buffers for ``core_clk`` with
13,726 sinks, depth 7 to 8, latency 245 to 260 ps at the slow corner and 14 ps
of skew by the tree builder, and 16 buffers for ``ring_clk``::

  [INFO CTS-0901]  Latency 245.4 - 259.5 ps, skew 14.1 ps, largest slew at a register 39.3 ps, wire 31683 um
  [INFO CTS-0901]  Latency 95.7 - 96.3 ps, skew 0.6 ps, largest slew at a register 22.9 ps, wire 253 um

Shift paths
-----------

After run 2 the hold buffers were sorted by the pin they end at: 7,800 of the
9,278 sat on scan inputs. Neighbours on a chain had been stitched by place
before the tree existed, so most links joined flops on different leaves. At
the fast corner such a link has about 28 ps of clock to output and needs
14 ps of hold margin and uncertainty, and two leaves under one branch
differed by up to 26 ps::

  26.95  134.20 ^ clkbuf_leaf_160_core_clk/Y (BUFx6f_ASAP7_75t_L)
  35.51  160.12 ^ clkbuf_leaf_162_core_clk/Y (BUFx8_ASAP7_75t_L)

The tree stage now reorders each chain by leaf (``flow/scan_reorder.tcl``).
A chain keeps its flops, and its leaves are walked up and down its strip, so
only the steps between leaves can miss hold. That left 721 buffers on scan
inputs in run 3.

Register-file inputs
--------------------

The register files ask 50 ps of hold at every input at every corner. In
run 3, 848 hold chains ended at macro inputs and most of another 3,185 ended
at the inverters right before them, typically seven BUFx2 an input::

  31.18  164.02 ^ u_bank_4.update_entry[60]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   9.53  184.69 ^ hold11023/Y (BUFx2_ASAP7_75t_L)
  ...
  12.91  244.05 v _068784_/Y (INVx1_ASAP7_75t_L)
  50.00  227.38   library hold time

Run 4 clocked the macros later, which was the wrong way round: a later
capture clock makes hold worse, and the buffers rose to 7,829. Runs 5 and 6
clocked them earlier instead, by hanging each macro's own clock buffer beside
a branch some levels above its nearest register leaf. The flow tables had
over 500 ps of setup slack on their inputs and need slack on their outputs,
which feed the loop, so an earlier clock helps them both ways. The snoop-filter
tables have less on their inputs and stay two levels up.

.. list-table::
   :header-rows: 1

   * - macro
     - setup in (run 3)
     - setup out (run 3)
     - setup in (run 6)
     - setup out (run 6)
   * - flow tables
     - 590 to 635 ps
     - 99 to 151 ps
     - 494 to 607 ps
     - 142 to 233 ps
   * - reporter FIFO
     - 154 to 159 ps
     - 353 to 578 ps
     - 129 to 146 ps
     - 439 to 665 ps
   * - snoop-filter tables
     - 103 to 149 ps
     - 68 to 71 ps
     - 125 to 164 ps
     - 79 to 104 ps

In run 6 only 11 hold chains ended at a macro. The worst loop slack rose from
99 ps (run 3) to 142 ps, against the 60 ps that the rule change needs.

What stays
----------

The flow keeps run 6: a hold margin of 4 ps, chains reordered by leaf, and
the macros clocked 4, 3 and 2 levels above their leaf (``macro_clock_levels``
in ``flow/settings.tcl``). The hold repair in shift then adds about 100
buffers, and the one on the global routes about 1,000 more
(``first_route.rst``). Not checked here: hold at the margin of 4 ps rests on
placement estimates, and is judged again on extracted wires.
