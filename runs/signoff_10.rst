Run signoff_10: the port assertion mend on release 1.1's layout
===============================================================

``make signoff NUM_CORES=8`` from a clean clone of commit 43ec06f (the ingress port assertion quiet from a scan
shift until the reset after it, and the locked testbench whose reset run begins with a 200-cycle shift), beside
the locked limits. The machine held no build, so release 1.1's layout was built again from the start.

Before the mend, sign-off's bench on the new testbench (run bench_a, ``--only bench``) failed the reset run::

    FAIL  bench        14 of 15 items passed, 40 s
            fail run/test=reset: %Error: che_ingress.sv:445: Assertion failed in che_tb.dut.ingress:
              s_axis_tvalid withdrawn before its beat was taken

The assertion was disabled by the reset alone. A simulation-only flag, set by ``scan_en`` and cleared by the
reset, now disables it from the first shift cycle until the reset after the shift. After the mend the same run
passed 15 of 15. The other RTL assertions check internal invariants and stayed on through the shift without
firing.

Synthesis of 43ec06f gave a netlist equal to release 1.1's (a synthesis of cc85a36 in a clone of its own) apart
from the source paths in its attributes: with the ``src`` lines removed both have the md5 sum b084ac47. The
layout then came out as release 1.1's. The tree step gave the same bank leads (44.4 to 74.2 ps), the ECO's hold
repair found the same 5,788 endpoints under its margin, its own extraction read setup +13.45 ps at SS and hold
+7.26 ps at FF, and sign-off's ``rebuilt`` found the LEF, both Liberty files and the four SDC files equal to
release 1.1's committed views (7 of 7). The recorded ``runs/signoff.csv`` is byte for byte the committed one, so
every figure of ``runs/signoff_9.rst`` stands for this build. Coverage read 99.13% of lines and 98.45% of
branches, and mutants 29 of 30 and 19 of 20.

Result: **SIGNOFF FAIL** (28 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults, record).
The gate-level reset run on the final netlist failed from one of its four starting states
(``runs/excerpts/signoff_10_gatesim_reset.txt``)::

    bench: scan shift of 200 cycles from cycle 10
    BENCH FAIL test=reset cycle 12: s_axis_tready high 12 edges after core_rst_n was sampled low at edge 0
    BENCH FAIL test=reset cycle 12: m_axis_tvalid high 12 edges after core_rst_n was sampled low at edge 0

The testbench starts its shift at the edge that releases the first reset, and it still checks that the ports stay
quiet for the release edges that follow. In the netlist the three reset flops and ``ingress/ready_q`` are on scan
chain 4 and shift like every other flop, so two cycles into the shift the ports show shifted bits. The
integration notes, section Scan, state that the functional outputs are undefined while ``scan_en`` is high, and
the testbench's own port rules leave the shift out. The RTL run passes, since RTL flops do not shift, and so does
the synthesized netlist, which has no scan chains yet. The check misstates the requirement, so the item
``snowstorm_che:gatesim:final/test=reset`` stands in ``tb/pending`` with that reason (02ddc6c). The design was
not changed for it.

Own checks after sign-off: view check and hand-off SDC check PASS, congestion (overflow 0), SLVT 14.06%,
floorplan, four-state run on the RTL and on the final netlist, scan shift (8 chains of 1,416 or 1,417 flops), and
every failure test failed on its faulty input.

The machine ran the flow about two and a half times slower than the one of run signoff_9, with two CI runs beside
it: synthesis to global route 52 minutes (21 before), detailed route 84 (32), the ECO 116, and sign-off 43.
``make signoff`` took 329 minutes in all.

Sign-off was then run again on that build, in a clone at 02ddc6c with the pending row
(``signoff run signoff/snowstorm_che.toml --record -j 10``, 34 minutes). It gave **SIGNOFF OPEN** (28 passed;
open: gatesim; not applicable: frozen, antenna, levels, faults, record), with the same failure from the same
starting state, and wrote ``runs/signoff.csv`` byte for byte as before (``runs/excerpts/signoff_10_verdict.txt``)::

    OPEN  gatesim      23 of 24 items passed, 1381 s
    SIGNOFF OPEN snowstorm_che (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna,
      levels, faults, record

A release run on signoff_10's build at 1b90c3b was stopped after 30 minutes, since the same failure would fail
it, before the pending row was written.
