Release run release_8: SIGNOFF PASS for release 1.0.1
=====================================================

``signoff run signoff/snowstorm_che.toml --release --out /var/cache/snowstorm/release_8 -j 6`` ran in the clone of
run signoff_8, brought to commit 8d2c81a (release 1.0.1: the four hand-off SDC files committed under ``views/`` and
a rebuilt entry for them), on signoff_8's build, beside the locked limits, with no pending list. It took 24
minutes. Every check passed, and ``rebuilt`` found the committed LEF, Liberty and SDC equal to the rebuilt ones::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  bench        15 of 15 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  crossings    2 of 2 items passed, 179 s
    PASS  grid         7 of 7 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 282 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  corners      11 of 11 items passed, 284 s
    PASS  exceptions   3 of 3 items passed, 601 s
    PASS  clocks       10 of 10 items passed, 602 s
    PASS  constrained  19 of 19 items passed, 602 s
    PASS  sdc          20 of 20 items passed, 602 s
    PASS  power        3 of 3 items passed, 700 s
    PASS  routing      6 of 6 items passed, 800 s
    PASS  macros       7 of 7 items passed, 800 s
    PASS  ir           2 of 2 items passed, 873 s
    PASS  gatesim      24 of 24 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1323 s
    PASS  mutants      2 of 2 items passed, 1422 s
    PASS  rtl          7 of 7 items passed, 1435 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowstorm_che: 30 passed; not applicable: frozen, antenna, levels, faults

The layout, LEF and Liberty are release 1.0's (signoff_8 rebuilt them byte for byte); the figures are those of
``runs/signoff_8.rst`` and ``runs/signoff_7.rst``.
