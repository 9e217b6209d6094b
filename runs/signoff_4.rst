Run signoff_4: DRC and slew closed, hold missed at FF
=====================================================

``make signoff NUM_CORES=8`` ran in a clean clone of commit 80010c5, beside the locked limits: the stitch that ends
each chain on a flop that the reset clears, and the ECO that watches every clock pin (commit af486ac). The verdict
is SIGNOFF FAIL.

================================  ==================================  ======================================
figure                            signoff_4                           signoff_3
================================  ==================================  ======================================
setup WNS, func SS / TT / FF      +9.94 / +141.7 / +201.7 ps          +16.77 / +142.2 / +200.8 ps
hold WNS, func SS / TT / FF       +29.7 / +12.7 / -2.41 ps            +18.5 / +17.2 / +3.62 ps
clock latency at SS, skew         410.9 ps, 48.5 ps                   385.7 ps, 45.8 ps
clock slew at TT, port skew       37.4 ps, 12.9 ps                    35.4 ps, 15.0 ps
data slew                         passes                              1 pin at SS, 0.3225 ns
DRC                               passes                              1 marker (V1.S.2)
placed cells                      91,142                              91,329
IR drop                           1.88%                               1.70%
power at TT on the workload       54.02 mW                            54.00 mW
four-state run, final netlist     scan_out unknown in 3 cycles        scan_out unknown in 583 cycles
================================  ==================================  ======================================

Failed checks::

    FAIL  slack        34 of 37 items passed, 270 s
            fail hold/func/FF: -0.002411 ns (at least 0), bank[6].ram/wdata_q[42]$_DFF_P_/QN to bank[6].ram/ram/wd_in[42]; 49 of 23708 endpoints miss, by 0.06902 ns in all
            fail hold/shift/FF: -0.002411 ns (at least 0), bank[6].ram/wdata_q[42]$_DFF_P_/QN to bank[6].ram/ram/wd_in[42]; 49 of 23700 endpoints miss, by 0.06902 ns in all
    ERROR rebuilt      0 of 1 items passed, 0 s
    SIGNOFF FAIL snowstorm_che (not signed off): 25 passed; failed: rtl, slack, electrical, rebuilt

``rtl`` and ``electrical`` failed only on pending rows whose misses are gone. ``rebuilt`` found no committed views
in this clone, since they were committed later from signoff_3.

The ECO's clock slew repair, now watching every clock pin, sized the bank tap's feed up to its family's largest
buffer and then split nets whose driver was already the largest. One of them was the trunk net ``clock_trunk_2``,
which has a single load: the copy took that load and left the trunk buffer driving nothing::

    ECO timing: clock net clock_trunk_2 split, 1 of 1 sinks to clock_trunk_2_buffer_split
    ECO timing: after
      fast: setup WNS 201.42 ps, TNS 0.0 ps; hold WNS -2.41 ps, TNS -69.0 ps
      worst clock slew at a clock pin 215.4 ps at clock_trunk_2_buffer_split/A (slow corner); 10 pins over 60 ps

The hold repair inserted 5,079 buffers and still left 49 bank write-data endpoints short at FF, after the moved
trunk shifted the banks' clocks against their registers. The ECO now leaves a largest-size driver of a single load
alone (commit after this run); that change has not run through a layout.

The four-state run now reads ``scan_out`` unknown only in the first three cycles after reset is sampled: every
chain ends on a flop that the reset clears, and the reset takes three cycles through the reset synchronizer. The
check stays as strict as it is, so it still fails.

Own checks: congestion (M2 at most 24.0%), SLVT 15.35%, floorplan, scan shift and every failure test passed; the view
check passed.
