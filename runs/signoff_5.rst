Run signoff_5: everything but one DRC marker
============================================

``make signoff NUM_CORES=8`` ran in a clean clone of commit 4e94d66, beside the locked limits: the ECO of commit
ccbafc7, which leaves a single-load trunk driver alone (tried alone in run eco_5), and the AND gate with ``scan_en``
ahead of each ``scan_out`` port buffer. The run took 165 minutes, 17 of them paused while the eco_5 trial's detailed
route held the memory. The verdict is SIGNOFF FAIL, on one DRC marker; the other failures are the pending rows for
the misses of signoff_4, which this run no longer has, and the committed views, which come from signoff_3.

================================  ==================================  ======================================
figure                            signoff_5                           signoff_4
================================  ==================================  ======================================
setup WNS, func SS / TT / FF      +4.28 / +138.9 / +197.7 ps          +9.94 / +141.7 / +201.7 ps
hold WNS, func SS / TT / FF       +27.5 / +15.6 / +4.85 ps            +29.7 / +12.7 / -2.41 ps
clock latency at SS, skew         375.6 ps, 48.9 ps                   410.9 ps, 48.5 ps
clock slew at TT, port skew       35.0 ps, 14.9 ps                    37.4 ps, 12.9 ps
data slew, worst                  0.2866 ns at SS (limit 0.32)        passes
DRC                               1 marker (V1.S.2)                   passes
placed cells                      91,641                              91,142
IR drop, VSS / VDD                2.11% / 1.70%                       1.88%
power at TT on the workload       54.20 mW                            54.02 mW
SLVT share                        15.13%                              15.35%
hold buffers in the ECO           1,994                               5,079
four-state run, final netlist     passes (3,245 cycles)               scan_out unknown in 3 cycles
================================  ==================================  ======================================

Failed checks::

    FAIL  slack        36 of 38 items passed, 293 s
            fail pending/hold/func/FF: nothing fails under the pending row snowstorm_che:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row snowstorm_che:slack:hold/shift/FF: remove the row
    FAIL  drc          3 of 4 items passed, 1094 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (279.61, 13.87) in snowstorm_che; stock blocks have none
    SIGNOFF FAIL snowstorm_che (not signed off): 26 passed; failed: drc, slack; open: rebuilt; not applicable: frozen, antenna, levels, faults, record

The DRC marker lies between two V1 cuts of the clock leaf net ``clknet_leaf_94_clock_trunk_3``, read from the GDS
around the marker::

    V1 (279.612,13.842;279.63,13.86)   VIA_VIA12            the router's access via onto the clock pin's M1
    V1 (279.59,13.878;279.608,13.896)  ICGx8DC_ASAP7_75t_L  the clock pin's own V1, in the cell

They stand 4 nm apart in x and 18 nm in y, 18.4 nm corner to corner. The technology LEF gives V1 cuts an 18 nm
spacing, so the router took the via as legal; the rules deck asks 23 nm between cuts with M2 end-caps. The marker
of signoff_3 at (168.11, 54.71) is the same case on another ICGx8DC copy, 20.6 nm apart. The cell's clock pin has
three V1 cuts of its own under an M2 bar, and the router reaches the pin on its M1 close to them. Commit 145c91f puts
a V1 obstruction 23 nm larger than each V1 shape of every clock gate cell while the ECO's router runs, and removes it
afterwards; on this run's database, pin access with those obstructions found access points for every pin.

The four-state run now passes on the final netlist: with ``scan_en`` low, ``scan_out`` is held low by its gate from
the first clock edge. The scan shift simulation passed through the gate on all eight chains.

The ECO's clock slew repair does not reach its own target of 60 ps at SS on every clock pin: a bank tap's input read
348 ps at SS before it and 161.5 ps after it, since each tap's feed buffer stands beside the tree buffer that it
taps, at the centre of the die, and drives up to 176 um of wire to its bank (bank 0). Sign-off's clock pin slew,
at the registers and at TT, is 35.0 ps, and every pin passed the Liberty limit.

Own checks: congestion (M2 at most 24.1% over the combining network), SLVT 15.13%, floorplan, four-state run, scan
shift and every failure test passed; the view check passed.
