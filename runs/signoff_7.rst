Run signoff_7: one ``make signoff`` from a clean clone gives SIGNOFF PASS
=========================================================================

A clean clone of commit d0722da (the release commit d969ba1 with README changes only), with an empty ``build/``
and the specification's locked limits beside it so that ``lock`` is judged, ran ``make signoff NUM_CORES=8``
once: synthesis to GDS with both ECOs, the hand-off views and their check, the whole ``signoff`` run with
``--record``, the congestion check and the own checks with their failure tests. It took 133 minutes
(13:25 to 15:38) and ended with exit status 0.

The verdict is SIGNOFF PASS::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 323 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  rtl          7 of 7 items passed, 1159 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS snowstorm_che: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes the record; the release run (``--release``, run release_6)
judges it and gave 30 passed.

Sign-off's report of this run was compared item by item with signoff_6's. Every figure and every check's
result is the same; only the run times, the build paths in the texts, the hashes of the synthesised netlist
and of the GDS (which carry the build path and the date), and the ``rebuilt`` item differ. ``rebuilt`` now
passes, as the committed views come from signoff_6: it found 0 entries different in both Liberty views. The
record ``runs/signoff.csv`` that this run wrote is byte for byte the committed one, the excerpts of the worst
paths (``runs/excerpts/signoff_7_*``) are those of signoff_6, and ``make routed-picture`` drew the same
picture.

================================  ==================================
figure                            signoff_7
================================  ==================================
setup WNS, func SS / TT / FF      +4.28 / +138.8 / +197.7 ps
hold WNS, func SS / TT / FF       +27.6 / +15.7 / +4.85 ps
setup WNS, shift SS               +6,534.6 ps
clock latency at SS / FF, skew    375.6 / 252.3 ps, 48.8 ps
clock slew at TT, port skew       35.0 ps, 14.9 ps
bank lead at the tree step        60.8 to 79.8 ps (planned 50)
hold buffers                      949 at the tree step, 1,994 in the ECO
data slew, worst                  0.2866 ns at SS (limit 0.32)
DRC                               passes (the deck runs on a sample of windows)
router violations                 0 (ECO route, 8,721 V1 keep-outs)
congestion, combining network     overflow 0; M2 24.1%, M3 22.9%, M4 18.6%, M5 1.4%, M6 5.7%, M7 0.0%
placed cells, area, wire          91,641; 12,825 um2 of cells; 487,010 um
IR drop, VSS / VDD                2.11% / 1.70%
power at TT on the workload       54.20 mW
SLVT share                        15.13% (13,866 of 91,641)
four-state run                    passes on the RTL and the final netlist (3,245 cycles)
scan shift, final netlist         8 chains of 1,416 or 1,417 flops return the pattern
mutants                           29 of 30, 19 of 20 control
================================  ==================================

The timing ECO repaired exactly as in signoff_5 and signoff_6: 7,333 new cells, 46 resized, 14,620 nets changed,
and then every one of the 77,368 signal nets routed again (30.8 minutes, 34.0 GB peak). Its own extraction read
setup +4.28 ps at SS and hold +5.58 ps at FF, against sign-off's +4.28 and +4.85 ps.

Stage times: synthesis to global route 21 minutes, detailed route 32 minutes, names ECO, timing ECO and GDS
54 minutes, views, sign-off and own checks 26 minutes.

Own checks: congestion, SLVT share, floorplan and scan, the four-state run on the RTL and on the final netlist,
scan shift, the view check, and every failure test (each check failed on its faulty input) passed.
