=====================================
Snowstorm-CHE interface specification
=====================================

Snowstorm-CHE takes channel estimates and configuration packets on a 64-bit AXI4-Stream slave and sends combined
estimates and bundle reports on a 32-bit AXI4-Stream master. Every port is synchronous to ``core_clk``. The
arithmetic, the bundle rules, the latency and the drain rate are given in the Snowstorm-CHE specification, and
this page gives what is seen at the ports.

Ports
=====

=================  =====  =====  =====  ===================================================================
Port               Dir    Width  Edge   Meaning
=================  =====  =====  =====  ===================================================================
``core_clk``       in     1      west   the only clock
``core_rst_n``     in     1      west   synchronous reset, active low
``scan_en``        in     1      west   scan shift enable, also the test enable of every clock gate
``scan_in``        in     8      west   scan chain inputs
``scan_out``       out    8      west   scan chain outputs, tied low in the RTL, stitched by the flow, low while ``scan_en`` is low
``s_axis_tdata``   in     64     south  two estimates, or configuration data
``s_axis_tuser``   in     2      south  bit 0 first beat of a slot, bit 1 configuration beat
``s_axis_tlast``   in     1      south  last beat of a slot or packet
``s_axis_tvalid``  in     1      south  beat offered
``s_axis_tready``  out    1      south  beat accepted
``m_axis_tdata``   out    32     north  one combined estimate, or one report word
``m_axis_tuser``   out    2      north  bit 0 first estimate of a slot, bit 1 report beat
``m_axis_tlast``   out    1      north  last estimate of a slot, or last beat of a report
``m_axis_tvalid``  out    1      north  beat offered
``m_axis_tready``  in     1      north  beat accepted
=================  =====  =====  =====  ===================================================================

A beat transfers at a rising edge of ``core_clk`` at which both ``tvalid`` and ``tready`` are high. The
ingress follows the AXI4-Stream rules for a slave and the egress those for a master, so a beat offered on either
port stays unchanged until it is taken. ``s_axis_tready`` is registered and is never high in two cycles running.
The ingress decides it from the beat on offer, so ``s_axis_tready`` rises one cycle after ``s_axis_tvalid`` at the
earliest, and a beat that a hold rule makes wait is offered but not taken. The ingress takes the beat on the bus
at every edge at which ``s_axis_tready`` is high, so it relies on the master keeping an offered beat until it is
taken (Snowstorm-CHE integration notes, section Reset). ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``
are zero whenever ``m_axis_tvalid`` is low.

These rules bind in functional operation. During a scan shift and until the reset after it they do not, as the
Snowstorm-CHE integration notes, section Scan, state.

Ingress packets
===============

Estimate beats
--------------

A slot is 256 beats. Beat a (0 to 255) carries subcarriers 2a and 2a+1, and the slot's bank stores the 64-bit
``tdata`` of beat a at address a unchanged.

========  ===========================
Bits      Field
========  ===========================
15:0      I of subcarrier 2a
31:16     Q of subcarrier 2a
47:32     I of subcarrier 2a+1
63:48     Q of subcarrier 2a+1
========  ===========================

``tuser`` is 2'b01 on beat 0 and 2'b00 on the others, and ``tlast`` is high on beat 255 only.

Configuration packet
--------------------

A configuration packet is 17 beats. A correct sender sets ``tuser[1]`` on all of them and ``tlast`` on beat 16
only, but only the header's ``tuser`` is read. The header carries the bundle length and the threshold.

========  ======================================================================
Bits      Header field
========  ======================================================================
15:0      T, continuity threshold, unsigned Q0.16
19:16     L, bundle length, valid values 2, 4 and 8
63:20     ignored
========  ======================================================================

Beats 1 to 16 carry the Wiener table, row by row, four 12-bit signed weights per beat in sign-extended 16-bit
lanes. Beat 1 + i (i = 0 to 15) carries row i >> 1, and lane j (0 to 3) holds column (i & 1)·4 + j. So beats 1 and 2
carry row 0, columns 0 to 3 and then 4 to 7, and beats 15 and 16 carry row 7.

========  ======================================================================
Bits      Weight beat field
========  ======================================================================
11:0      W[row][first column], Q2.10
15:12     ignored
27:16     W[row][first column + 1]
31:28     ignored
43:32     W[row][first column + 2]
47:44     ignored
59:48     W[row][first column + 3]
63:60     ignored
========  ======================================================================

Framing
-------

The ingress is always in one of three contexts: outside any packet, inside a slot, or inside a configuration
packet. In a beat that has both ``tuser`` bits set, bit 1 wins.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Context
     - Beat
     - Outcome
   * - outside
     - ``tuser[1]`` high
     - configuration header. With ``tlast`` it is a one-beat packet, which is dropped.
   * - outside
     - ``tuser`` 2'b01 without ``tlast``
     - beat 0 of a slot
   * - outside
     - ``tuser`` 2'b01 with ``tlast``
     - a malformed one-beat slot
   * - outside
     - ``tuser`` 2'b00
     - accepted and dropped
   * - slot, beats 1 to 255
     - ``tuser[1]`` high
     - the slot is malformed, and the beat is the header of a configuration packet. The open bundle closes with
       close reason 3.
   * - slot, beats 1 to 255
     - ``tuser`` 2'b01
     - the slot is malformed, and the beat is beat 0 of a new slot (with ``tlast`` that slot is malformed too)
   * - slot, beats 1 to 254
     - ``tuser`` 2'b00 with ``tlast``
     - the slot is malformed and ends here
   * - slot, beat 255
     - ``tuser`` 2'b00 with ``tlast``
     - the slot is complete and its continuity test runs
   * - slot, beat 255
     - ``tuser`` 2'b00 without ``tlast``
     - the slot is malformed and ends here. Later beats without a flag are outside any packet.
   * - configuration, beats 1 to 15
     - ``tlast``
     - the packet is short and is dropped
   * - configuration, beat 16
     - ``tlast``
     - the packet is committed if L is 2, 4 or 8, and dropped otherwise
   * - configuration, beat 16 onward
     - no ``tlast``
     - the packet is long. It runs until its ``tlast`` and is dropped.

``tuser`` is not read inside a configuration packet, so every beat up to its ``tlast`` belongs to it. A malformed
slot is dropped, its bank is freed, and the open bundle closes with close reason 3 if it has a complete slot. A
configuration header outside a slot closes the open bundle with close reason 2 if it has a complete slot, whether
or not the packet turns out valid. A dropped packet leaves the whole old configuration in force.

Egress packets
==============

Estimates
---------

Each closed bundle of n slots sends n × 512 estimates, output slot t = 0 to n − 1, each slot's estimates in
subcarrier order k = 0 to 511.

========  ===========================
Bits      Field
========  ===========================
15:0      I, rounded and saturated
31:16     Q, rounded and saturated
========  ===========================

``tuser`` is 2'b01 on k = 0 and 2'b00 on the others, and ``tlast`` is high on k = 511.

Report
------

The report of a bundle follows its last estimate and has n + 2 beats, each with ``tuser`` 2'b10 and ``tlast`` on
the last one. Phases are in units of 2^-16 turn, taken modulo 2^16.

===========  ========  ==========================================================================================
Beat         Bits      Field
===========  ========  ==========================================================================================
0            3:0       n, the number of slots in the bundle (1 to 8)
0            5:4       close reason
0            7:6       0
0            15:8      continuity flags
0            31:16     0
1            15:0      common phase c16 mod 2^16
1            31:16     drift d16 = ((d20 + 8) >> 4) mod 2^16
2 + s        15:0      measured phase p_s mod 2^16
2 + s        31:16     fitted phase f_s = (c16 + ((d20·s + 8) >> 4)) mod 2^16
===========  ========  ==========================================================================================

=======  =====================================================================================
Reason   The bundle closed because
=======  =====================================================================================
0        it reached the configured length L
1        the next slot failed its continuity test
2        a configuration header arrived
3        a slot was malformed
=======  =====================================================================================

Flag bit s is 0 for s ≥ n. Bits 1 to n − 1 are 1, since those slots passed. Bit 0 is 0 when slot 0 of the bundle
is a slot that failed its test against the previous slot, and 1 otherwise.

Bundles are sent in the order in which they closed. Within a bundle the estimates come slot by slot and the report
comes last, so the egress stream is a plain concatenation of bundles.

Hold rules
==========

The ingress holds ``s_axis_tready`` low in these cases. The close permit is defined in the Snowstorm-CHE
specification, section First estimate latency, and its threshold at the ports is given below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beat
     - Waits until
   * - the first beat of a slot, without ``tlast``
     - the slot's bank is free, that is, the last read of the drain of the bundle that holds it has been issued (its figure at the ports is in Close permit)
   * - the beat after the last beat of slot L − 1 (the L-th slot) of the open bundle
     - that slot's test result is known
   * - a configuration header, when the open bundle has a complete slot
     - the close permit holds
   * - a beat that makes a slot malformed, when the open bundle has a complete slot
     - the close permit holds
   * - the 256th beat of a slot, when the open bundle has a complete slot
     - the close permit holds
   * - the last beat of a valid configuration packet (the commit beat)
     - no closed bundle waits for its drain to start and no fold is in progress

Apart from these rules and the one-beat-in-two rate, the ingress is ready.

Close permit
------------

The close permit holds when no continuity test is pending (the test of every completed slot, slot 0 included,
is pending until its result), no closed bundle waits for its drain to start, and the drain in progress has at most
100 cycles of read issue left. A read takes one address from every bank of the bundle and gives two estimates.
For a bundle of n slots the combiner issues one read every 2·g cycles, where g = ⌈n / COMBINE_TAPS⌉ is the number
of tap groups, so the permit rises once at most ⌊100 / 2g⌋ reads are left.

At the ports this is seen against the drain's estimates on the egress. The figures below hold when
``m_axis_tvalid`` was low in the cycle before the drain's first estimate and ``m_axis_tready`` has been high since.
A beat that waits for the close permit alone is taken at the rising edge after which exactly the permit figure of
the drain's estimates are still to be sent, and no beat that waits for the permit is taken while more are left.
The figure is the estimates of the reads not yet issued plus those between the banks and the port. In the same
way, the first beat of a slot that waits for a held bank (see Hold rules) is taken at the edge after which exactly
the bank figure of the holding bundle's estimates are still to be sent.

======================  =============  ========================  ===============  =============
Tap groups g            Cycles a read  Reads left at the permit  Permit figure    Bank figure
======================  =============  ========================  ===============  =============
1                       2              50                        112              11
2                       4              25                        57               7
3                       6              16                        38               5
4                       8              12                        29               5
======================  =============  ========================  ===============  =============

The tap groups of each bundle size follow from COMBINE_TAPS:

=============  =====================================  ==========================================
COMBINE_TAPS   Permit figure, n = 1 to 7              Bank figure, holding bundle of n = 6 to 8
=============  =====================================  ==========================================
2              112, 112, 57, 57, 38, 38, 29           5, 5, 5
3              112, 112, 112, 57, 57, 57, 38          7, 5, 5
4 (planned)    112, 112, 112, 112, 57, 57, 57         7, 7, 7
5              112, 112, 112, 112, 112, 57, 57        7, 7, 7
6              112, 112, 112, 112, 112, 112, 57       11, 7, 7
=============  =====================================  ==========================================

An 8-slot bundle holds every bank, so no beat can wait for the close permit during its drain. With
``m_axis_tready`` high as above, a slot start can wait for a held bank only when the holding bundle has 6 to 8
slots. Before that bundle's permit rises, at most two new slots can take a bank (one that completes while the open
bundle has no complete slot, and one whose 256th beat waits for the permit), and the third can start only once the
permit holds, with at most 100 cycles of reads left. A later slot cannot start before the last read, so the slot
that wraps onto the holding bundle's first bank must be at most the third new one. For a 6-slot bundle this takes
slots sent back to back, with the wrapping slot's first beat offered as soon as the previous slot's 256th beat is
taken. A malformed slot and a one-beat slot with ``tlast`` do not move the ring.

The figures come from ``make permit-figures``, which runs the RTL at every accepted COMBINE_TAPS and compares the
measured table with ``tests/cases/permit_figures.txt``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ingress writer, correlator reader and combiner reader on one bank
     - They never meet in one cycle. The writer uses the arriving slot's bank, which nothing else holds, the
       correlator the previous slot's bank of the open bundle, and the combiner only the banks of a closed bundle.
       An RTL assertion checks that no bank sees two requests in a cycle.
   * - configuration header against a pending continuity test
     - The header waits for the result, so the test uses the old T and its slot joins or closes the bundle first.
   * - configuration header against a closed bundle waiting for its drain or fold
     - The header waits for the close permit.
   * - configuration header against an open bundle
     - A header outside a slot closes the bundle with reason 2 if it has a complete slot (reason 3 inside a slot,
       see Framing). That bundle is combined with the old table.
   * - commit beat against a fold in progress
     - The commit waits until the fold has finished, so the fold reads only the old table.
   * - staging writes against the fold's reads of the active table
     - They use separate copies, so the order is free.
   * - slot start against a bank still held (ring wrap)
     - The slot's first beat waits until the holding bundle's last read has been issued. A first beat with
       ``tlast`` is a malformed one-beat slot, which writes no bank and does not move the ring, so it does not
       wait for the bank. If it closes the open bundle, it still waits for the close permit.
   * - next slot against the test of the L-th slot
     - The next beat waits for the result. A failed L-th slot becomes slot 0 and the next slot is correlated
       against it.
   * - a close against a full bundle record
     - It cannot happen, because the close permit lets at most one closed bundle wait. An RTL assertion checks
       it.
   * - fold of the next bundle against the last taps of the current drain
     - The fold waits until the last tap of the current drain has entered the first multiplier stage.
   * - estimates of a bundle against its report and the next bundle
     - The report follows the last estimate of its bundle, and the next bundle follows the report.
   * - reset against an ingress transfer
     - A beat accepted before ``s_axis_tready`` fell is discarded with everything else in flight.
   * - reset against an egress transfer
     - ``m_axis_tvalid`` falls in the first cycle after the reset is sampled. A beat that was offered and not
       taken is lost, and nothing is resumed after the reset.

Reset
=====

``core_rst_n`` is sampled by the first of three reset flops in a row. The ports are quiet (``s_axis_tready`` and
``m_axis_tvalid`` low) while any of the three flops holds the reset, and the control logic is in reset while the
last flop holds it. Edge E0 is the rising edge that samples ``core_rst_n`` low, and edge R0 the first rising
edge that samples it high again.

=====================  =============================  ================================================
Cycle                  Ports                          Logic
=====================  =============================  ================================================
after E0               quiet                          running, its outputs discarded
after E1               quiet                          running, its outputs discarded
after E2 up to R2      quiet                          in reset
after R2               released, ``tready`` low       out of reset
after R3               ``tready`` high at earliest    running
at R4                  earliest transfer              running
=====================  =============================  ================================================

So ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first cycle after E0, and the earliest transfer
completes at the fourth rising edge after R0. A single low sample of ``core_rst_n`` is a full reset. A beat
accepted before the ports went quiet is discarded, and outputs produced before the reset are not resumed after
it. After reset the configuration is L = 8, T = 0 and the identity table, the ring starts at bank 0, and no bundle
is open or waiting.

There is one clock domain, so this reset covers the whole block. A scan shift leaves every flop undefined, so the
SoC applies a reset after shift before functional traffic.

Inside the block, each SRAM bank's clock is gated by the bank's registered request: in an idle cycle, in the first
cycle after reset and in every cycle until the bank's first request, the bank sees no clock edge (the
Snowstorm-CHE specification, section Clocks, modes and test, gives every case). Nothing that the block sends
depends on bank contents from before a reset or a scan.

Registers
=========

There are no software registers. The configuration packet is the only programming interface, and nothing of the
block's state can be read back except through the egress stream.

=====================  =====================  ======================  ===============================================
Setting                Packet field           Reset value             Applies to
=====================  =====================  ======================  ===============================================
bundle length L        header bits 19:16      8                       bundles whose slot 0 arrives after the commit
threshold T            header bits 15:0       0                       the same bundles
Wiener table W         beats 1 to 16          1024 on the diagonal    the same bundles
=====================  =====================  ======================  ===============================================
