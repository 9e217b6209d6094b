Run signoff_11: sign-off of main with the corrected testbench, on run signoff_10's build
======================================================================================

The locked testbench's reset run now leaves its scan shift out of the check that the ports stay quiet in the
release edges after a reset (commit df0665c copies it). Nothing in the RTL, the constraints or the flow changed,
so the runs below used run signoff_10's build (release 1.1's layout) in a clone brought to each commit.

First, ``signoff run signoff/snowstorm_che.toml --only gatesim -v -j 8`` at df0665c, with the pending row of the
gate-level reset run still listed (7.5 minutes). Every gate-level run passed on the synthesized and the final
netlist from all four starting states, and sign-off asked for the row to go
(``runs/excerpts/signoff_11_gatesim_pending.txt``)::

    FAIL  gatesim      24 of 25 items passed, 447 s
            pass final/test=reset: passes from seed1, seed2, seed3, ones
            fail pending/final/test=reset: nothing fails under the pending row
              snowstorm_che:gatesim:final/test=reset: remove the row

Commit 9964797 removes ``tb/pending``. Then ``signoff run signoff/snowstorm_che.toml --record -j 9`` at 9964797
(34 minutes, beside a CI run on 6 threads) gave **SIGNOFF PASS**: 29 passed, none open, not applicable: frozen,
antenna, levels, faults and record (``runs/excerpts/signoff_11_verdict.txt``)::

    PASS  gatesim      24 of 24 items passed, 1402 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS snowstorm_che: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` found the committed LEF, both Liberty files and the four SDC files equal to the build's (7 of 7). The
recorded ``runs/signoff.csv`` is byte for byte the committed one, so every figure of ``runs/signoff_9.rst`` stands
for this commit: setup +13.45 ps at SS, hold +7.26 ps at FF, 36.563 mW at TT on the workload, 12,514 µm² of cells,
84,263 cells after synthesis. Coverage read 99.13% of lines and 98.45% of branches, and mutants 29 of 30 and 19 of
20, with the same two survivors as before.

This run is the ``signoff`` command alone. The project's own checks after sign-off (views, congestion, scan shift,
four-state run, SLVT share, floorplan, and their failure tests) were not run again here; they passed on this build
in run signoff_10.
