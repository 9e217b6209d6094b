Run signoff_3: timing closed, four misses left
==============================================

``make signoff NUM_CORES=8`` ran in a clean clone of commit 07c9356, beside the locked limits, from synthesis to
the own checks and the views. The verdict is SIGNOFF FAIL. Setup and hold pass at every corner in both modes,
the rtl check proves every register, and clocks, IR drop, LVS, equivalence and gate-level simulation pass.
What fails is listed below.

Flow
----

================================  ========================================================================
stage                             result
================================  ========================================================================
synthesis                         84,255 cells (sign-off's count), 2 min 32 s
clock tree                        latency 390.6 / 412.5 / 441.6 ps at SS, 459 gates, 485 clock buffers,
                                  worst clock-pin slew 39.7 ps (estimate), 853 hold buffers, 4 min 41 s
global route                      overflow 0, setup +0.014 ps, 390 hold buffers, 7 min 48 s
detailed route                    0 violations, 482,702 um, 33 min 42 s, 30.6 GB peak
timing ECO                        7,381 new cells (3,227 hold buffers), 58 resized, every signal net
                                  routed again, 0 violations, 39 min
================================  ========================================================================

The ECO's own extraction, before and after::

    ECO timing: before, 11798 clock pins at registers
      slow: setup WNS 14.21 ps, TNS 0.0 ps; hold WNS 8.09 ps, TNS 0.0 ps
      fast: setup WNS 202.33 ps, TNS 0.0 ps; hold WNS -15.44 ps, TNS -984.5 ps
      worst clock slew at a register or bank 62.4 ps at weight_gen/weight_row[7].weight_column[2].gate/gate_clone_1_buffer/CLK (slow corner); 1 pins over 60 ps
    ECO timing: after
      slow: setup WNS 16.76 ps, TNS 0.0 ps; hold WNS 17.91 ps, TNS 0.0 ps
      fast: setup WNS 200.79 ps, TNS 0.0 ps; hold WNS 3.62 ps, TNS 0.0 ps

Sign-off read exactly these after the ECO: setup +16.765 ps at SS and hold +3.622 ps at FF.

Sign-off
--------

================================  ==================================  ======================================
figure                            signoff_3                           signoff_1
================================  ==================================  ======================================
setup WNS, func SS / TT / FF      +16.77 / +142.2 / +200.8 ps         -12.05 / +158.5 / +228.8 ps
hold WNS, func SS / TT / FF       +18.5 / +17.2 / +3.62 ps            +12.6 / +17.5 / -5.12 ps
setup WNS, shift SS               +6,536.4 ps                         +6,443.7 ps
clock latency at SS / TT / FF     385.7 / 306.7 / 260.9 ps            622.7 / 474.7 / 391.2 ps
clock skew, port skew             45.8 ps, 15.0 ps                    95.9 ps, 39.8 ps
clock slew at TT                  35.4 ps (limit 60)                  56.3 ps
data slew                         1 pin at SS, 0.3225 ns              28 pins at FF, worst 0.339 ns
placed cells                      91,329                              93,259
SLVT share                        15.23%                              16.74%
wire                              486,683 um                          477,060 um
power at TT on the workload       54.00 mW (clock 12.09 mW)           52.94 mW
IR drop                           1.70% (11.9 mV)                     2.03%
mutants, all / control            29 of 30, 19 of 20                  28 of 30, 18 of 20
================================  ==================================  ======================================

Failed and open checks::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/*.lef
    OPEN  electrical   11 of 13 items passed, 230 s
            fail slew/func/SS: 1 pins over; worst clock_tap_162_buffer/A 0.3225 ns (at most 0.32)
    FAIL  slack        36 of 39 items passed, 232 s
            fail pending/setup/func/SS: nothing fails under the pending row snowstorm_che:slack:setup/func/SS: remove the row
    FAIL  drc          3 of 4 items passed, 906 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (168.11, 54.71) in snowstorm_che; stock blocks have none
    FAIL  rtl          7 of 9 items passed, 959 s
            fail pending/outputs: nothing fails under the pending row snowstorm_che:rtl:outputs: remove the row

- ``slack`` and ``rtl`` failed only on pending rows whose misses are gone; the rows are removed.
- ``rebuilt``: no views were committed yet. They are now committed from this run (``make commit-views``), and
  ``make signoff`` builds the views before the sign-off run.
- ``electrical``: one clock pin, the input of the bank tap buffer ``clock_tap_162``. The tap's feed
  (``BUFx4f``) stands by the feeding net's driver and the tap by the bank, and the wire between them is long.
  The ECO watched only registers' and banks' clock pins. It now watches every clock pin (commit af486ac).
- ``drc``: one via spacing marker (V1.S.2) in the ECO's routing, in the 80 of 400 windows that the deck ran on.
  The router reported none. Not yet fixed.

Own checks
----------

Congestion over the combining network passed (M2 24.0%, M3 22.8%), the SLVT check passed (15.23%), the scan
shift simulation passed on all eight chains, and every failure test failed as it must. The view check passed
(SS port budgets from a mean arrival of 385.7 ps).

The four-state run passed on the RTL and failed on the final netlist with ``scan_out`` unknown in 583 cycles.
``m_axis_tdata`` is now known whenever ``m_axis_tvalid`` is high. Three chains ended on flops whose names show a
synchronous clear that is not the reset (``correlator/operand_b[3]$_SDFF_PN0_``) or that gives way to the enable
(``correlator/energy_shift[4]$_SDFFCE_PP0P_``). Commit 80010c5 ends each chain on a flop that the reset clears,
on an ungated clock, and the floorplan check, run on this database, fails on exactly those three chains::

    FAIL scan: chain 4 ends on correlator/energy_shift\[4\]$_SDFFCE_PP0P_, a register without reset
    FAIL scan: chain 5 ends on correlator/operand_b\[3\]$_SDFF_PN0_, a register without reset
    FAIL scan: chain 6 ends on correlator/operand_a\[12\]$_SDFF_PN0_, a register without reset

The next run is signoff_4, from a clean clone of commit 80010c5.

Release run on this build
-------------------------

With the views committed (commit 9d49d06), ``signoff run signoff/snowstorm_che.toml --release -j 6`` ran in the
same clone on the same build::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail pending/*: nothing fails under the pending row snowstorm_che:rebuilt: remove the row
    FAIL  electrical   11 of 13 items passed, 256 s
    FAIL  drc          3 of 4 items passed, 1238 s
    SIGNOFF FAIL snowstorm_che (not signed off): 27 passed; failed: drc, electrical, rebuilt; not applicable: frozen, antenna, levels, faults

The committed views equal the rebuilt ones; the rebuilt row stays for builds of later commits, whose layout
differs. The release bars fail the two open items, as they must.
