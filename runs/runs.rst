Runs
====

Every run is at the slow corner, on 8 threads, with the settings of ``flow/config.mk`` as committed with
the run's record. Before the clock tree the clocks are ideal and the parasitics are the placer's
estimate. WNS and TNS are given in the flow's view, where ``scan_en`` is free, and in the functional view,
where ``scan_en`` is held low as sign-off holds it. Up to placement 2 the flow's view timed the paths from
``scan_en`` in one cycle, and they dominated it. Hold is the worst functional hold slack before the clock
tree, and the worst hold slack of the flow's view at both corners after it. Overflow is the placer's share
of routing tiles over capacity before the clock tree, and the global router's overflow after it.

.. list-table::
   :header-rows: 1

   * - run
     - cells after synthesis
     - stage reached
     - WNS flow / functional (ps)
     - TNS flow / functional (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2), core (um)
   * - :doc:`place_1`
     - 92,724
     - global placement
     - -109.31 / +5.98
     - -276,416 / 0
     - -16.87
     - 0.32%
     - not routed
     - 18,346, 399.6 x 99.9
   * - :doc:`place_2`
     - 87,780
     - global placement
     - -94.07 / -66.27
     - -139,498 / -2,888
     - -16.63
     - 0.28%
     - not routed
     - 17,778, 392.04 x 98.01
   * - :doc:`place_2`
     - 87,780
     - detailed placement
     - -95.42 / -64.07
     - -143,973 / -2,826
     - -16.55
     - 0.28%
     - not routed
     - 17,779, 392.04 x 98.01
   * - :doc:`place_3`
     - 83,981
     - global placement
     - not read / +14.07
     - not read / 0
     - +11.46
     - 0.50%
     - not routed
     - 16,239 at synthesis, 386.64 x 96.66
   * - :doc:`cts_1`
     - 87,780
     - clock tree, global route without its repair
     - -22.8 / not read
     - -103.8 / not read
     - +6.2
     - 0 (global route)
     - not routed
     - 18,273, 392.04 x 98.01
   * - :doc:`cts_2`
     - 83,981
     - global route
     - +0.07 / not read
     - 0 / not read
     - not read after the last repair
     - 0 (global route)
     - not routed
     - 90,919 cells placed, 386.64 x 96.66
   * - :doc:`route_1`
     - 83,981
     - detailed route, fill, GDS; sign-off at SS, TT and FF (signoff_eco_1)
     - -46.4 at SS, sign-off
     - -811.8 at SS, sign-off
     - -8.6 at FF, sign-off
     - 0 (global route)
     - 0 router, DRC pass
     - 90,919 cells placed, 475,272 um of wire
   * - :doc:`eco_1`
     - 83,981
     - timing ECO, incremental detailed route (crashed)
     - +25.1 before routing, the ECO's view
     - 0 before routing
     - +8.1 before routing
     - not read
     - 2,179,967 after the first iteration
     - 2,340 new cells, 95 resized
   * - :doc:`signoff_1`
     - 83,973 (sign-off's count)
     - timing ECO with a full detailed route, GDS, whole sign-off
     - -12.05 at SS, sign-off
     - -41.3 at SS, sign-off
     - -5.12 at FF, sign-off
     - 0 (global route)
     - 0 router, DRC pass
     - 93,259 cells placed, 477,060 um of wire
   * - :doc:`cts_3`
     - 83,981
     - clock tree variants A to F, global route of F
     - -7.2 at global route (F) / not read
     - -7.2 / not read
     - +9.5 at FF after the tree (F)
     - 0 (global route)
     - not routed
     - 1,045 hold buffers after the tree (3,722 in cts_2)
   * - :doc:`signoff_2`
     - 84,263
     - detailed route; the timing ECO stopped at its clock slew repair
     - -7.21 at SS, the ECO's extraction
     - -7.2
     - -2.75 at FF, the ECO's extraction
     - 0 (global route)
     - 0 router
     - clock slew 138.1 ps at SS, 2,949 clock pins over 60 ps
   * - :doc:`signoff_3`
     - 84,255 (sign-off's count)
     - timing ECO with a full detailed route, GDS, whole sign-off
     - +16.77 at SS, sign-off
     - 0
     - +3.62 at FF, sign-off
     - 0 (global route); at most 24.0% (M2) over the combining network
     - 0 router, 1 DRC marker (V1.S.2)
     - 91,329 cells placed, 486,683 um of wire, SLVT 15.23%
   * - :doc:`signoff_4`
     - 84,255 (sign-off's count)
     - timing ECO with a full detailed route, GDS, whole sign-off
     - +9.94 at SS, sign-off
     - 0
     - -2.41 at FF, sign-off (49 endpoints)
     - 0 (global route); at most 24.0% (M2) over the combining network
     - 0 router, DRC pass
     - 91,142 cells placed, 486,739 um of wire, SLVT 15.35%
   * - :doc:`eco_5`
     - (signoff_4's database)
     - timing ECO of commit ccbafc7 only, sign-off's timing group
     - +6.29 at SS, sign-off
     - 0
     - +3.33 at FF, sign-off
     - not rerouted globally
     - not checked
     - 6,265 hold buffers in the ECO
   * - :doc:`signoff_5`
     - 84,255 (sign-off's count)
     - timing ECO with a full detailed route, GDS, whole sign-off
     - +4.28 at SS, sign-off
     - 0
     - +4.85 at FF, sign-off
     - 0 (global route); at most 24.1% (M2) over the combining network
     - 0 router, 1 DRC marker (V1.S.2)
     - 91,641 cells placed, 487,011 um of wire, SLVT 15.13%
   * - :doc:`signoff_6`
     - 84,255 (sign-off's count)
     - signoff_5's database; timing ECO with V1 keep-outs, GDS, whole sign-off
     - +4.28 at SS, sign-off
     - 0
     - +4.85 at FF, sign-off
     - 0 (global route); at most 24.1% (M2) over the combining network
     - 0 router, DRC pass
     - 91,641 cells placed, 487,010 um of wire, SLVT 15.13%
   * - :doc:`release_6`
     - 84,255 (sign-off's count)
     - ``signoff run --release`` on signoff_6's build with its views committed (commit d969ba1): SIGNOFF PASS
     - +4.28 at SS, sign-off
     - 0
     - +4.85 at FF, sign-off
     - as signoff_6
     - DRC pass
     - 30 checks passed, none open
   * - :doc:`signoff_7`
     - 84,255 (sign-off's count)
     - one ``make signoff`` from a clean clone of commit d0722da: SIGNOFF PASS
     - +4.28 at SS, sign-off
     - 0
     - +4.85 at FF, sign-off
     - 0 (global route); at most 24.1% (M2) over the combining network
     - 0 router, DRC pass
     - 91,641 cells placed, 487,010 um of wire, SLVT 15.13%
   * - :doc:`eco_7`
     - (signoff_7's databases)
     - trials of a detailed route of only the ECO's changed nets; the flow is unchanged
     - not timed
     - not timed
     - not timed
     - not rerouted globally (trials 1, 2); global route of the ECO (trial 3)
     - 21 router violations (kept wires), 0 (non-default rule nets routed too), 2,105,432 and a crash (first route's wires kept)
     - 14,615 to 14,626 nets routed, 77,386 to 77,397 wires kept
   * - :doc:`gate_1`
     - (RTL only)
     - bench, coverage and mutants on the RTL with the bank clock gate: all pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 99.13% lines, 98.44% branches, mutants 29 of 30 and 19 of 20
   * - :doc:`signoff_8`
     - 84,255 (sign-off's count)
     - release 1.0 built again from a clean clone (``make gds``), then ``make signoff`` and ``make views`` with the hand-off SDC: SIGNOFF PASS
     - +4.28 at SS, sign-off
     - 0
     - +4.85 at FF, sign-off
     - 0 (global route); at most 24.1% (M2) over the combining network
     - 0 router, DRC pass
     - every figure equal to signoff_7's; hand-off SDC check passes (functional within 0.05 ps, shift from other registers)
   * - :doc:`release_8`
     - 84,255 (sign-off's count)
     - ``signoff run --release`` on signoff_8's build at commit 8d2c81a (release 1.0.1): SIGNOFF PASS
     - +4.28 at SS, sign-off
     - 0
     - +4.85 at FF, sign-off
     - as signoff_8
     - DRC pass
     - 30 checks passed, rebuilt 7 of 7 (LEF, Liberty and SDC), none open
   * - :doc:`power_1`
     - (signoff_8's build)
     - release 1.0's power by kind of cell, unit and clock level
     - not timed
     - not timed
     - not timed
     - as signoff_8
     - as signoff_8
     - 54.20 mW: banks 24.94, clock tree 10.73, registers 8.84
   * - :doc:`signoff_9`
     - 84,263 (sign-off's count)
     - release 1.1 (bank clock gate): ``make signoff`` from a clean clone, ECO run twice; SIGNOFF OPEN (rebuilt only)
     - +13.45 at SS, sign-off
     - 0
     - +7.26 at FF, sign-off
     - 0 (global route); at most 23.6% (M2) over the combining network
     - 0 router, DRC pass
     - 36.56 mW, 12,513.7 um2 of cells, 91,192 cells placed, SLVT 14.06%
   * - :doc:`power_2`
     - (signoff_9's build)
     - release 1.1's power by kind of cell, unit and clock level
     - not timed
     - not timed
     - not timed
     - as signoff_9
     - as signoff_9
     - 36.56 mW: banks 6.01, clock tree 12.05, registers 8.78
   * - :doc:`release_9`
     - 84,263 (sign-off's count)
     - ``signoff run --release`` on signoff_9's build at commit cc85a36 (release 1.1): SIGNOFF PASS
     - +13.45 at SS, sign-off
     - 0
     - +7.26 at FF, sign-off
     - as signoff_9
     - DRC pass
     - 30 checks passed, rebuilt 7 of 7, goals 5 of 5, none open
   * - :doc:`signoff_10`
     - 84,263 (sign-off's count)
     - release 1.1's layout built again after the port assertion mend (commit 43ec06f): ``make signoff`` from a clean clone; SIGNOFF FAIL (gatesim, final reset run, a testbench limit), then sign-off at 02ddc6c with it pending: SIGNOFF OPEN
     - +13.45 at SS, sign-off
     - 0
     - +7.26 at FF, sign-off
     - as signoff_9
     - 0 router, DRC pass
     - every recorded figure equal to signoff_9's
   * - :doc:`signoff_11`
     - 84,263 (sign-off's count)
     - sign-off of commit 9964797 (corrected testbench, no pending row) on signoff_10's build: SIGNOFF PASS
     - +13.45 at SS, sign-off
     - 0
     - +7.26 at FF, sign-off
     - as signoff_9
     - DRC pass
     - 29 checks passed, none open; every recorded figure equal to signoff_9's
   * - :doc:`release_11`
     - 84,263 (sign-off's count)
     - ``signoff run --release`` on signoff_10's build at commit 9964797 (release 1.1.1): SIGNOFF PASS
     - +13.45 at SS, sign-off
     - 0
     - +7.26 at FF, sign-off
     - as signoff_9
     - DRC pass
     - 30 checks passed, rebuilt 7 of 7, goals 5 of 5, record 16 of 16, none open
