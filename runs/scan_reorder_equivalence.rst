A scan reorder that moved functional loads
==========================================

The first whole sign-off run on the clock-gated RTL (``clock_gating.rst``)
was made on a working build, before commit ``7349935``. Its equiv and rtl
checks failed with::

  16 of 13931 registers' next states differ from the synthesised netlist: u_snoop_filter.u_merge_buffer.gen_issue[0].u_arbiter.priority_mask[0] ... and 11 more

The 16 registers are ``priority_mask[0..7]`` and ``pregrant[0..7]`` of the
issue arbiter of the merge buffer for table 0.

Diagnosis
---------

The equivalence tool proved the placed netlist equal to the RTL, but found
the netlist after the clock tree stage different at
``u_snoop_filter.u_table_0.u_ram.raddr_in[4]``. Taking the cone rebuilding
out of the setup repair in the tree stage did not change that.

The fan-in cone of ``pregrant[0]`` was then traced in both netlists. After the
tree stage it held one register more, ``gen_table[0].u_pipeline.apply_count[12]``.
A repair buffer (``load_slew6091``) on the output of the last flop of chain 5
fed both functional logic and the chain's gate to ``scan_out``. The scan
reorder after the tree walked back from ``scan_out`` through repeaters, took
that buffer's input as the chain's tail and moved it to the new last flop.
The buffer's functional loads moved with it, so the arbiter read the wrong
register.

The earlier layouts had no buffer shared at a chain end, which is why they
passed. The stitch at placement was not changed, and its netlist is proved
equal.

Fix
---

In commit ``7349935`` the walk back from ``scan_out`` in
``flow/scan_reorder.tcl`` stops at a net that other logic reads as well, so
only the input of the scan-out gate moves. The check that a chain ends on
``scan_out`` now follows repeaters from the last flop, since a shared buffer
may stay between them. The setup repair after the tree also runs with
``-skip_pin_swap``, so it keeps the synthesized logic.

After the fix the equivalence tool proved the routed netlist equivalent to
the RTL. The figures below are from the layout tool's reports.

.. list-table::
   :header-rows: 1

   * - figure
     - route before the fix (trial)
     - route after the fix
   * - routed netlist against the RTL
     - differs (after the tree stage)
     - equivalent
   * - setup WNS
     - +57.6 ps
     - +76.1 ps
   * - hold WNS
     - +6.0 ps
     - +6.1 ps
   * - cells
     - 70,587
     - 70,703
   * - overflow and router markers
     - 
     - 0 and 0

Not checked here: no whole sign-off run of the fixed layout is part of this
record. The timing figures are the layout tool's own, not sign-off's.
