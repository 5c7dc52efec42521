.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-26 13:43) and goral_qe variant base (sign-off run goral_qe of 2026-12-26 11:10) at commit 44fec114c69e with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

.. list-table:: clk_core sinks at slow_1p08V_125C (ns)
   :header-rows: 1

   * - Group
     - Sinks
     - Insertion min
     - Insertion max
     - Effective min
     - Effective max
     - Spread
     - Result
   * - buffer control
     - 28
     - 3.006
     - 3.098
     - 3.006
     - 3.098
     - 0.092
     - pass
   * - clock and reset
     - 9
     - 2.972
     - 3.004
     - 2.972
     - 3.004
     - 0.033
     - pass
   * - control ring
     - 438
     - 2.919
     - 2.981
     - 2.919
     - 2.981
     - 0.063
     - pass
   * - egress
     - 125
     - 2.979
     - 3.175
     - 2.979
     - 3.175
     - 0.196
     - pass
   * - ingress
     - 167
     - 2.969
     - 3.008
     - 2.969
     - 3.008
     - 0.039
     - pass
   * - line slice 0
     - 552
     - 2.863
     - 3.218
     - 2.863
     - 3.218
     - 0.355
     - pass
   * - line slice 1
     - 552
     - 2.894
     - 3.039
     - 2.894
     - 3.039
     - 0.145
     - pass
   * - line slice 2
     - 552
     - 2.845
     - 3.291
     - 2.845
     - 3.291
     - 0.446
     - pass
   * - line slice 3
     - 552
     - 2.894
     - 3.142
     - 2.894
     - 3.142
     - 0.248
     - pass
   * - line slice 4
     - 552
     - 2.981
     - 3.088
     - 2.981
     - 3.088
     - 0.108
     - pass
   * - line slice 5
     - 552
     - 2.976
     - 3.111
     - 2.976
     - 3.111
     - 0.135
     - pass
   * - line slice 6
     - 552
     - 2.979
     - 3.081
     - 2.979
     - 3.081
     - 0.102
     - pass
   * - out_clk divider
     - 1
     - 2.214
     - 2.214
     - 2.214
     - 2.214
     -
     - pass
   * - out_clk pad
     - 1
     - 2.794
     - 2.794
     - 2.794
     - 2.794
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.922
     - 2.967
     - 2.922
     - 2.967
     - 0.044
     - pass
   * - goral_qe clock pin
     - 1
     - 2.101
     - 2.101
     - 2.101
     - 2.101
     -
     - pass
   * - goral_qe registers
     - 2067
     - 3.009
     - 3.099
     - 3.009
     - 3.099
     - 0.090
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.075
     - 2.075
     - 2.924
     - 2.924
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 2.039
     - 2.039
     - 2.888
     - 2.888
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.072
     - 2.072
     - 2.921
     - 2.921
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.100
     - 2.100
     - 2.949
     - 2.949
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.162
     - 2.162
     - 3.011
     - 3.011
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.090
     - 2.090
     - 2.939
     - 2.939
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.087
     - 2.087
     - 2.936
     - 2.936
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.472
     - 2.472
     - 3.321
     - 3.321
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.322
     - 2.322
     - 3.171
     - 3.171
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.325
     - 2.325
     - 3.174
     - 3.174
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.794 to 3.321 ns, a window of 0.526 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to u_qe/u_circuit_ram/u_macro/A_CLK. goral_qe's clock pin is reached at 2.101 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.214 ns; counted as a flop it would make the window 1.107 ns.

.. list-table:: clk_core sinks at fast_1p32V_m40C (ns)
   :header-rows: 1

   * - Group
     - Sinks
     - Insertion min
     - Insertion max
     - Effective min
     - Effective max
     - Spread
     - Result
   * - buffer control
     - 28
     - 1.304
     - 1.351
     - 1.304
     - 1.351
     - 0.046
     - pass
   * - clock and reset
     - 9
     - 1.270
     - 1.300
     - 1.270
     - 1.300
     - 0.031
     - pass
   * - control ring
     - 438
     - 1.251
     - 1.294
     - 1.251
     - 1.294
     - 0.043
     - pass
   * - egress
     - 125
     - 1.296
     - 1.405
     - 1.296
     - 1.405
     - 0.109
     - pass
   * - ingress
     - 167
     - 1.262
     - 1.303
     - 1.262
     - 1.303
     - 0.041
     - pass
   * - line slice 0
     - 552
     - 1.236
     - 1.485
     - 1.236
     - 1.485
     - 0.250
     - pass
   * - line slice 1
     - 552
     - 1.254
     - 1.327
     - 1.254
     - 1.327
     - 0.073
     - pass
   * - line slice 2
     - 552
     - 1.225
     - 1.482
     - 1.225
     - 1.482
     - 0.257
     - pass
   * - line slice 3
     - 552
     - 1.244
     - 1.433
     - 1.244
     - 1.433
     - 0.189
     - pass
   * - line slice 4
     - 552
     - 1.284
     - 1.355
     - 1.284
     - 1.355
     - 0.072
     - pass
   * - line slice 5
     - 552
     - 1.294
     - 1.359
     - 1.294
     - 1.359
     - 0.065
     - pass
   * - line slice 6
     - 552
     - 1.296
     - 1.340
     - 1.296
     - 1.340
     - 0.044
     - pass
   * - out_clk divider
     - 1
     - 0.988
     - 0.988
     - 0.988
     - 0.988
     -
     - pass
   * - out_clk pad
     - 1
     - 1.234
     - 1.234
     - 1.234
     - 1.234
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.257
     - 1.292
     - 1.257
     - 1.292
     - 0.035
     - pass
   * - goral_qe clock pin
     - 1
     - 0.927
     - 0.927
     - 0.927
     - 0.927
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.350
     - 1.410
     - 1.350
     - 1.410
     - 0.060
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 0.866
     - 0.866
     - 1.207
     - 1.207
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 0.846
     - 0.846
     - 1.187
     - 1.187
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 0.866
     - 0.866
     - 1.207
     - 1.207
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.875
     - 0.875
     - 1.216
     - 1.216
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.927
     - 0.927
     - 1.268
     - 1.268
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 0.903
     - 0.903
     - 1.244
     - 1.244
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.903
     - 0.903
     - 1.244
     - 1.244
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.094
     - 1.094
     - 1.435
     - 1.435
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 1.024
     - 1.024
     - 1.365
     - 1.365
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 1.027
     - 1.027
     - 1.368
     - 1.368
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.187 to 1.485 ns, a window of 0.298 ns (within the 0.6 ns limit), from g_slice[1].u_slice/u_sram/u_macro/A_CLK to g_slice[0].u_slice/g_ingress[2].g_word[0].word_q[24]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.927 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.988 ns; counted as a flop it would make the window 0.497 ns.

