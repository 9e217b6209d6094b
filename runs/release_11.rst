Release run release_11: SIGNOFF PASS for release 1.1.1
======================================================

``signoff run signoff/snowstorm_che.toml --release --out /var/cache/snowstorm/release_11 -j 9`` ran in the clone of
runs signoff_10 and signoff_11, at commit 9964797 (release 1.1.1: the corrected testbench, ``tb/pending`` removed),
on run signoff_10's build, which is release 1.1's layout, beside the locked limits. It took 34 minutes. Every check
passed, with nothing open; ``rebuilt`` found the committed LEF, Liberty and SDC (release 1.1's views) equal to the
build's, and ``record`` found this run's figures equal to the committed ``runs/signoff.csv``
(``runs/excerpts/release_11_verdict.txt``)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1341 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowstorm_che: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of ``runs/signoff_9.rst``; goals: power 36.56 mW (at most 38.0) and cell area 12,513.7 um2
(at most 12,825).
