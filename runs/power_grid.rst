Static IR drop and the grid's lower straps
==========================================

The first sign-off run measured 4.44% on VDD and 4.69% on VSS, against the
specification's 3%, with the worst drop at the register files of the north
row (``signoff_1.rst``). The drop was judged with the feed points of that
run: 8 bumps on VDD and 6 on VSS, about 54 um apart.

Sign-off's own drop script was run again on the same database with other feed
points and other layer resistances, and then on trial layouts with wider
straps. The workload's power was the same in every case, 108.9 mW, of which
90.2 mW are in the twelve register files.

.. list-table::
   :header-rows: 1

   * - grid
     - feed points
     - VDD
     - VSS
   * - M5 0.12 um, M6 0.288 um
     - 14 bumps, first run
     - 4.44%
     - 4.69%
   * - M5 0.12 um, M6 0.288 um
     - 20 for each rail
     - 3.34%
     - 3.29%
   * - M5 0.12 um, M6 0.288 um
     - every M9 strap, every 8 um
     - 2.67%
     - 
   * - the same, register files without power
     - every M9 strap, every 8 um
     - 0.90%
     - 
   * - M5 0.216 um, M6 0.544 um
     - 12 for each rail
     - 2.87%
     - 2.86%
   * - M5 0.216 um, M6 0.544 um
     - 20 for each rail
     - 2.06%
     - 2.10%
   * - M5 0.216 um, M6 0.544 um
     - every M9 strap, every 8 um
     - 1.46%
     - 

Even fed at every strap the old grid dropped 2.67%, nearly all of it at the
register files, which draw about 11 mA each through their M4 bars. Setting
one layer's resistance to nearly 0 showed where that drop lay: M5 took it to
1.77%, M6 to 1.82%, the M4 to M5 vias to 2.08%, M7 to 2.37%, and each other
layer or via by less than 0.3 points. The lower straps were therefore widened
to 0.216 um on M5 and 0.544 um on M6, at the same 5.4 um pitch. Two further
trials, M5 at 0.312 um and M7 at twice the strap density, gained up to 0.4
points more but cost 16 ps of setup slack and left overflow on M6 at global
route, so they were not kept.

The feed points stand for the chip above this block: for each rail every
fourth M9 strap, 43.2 um apart, at four heights 32 um apart, each fed over
12 um of its strap. Fed at single points instead, VDD read 2.94%. The block's
own drop of about 2.1% leaves the rest of the 3% to the levels above, since
their drops add. The feed points are an assumption of this block, to be
matched by the chip's bump map.

The wider straps took M6 from 39.8% to 41.1% of its tracks at global route,
which ended without overflow, and the routed setup slack stayed within 5 ps.
Not checked here: the figures of the trial layouts come from sign-off's drop
script run by hand on a database read from their DEF, with the power of the
first run's instances; the second sign-off run judges the new grid itself.

The compact outline's drop by rail
----------------------------------

In the compact outline the drop on VSS fell from 2.10% to 1.98% with 48
feed points against VDD's 60, while VDD's rose to 2.27%. The reason was read
from the IR reports of the compact base with spares (whole run on commit
``bcaf76b``, 103.9 mW, VDD 2.24% and VSS 1.98%). The register files draw 90.2
of the 103.9 mW, and the worst node of each rail is a register file's supply
pin. Which macro is worst on a rail depends on how far its pins lie from that
rail's nearest fed M9 column:

.. list-table::
   :header-rows: 1

   * - register file
     - supply pins at x, y (um)
     - VDD drop, distance to a fed VDD column
     - VSS drop, distance to a fed VSS column
   * - ``u_reporter.u_fifo_high``
     - 74.5, 100.4
     - 15.7 mV, 20.2 um
     - 13.5 mV, 4.6 um
   * - ``u_reporter.u_fifo_low``
     - 98.9, 100.4
     - 12.3 mV, 4.2 um
     - 13.6 mV, 14.2 um
   * - ``u_bank_0.u_table``
     - 5.3, 97.8
     - 9.8 mV, 3.0 um
     - 13.9 mV, 21.4 um
   * - ``u_bank_4.u_table``
     - 5.3, 18.0
     - 9.4 mV, 3.0 um
     - 12.9 mV, 21.4 um
   * - ``u_bank_1.u_table``
     - 39.0, 97.8
     - 11.5 mV, 12.5 um
     - 10.5 mV, 12.3 um
   * - ``u_snoop_filter.u_table_0``
     - 74.5, 18.0
     - 11.2 mV, 20.2 um
     - 8.9 mV, 4.6 um
   * - ``u_bank_3.u_table``
     - 166.4, 97.8
     - 9.8 mV, 3.9 um
     - 10.9 mV, 10.1 um

The worst VDD node is the reporter's upper FIFO, in the north centre where
both FIFOs and the reporter's logic draw the most current, 20.2 um from the
nearest fed VDD column. On VSS the same FIFO is 4.6 um from a fed column, and
the worst VSS node is bank 0's table at the west edge, 21.4 um from one, where
little else draws current. The feed columns are placed from the west edge at
the base outline's pitch, while the macros moved with the narrower die, so
the compact outline put a fed VSS column next to the hot FIFO pair and the
fed VDD columns farther from it. The twelve VSS points that the compact
outline lacks are the column at the east edge, whose strip draws little: the
east banks drop 10.9 mV on VSS at most, 10.1 um from the nearest fed column.
So the drop of each rail follows where its fed columns fall against the
north-centre FIFOs, and the count of feed points matters little. The same
columns over release 1.0's wider die were not read again here.
