.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-26 17:20) and goral_qe variant base (sign-off run goral_qe of 2026-12-26 14:43) at commit bb80aa1ad1aa with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.008
     - 3.094
     - 3.008
     - 3.094
     - 0.086
     - pass
   * - clock and reset
     - 9
     - 2.969
     - 3.000
     - 2.969
     - 3.000
     - 0.031
     - pass
   * - control ring
     - 438
     - 2.919
     - 2.981
     - 2.919
     - 2.981
     - 0.062
     - pass
   * - egress
     - 125
     - 2.966
     - 3.154
     - 2.966
     - 3.154
     - 0.188
     - pass
   * - ingress
     - 167
     - 2.967
     - 3.004
     - 2.967
     - 3.004
     - 0.037
     - pass
   * - line slice 0
     - 552
     - 2.862
     - 3.211
     - 2.862
     - 3.211
     - 0.349
     - pass
   * - line slice 1
     - 552
     - 2.889
     - 3.041
     - 2.889
     - 3.041
     - 0.151
     - pass
   * - line slice 2
     - 552
     - 2.842
     - 3.296
     - 2.842
     - 3.296
     - 0.453
     - pass
   * - line slice 3
     - 552
     - 2.884
     - 3.147
     - 2.884
     - 3.147
     - 0.262
     - pass
   * - line slice 4
     - 552
     - 2.981
     - 3.091
     - 2.981
     - 3.091
     - 0.110
     - pass
   * - line slice 5
     - 552
     - 2.976
     - 3.114
     - 2.976
     - 3.114
     - 0.138
     - pass
   * - line slice 6
     - 552
     - 2.969
     - 3.086
     - 2.969
     - 3.086
     - 0.117
     - pass
   * - out_clk divider
     - 1
     - 2.211
     - 2.211
     - 2.211
     - 2.211
     -
     - pass
   * - out_clk pad
     - 1
     - 2.791
     - 2.791
     - 2.791
     - 2.791
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.923
     - 2.967
     - 2.923
     - 2.967
     - 0.044
     - pass
   * - goral_qe clock pin
     - 1
     - 2.102
     - 2.102
     - 2.102
     - 2.102
     -
     - pass
   * - goral_qe registers
     - 2067
     - 3.009
     - 3.098
     - 3.009
     - 3.098
     - 0.089
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.073
     - 2.073
     - 2.921
     - 2.921
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 2.041
     - 2.041
     - 2.889
     - 2.889
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.080
     - 2.080
     - 2.928
     - 2.928
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.098
     - 2.098
     - 2.947
     - 2.947
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.167
     - 2.167
     - 3.016
     - 3.016
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.089
     - 2.089
     - 2.938
     - 2.938
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.088
     - 2.088
     - 2.937
     - 2.937
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.472
     - 2.472
     - 3.320
     - 3.320
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.322
     - 2.322
     - 3.170
     - 3.170
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.325
     - 2.325
     - 3.173
     - 3.173
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.791 to 3.320 ns, a window of 0.529 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to u_qe/u_circuit_ram/u_macro/A_CLK. goral_qe's clock pin is reached at 2.102 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.211 ns; counted as a flop it would make the window 1.110 ns.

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
     - 1.348
     - 1.304
     - 1.348
     - 0.044
     - pass
   * - clock and reset
     - 9
     - 1.269
     - 1.298
     - 1.269
     - 1.298
     - 0.030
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
     - 1.289
     - 1.393
     - 1.289
     - 1.393
     - 0.103
     - pass
   * - ingress
     - 167
     - 1.262
     - 1.301
     - 1.262
     - 1.301
     - 0.039
     - pass
   * - line slice 0
     - 552
     - 1.235
     - 1.476
     - 1.235
     - 1.476
     - 0.241
     - pass
   * - line slice 1
     - 552
     - 1.253
     - 1.329
     - 1.253
     - 1.329
     - 0.076
     - pass
   * - line slice 2
     - 552
     - 1.224
     - 1.485
     - 1.224
     - 1.485
     - 0.260
     - pass
   * - line slice 3
     - 552
     - 1.241
     - 1.438
     - 1.241
     - 1.438
     - 0.197
     - pass
   * - line slice 4
     - 552
     - 1.283
     - 1.359
     - 1.283
     - 1.359
     - 0.077
     - pass
   * - line slice 5
     - 552
     - 1.295
     - 1.361
     - 1.295
     - 1.361
     - 0.066
     - pass
   * - line slice 6
     - 552
     - 1.292
     - 1.342
     - 1.292
     - 1.342
     - 0.049
     - pass
   * - out_clk divider
     - 1
     - 0.987
     - 0.987
     - 0.987
     - 0.987
     -
     - pass
   * - out_clk pad
     - 1
     - 1.233
     - 1.233
     - 1.233
     - 1.233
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
     - 1.349
     - 1.409
     - 1.349
     - 1.409
     - 0.060
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 0.865
     - 0.865
     - 1.206
     - 1.206
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 0.847
     - 0.847
     - 1.188
     - 1.188
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 0.869
     - 0.869
     - 1.210
     - 1.210
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.874
     - 0.874
     - 1.215
     - 1.215
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.930
     - 0.930
     - 1.271
     - 1.271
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
     - 1.093
     - 1.093
     - 1.434
     - 1.434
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

At fast_1p32V_m40C the effective arrivals span 1.188 to 1.485 ns, a window of 0.297 ns (within the 0.6 ns limit), from g_slice[1].u_slice/u_sram/u_macro/A_CLK to g_slice[2].u_slice/slice_word[23]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.927 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.987 ns; counted as a flop it would make the window 0.498 ns.

