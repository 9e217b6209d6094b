===========================
Snowstorm-CHE design review
===========================

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Every fault in the table was shown with a failing case and is fixed in the
Snowstorm-CHE specification. Rows 9 to 11 come from a later reading of the plan, and row 12 from the first
routed runs. The covering runs are testbench
runs, named by their ``test`` argument, and each checks the whole egress stream bit-exact against the reference
model.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - A bundle that closes while an earlier bundle still drains waits for the rest of that drain. A 4-slot
       bundle drains for about 2,050 cycles. A 2-slot bundle that closes about 1,000 cycles into that drain sends
       its first estimate about 1,100 cycles after its closing beat. The latency figure counted only bundles
       that found the combiner idle, so it would have passed.
     - high
     - Every beat that could close a bundle waits for the close permit, which allows at most 100 cycles of read
       issue left in the current drain. The latency figure covers every bundle with ``m_axis_tready`` high.
     - test=early_close and test=steady2, ``FIGURE first_out_latency_cycles``
   * - 2
     - The Wiener table could change before a closed bundle was folded. An 8-slot bundle closes at its last test
       result (+28 cycles), a configuration packet taken at +30 has written the table by +62, and the fold reads
       it from +65, so the bundle got the new weights. A header taken during a pending test also changed T under
       that test.
     - high
     - The header waits until no test is pending and no closed bundle is waiting. It closes the open bundle, and
       the old table stays until that bundle's fold has read it.
     - test=config
   * - 3
     - The fit results and the report fields were held once. In steady 4-slot traffic the next bundle writes its
       phases and fit about 40 cycles before the current report leaves, so the report carried the next bundle's
       c, d and phases.
     - high
     - A two-entry bundle record, written at the fit and read by the fold and the report. The close permit keeps
       at most one closed bundle waiting.
     - test=backpressure (every report field under long stalls), test=early_close
   * - 4
     - The slot after the L-th slot of a bundle was taken as a new slot 0 and not correlated. When the L-th slot
       then failed its test (+28 cycles), it became slot 0 and the arriving slot its slot 1, whose correlation had
       missed the beats already taken.
     - high
     - The first beat after the L-th slot waits for that slot's test result.
     - test=last_slot_fail
   * - 5
     - The drain goal of 8,192 cycles holds only with 4 or more taps. With 2 taps an 8-slot bundle drains in
       16,384 cycles and with 3 in 12,288, while the requirements accept 2 to 6.
     - medium
     - The goal stands for 4 to 6 taps and is restated at RTL freeze if trial synthesis sets 2 or 3.
     - test=workload, ``FIGURE drain_cycles``
   * - 6
     - The zero-energy rule contradicted its own inequality, since 0 ≥ T²·0 holds for every T. A vectoring
       CORDIC given a zero vector returns an arbitrary angle (about 0.28 turn for sixteen stages), which skews the
       fit after an all-zero slot.
     - medium
     - A slot passes when T is zero, or when both energies are nonzero and the inequality holds. Δ is 0 when the
       correlation is 0.
     - test=zero_energy, the model's unit tests
   * - 7
     - With the reset registered at the pin and pipelined, ``s_axis_tready`` stayed high for a cycle or two
       after ``core_rst_n`` was sampled low, so beats entered logic that was about to be reset.
     - medium
     - The ports go quiet from the first reset stage and stay quiet until the last stage has released the logic.
       The interface specification gives the counts in cycles.
     - test=reset (mid-slot, mid-drain, mid-fold, mid-configuration, and a transfer in the first cycle after
       reset)
   * - 8
     - The next bundle's fold could start at the previous drain's last read, while that read's taps were still on
       their way to the multipliers, so the last estimates of the previous bundle used the new weights.
     - medium
     - The fold starts once the last tap of the previous drain has entered the first multiplier stage.
     - test=steady2 and test=early_close
   * - 9
     - A beat that made a slot malformed closed the open bundle without waiting. During the 2,050-cycle drain of
       a 4-slot bundle, one complete slot followed by a short slot closes a 1-slot bundle, which waits for its
       fold. A second such pair about 540 cycles later closes another bundle while both record entries are in
       use, so it overwrites the waiting one. Both also miss the 200-cycle bound.
     - high
     - Every beat that can close a bundle waits for the close permit, including a beat that makes a slot
       malformed.
     - test=malformed, test=random
   * - 10
     - A configuration packet of the wrong length destroyed the old table. Weights went into the active table as
       they arrived, so a packet whose ``tlast`` comes on its 7th beat left rows 0 to 2 from the dropped packet and
       rows 3 to 7 from the old table. The next 8-slot bundle was combined with the mixed table.
     - high
     - The header and weights go to a staging copy, which is committed only at the accepted last beat of a valid
       packet.
     - test=malformed (8-slot bundles after short, long and invalid-L packets use every entry of the old table),
       the model's unit tests
   * - 11
     - A configuration packet right after a full bundle could commit during that bundle's fold. The header waited
       only while the bundle waited for its fold, so it was taken when the fold started, about 65 cycles after
       the last beat. Its 17 beats take 34 cycles, the fold writes its eight rows over about 32 cycles, and the
       commit landed while the last rows were being folded, which then used the new table.
     - high
     - The commit beat waits until no closed bundle waits for its drain to start and no fold is in progress.
     - test=config
   * - 12
     - The clock tree clocked the registers 643 to 729 ps after the pin at SS, 70 to 80% of the period. The tree
       builder kept a tree behind each of the 96 clock gates and balanced the free registers against it with up
       to nine delay buffers, so about 0.45 ns of clock path was not common to launch and capture. The 5% derate
       then cost some 45 ps on every register pair, and 3,722 hold buffers followed the tree.
     - high
     - Every gate is cloned until each copy clocks at most 24 registers that lie together, the copies stand as
       sinks of one tree with no tree behind them, and the scan chains are stitched again by clock net once the
       tree is built.
     - runs cts_3 and signoff_2: register latency and hold buffers after the tree

The review recomputed these budgets and found no fault in them: the outline and the macro row (a core of about
324.6 × 81.2 µm, bands of 19.6 µm and pin channels of 15 µm), the pin counts per edge (19 west, 69 south, 37
north), the port paths, SRAM setup on reads and writes, the long wires to the centre, the multiplier and
adder-tree stages, the idle latency of 83 cycles and the early SRAM clock tap for hold. IR drop and congestion
need a power grid and a placement, so they are judged on the implementation runs.

Review of the bank clock gate
=============================

The bank clock gate (Snowstorm-CHE specification, section Clocks, modes and test, paragraph Bank clock) changes the
clock architecture after the RTL freeze, so the changed plan was reviewed before its RTL, from the requirements and
the changed plan alone. The review worked the bank's cycles through reset, scan shift with the gate's test enable,
back-to-back bundles and a write and a read of one bank in adjacent cycles, and recomputed the gate's enable budget
(717 ps against the plan's "about 720"). It found the five faults below, each fixed in the plan before the RTL
change, and passed every other case it worked.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 13
     - A read registered in cycle n, then an idle cycle. The plan named the capture gate's enable ``read_q``
       without defining it. Read as the request-stage flag, it opens the capture gate at the read's own edge
       n+1, when the macro still drives the previous access's data, and closes it at n+2, so the read data is
       lost. The channel's count of 276 flops left no flop for a delayed flag.
     - high (in the text)
     - ``read_q`` is defined as a flop set at the read's edge and high in the cycle after the request, so the
       capture is one period after the macro's edge, as the 709 ps budget assumes; the channel holds 278 flops.
       The RTL already had this flop.
     - every bench test, bit-exact against the model on the gated RTL (run gate_1)
   * - 14
     - The 50 ps lead that covers the macro's input hold is stated at no corner and without on-chip variation,
       and the gate adds some 70 ps at SS to the macro's unshared branch, which costs about 5% of it in hold at
       FF.
     - medium
     - The lead is measured at the macro pin, after the gate, and reported for every bank at the tree step;
       the macro's input hold is timed at FF with the derates in every sign-off run.
     - sign-off's hold check at FF and the tree step's lead per bank (see the run table)
   * - 15
     - A read in cycle n, a write in n+1, then idle: ``rd_out`` holds the write's old word, not the last read,
       and after a scan shift the model drives it unknown until the next read. The table said it holds the
       last read.
     - low
     - The idle and scan rows say what ``rd_out`` holds.
     - bench test=workload and test=random (reads after writes of the same bank), run gate_1
   * - 16
     - The Reset section did not list the banks' request valid among what reset clears, and said datapath
       registers are not reset. Left unreset, a request registered from the running logic at the reset's last
       edge would give the macro an edge in the first cycle after reset.
     - low
     - Reset clears each bank's request valid and read flag, and the section says so.
     - bench test=reset and the four-state run on the RTL and the final netlist
   * - 17
     - The interface specification repeated the plan's cycle table of the bank clock, which cannot be seen at
       the ports.
     - low
     - The interface specification keeps two sentences (what the bank sees in an idle cycle and after reset) and
       points to the plan's table.
     - none: a change of wording

The review also raised points that the plan left open, not faults. The gate cell drives the macro's clock pin: the
flow swaps every gate for ``ICGx8DC_ASAP7_75t_L``, so the pin's slew is that of a strong cell over a short wire,
and sign-off's clock slew check covers it. The capture flops' hold against the next access rests on the macro's
typical-only model and is timed by sign-off at FF. The eight macros are clocked at the shift rate during scan
shift, since the gate's test enable is ``scan_en``, like every other gate of the block; gating with the chip enable
and the test enable tied low would stop them, and is not done, so that every gate follows the one rule. That shift
power belongs in the SoC's test power budget.
