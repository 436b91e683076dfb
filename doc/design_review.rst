Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. A second review of the plan added cases C1 to C5. The review of the
low-power revision's plan (section "Macro clock gating" of the plan) found P1
to P5, and the review of the 1.1 GHz speed grade's plan (section "1.1 GHz speed
grade") F1 to F5, and the review of the deep-table derivative's plan (section
"Deep-table derivative") D1 to D3. Each row gives the failing case, its severity, what was changed, and the test or run that covers
it. Bench runs are named by their plusargs (see the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four headers to four idle banks are all violations in one cycle. With
       one FIFO write per cycle their records enter at cycles 6 to 9, beyond
       the seven-cycle limit.
     - high
     - Every bank and the snoop-filter model have a two-entry input buffer,
       which is the FIFO's input stage. All records of a cycle enter in that
       cycle. The pass-through to the port and the order of same-cycle records
       are specified.
     - ``test=latency``
   * - R2
     - Reads of every other line at two per cycle put every grant on one
       snoop-filter macro when the macro is chosen by set parity, and the
       buffer overflows within about eight cycles.
     - high
     - Neighbouring sets share a word, the macro is chosen by the parity of
       the word number's bits (the XOR of ``set[8:1]``), and changes merge by
       word. The loss-free rate (two words per cycle) is specified.
     - ``test=workload`` (no overflow), ``test=snoop`` (strided reads)
   * - R3
     - Two sets of one word are updated in consecutive cycles after a reset.
       Both read the word as invalid and the second write-back loses the
       first grant.
     - high
     - Merging, in-flight exclusion and the valid bit are per word, the
       write-back sets the valid bit, and both halves are written together.
     - ``test=snoop``, and the gate-level runs from random starts
   * - R4
     - A grant and an invalidation to a full set within one merge window net
       to zero and hide the overrun.
     - medium
     - Each merge entry keeps the running maximum and minimum of its partial
       sums, and the checks use them.
     - ``test=snoop``
   * - R5
     - A multi-bit setting crosses bit by bit, so the core sees a mix of old
       and new values for a cycle (capacity 0x0100 to 0x00FF reads 0x0000).
     - high
     - The settings cross as one bundle under a four-phase handshake and load
       a core-side shadow in one cycle. A ring reset sends the reset values the
       same way.
     - ``test=ring_reset``, ``test=snoop`` (capacity rewrite under traffic)
   * - R6
     - A registered ``event_ready`` drops or repeats a record when ready falls
       for one cycle.
     - high
     - ``event_ready`` drives the enables of a two-entry output buffer
       directly. Only that buffer depends on the pin.
     - ``test=backpressure``, and the placed timing of the ready path
   * - R7
     - A dropped completion leaves a read pending for good, so a later legal
       BIRsp is flagged and the slot is blocked.
     - high
     - Such a flow marks its slot untracked. Rule failures on a marked slot
       become untracked-flow records, another address may take the slot over,
       and the mark expires after a programmed lifetime.
     - ``test=untracked``
   * - R8
     - ``scan_en`` is held constant in both modes, so its buffer tree is never
       timed.
     - medium
     - Mode ``shift`` holds only ``test_mode`` and times ``scan_en`` as an
       input on the 10 ns clocks.
     - sign-off timing in mode ``shift``, and the scan shift simulation
   * - R9
     - Room for 100 new cells in each of eight banks exceeds the 400-cell ECO
       limit, and a ring reset could leave a flow in a handshake code that the
       base rule never produces.
     - medium
     - The ECO is budgeted at about 12 gates per bank, about 100 in total,
       plus one ring flop and a two-flop synchronizer. The rule is chosen per
       flow when the BISnp is applied to its entry and recorded in the
       handshake code (code 4 for the new rule), so a flow ends under the rule
       it started with.
     - the ECO's frozen check; ECO bench runs ``test=rule_select``,
       ``test=rule_select_skew``, ``test=rule_select_change`` (the bit
       changed with BISnps open) and ``test=rule_select_reset`` (ring and
       core resets with BISnps open)
   * - R10
     - A counter's value comes back from the core after its slot has been
       used by a forwarded packet, and the ring has no ready.
     - medium
     - The ring is slotted. A core-domain request is taken off the ring and
       answered in the next empty slot. A second request meanwhile is
       answered with busy.
     - ``test=ring``
   * - R11
     - A device header stamped before a host header arrives a cycle after it
       and is checked after it.
     - medium
     - Each bank queue keeps its headers sorted by timestamp.
     - ``test=order``
   * - C1
     - With an empty queue a header goes straight to lookup. A BIConflictAck
       checked ahead of a BIConflict stamped one cycle earlier, which arrives a
       cycle later, raises a false rule 5 violation, and the host's BIRsp a
       false rule 6 violation.
     - high
     - Every header waits one full cycle in the queue before it issues, which
       spends the spare seventh cycle. One cycle is the largest skew between
       directions that is ordered exactly, and the specification says so.
     - ``test=order``
   * - C2
     - An untracked mark expires while a flow started on the marked slot is
       still open, and its completion is then flagged.
     - medium
     - The mark's time restarts whenever a read, write or snoop is applied to
       the marked entry and on takeover. An expired mark clears the whole
       entry.
     - ``test=untracked``
   * - C3
     - After a core reset alone the core runs on reset values while the ring
       reads back the programmed ones, because a toggle-based transfer sees no
       edge.
     - high
     - The core keeps a settings-loaded flag, cleared by its reset and seen
       by the ring through a synchronizer. The ring sends the settings again
       whenever the flag is clear, so even a one-cycle reset reloads them.
     - ``test=core_reset``
   * - C4
     - A core reset in mid-traffic empties the tables, and legal completions
       of flows opened before it are flagged. Snoop-filter counts restart at
       zero while the host still holds lines.
     - high
     - A core reset marks every slot untracked, and every snoop-filter set as
       of unknown history until software clears it. Underflows there raise
       unknown-history records.
     - ``test=core_reset``
   * - C5
     - The snoop-filter high-water marks are kept but cannot be read.
     - medium
     - ``SNOOP_PROBE`` sends a zero change for the selected set through the
       update pipeline and returns the count and high-water mark over the
       core-domain access.
     - ``test=snoop``
   * - P1
     - The workload's average holds about 4 us of idle, so with gated macro
       clocks the drop judged at that average understates the drop at four
       headers per cycle. An analysis of the project's own would repeat the
       sign-off's power and drop checks.
     - high
     - A configuration of the traffic window (254 to 3,254 ns) for the
       low-power revision and for the compact base, with the compact limits,
       whose power and drop checks give both figures.
     - ``make compact-power-window``, ``make lowpower-power-window``: drop at
       most 3% per rail (run record "Low-power revision")
   * - P2
     - A frozen table that starts from the compact base's routed DEF fails on
       ``base_layers`` and ``clock_tree`` against the low-power base, whose
       cells were placed again and whose macro clock nets are new, and it
       says nothing about the low-power masks.
     - high
     - The metal-only ECO's table starts from the low-power base's own
       routed DEF with the same keeps, and its masks are counted against the
       low-power base's GDS.
     - the frozen check of ``make signoff-lowpower-metal-eco`` and its GDS
       comparison by layer
   * - P3
     - The rule select took up to 63 ps from bank 2's loop in release 1.2,
       and a gate in the macro's clock path delays the loop's launch, so a
       base at 61 ps can end below 0 after the ECO.
     - high
     - At least 75 ps in every bank before the rule select, and each gate's
       clock arrival at its macro reported beside the compact base's.
     - the targets check's loop reserve of 75 ps on ``make signoff-lowpower``,
       its loop of 0 or more after both ECOs, and the macro gate report
   * - P4
     - With the test enable on ``scan_en`` a gate opens during shift only. In
       capture it follows its loaded enable, so a macro whose enable loads 0
       takes no edge.
     - medium
     - The plan and the integration notes state it, and the targets check
       counts the gates among the clock gates.
     - ``make scan-shift`` through every chain, and the register-file clock
       pins in the targets check (24 of 24 gated)
   * - P5
     - Macro 90.2 + clock 3.7 + flops 4.9 + other logic 5.1 + leakage 1.7 is
       105.6 mW against a total of 103.9 mW, since 1.55 mW of the leakage is
       inside the macros.
     - medium
     - Groups that sum to the sign-off's total (macro clock pins, macro
       leakage, the 2 mW per macro, clock tree, flops, other logic), with
       leakage as a column.
     - the power record's breakdown (``scripts/power_table.py``, which fails
       when the groups miss the run's ``power_mw``)
   * - F1
     - ``constraints/func.sdc`` sets a 1000 ps core period and releases 1.0 to
       1.3 share it. Left alone, the speed grade closes at 1.0 GHz and fails
       the locked 0.909 ns and the power check (bench at 0.909 ns against a
       1.0 ns SDC). Edited, the released benches run at 1.0 ns against a
       0.909 ns SDC.
     - high
     - The speed grade has its own mode file, ``constraints/func_fast.sdc``
       (909 ps), over the shared clock, port, reset and crossing files, named
       by its configurations, its flow settings and its synthesis. Shift stays
       at 10 ns, and the crossing and reset bounds tighten with the period.
     - sign-off of ``make signoff-fast`` (clock periods, bench period,
       power), and the byte-identical rebuilds of the released configurations
   * - F2
     - Bank 7's launch clock arrives at 303.2 ps, the data takes 765.1 ps and
       the capture clock arrives at 238.4 ps with 11.1 ps of reconvergence
       credit. A budget of the launch side alone overstates the path by the
       53.7 ps of skew. At 0.909 ns seven of the eight banks fall under 75 ps.
     - high
     - The budget by bank lists capture arrival and reconvergence credit,
       with the skew on its own line (``make speed-grade-figures``). Repair
       holds the loop 75 ps over the common margin. The skew is left, because
       the same register groups carry the block's tightest hold.
     - the loop table by bank before and after both ECOs, the targets
       check's 75 ps reserve on ``make signoff-fast``, and fast-corner hold
       by sign-off
   * - F3
     - The worst path (table 0 read to ``apply_count[18]``) ends through two
       hold buffers of 60 ps, which the flop path ``read_end_from_zero[8]`` to
       the same pin needs. Retiming the clocks alone frees none of them.
     - medium
     - Hold delay goes on the flop's branch, before the gate input where the
       hold path joins the macro path's cone (``flow/branch_hold.tcl``), and
       the snoop-filter tables are clocked a level earlier, judged on their
       own.
     - the snoop-filter class's worst path read out before and after, with
       the fast-corner hold of both paths into the pin (run record of the
       speed grade)
   * - F4
     - The traffic window starts after the ring transfers at 10 ns, so release
       1.3's 254 to 3,254 ns scaled by 0.909 starts early and ends before the
       traffic does. The window draws about 78 mW, so a configuration with the
       speed grade's limits fails their 65 mW goal, and one with the compact
       limits judges a 1.0 ns period.
     - medium
     - The window is given by the figures that the bench prints
       (``traffic_start_ns``, ``traffic_end_ns``), and its configuration
       includes the speed grade's limits without the workload's power goal.
     - ``make fast-power-window``: power and drop at most 3% per rail
   * - F5
     - The routed reports list three ends per group, so the plan named only
       the snoop-filter path and the loop. About 120 ends lie within 91 ps at
       1.0 GHz, among them ``event_ready`` into the reporter's skid clock gate
       at its absolute 550 ps budget, bank 1's queue entries from
       ``lane_header[66]`` and the reporter's request registers.
     - high
     - Every end is reported by class at 909 ps (``flow/endpoint_classes.tcl``)
       at each stage of the speed grade, and the ready path has its own cause
       and fix with its budget unchanged.
     - the placed, global-route and routed class reports, and the sign-off's
       slack and port checks on ``make signoff-fast``
   * - D1
     - Every signal pin of ``fakeregfile_128x64`` is on one long edge and the
       body blocks M1 to M4. With a bank's two tables side by side, the outer
       one faces the core edge or the other's back, so its 128 read and write
       data bits cross the other table on M5 or above, at least 12.4 um, on
       the loop's macro path. Each row has 104.9 um outside its ten macros
       (compact outline 119.3 um), about 22 um per bank between its tables
       after a 16 um centre channel.
     - high
     - Each pair faces itself across a channel of its own (low table west in
       MY, high table east in R0), with the loop, the slot flags and the four
       macro clock gates in the channel and the rest of the bank below it.
       Neighbouring banks' tables abut back to back. The floorplan script
       derives each channel from the row (22.23 um, 18.23 um of rows).
     - the floorplan check (each bank's lookup and update registers in its
       channel) in CI's derivative lane and on ``make signoff-deep``, and the
       loop table by bank
   * - D2
     - The 75 ps reserve came from the 63 ps that the rule select took in
       release 1.2. The speed grade's metal-only ECO took 105.3 ps from bank 7,
       building gates that its spare mix lacked from other spares on the loop,
       so a bank with 80 ps could end near -25 ps after a metal-only ECO.
     - high
     - The derivative's spare mix comes from its own all-layer patch on its
       first routed base, and both ECOs run as trials on each candidate base.
       A base is frozen only when every bank keeps at least 75 ps before the
       rule select and at least 0 after both trials.
     - the loop table by bank on the frozen base and after both ECOs, and the
       trials' loop tables in the derivative's run record
   * - D3
     - Eight banks at about 700 cells add 5,600 to the low-power revision's
       60,421 synthesized cells, about 66,000. The plan's 67,500 added 6,000
       to release 1.0's 61,485.
     - low
     - About 66,000 synthesized and 77,400 placed, to be replaced by the
       first synthesis. That synthesis gave 71,088 cells (about 1,400 per
       bank), so about 82,400 placed, still under 100,000.
     - the first synthesis's count by unit in the plan's section
       "Deep-table derivative", and the placed count in the run record
