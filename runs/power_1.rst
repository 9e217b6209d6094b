Run power_1: where release 1.0 draws its power
==============================================

Release 1.0's power, measured by sign-off's power check in run signoff_8 (release 1.0 rebuilt from a clean clone;
every figure equal to signoff_7's) and split by ``make power-table`` (``scripts/classify_cells.tcl`` classifies
every instance of the final database; ``scripts/power_table.py`` sums sign-off's ``power/instances.tsv`` by kind,
unit and clock level, checks that the sum equals sign-off's ``power_mw`` within 0.5%, and reads the clock gates'
enable duty from sign-off's workload activity). Power is at TT on the testbench's workload at 1,105.92 MHz. Every
figure that includes the banks is an estimate: their Liberty model is typical-only, and it charges the same
internal energy on both edges of the clock pin in every cycle, whatever the chip enable.
``make test-power-table`` shows that the table fails on a classification without the banks.

The kinds: banks are the ``fakeram_256x64`` macros; clock tree buffers are the cells that drive a clock net
(trunk, tree, taps, feeds, delay buffers); hold cells are ``HB*`` cells and buffers named ``hold*`` by the
repair; the other buffers and inverters are every other ``BUF*`` and ``INV*`` cell (repair, port and synthesis
buffers); tap and fill cells draw nothing.

The table (``make power-table RUN=signoff_8``)::

    sign-off's figures: power_mw 54.20, clock_power_mw 12.29, sequential_power_mw 8.84, combinational_power_mw 8.13, macro_power_mw 24.94, leakage_power_mw 1.22, internal_power_mw 42.80, switching_power_mw 10.18
    
    part                                                                mW  instances
    the eight fakeram_256x64 banks                                   24.94          8
    clock tree buffers (trunk, tree, taps, feeds, delay buffers)     10.73        523
    clock gates                                                       1.16        459
    registers                                                         8.84     11,331
    hold cells                                                        0.20      8,839
    other buffers and inverters (repair, port, synthesis)             2.44     13,364
    other logic                                                       5.90     57,125
    tap and fill cells                                                0.00    142,469
    leakage of all cells (included above)                             1.22
    sum of the instances                                             54.20    234,118
    

By unit (mW)::

    unit                     bank clock_buffer   clock_gate     register    hold_cell repair_buffe  other_logic     physical    total
    bank[0].ram             3.116        0.000        0.013        0.137        0.033        0.008        0.002        0.000    3.309
    bank[1].ram             3.118        0.000        0.013        0.137        0.001        0.014        0.002        0.000    3.285
    bank[2].ram             3.115        0.000        0.013        0.137        0.001        0.015        0.002        0.000    3.283
    bank[3].ram             3.117        0.000        0.012        0.136        0.001        0.014        0.003        0.000    3.283
    bank[4].ram             3.132        0.000        0.013        0.138        0.001        0.017        0.002        0.000    3.304
    bank[5].ram             3.116        0.000        0.013        0.138        0.000        0.022        0.002        0.000    3.292
    bank[6].ram             3.115        0.000        0.012        0.138        0.000        0.024        0.002        0.000    3.292
    bank[7].ram             3.114        0.000        0.011        0.133        0.000        0.023        0.002        0.000    3.283
    bank_ctrl               0.000        0.000        0.000        0.121        0.000        0.059        0.096        0.000    0.275
    combiner                0.000        0.000        0.552        1.812        0.009        0.753        4.196        0.000    7.321
    config_registers        0.000        0.000        0.078        0.049        0.000        0.000        0.000        0.000    0.128
    correlator              0.000        0.000        0.293        0.662        0.000        0.352        1.161        0.000    2.468
    drift_fit               0.000        0.000        0.000        0.850        0.000        0.001        0.020        0.000    0.871
    egress                  0.000        0.000        0.000        1.842        0.000        0.233        0.304        0.000    2.379
    ingress                 0.000        0.000        0.036        0.240        0.000        0.029        0.009        0.000    0.314
    reset_sync              0.000        0.000        0.000        0.004        0.000        0.000        0.000        0.000    0.004
    top                     0.000       10.734        0.000        0.000        0.150        0.871        0.061        0.000   11.817
    weight_gen              0.000        0.000        0.095        2.161        0.000        0.003        0.037        0.000    2.296
    
Clock buffers and gates by level (cells between the pin and the cell's output) and cell::

      level   1 BUFx16f_ASAP7_75t_L               1    0.018 mW
      level   2 BUFx24_ASAP7_75t_L                1    0.024 mW
      level   3 BUFx16f_ASAP7_75t_L               1    0.013 mW
      level   4 BUFx24_ASAP7_75t_L                2    0.037 mW
      level   5 BUFx16f_ASAP7_75t_L               1    0.024 mW
      level   5 BUFx24_ASAP7_75t_L                3    0.057 mW
      level   5 BUFx2_ASAP7_75t_L                 5    0.012 mW
      level   6 BUFx10_ASAP7_75t_L                1    0.020 mW
      level   6 BUFx12f_ASAP7_75t_L               1    0.023 mW
      level   6 BUFx16f_ASAP7_75t_L               5    0.110 mW
      level   6 BUFx24_ASAP7_75t_L                4    0.082 mW
      level   7 BUFx12f_ASAP7_75t_L               6    0.129 mW
      level   7 BUFx24_ASAP7_75t_L               10    0.195 mW
      level   7 BUFx5_ASAP7_75t_L                 1    0.011 mW
      level   8 BUFx12f_ASAP7_75t_L               1    0.021 mW
      level   8 BUFx24_ASAP7_75t_L               25    0.640 mW
      level   9 BUFx24_ASAP7_75t_L              151    3.950 mW
      level  10 BUFx24_ASAP7_75t_L              230    5.029 mW
      level  10 BUFx2_ASAP7_75t_L                74    0.340 mW
      level  10 ICGx8DC_ASAP7_75t_L             385    1.076 mW
      level  11 ICGx8DC_ASAP7_75t_L              74    0.080 mW

Registers and clock gates::

    registers: 11,331, of which 6,648 (58.7%) behind a clock gate
    register power: 2.47 mW behind gates, 6.37 mW free
    clock gates (RTL gate, [*] for each index)                  gates  registers      enable duty  register mW
    bank[*].ram/capture_gate                                        8        512   0.161 to 0.186        0.229
    combiner/centre_gate                                            1        512   0.201 to 0.201        0.197
    combiner/datapath_gate                                          1        922   0.643 to 0.643        1.342
    config_registers/active_gate                                    1        788   0.000 to 0.000        0.003
    config_registers/header_gate                                    1         20   0.000 to 0.000        0.001
    config_registers/weight_beat[*].gate                           16        768   0.000 to 0.000        0.046
    correlator/mac_gate                                             1        730   0.402 to 0.402        0.565
    correlator/test_gate                                            1        732   0.017 to 0.017        0.025
    ingress/beat_gate                                               1         64   0.202 to 0.202        0.027
    ingress/hold_gate                                               1         64   0.201 to 0.201        0.026
    weight_gen/weight_row[*].weight_column[*].gate                 64      1,536   0.000 to 0.000        0.006

What the table shows
--------------------

- Banks: 24.94 mW, 46% of the block, 3.12 mW each, nearly all of it the clock pin's internal energy. The workload
  holds each bank's chip enable high in about 21% of the cycles, so a clock that toggles only in those cycles
  removes some 80% of it in this model (release 1.1's bank clock gate).
- Clock tree: 10.73 mW in 523 buffers, 9.0 mW of it in the 381 ``BUFx24`` at levels 9 and 10, the last two levels
  before the gates and registers. The tree builder uses only the largest buffer at those levels. Smaller leaf
  buffers are the next thing to judge for the tree's power; no run has tried them yet.
- Registers: 8.84 mW. 6,648 of 11,331 registers (58.7%) sit behind a clock gate and draw 2.47 mW; the 4,683 free
  registers draw 6.37 mW, mostly the clock pin's energy in every cycle. The free registers with the most power are
  in the weight generator (1,637, 2.16 mW: the rotation pipeline and its staging), the egress (1,358, 1.84 mW: the
  output FIFO) and the drift fit (641, 0.85 mW). Each works in bursts around a bundle, so gating them is the next
  register saving; it needs an RTL change and its own review, and is not in release 1.1.
- Gates' enable duty on the workload: the weight, table and configuration gates are almost never open (0.000), the
  correlator's test gate 0.017, the capture gates 0.16 to 0.19, the combiner's centre gate 0.20, its datapath gate
  0.64 and the correlator's multiply-accumulate gate 0.40.
- Hold cells: 8,839 cells (7,284 ``HB4xp67_ASAP7_75t_R``, 0.102 um2 each, and 1,555 ``BUFx2_ASAP7_75t_R``), 0.20 mW
  but about 860 um2. The timing ECO's 20 ps hold margin padded most scan links (see the README and release 1.1).
- Leakage: 1.22 mW, 2% of the block, so the threshold-voltage mix is not where the power is.
