Integration notes
=================

The analyzer holds two instances of ``bi_flow_checker``, one for each probed
x16 port. Both are the same hardened block. This page lists what the chip must
provide around it.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - what the chip provides
   * - host lanes
     - west
     - the M2S headers of the probed port, already resolved to line addresses
       and time-stamped, two per cycle, with their valid bits
   * - device lanes
     - east
     - the S2M headers, likewise
   * - event stream
     - north
     - a valid/ready receiver of 128-bit records
   * - ring
     - south
     - a slot of the register ring, in and out, on ``ring_clk``
   * - ``ring_station_id``
     - south
     - a strap, tied differently for the two instances
   * - clocks and resets
     - south
     - ``core_clk`` at 1.0 GHz, ``ring_clk`` at 100 MHz, and an active-low
       reset for each
   * - test
     - south
     - ``scan_en``, ``test_mode`` and 16 scan chains

The upstream pipelines of the two directions may differ in length by at most
one cycle. Headers that arrive further apart than that are still checked, but
in arrival order rather than timestamp order. A BIConflictAck that overtakes
its BIConflict by more than a cycle then raises a false rule 5 violation, and
the host's BIRsp a false rule 6 violation.

The ring master recognizes answers by their command code (8 and above). A
station passes every other slot on unchanged, so answers and requests for
other stations travel round the ring as usual. A counter read is answered only
when an empty slot passes the station, so the master must leave empty slots
on the ring from time to time.

Timing at the boundary
----------------------

All budgets count from the mean clock arrival at the block's registers. The
block's own port registers sit within a few picoseconds of that mean, so the
chip can time its side against the clock pin with the insertion delay that the
timing views give.

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
   * - host and device lanes
     - the chip's data may arrive up to 400 ps after the clock edge
   * - ``event_ready``
     - up to 550 ps after the clock edge
   * - ``event_valid``, ``event_data``
     - valid 500 ps after the clock edge at the latest
   * - ring inputs and outputs
     - 4.0 ns on ``ring_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous; released through the block's own synchronizers

``event_ready`` goes straight to the enables of the output buffer. The
receiver must drive it from a flop close to the north edge.

Resets
------

Either reset may be asserted alone and at any time. A core reset alone drops
every open flow to the untracked state, so flows that were open across it are
not reported as violations. The ring keeps working and answers core-domain
requests with error until the core is back. A ring reset alone returns the
settings to their reset values, which then reach the core. After either reset
the first header or ring slot that is served is the one sampled at the fourth
rising edge of its clock after the release.

Test
----

``test_mode`` at 1 bypasses both reset synchronizers, so that the reset pins
reset the block directly, and ``scan_en`` at 1 shifts the 16 chains. Chain 15
holds the ring domain's flops and is clocked by ``ring_clk``. The others are
clocked by ``core_clk``. Both clocks run at 10 ns in shift. ASAP7's scan flop
has only an inverted output, so a chain may invert its data. In the
signed-off layout chains 0 to 14 hold 914 or 915 flops each and chain 15
holds 203. ``make scan-shift`` traces each chain's length and inversion from
the routed netlist.

The four flops of the two reset synchronizers are left out of the chains,
because a scan load must not reset the block:

- ``u_reset_sync_core.stage_1`` and ``u_reset_sync_core.stage_2``
- ``u_reset_sync_ring.stage_1`` and ``u_reset_sync_ring.stage_2``

Every chain ends on a flop of the block's logic, never on the first stage of
a synchronizer, and reaches its ``scan_out`` pin through an AND with
``scan_en``, so ``scan_out`` is 0 in operation.

Power
-----

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``. The static
drop inside the block is judged with the supplies fed at those straps, at the
workload's power and 2 mW for each macro. The 3% limit covers the block alone.
The chip's grid down to the M9 straps takes its own share of the drop, and the
two add.
