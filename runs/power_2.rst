Run power_2: where release 1.1 draws its power
==============================================

Release 1.1's power, from sign-off's power check in run signoff_9, split by ``make power-table RUN=signoff_9`` as
in ``runs/power_1.rst`` (release 1.0). Every figure that includes the banks is an estimate from their
typical-only model; a memory model that charged an idle cycle less than an active one would show a smaller
saving than the one below.

Before and after (mW at TT on the workload; instances)::

    part                                  release 1.0 (power_1)    release 1.1 (power_2)
    the eight banks                        24.94      8             6.01      8
    clock tree buffers                     10.73    523            12.05  1,279
    clock gates                             1.16    459             1.21    483
    registers                               8.84 11,331             8.78 11,331
    hold cells                              0.20  8,839             0.19  7,441
    other buffers and inverters             2.44 13,364             2.41 13,541
    other logic                             5.90 57,125             5.91 57,117
    leakage (included above)                1.22                    1.22
    total (sign-off's power_mw)            54.20                   36.56

The table::

    sign-off's figures: power_mw 36.56, clock_power_mw 13.58, sequential_power_mw 8.78, combinational_power_mw 8.18, macro_power_mw 6.01, leakage_power_mw 1.22, internal_power_mw 24.91, switching_power_mw 10.43
    
    part                                                                mW  instances
    the eight fakeram_256x64 banks                                    6.01          8
    clock tree buffers (trunk, tree, taps, feeds, delay buffers)     12.05      1,279
    clock gates                                                       1.21        483
    registers                                                         8.78     11,331
    hold cells                                                        0.19      7,441
    other buffers and inverters (repair, port, synthesis)             2.41     13,541
    other logic                                                       5.91     57,117
    tap and fill cells                                                0.00    143,257
    leakage of all cells (included above)                             1.22
    sum of the instances                                             36.56    234,457
    

By unit (mW)::

    unit                     bank clock_buffer   clock_gate     register    hold_cell repair_buffe  other_logic     physical    total
    bank[0].ram             0.765        0.000        0.017        0.131        0.010        0.008        0.002        0.000    0.934
    bank[1].ram             0.765        0.000        0.018        0.131        0.013        0.008        0.002        0.000    0.937
    bank[2].ram             0.765        0.000        0.018        0.132        0.007        0.011        0.002        0.000    0.934
    bank[3].ram             0.736        0.000        0.018        0.131        0.001        0.015        0.002        0.000    0.903
    bank[4].ram             0.764        0.000        0.017        0.131        0.000        0.021        0.003        0.000    0.938
    bank[5].ram             0.765        0.000        0.018        0.133        0.004        0.017        0.003        0.000    0.939
    bank[6].ram             0.764        0.000        0.017        0.131        0.008        0.017        0.002        0.000    0.940
    bank[7].ram             0.689        0.000        0.016        0.127        0.010        0.014        0.002        0.000    0.857
    bank_ctrl               0.000        0.000        0.000        0.120        0.003        0.061        0.095        0.000    0.280
    combiner                0.000        0.000        0.552        1.810        0.007        0.784        4.186        0.000    7.339
    config_registers        0.000        0.000        0.081        0.050        0.000        0.000        0.000        0.000    0.130
    correlator              0.000        0.000        0.299        0.657        0.000        0.374        1.184        0.000    2.513
    drift_fit               0.000        0.000        0.000        0.850        0.000        0.001        0.020        0.000    0.871
    egress                  0.000        0.000        0.000        1.839        0.000        0.233        0.308        0.000    2.380
    ingress                 0.000        0.000        0.031        0.241        0.000        0.031        0.009        0.000    0.312
    reset_sync              0.000        0.000        0.000        0.004        0.000        0.000        0.000        0.000    0.004
    top                     0.000       12.053        0.000        0.000        0.121        0.810        0.054        0.000   13.039
    weight_gen              0.000        0.000        0.110        2.162        0.000        0.003        0.037        0.000    2.311
    
Clock buffers and gates by level and cell::

      level   1 BUFx24_ASAP7_75t_L                1    0.022 mW
      level   2 BUFx24_ASAP7_75t_L                1    0.025 mW
      level   3 BUFx16f_ASAP7_75t_L               1    0.013 mW
      level   4 BUFx24_ASAP7_75t_L                2    0.034 mW
      level   5 BUFx24_ASAP7_75t_L                3    0.057 mW
      level   6 BUFx24_ASAP7_75t_L                5    0.114 mW
      level   7 BUFx12f_ASAP7_75t_L               1    0.014 mW
      level   7 BUFx24_ASAP7_75t_L               12    0.234 mW
      level   7 BUFx2_ASAP7_75t_L                 3    0.008 mW
      level   7 BUFx4f_ASAP7_75t_L                1    0.006 mW
      level   8 BUFx12f_ASAP7_75t_L               1    0.011 mW
      level   8 BUFx24_ASAP7_75t_L               27    0.679 mW
      level   8 BUFx4f_ASAP7_75t_L                3    0.017 mW
      level   8 ICGx8DC_ASAP7_75t_L               1    0.005 mW
      level   9 BUFx24_ASAP7_75t_L              135    2.249 mW
      level   9 BUFx4f_ASAP7_75t_L                4    0.023 mW
      level   9 ICGx8DC_ASAP7_75t_L               3    0.015 mW
      level  10 BUFx24_ASAP7_75t_L               34    0.896 mW
      level  10 BUFx2_ASAP7_75t_L               467    1.092 mW
      level  10 ICGx8DC_ASAP7_75t_L              12    0.028 mW
      level  11 BUFx24_ASAP7_75t_L              229    4.972 mW
      level  11 BUFx2_ASAP7_75t_L               342    1.553 mW
      level  11 ICGx8DC_ASAP7_75t_L             125    0.356 mW
      level  12 BUFx2_ASAP7_75t_L                 7    0.032 mW
      level  12 ICGx8DC_ASAP7_75t_L             335    0.783 mW
      level  13 ICGx8DC_ASAP7_75t_L               7    0.025 mW

Registers and clock gates::

    registers: 11,331, of which 6,648 (58.7%) behind a clock gate
    register power: 2.42 mW behind gates, 6.36 mW free
    clock gates (RTL gate, [*] for each index)                  gates  registers      enable duty  register mW
    bank[*].ram/capture_gate                                        8        512   0.161 to 0.186        0.189
    bank[*].ram/ram_gate                                            8          0   0.186 to 0.211        0.000
    combiner/centre_gate                                            1        512   0.201 to 0.201        0.196
    combiner/datapath_gate                                          1        922   0.643 to 0.643        1.343
    config_registers/active_gate                                    1        788   0.000 to 0.000        0.003
    config_registers/header_gate                                    1         20   0.000 to 0.000        0.001
    config_registers/weight_beat[*].gate                           16        768   0.000 to 0.000        0.046
    correlator/mac_gate                                             1        730   0.402 to 0.402        0.560
    correlator/test_gate                                            1        732   0.017 to 0.017        0.025
    ingress/beat_gate                                               1         64   0.202 to 0.202        0.028
    ingress/hold_gate                                               1         64   0.201 to 0.201        0.026
    weight_gen/weight_row[*].weight_column[*].gate                 64      1,536   0.000 to 0.000        0.006

What changed
------------

- Banks: 24.94 to 6.01 mW. Each bank's clock gate opens in 18.6 to 21.1% of the cycles on the workload.
- Clock tree: 10.73 to 12.05 mW, 523 to 1,279 buffers. The tree step padded 816 gated branches with ``BUFx2``
  delay buffers (467 and 342 at levels 10 and 11, 2.6 mW), against 71 in release 1.0. The tree builder placed the
  free registers' tree some 28 ps later than in release 1.0 relative to the gated branches (free registers at
  439.4 ps at the tree step against 411.8), and the step pads every gated branch that leads them by more than half
  a 20 ps step. The cause of the later tree is not established (release 1.0's clustering, held fixed in a trial,
  gave a deeper tree). Mean latency at SS went from 375.6 to 415.2 ps; skew stayed at 48.8 ps. This is open.
- Registers: unchanged; no register group was gated in this release (the candidates are in power_1).
- Hold cells: 8,839 to 7,441 cells, and from about 860 to 454 um2 (5,962 ``HB1xp67``, 1,479 ``BUFx2``), from the
  ECO's hold margin and cell (README, release 1.1).
