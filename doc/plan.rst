===========================
Snowstorm-CHE specification
===========================

Snowstorm-CHE combines the DMRS least-squares channel estimates of a bundle of up to eight PUSCH slots into one
smoothed estimate per slot and subcarrier. It serves one 100 MHz carrier of a 5G base-station uplink and sits
between the front-end estimator on its south side and the equalizer on its north side. The SoC carries four
instances. The block is one flat ASAP7 hard macro, ``snowstorm_che``, with one clock (``core_clk``, 1,105.92 MHz)
and eight ``fakeram_256x64`` SRAM macros.

A user at the cell edge sends its slots with phase continuity, so from one slot to the next its channel changes
mostly by a common phase and a slow drift. The block stores every slot of a bundle, checks each slot against the
previous one, fits a line through the measured phases, derotates every slot to a common reference and combines
the slots with an 8 × 8 table of real Wiener weights. The ports, packet layouts and framing rules are given in the
Snowstorm-CHE interface specification. This page gives the function, the arithmetic, the timing and the floorplan.

Data flow
=========

Estimates arrive on a 64-bit AXI4-Stream port, two per beat, 256 beats per slot. Each slot is written to one of
eight single-port SRAM banks, which are used as a ring. While a slot arrives, the correlator reads the previous
slot's bank at the same address and accumulates the correlation and the energy. When the bundle closes, the
drift fit runs, the weight generator folds the phase rotations into the Wiener table, and the combining network
reads every bank of the bundle address by address and forms the weighted sums. The egress rounds the sums to
16 bits and sends them on a 32-bit AXI4-Stream port, followed by one report packet per bundle.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Module
     - Job
     - Main storage
     - Cells (estimate)
   * - ``che_ingress``
     - AXI4-Stream slave, slot and configuration framing, hold rules, bank write and correlator read requests,
       close decisions
     - port registers
     - 1,000
   * - ``che_config``
     - active bundle length, threshold and Wiener table, and their staging copy
     - about 1,600 flops
     - 2,300
   * - ``che_bank_ctrl``
     - ring pointer, bank held flags, request steering, correlator read multiplexer, one-request-per-bank
       assertion
     - a few flags
     - 1,000
   * - ``che_bank_ram`` (8)
     - wrapper around one ``fakeram_256x64`` with its request and read-capture registers
     - SRAM
     - 160 each
   * - ``che_correlator``
     - correlation and energy at one estimate per cycle, threshold test, vectoring CORDIC
     - accumulators
     - 11,000
   * - ``che_drift_fit``
     - phase accumulation, least-squares fit, two-entry bundle record
     - 2 × 200 flops
     - 2,000
   * - ``che_weight_gen``
     - seven rotations, fold into the table, complex weight flops
     - 64 × 24 flops
     - 5,000
   * - ``che_combiner``
     - read sequencer, rotator into bundle order, ``COMBINE_TAPS`` complex multipliers, adder tree, accumulator
     - 512 read-data flops
     - 25,000
   * - ``che_egress``
     - rounding and saturation, 32-entry output FIFO, report generator, AXI4-Stream master
     - FIFO
     - 1,500
   * - ``che_clock_gate``, ``che_reset_sync``
     - wrappers around the ICG cell and the three-stage reset pipeline
     -
     -

The top has one parameter, ``COMBINE_TAPS``, the number of complex taps the combining network processes per
cycle. It is planned at 4 and accepted from 2 to 6 after trial synthesis. It moves the size more than anything
else, since the multipliers dominate the area.

Data formats
============

============================  ===================================================================================
Quantity                      Format
============================  ===================================================================================
estimate x                    16-bit signed I and Q
Wiener weight W[t][s]         12-bit signed Q2.10 (1024 is 1.0), row t is the output slot, column s the input slot
complex weight w[t][s]        12-bit signed I and Q, Q2.10
threshold T                   16-bit unsigned Q0.16 fraction of the normalized correlation magnitude
phase increment Δ             16-bit signed fraction of a turn (units of 2^-16 turn)
measured phase p_s            20-bit signed, units of 2^-16 turn, never wrapped inside the block
drift d20                     21-bit signed, units of 2^-20 turn per slot
common phase c16              20-bit signed, units of 2^-16 turn
rotation cos and sin          Q1.14 (16384 is 1.0)
combined estimate             16-bit signed I and Q after rounding and saturation
============================  ===================================================================================

Normal operation
================

Slots and bundles
-----------------

A bundle is a run of complete slots that passed the continuity test, at most L long, where L is the configured
bundle length (2, 4 or 8). Slot 0 of a bundle always passes. When slot s ≥ 1 of the open bundle completes, its
test result decides what happens. If the slot passes, it joins the bundle with its phase increment Δ_s, and the
bundle closes when it holds L slots. If it fails, the bundle closes with its s earlier slots, and the failed slot
becomes slot 0 of a new open bundle. Every completed slot, slot 0 included, is tested, and its test is pending
from its last beat until its result, at most 32 cycles later.

A bundle also closes when a configuration packet arrives and when a slot is malformed (see Special cases). Closed
bundles are drained in the order in which they closed. A bundle of n slots (1 ≤ n ≤ 8) uses the leading n × n block
of the Wiener table and produces n × 512 combined estimates and a report of n + 2 beats.

Correlation and continuity test
-------------------------------

For a slot s with predecessor p (the previous slot of the open bundle) the correlator forms, over all 512
estimates,

- the energy E_s = Σ (I² + Q²), 41 bits unsigned, for every slot,
- the correlation C = Σ x_s · conj(x_p), with Cr = Σ (I_s·I_p + Q_s·Q_p) and Ci = Σ (Q_s·I_p − I_s·Q_p), 42 bits
  signed each.

The test compares the normalized correlation magnitude with T. All four quantities are first shifted right by
``sh = max(0, bitlen(E_s | E_p) − 16)`` (arithmetic shifts, so they round toward minus infinity), which leaves the
energies below 2^16 and Cr' and Ci' in [−2^16, 2^16). Here ``bitlen(v)`` is the number of bits needed to write
v (0 for v = 0) and ``|`` is a bitwise OR. The slot passes when T is zero, or when both shifted energies are nonzero
and

    (Cr'² + Ci'²) · 2^32 ≥ T² · E_s' · E_p'

The comparison is exact (66 bits). A slot whose energy is below about 2^-16 of the larger energy of the pair
shifts to zero and fails for every nonzero T.

Phase increment
---------------

Δ_s is the angle of C from a 16-stage CORDIC in vectoring mode. Δ_s is 0 when C is exactly 0. Otherwise the inputs
are shifted right by ``shc = max(0, bitlen(|Cr| | |Ci|) − 20)`` to X0 and Y0 in [−2^20, 2^20). A negative X0 is
folded by negating X0 and Y0 and starting the angle at half a turn (z = 2^19), else z starts at 0. Stage i
(0 to 15) updates X, Y and z together from their old values:

- Y ≥ 0: X ← X + (Y >> i), Y ← Y − (X >> i), z ← z + A[i]
- Y < 0: X ← X − (Y >> i), Y ← Y + (X >> i), z ← z − A[i]

X and Y fit 24 bits signed and z is kept modulo 2^20, in units of 2^-20 turn. The result is
``Δ = ((z + 8) >> 4) mod 2^16``, read as signed. The same angle table serves both CORDICs.

.. list-table:: CORDIC angle table, A[i] = round(atan(2^-i) / 2π · 2^20), units of 2^-20 turn
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A[i]
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

The inputs are scaled down but never up, so a correlation below 2^20 in magnitude (slots with an rms amplitude
below about 32) gets a coarser angle. From 2^20 upward the model's unit tests hold Δ within 1.5 LSB of atan2.

Phase fit
---------

The measured phases accumulate without wrapping, with p_0 = 0 and p_s = p_{s−1} + Δ_s in a 20-bit signed register.
Since no increment exceeds half a turn and s ≤ 7, the magnitude of p_s stays below 2^18. At close, a least-squares
line p_s ≈ c + d·s is fitted over the n slots of the bundle. For n = 1 both c16 and d20 are 0. Otherwise, with
P = Σ p_s, Q = Σ s·p_s, S1 = n(n−1)/2, S2 = (n−1)n(2n−1)/6 and D = n·S2 − S1²,

- Nd = n·Q − S1·P (magnitude below 2^27) and d20 = (Nd · Rd[n] + 2^23) >> 24, the drift in 2^-20 turn per slot,
- Nc = S2·P − S1·Q (magnitude below 2^29) and c16 = (Nc · Rc[n] + 2^23) >> 24, the common phase in 2^-16 turn.

Both round to nearest with ties toward plus infinity. The reciprocals are constants, so the fit needs no divider.

.. list-table:: Fit reciprocals, Rd = round(2^28 / D) and Rc = round(2^24 / D)
   :header-rows: 1

   * - n
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - D
     - 1
     - 6
     - 20
     - 50
     - 105
     - 196
     - 336
   * - Rd
     - 268435456
     - 44739243
     - 13421773
     - 5368709
     - 2556528
     - 1369569
     - 798915
   * - Rc
     - 16777216
     - 2796203
     - 838861
     - 335544
     - 159783
     - 85598
     - 49932

The rounded reciprocals keep c16 and d20 within one LSB of the exact least-squares values.

Weights
-------

Slot s of the bundle carries the phase c + d·s. The weight w[t][s] = W[t][s] · e^{j·d·(t−s)} removes the phase of
slot s and applies that of output slot t, so every term of the sum for output t arrives with phase c + d·t. Only
the seven rotations r(m) = e^{j·d·m} for m = 1 to 7 are computed. r(0) is exactly (16384, 0) and r(−m) is the
conjugate of r(m).

Each rotation is a 16-stage CORDIC in rotation mode. The angle θ = (d20 · m) mod 2^20 is first folded into
[−2^18, 2^18). An angle in [2^18, 3·2^18) is reduced by half a turn and the result is negated at the end, and an
angle from 3·2^18 upward is taken as θ − 2^20. The CORDIC starts from X = 39797 (2^16 / K for the gain K of sixteen
stages), Y = 0, z = θ, and stage i updates X, Y and z together:

- z ≥ 0: X ← X − (Y >> i), Y ← Y + (X >> i), z ← z − A[i]
- z < 0: X ← X + (Y >> i), Y ← Y − (X >> i), z ← z + A[i]

X and Y fit 20 bits signed. The outputs are cos = clamp((X + 2) >> 2) and sin = clamp((Y + 2) >> 2), each clamped
to [−16384, 16384] and negated when the angle was folded. They stay within 4 LSB of 16384·cos and 16384·sin.

For t, s < n, with (cr, ci) = r(t − s):

    wI[t][s] = sat12((W[t][s] · cr + 2^13) >> 14),   wQ[t][s] = sat12((W[t][s] · ci + 2^13) >> 14)

On the diagonal the weight is W exactly. The fold writes the weight flops row by row, row 0 first, so the drain of
output slot 0 can start while the later rows are still being folded.

Combining and egress
--------------------

For output slot t and subcarrier k the combining network forms

    yI = Σ_s (wI·xI − wQ·xQ),   yQ = Σ_s (wI·xQ + wQ·xI)

exactly, with 28-bit products and 32-bit sums. The egress rounds and saturates each part once:
``out = sat16((y + 512) >> 10)``, which rounds to nearest with ties toward plus infinity. Saturation is silent.

Every bundle sends its n output slots in order, each slot's 512 estimates in subcarrier order, and then its
report: the bundle length, the close reason, the continuity flags, c, d, and for each slot the measured phase p_s
and the fitted phase f_s = c16 + ((d20·s + 8) >> 4). The report carries phases modulo 2^16, so a phase beyond half
a turn appears wrapped there only.

Rounding and saturation points
------------------------------

=======================  ===============================  ============================  =====================
Point                    Operation                        Rounding                      Limit
=======================  ===============================  ============================  =====================
test normalization       ``>> sh``                        toward minus infinity         none needed
vectoring input          ``>> shc``                       toward minus infinity         none needed
CORDIC stages            ``>> i``                         toward minus infinity         z modulo 2^20
Δ                        ``(z + 8) >> 4``                 nearest, ties up              modulo 2^16
d20, c16                 ``(N · R + 2^23) >> 24``         nearest, ties up              none needed
rotation outputs         ``(X + 2) >> 2``                 nearest, ties up              clamp to ±16384
complex weights          ``(W · c + 2^13) >> 14``         nearest, ties up              saturate to 12 bits
combined estimate        ``(y + 512) >> 10``              nearest, ties up              saturate to 16 bits
report d16, f_s          ``(v + 8) >> 4``                 nearest, ties up              modulo 2^16
=======================  ===============================  ============================  =====================

Banks, ring and record
======================

Each bank holds one slot, the 64-bit beat a at address a unchanged. Slot s of a bundle whose slot 0 went to bank b
is written to bank (b + s) mod 8, and the next bundle starts at the bank after the last one used. A slot that fails
its test stays in its bank, which becomes the base of the new bundle. A dropped slot's bank is freed and taken by
the next slot. A bank is held from its slot's first beat until the last read of its bundle's drain, and the first
beat of a slot waits while its bank is held unless the beat has ``tlast``. Such a beat is a malformed one-beat
slot, which writes no bank and does not move the ring. So a bundle of eight slots holds every other slot start for
its whole drain.

Each bank has three requesters, and by construction they never meet on one bank in one cycle. The ingress writer
writes the bank of the arriving slot, which nothing else holds. The correlator reads the bank of the previous slot
of the open bundle at the address being written. The combiner reads only the banks of the bundle being drained,
which has closed.

An assertion in ``che_bank_ctrl`` checks that no bank sees two requests in a cycle. While ``scan_en`` is high
every bank's chip enable is held low.

The bundle record holds what a closed bundle needs until its report has left: base bank, length, close reason,
continuity flags, c16, d20 and p_0 to p_7. It has two entries, one for the bundle being drained and one for the
bundle waiting for its fold. The close permit (see Latency and throughput) keeps the number of waiting bundles
to one, and an assertion checks that the record is never written when both entries are full.

The fold of a bundle starts when its rotations are ready and the last tap of the previous drain has entered the
first multiplier stage, so the previous bundle's last estimates still use their own weights.

Latency and throughput
======================

Rates
-----

The ingress takes at most one beat every two cycles, since the correlator handles one estimate per cycle, so a
slot takes at least 512 cycles.

The combining network handles address a of output slot t with one read of every bank of the bundle, which gives
subcarriers 2a and 2a+1 of all n slots. Each of the two estimates takes ⌈n / COMBINE_TAPS⌉ cycles, so **a read takes
2·⌈n / COMBINE_TAPS⌉ cycles** and a bundle drains in 256 · n · 2·⌈n / COMBINE_TAPS⌉ cycles.

=============  =====  =====  =====  =====  ======  ======  ======  ======
COMBINE_TAPS   n = 1  n = 2  n = 3  n = 4  n = 5   n = 6   n = 7   n = 8
=============  =====  =====  =====  =====  ======  ======  ======  ======
2              512    1,024  3,072  4,096  7,680   9,216   14,336  16,384
3              512    1,024  1,536  4,096  5,120   6,144   10,752  12,288
4 (planned)    512    1,024  1,536  2,048  5,120   6,144   7,168   8,192
5              512    1,024  1,536  2,048  2,560   6,144   7,168   8,192
6              512    1,024  1,536  2,048  2,560   3,072   7,168   8,192
=============  =====  =====  =====  =====  ======  ======  ======  ======

The drain goal is 8,192 cycles for an 8-slot bundle, which holds for COMBINE_TAPS of 4 to 6. If trial synthesis
sets 2 or 3, the goal is restated for that value (16,384 or 12,288 cycles) at RTL freeze. The testbench reports
``FIGURE drain_cycles N``, the cycles from the first to the last combined estimate of an 8-slot bundle drained with
``m_axis_tready`` high, counting both ends. One estimate every two cycles gives 8,191.

The combiner issues a read only when the 32-entry egress FIFO has room for every estimate in flight, so
``m_axis_tready`` is registered at the port and never fans out into the pipeline.

A PUSCH slot lasts 0.5 ms at 30 kHz subcarrier spacing, which is 552,960 cycles, so the block is far faster than
the air interface. The holds below cost rate only in bursts.

First estimate latency
----------------------

No weight exists until the whole bundle's drift is fitted, so the first combined estimate of a bundle must leave
at most **200 cycles** after the bundle's closing beat, with ``m_axis_tready`` high. The closing beat is the last
beat of the last slot (close by length), the last beat of the slot that failed the test, the configuration header,
or the beat that made a slot malformed.

====================================================================================  ==========
Step after the closing beat                                                           Cycles
====================================================================================  ==========
correlator pipeline and last accumulation                                             8
threshold test and vectoring CORDIC, side by side                                     20
phase accumulation and fit                                                            12
seven rotations (pipelined CORDIC)                                                    25
fold of row 0                                                                         4
read, bank capture, centre register, rotator, two multiplier stages, adder tree,      14
accumulator, rounding, FIFO and port register
total with the combining network idle                                                 83
earlier drain still issuing reads (at most, by the close permit)                      100
worst case                                                                            183
====================================================================================  ==========

Egress is one stream, so a bundle cannot send its first estimate while an earlier bundle still drains. Without a
limit, a 2-slot bundle closing early in the 2,048-cycle drain of a 4-slot bundle would wait about 1,000 cycles.
The ingress therefore holds every beat that could close a bundle until the **close permit** holds: no test is
pending, no closed bundle is waiting for its drain to start, and the drain in progress has at most **100 cycles**
of read issue left (reads left times cycles per read). The beats concerned and the other hold rules are listed in
the Snowstorm-CHE interface specification, section Hold rules.

With the permit, the worst case adds the earlier drain's last 100 cycles of reads to the idle path, 183 cycles,
which leaves 17 cycles of margin. The sum is an upper bound, because the fit and the rotations overlap the tail of
the earlier drain. The correlator may take up to 32 cycles for a test result instead of the planned 28, which
gives 187 cycles. Closes by a configuration header or a malformed slot skip the test and are shorter.

The testbench reports ``FIGURE first_out_latency_cycles N``, the largest latency over every bundle of the run
for which ``m_axis_tready`` stayed high from the closing beat to the first estimate, counted in clock edges from
the closing beat's transfer to the first estimate's transfer.

In steady traffic of 2-slot or 4-slot bundles the drain is the slower side, so the close permit costs little
rate. After a bundle of n slots the ring lets the next bundle take 8 − n slots before its next slot waits for the
end of that drain.

Special cases
=============

Continuity failure
------------------

A slot is known to fail only after its last beat. Mid-bundle nothing special is needed, because the next slot is
already being correlated against the failed slot, which becomes slot 0 of the next bundle. After the L-th slot of a
bundle the next slot would start a new bundle without a predecessor, yet that L-th slot may still fail and become
slot 0 itself. The first beat after the L-th slot therefore waits for that slot's test result, so the arriving slot
is correlated against the failed slot from its first beat. The report of the new bundle marks its slot 0 as
failed.

Zero energy
-----------

A pair of slots with zero energy fails every nonzero T and passes at T = 0. A zero correlation gives Δ = 0, never
the angle that a vectoring CORDIC would produce from a zero vector (about 0.28 turn for sixteen stages), so an
all-zero slot does not skew the fit. Note that the test is on the correlation magnitude, so a slot that is the
exact negative of its predecessor passes, with Δ of half a turn.

Configuration packets
---------------------

A configuration packet (17 beats) sets the bundle length, the threshold and the Wiener table. It is staged and
committed only at the accepted last beat of a valid packet. A packet of the wrong length or with an invalid length
field is dropped whole and the old configuration stays in full. A header outside a slot closes the open bundle with
close reason 2 if that bundle has a complete slot, valid packet or not. A header inside a slot makes that slot
malformed, and the open bundle closes with close reason 3 (see Framing errors). A committed configuration applies to bundles whose
slot 0 arrives after it.

Two hold rules keep the old table under every bundle that closed before the packet. The header waits for the close
permit, so no test is pending when it closes the open bundle. The commit beat waits until no closed bundle waits
for its drain to start and no fold is in progress, so every earlier fold has read the old table.

Framing errors
--------------

A slot is malformed when its ``tlast`` is on any beat but the 256th, when its 256th beat lacks ``tlast``, or when a
new slot or a configuration header starts inside it. A malformed slot is dropped, its bank is freed, and the open
bundle closes with close reason 3 and its complete slots, if it has any. Beats outside any packet are accepted and
dropped. There is no error port and no counter, so a framing error is seen only as a report with close reason 3, or
not at all when the open bundle was empty. The beat-level rules are in the Snowstorm-CHE interface specification,
section Framing.

Reset
=====

There is one clock domain and one synchronous, active-low reset, ``core_rst_n``. It is registered at the pin and
pipelined in three stages by ``che_reset_sync``. The last stage resets the control logic. The ports go quiet from
the first stage, before the logic behind them is reset, and stay quiet until the last stage has released it, so
no port accepts a transfer while the logic behind it is in reset. A beat accepted before the ports go quiet is
discarded, and outputs that were produced before the reset are not resumed after it. The cycle counts are in the
Snowstorm-CHE interface specification, section Reset.

Reset clears the open bundle, the ring pointer and held flags, the bundle record, the egress FIFO, the report
state and each bank's request valid and read flag, so that the banks' clocks stop until their first request. It
loads the configuration with L = 8, T = 0 and the identity table. The other datapath registers and the bank
contents are not reset, because nothing reads them before they are written.

Clocks, modes and test
======================

``core_clk`` is the only clock. The modes are ``func`` (``scan_en`` low, 904.22 ps) and ``shift`` (``scan_en``
high, 10 ns, 100 MHz on the same pin). Capture is timed as ``func``.

============================  ============================================================================
Target                        Value
============================  ============================================================================
clock                         1,105.92 MHz (36 × 30.72 MHz), period 904.22 ps
setup corner                  SS, 0.63 V, 100 °C, 5% on-chip variation
hold corners                  SS and FF
uncertainty                   27 ps setup, 8 ps hold, in both modes
input delay                   360 ps on every input but the reset
reset input delay             450 ps
output delay                  400 ps
scan shift                    100 MHz, ports at 30% of the period on each side
port drive and load           ``BUFx2_ASAP7_75t_R`` driver, 5 fF load
============================  ============================================================================

These give the margins of the paths that cross the boundary or meet a macro. Clock insertion delay,
clock-to-output and setup times of the flops come out of these budgets.

================================  =============  =============================================================
Path                              Budget         Derivation
================================  =============  =============================================================
flop to flop                      877 ps         904.22 − 27, before 5% derating
input port to first flop          517 ps         904.22 − 360 − 27
reset pin to first stage          427 ps         904.22 − 450 − 27
last flop to output port          477 ps         904.22 − 400 − 27
interface flop to SRAM input      777 ps         904.22 − 50 early tap − 50 macro setup − 27
SRAM output to capture flop       709 ps         904.22 + 50 early tap − 218 macro read delay − 27
SRAM input hold at FF             +18 ps         50 early tap + 26 flop clock-to-output − 50 hold − 8, before
                                                 on-chip variation of the two unshared branches (timed at FF in
                                                 every sign-off run)
request flop to bank gate enable  about 720 ps   904.22 − 50 early tap − 70 gate delay (SS) − 40 gate setup − 27
================================  =============  =============================================================

Every port has its flop next to the pin, so the port paths are short. The SRAM figures rest on the kit's
abstract macro model, which has one timing corner, and are estimates.

Every flop is on one of eight scan chains. ``SDFH`` scan flops are swapped in after the floorplan and the chains
are stitched after global placement. ``SDFH`` has only an inverted output, so the chains invert. ``scan_out`` is
tied low in the RTL until the flow stitches it, through an AND gate with ``scan_en`` that holds it low in the
functional mode. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``che_clock_gate``
with the test enable on ``scan_en``. The gated groups are the weight flops, the Wiener table and its staging copy,
the correlator datapath, the combiner datapath, the read capture flops of each bank, and each bank's macro.

Bank clock. Each ``che_bank_ram`` gates its macro's clock pin with its registered request (``valid_q``), the same
flop that drives the chip enable. The gate's latch takes ``valid_q`` while the clock is low, so the macro's clock
pin rises only at the edge that ends a cycle with a registered request, which is the edge at which the macro
samples the address, write enable and data. The macro's Liberty model charges the same internal energy on both
edges of its clock pin in every cycle, whatever the chip enable, and the workload holds the chip enable high in
about 21% of the cycles, so the gate takes some 80% of the banks' clock energy out of that model's figure (an
estimate: the model has one typical view, and a macro that charged an idle cycle less would show a smaller
saving).

============================================  ====================================================================
Cycle                                         What the bank's macro sees
============================================  ====================================================================
idle (no registered request)                  no clock edge; chip enable low; ``rd_out`` holds the output of the
                                              bank's last enabled edge, a read's data or a write's old word
read or write (``valid_q`` high)              one rising edge at the end of the cycle, with chip enable high
first cycle after reset, and every cycle      no clock edge: ``valid_q`` is reset while ``rst`` is high and stays
until the bank's first request                low until a request reaches the bank
before the first reset after power-up         ``valid_q`` and the gate's latch are unknown, so edges may pass, with
                                              the chip enable unknown; the bank's contents are undefined until
                                              written, as without the gate
scan shift (``scan_en`` high)                 the test enable opens the gate, so the clock pin toggles every
                                              cycle at the shift rate, and the chip enable is held low; the
                                              behavioural model then drives ``rd_out`` unknown until the bank's
                                              next read
============================================  ====================================================================

A write in one cycle and a read of the same bank in the next are two registered requests, so the macro sees two
consecutive edges, each with its own address and write enable, as it did with a free-running clock. The read flag
``read_q`` is a flop set at the read's edge from ``valid_q`` with the write enable low, and reset with it, so it is
high in the cycle after the read's registered request. It enables the capture gate, whose flops take ``rd_out``
at the next edge, one period after the macro's edge, and nothing reads ``rd_out`` in any other cycle. The gate
cell is swapped by the flow for the clock gate cell of the tree (``ICGx8DC_ASAP7_75t_L``), which drives the
macro's clock pin over a short wire.

Floorplan
=========

The outline is a 4:1 rectangle at 46% starting utilization, counting the macros. The figures below are a first
estimate. The first synthesis replaces the cell area, the outline is fixed at RTL freeze, and the implementation
runs fill in the measured figures.

The planned size was too small. Trial synthesis at four combining taps gave about 84,000 cells (83,981 at RTL
freeze), not 50,000, because the correlator's six products per estimate, the weight generator's pipelined CORDIC and
the scan flops were each larger than their estimates. The outline fixed at RTL freeze keeps the 4:1 shape and the
46% starting utilization with the measured cell area, which gives a core of 386.64 × 96.66 µm and a die of
395.28 × 98.82 µm (39,062 µm²). The table below is the first estimate and is kept for the derivation.

==================================  ======================  ==============================================
Item                                Size                    Derivation
==================================  ======================  ==============================================
cells                               6,500 µm²               50,000 cells at about 0.13 µm²
macros                              5,618 µm²               8 × 16.72 × 42.0 µm
core                                26,343 µm²              (6,500 + 5,618) / 0.46
core outline                        324.6 × 81.2 µm         4:1
bands above and below the banks     19.6 µm each            (81.2 − 42.0) / 2
bank group                          96.9 µm wide            4 × 16.72 + 2 pin channels of 15 µm
centre between the groups           130.8 µm wide           324.6 − 2 × 96.9
cell density outside the macros     31%                     6,500 / (26,343 − 5,618)
==================================  ======================  ==============================================

Banks
-----

The banks stand in one row at mid-height, in two groups of four flush with the west and east core edges. The macro
pins are on one vertical M4 edge (the west edge in R0), so the banks keep R0 or MY and are never rotated. Within a
group two pairs face each other across a pin channel at least 15 µm wide, and the middle two banks stand back to
back, abutted, with a placement blockage between them. Row segments under 14 µm get no well taps, which sets the
lower limit of the channel. A channel holds the request and read-capture flops of its two banks (278 flops: per bank the
request valid, write enable, 8 address and 64 data bits, the read flag and 64 capture bits; about 100 µm² of
``SDFHx1``) in 630 µm², which leaves room for buffers.

The macros block M1 to M4 only, so M5 to M7 cross over them. Each group sends about 360 wires to the centre
(256 read-data bits, 64 write-data bits and the address and control of four banks). Across the group's inner edge
the horizontal tracks are M4 and M6 in both bands (2 × 714) and M6 over the banks (656), 2,084 in all, so the buses
take about 17% of them.

Placement regions
-----------------

The combining network fills the centre between the groups. The ingress registers, the writer and the correlator
sit south of the centre, and the weight generator, drift fit, egress and report north of it. The bands carry the
east-west buses, registered in each group's channel and again at the centre.

Pins
----

======  =====  =================================================================================
Edge    Pins   Ports
======  =====  =================================================================================
south   69     ``s_axis_*``, spread over the middle of the edge
north   37     ``m_axis_*``, spread over the middle of the edge
west    19     ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
east    0
======  =====  =================================================================================

Signals route on M1 to M7. M8 and M9 carry power only.

Power
-----

The grid has rails on M1 and M2, straps over the banks that reach their M4 power pins, and M8 and M9 straps that
carry power only. The static IR drop limit is 3% per rail, 19 mV of the 0.63 V supply, assuming 2.5 mW per SRAM
macro (20 mW for eight). The logic's power comes from the activity of the workload run. The feed points are set by
the power-grid script.

Clock
-----

The clock enters at the west edge and runs as a trunk to the centre, from where the tree fans out. The SRAMs need
50 ps of hold on every input. Rather than fix hold with about five buffers on each of the 592 macro inputs, the
SRAM clock pins are tapped about 50 ps ahead of their interface flops. The read side gains the same 50 ps.
Each bank's tap drives the clock input of the bank's clock gate, which stands by the macro's clock pin, so the
lead is measured at the macro pin, after the gate. The tap stands at the bank, beside the gate. Its feed buffer
stands by the driver of the tree net that it is taken from, the net whose arrival leaves room for the feed, the
tap and the gate, and drives the wire to the bank, so that no tree net carries that wire.

Vt mix and congestion
---------------------

The cells are LVT, and SLVT is used where timing needs it, at most 32% of the cells. Global route at the frozen
outline must show zero overflow and at most 85% track use on any layer over the combining network, reported for
each routed run. The low cell density in the centre leaves room for the wide multiplexers of the rotator.

Reference model and vectors
===========================

The reference model (``model/che_model.py``) implements the arithmetic, framing, bundle and report rules above,
untimed and bit-exact. ``model/gen_cases.py`` writes the testbench vectors into ``tests/cases`` with fixed seeds.
Each case is content only, and the testbench chooses the valid and ready timing.

=================  ========================================================================================
Case               Content
=================  ========================================================================================
workload           a non-identity Wiener table, three 8-slot and four 4-slot bundles of drifting channels
early_close        back-to-back 4-, 3-, 2- and 1-slot bundles closed by continuity failures
config             packets right after a full bundle, behind a waiting bundle and mid-bundle, four tables
backpressure       bundles with distinct phases and drifts for field-by-field report checks
last_slot_fail     the last slot of 2-, 4- and 8-slot bundles failing
zero_energy        all-zero slots and zero-correlation pairs at T = 0 and T > 0
steady2            eight 2-slot bundles back to back
reset              a plain multi-bundle stream for reset runs
malformed          every malformed slot kind, wrong-length and invalid-L packets, stray beats
random             a seeded mix of all of the above with idle gaps
extremes           8-slot bundles with a full-range table and its complement, half- and quarter-turn drifts,
                   correlations on the vectoring-shift boundaries, continuity tests on their margin
=================  ========================================================================================

``NAME.in.hex`` and ``NAME.out.hex`` start with one comment line, then the beat count in hex, then one beat per
line. The k-th ingress beat with bit 67 set pairs with the k-th egress beat with bit 35 set.

=============  =====  ==========================================================================
File           Bits   Field
=============  =====  ==========================================================================
``.in.hex``    63:0   ``tdata``
               65:64  ``tuser``
               66     ``tlast``
               67     the beat closes a bundle
               79:68  idle cycles of ``tvalid`` before the beat is offered
``.out.hex``   31:0   ``tdata``
               33:32  ``tuser``
               34     ``tlast``
               35     the first estimate of a bundle
=============  =====  ==========================================================================
