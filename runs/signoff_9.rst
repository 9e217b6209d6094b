Run signoff_9: release 1.1, the bank clock gate
===============================================

``make signoff NUM_CORES=8`` from a clean clone of commit f948adf (branch power11: the bank clock gate in the RTL,
the tree step's bank taps behind it, the ECO's hold repair kept to ``HB1xp67`` with a 10 ps margin, the release 1.1
goals, and ``tb/pending`` with one row, ``rebuilt``), beside the locked limits. While it ran, the clone was
fast-forwarded four times to take the fixes of the hand-off SDC scripts found on run signoff_8 (b4fc8e8 to
2663274), which change only ``flow/handoff_sdc.tcl``, ``flow/views.mk``, ``scripts/check_handoff_sdc.*`` and the
power table's scripts, before the views step used them.

First ECO (margin 10 ps): the ECO's own extraction after its detailed route read setup +18.69 ps at SS and hold
-1.15 ps at FF, at ``bank[7].ram/wdata_q[59]/SI``, which the repair had brought to +10.0 ps before the route
(RSZ-0032: 180 hold buffers; cell area 12,221.7 um2 from the flow's report). The run was stopped before sign-off,
and the margin set to 18 ps (9bfe9bd; the reasoning is in ``flow/checks.mk``). ``make signoff`` then ran again in
the same clone, from the ECO on (5,788 endpoints under the margin, 4,660 hold buffers; router 0 violations; the
ECO's extraction read setup +13.45 ps at SS and hold +7.26 ps at FF).

Result: **SIGNOFF OPEN** (28 passed; open: rebuilt, the only pending row; not applicable: frozen, antenna,
levels, faults, record), goals 5 of 5 passed. The release run on this build with the views committed is
``runs/release_9.rst``.

================================  ==================  ==================
figure (sign-off)                 release 1.0         release 1.1
                                  (signoff_7, _8)     (signoff_9)
================================  ==================  ==================
power at TT, workload             54.20 mW            36.56 mW
  banks (macro)                   24.94 mW            6.01 mW
  clock                           12.29 mW            13.58 mW
  sequential / combinational      8.84 / 8.13 mW      8.78 / 8.18 mW
  leakage                         1.22 mW             1.22 mW
cell area                         12,825.0 um2        12,513.7 um2
cells placed / after synthesis    91,641 / 84,255     91,192 / 84,263
setup WNS SS / TT / FF            +4.28 / +138.8 /    +13.45 / +207.2 /
                                  +197.7 ps           +279.0 ps
hold WNS SS / TT / FF             +27.6 / +15.7 /     +29.3 / +18.0 /
                                  +4.85 ps            +7.26 ps
clock latency (mean, SS)          375.6 ps            415.2 ps
clock skew / port skew            48.8 / 14.9 ps      48.8 / 22.3 ps
clock pin slew at TT              35.0 ps             46.6 ps
IR drop (worst rail)              2.11% (14.8 mV)     2.29% (16.0 mV)
wire length                       487,010 um          490,915 um
SLVT share                        15.13%              14.06%
================================  ==================  ==================

The banks' figures are estimates: their model is typical-only, and it charges the same energy for every edge of
the clock pin. A model that charged an idle cycle less would show a smaller saving.

Tree step (``4_1_cts.log``): the banks' clocks arrive 44.4 to 74.2 ps ahead of their interface registers (planned
50), with 23.4 to 169.1 ps of slew at the taps' inputs at SS (348 ps in release 1.0) and 32.7 to 33.7 ps at the
macro pins. After the ECO's clock slew repair the worst clock slew at a clock pin is 103.3 ps at a tap's input at
SS, 5 pins over the ECO's 60 ps target (161.5 ps in release 1.0); sign-off's clock pin slew at TT is 46.6 ps
(limit 60). The tree step padded 816 gated branches with delay buffers (71 in release 1.0), see
``runs/power_2.rst``.

Own checks after sign-off: view check and hand-off SDC check PASS (functional files within 0.05 ps of sign-off),
congestion (overflow 0), SLVT 14.06%, floorplan, scan shift (8 chains of 1,416 or 1,417 flops).

Per bank at the tree step (``4_1_cts.log``, slow corner)::

    bank bank\[0\].ram/ram clock at 417.3 ps, 44.4 ps ahead of its interface registers; slew 118.0 ps at the tap's input, 33.3 ps at the macro pin, slow corner;
      fed from clock_delay_bank_0_0_33394
    bank bank\[1\].ram/ram clock at 410.5 ps, 50.9 ps ahead of its interface registers; slew 104.0 ps at the tap's input, 32.7 ps at the macro pin, slow corner;
      fed from clock_delay_bank_0_0_33400
    bank bank\[2\].ram/ram clock at 391.4 ps, 45.9 ps ahead of its interface registers; slew 64.7 ps at the tap's input, 33.3 ps at the macro pin, slow corner;
      fed from clock_delay_bank_0_0_33402
    bank bank\[3\].ram/ram clock at 358.5 ps, 74.2 ps ahead of its interface registers; slew 55.6 ps at the tap's input, 32.7 ps at the macro pin, slow corner;
      fed from clknet_1_0_0_clock_trunk_3_regs
    bank bank\[4\].ram/ram clock at 379.5 ps, 56.0 ps ahead of its interface registers; slew 23.4 ps at the tap's input, 33.3 ps at the macro pin, slow corner;
      fed from clknet_1_1_1_clock_trunk_3_regs
    bank bank\[5\].ram/ram clock at 363.6 ps, 66.4 ps ahead of its interface registers; slew 65.4 ps at the tap's input, 32.7 ps at the macro pin, slow corner;
      fed from clknet_1_1_0_clock_trunk_3_regs
    bank bank\[6\].ram/ram clock at 381.2 ps, 69.2 ps ahead of its interface registers; slew 100.0 ps at the tap's input, 33.3 ps at the macro pin, slow corner;
      fed from clknet_1_1_0_clock_trunk_3_regs
    bank bank\[7\].ram/ram clock at 377.2 ps, 74.0 ps ahead of its interface registers; slew 169.1 ps at the tap's input, 33.7 ps at the macro pin, slow corner;
      fed from clknet_0_clock_trunk_3_regs

Trials before this run (clone t11 of the same RTL, through the tree step and the global route; not committed as
runs): with the feed buffer placed at the bank as well, so that the tree net's own buffer drove the wire to the
bank, the banks led by 24.7 to 113.9 ps and the tree step added 1,521 delay buffers, since the long wires hung on
high tree nets; the feed went back to the tree net's driver, as a ``BUFx12f`` that drives the wire (it was a
``BUFx4f``), and the tap beside the gate became a ``BUFx4f``. Holding the tree builder's clustering at 10 sinks
within 50 um gave 469 clusters and a level more; it was dropped.
