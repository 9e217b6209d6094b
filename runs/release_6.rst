Release run release_6: SIGNOFF PASS on the build of run signoff_6
=================================================================

``signoff run signoff/snowstorm_che.toml --release -j 7`` ran in the checkout of runs signoff_5 and signoff_6, brought
to commit d969ba1 (signoff_6's LEF and Liberty committed under ``views/``, no pending row), on signoff_6's build,
beside the locked limits. It took 17.6 minutes. Every check passed, and ``rebuilt`` found the committed views equal
to the rebuilt ones::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  bench        15 of 15 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  crossings    2 of 2 items passed, 146 s
    PASS  macros       7 of 7 items passed, 220 s
    PASS  parasitics   3 of 3 items passed, 226 s
    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  corners      11 of 11 items passed, 231 s
    PASS  power        3 of 3 items passed, 372 s
    PASS  exceptions   3 of 3 items passed, 434 s
    PASS  constrained  19 of 19 items passed, 434 s
    PASS  clocks       10 of 10 items passed, 434 s
    PASS  sdc          20 of 20 items passed, 434 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  gatesim      24 of 24 items passed, 747 s
    PASS  rtl          7 of 7 items passed, 779 s
    PASS  routing      6 of 6 items passed, 812 s
    PASS  drc          3 of 3 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1046 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowstorm_che: 30 passed; not applicable: frozen, antenna, levels, faults

The build is not one ``make signoff`` from a clean clone: signoff_5 built it up to the timing ECO from a clean clone
of commit 4e94d66, and signoff_6 reran the ECO and everything after it at commit 145c91f. The figures are those of
``runs/signoff_6.rst``.
