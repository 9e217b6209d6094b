Clock tree 3: low insertion delay
=================================

Run signoff_1 read 622 ps of clock latency at SS, and the tree of :doc:`cts_2` clocked the registers 643 to
729 ps after the pin, 70 to 80% of the 904.22 ps period. Its worst setup path shows the cause. Launch and
capture part after the five trunk buffers (about 0.2 ns), and then each runs through up to nine ``BUFx24``
delay buffers (``delaybuf_44`` to ``delaybuf_54``). The tree builder put the 96 clock gates on a tree of their
own, with a tree of up to four levels behind each gate, and balanced the register tree against that by delay
buffers at its root. About 0.45 ns of clock path was not common to launch and capture, so the 5% derate cost
some 45 ps on every register pair, and most of the 3,722 hold buffers after the tree were on scan links
between flops of different clock branches.

Every variant below started from the 3_place database of the clean build of signoff_1 (the frozen RTL,
synthesized before the memory hook) and ran ``make do-cts`` on 4 threads. Figures are from each run's
``4_1_cts`` log, in the flow's view (``scan_en`` free), at the slow corner unless stated.

Variants
--------

A
    The trunk in two stages of 100 um instead of four of 50 um, and every clock gate cloned until each copy
    clocks at most 24 registers that lie together (187 copies), placed at their registers' centre.
B
    A with ``-balance_levels``. It built exactly the tree of A.
C
    A with at most 48 registers a gate copy (85 copies).
D
    A with the copies upsized to ``ICGx4`` and the tree builder given only the trunk's last net
    (``-clk_nets clock_trunk_3``), so that it builds no tree behind the gates, whose copies then drive their
    registers directly.
E
    D, with a gate padded only when its registers lead the free registers' mean, and no delay at the root of
    the register tree.
F
    E, with the scan chains stitched again after the tree so that each link stays on one clock net where it
    can, and each chain ending on a register with a reset.

.. list-table::
   :header-rows: 1

   * - run
     - tree builder's delay buffers
     - own delay buffers
     - register latency min / mean / max (ps)
     - clock buffers
     - hold buffers
     - setup WNS SS (ps)
     - hold WNS FF (ps)
   * - cts_2
     - 55
     - 182
     - 643.3 / 687.6 / 728.8
     - not counted
     - 3,722
     - -1.16
     - -4.49
   * - A
     - 53
     - 589
     - 566.6 / 588.3 / 627.8
     - 1,867
     - 4,189
     - -0.38
     - +5.85
   * - C
     - 44
     - 617
     - 585.8 / 606.4 / 647.0
     - 1,786
     - 4,495
     - -0.19
     - +6.42
   * - D
     - 0
     - 461
     - 413.7 / 439.0 / 476.7
     - 838
     - 2,953
     - +0.11
     - +4.87
   * - E
     - 0
     - 107
     - 389.3 / 413.6 / 472.2
     - 484
     - 2,523
     - +0.12
     - +5.86
   * - F
     - 0
     - 107
     - 389.3 / 413.6 / 472.2
     - 484
     - 1,045
     - +0.36
     - +9.54

Cloning alone (A to C) moved the gates closer to their registers but kept the tree behind each copy, two
levels deep, so the builder still balanced the two trees with about 50 delay buffers. Given only the trunk's
net (D), the builder balanced nothing, and the mean latency fell by 250 ps. Padding every gate to the latest
branch, as before, then cost 461 delay buffers; padding only the early ones (E) kept 107. In E the hold buffers
were still mostly on scan links::

    SDFHx1_ASAP7_75t_L/SI 1894
    (hold buffers feeding other hold buffers) 590
    SDFHx1_ASAP7_75t_L/D 87

Stitching the chains again once the leaf nets are known (F) took the hold buffers from 2,523 to 1,045.

The F tree, worst setup path at SS, from the pin to a gate copy::

     1   19.3   19.4   28.6   40.5 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_L)
     1   22.3   21.6   53.2   93.7 ^ clock_trunk_2/Y (BUFx16f_ASAP7_75t_L)
     2    3.6   13.3   57.5  151.2 ^ clock_trunk_3/Y (BUFx16f_ASAP7_75t_L)
     2   16.6   20.2   29.7  180.9 ^ clkbuf_0_clock_trunk_3/Y (BUFx24_ASAP7_75t_L)
     1   10.3   15.5   35.5  216.3 ^ clkbuf_1_0_0_clock_trunk_3/Y (BUFx24_ASAP7_75t_L)
     4   24.1   26.2   39.5  255.9 ^ clkbuf_1_0_1_clock_trunk_3/Y (BUFx24_ASAP7_75t_L)
    11   43.8   39.5   40.6  296.5 ^ clkbuf_3_3_0_clock_trunk_3/Y (BUFx24_ASAP7_75t_L)
     4   14.9   22.7   75.7  372.2 ^ clkbuf_leaf_65_clock_trunk_3/Y (BUFx24_ASAP7_75t_L)
    23   17.5   58.9   46.1  449.6 ^ correlator/test_gate/gate_clone_6/GCLK (ICGx4_ASAP7_75t_L)

The common path is the three trunk buffers, about 150 ps, and the rest, about 260 ps, is not common. The trunk
is set by the clock pin on the west edge and the tree's root at the middle of the core, 198 um apart.

The banks' clocks lead their 74 interface registers by 36.8 to 78.4 ps (50 ps aimed at), as in cts_2, since the
taps are placed the same way.

Clock slew behind the gate copies
---------------------------------

Run :doc:`signoff_2` routed F's tree and read 138 ps of clock slew at SS behind the ``ICGx4`` copies, with
2,949 clock pins over 60 ps. Two more variants started from the 3_place database of signoff_2 (the RTL and
synthesis of commit 2e4e9a4), and the tree step now reports the worst clock-pin slew in its placement
estimate:

G
    F with ``ICGx8DC`` copies of at most 16 registers (354 copies). One copy, ``config_registers/active_gate/
    gate_clone_1``, clocked four ``cfg_len`` registers far from its twelve ``cfg_table`` registers, and read
    134 ps; 16 pins were over 60 ps.
H
    G with a copy split again while its registers spread over more than 30 um (``CLOCK_GATE_SPAN``).

::

    H: Clock tree: worst slew at a register's clock pin 39.7 ps at the slow corner
    H: Clock tree: register latency at the slow corner, min 390.6 mean 412.5 max 441.6 ps, spread 51.1 ps
    H: Clock tree: common path of 3 cells from the pin, 485 clock buffers, 459 clock gates
    H: Clock tree: timing repair added 885 cells, 853 of them hold buffers
    H: Clock tree: slow corner, setup WNS 0.14 ps TNS 0.0 ps, hold WNS 25.01 ps TNS 0.0 ps
    H: Clock tree: fast corner, setup WNS 173.21 ps TNS 0.0 ps, hold WNS 10.00 ps TNS 0.0 ps

Decision
--------

H is the flow from now on: ``CLOCK_TRUNK_STEP`` 100, ``CLOCK_GATE_FANOUT`` 16, ``CLOCK_GATE_SPAN`` 30,
``CLOCK_GATE_MASTER`` ``ICGx8DC_ASAP7_75t_L``, ``CTS_ARGS`` with ``-clk_nets clock_trunk_3``, early gates padded
only, and the chains stitched again in the tree's own step. G and H were not taken through global route here.

Global route of F
-----------------

``make do-5_1_grt`` on F, 6 threads. Global route converged without overflow after two extra iterations, with
616,496 um of wire (615,588 in cts_2)::

    M2              857803        279418           32.57%             0 /  0 /  0
    M3             1151688        280538           24.36%             0 /  0 /  0
    M6              638053         78733           12.34%             0 /  0 /  0
    Total          5080137        822760           16.20%             0 /  0 /  0

``repair_design`` split 153 nets over the new fanout limit of 48 (the placement of this run predates the
limit). Setup repair started at -439 ps on the scan enable of the gate copies (a flow-only path, since sign-off
holds ``scan_en`` constant in both modes) and ended at -7.2 ps on one endpoint, where cts_2 ended at +0.065 ps.
Hold repair inserted 128 buffers, against 455 in cts_2::

    final |       5 |     724 |      102 |      5 |    32 |    +0.1% |   -7.216 |       -7.2 |       -7.2 |      1 | correlator/shifted_x\[18\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 128 hold buffers.

Not checked: detailed route, the congestion check and the shift mode were not run on this variant.
