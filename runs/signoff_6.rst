Run signoff_6: every check passes; the committed views were the only open item
==============================================================================

The clone of run signoff_5 was brought to commit 145c91f, which adds the V1 keep-outs at the clock gates to the
timing ECO and removes the pending rows that signoff_5 no longer needed. ``make signoff NUM_CORES=8`` then reran the
ECO and everything after it (72 minutes); the stages before the ECO were up to date and are those of signoff_5, a
clean clone of commit 4e94d66, whose flow up to the ECO is the same. This is not a run from a clean clone.

The verdict is SIGNOFF OPEN: 28 checks passed, and ``rebuilt`` was open under its pending row, since the committed
views still came from signoff_3::

    PASS  slack        36 of 36 items passed, 230 s
    PASS  drc          3 of 3 items passed, 891 s
    PASS  rtl          7 of 7 items passed, 973 s
    SIGNOFF OPEN snowstorm_che (not signed off): 28 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults, record

================================  ==================================  ======================================
figure                            signoff_6                           signoff_5
================================  ==================================  ======================================
setup WNS, func SS / TT / FF      +4.28 / +138.8 / +197.7 ps          +4.28 / +138.9 / +197.7 ps
hold WNS, func SS / TT / FF       +27.6 / +15.7 / +4.85 ps            +27.5 / +15.6 / +4.85 ps
setup WNS, shift SS               +6,534.6 ps                         +6,534.1 ps
clock latency at SS / FF, skew    375.6 / 252.3 ps, 48.8 ps           375.6 ps, 48.9 ps
clock slew at TT, port skew       35.0 ps, 14.9 ps                    35.0 ps, 14.9 ps
data slew, worst                  0.2866 ns at SS (limit 0.32)        0.2866 ns at SS
DRC                               passes (0 markers of a class that   1 marker (V1.S.2)
                                  stock blocks lack)
router violations                 0                                   0
placed cells, wire                91,641, 487,010 um                  91,641, 487,011 um
IR drop, VSS / VDD                2.11% / 1.70%                       2.11% / 1.70%
power at TT on the workload       54.20 mW, 12.29 mW of it clock      54.20 mW
SLVT share                        15.13%                              15.13%
four-state run, final netlist     passes (3,245 cycles)               passes
================================  ==================================  ======================================

The ECO repaired exactly as in signoff_5 (7,333 new cells, 1,994 hold buffers, 46 resized), and then routed with
8,721 V1 keep-outs around the V1 shapes of the clock gate cells. The router ended with 0 violations after seven
iterations, and the ECO's extraction read setup +4.28 ps at SS and hold +5.58 ps at FF, as in signoff_5.

Own checks: congestion (M2 at most 24.1% over the combining network), SLVT 15.13%, floorplan, four-state run on
the RTL and the final netlist, scan shift, the view check and every failure test passed (``make signoff`` exit 0).

``make commit-views`` then copied this run's LEF and Liberty into ``views/`` (commit d969ba1; the LEF was unchanged,
the Liberty files changed), and the last pending row was removed. The release run on this build is in
``runs/release_6.rst``.

The DRC deck runs on a sample of the die's windows, so a marker outside them would not show; the keep-outs cover
the cause of both markers found so far on every clock gate.
