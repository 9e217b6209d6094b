Release run release_9: SIGNOFF PASS for release 1.1
===================================================

``signoff run signoff/snowstorm_che.toml --release --out /var/cache/snowstorm/release_9 -j 6`` ran in the clone of
run signoff_9, brought to commit cc85a36 (release 1.1: signoff_9's views committed by ``make commit-views``,
``tb/pending`` removed), on signoff_9's build, beside the locked limits. It took 26 minutes, beside a CI run.
Every check passed, with nothing open, and ``rebuilt`` found the committed LEF, Liberty and SDC equal to the
rebuilt ones::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  bench        15 of 15 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  crossings    2 of 2 items passed, 306 s
    PASS  macros       7 of 7 items passed, 382 s
    PASS  electrical   13 of 13 items passed, 394 s
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  slack        36 of 36 items passed, 401 s
    PASS  corners      11 of 11 items passed, 401 s
    PASS  exceptions   3 of 3 items passed, 717 s
    PASS  constrained  19 of 19 items passed, 718 s
    PASS  clocks       10 of 10 items passed, 718 s
    PASS  sdc          20 of 20 items passed, 718 s
    PASS  routing      6 of 6 items passed, 924 s
    PASS  power        3 of 3 items passed, 962 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  rtl          7 of 7 items passed, 1482 s
    PASS  mutants      2 of 2 items passed, 1545 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowstorm_che: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of ``runs/signoff_9.rst``; goals: power 36.56 mW (at most 38.0) and cell area 12,513.7 um2
(at most 12,825).
