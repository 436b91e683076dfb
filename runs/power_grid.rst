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
