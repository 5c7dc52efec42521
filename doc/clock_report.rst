.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-27 02:36) and goral_qe variant base (sign-off run goral_qe of 2026-12-26 23:26) at commit 5204511c9958 with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.103
     - 3.008
     - 3.103
     - 0.096
     - pass
   * - clock and reset
     - 9
     - 2.974
     - 3.030
     - 2.974
     - 3.030
     - 0.057
     - pass
   * - control ring
     - 438
     - 2.895
     - 2.960
     - 2.895
     - 2.960
     - 0.065
     - pass
   * - egress
     - 125
     - 2.950
     - 3.120
     - 2.950
     - 3.120
     - 0.169
     - pass
   * - ingress
     - 167
     - 2.969
     - 3.032
     - 2.969
     - 3.032
     - 0.063
     - pass
   * - line slice 0
     - 552
     - 2.850
     - 3.199
     - 2.850
     - 3.199
     - 0.350
     - pass
   * - line slice 1
     - 552
     - 2.827
     - 3.024
     - 2.827
     - 3.024
     - 0.198
     - pass
   * - line slice 2
     - 552
     - 2.843
     - 3.123
     - 2.843
     - 3.123
     - 0.280
     - pass
   * - line slice 3
     - 552
     - 2.892
     - 3.120
     - 2.892
     - 3.120
     - 0.228
     - pass
   * - line slice 4
     - 552
     - 2.929
     - 3.094
     - 2.929
     - 3.094
     - 0.165
     - pass
   * - line slice 5
     - 552
     - 2.956
     - 3.087
     - 2.956
     - 3.087
     - 0.131
     - pass
   * - line slice 6
     - 552
     - 2.982
     - 3.070
     - 2.982
     - 3.070
     - 0.088
     - pass
   * - out_clk divider
     - 1
     - 2.217
     - 2.217
     - 2.217
     - 2.217
     -
     - pass
   * - out_clk pad
     - 1
     - 2.797
     - 2.797
     - 2.797
     - 2.797
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.907
     - 2.950
     - 2.907
     - 2.950
     - 0.043
     - pass
   * - goral_qe clock pin
     - 1
     - 1.992
     - 1.992
     - 1.992
     - 1.992
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.881
     - 2.940
     - 2.881
     - 2.940
     - 0.059
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.074
     - 2.074
     - 2.923
     - 2.923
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
     - 2.068
     - 2.068
     - 2.917
     - 2.917
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.090
     - 2.090
     - 2.939
     - 2.939
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.156
     - 2.156
     - 3.005
     - 3.005
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.093
     - 2.093
     - 2.942
     - 2.942
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.063
     - 2.063
     - 2.911
     - 2.911
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.382
     - 2.382
     - 3.230
     - 3.230
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.215
     - 2.215
     - 3.064
     - 3.064
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.202
     - 2.202
     - 3.051
     - 3.051
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.797 to 3.230 ns, a window of 0.433 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to u_qe/u_circuit_ram/u_macro/A_CLK. goral_qe's clock pin is reached at 1.992 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.217 ns; counted as a flop it would make the window 1.014 ns.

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
     - 1.311
     - 1.359
     - 1.311
     - 1.359
     - 0.047
     - pass
   * - clock and reset
     - 9
     - 1.276
     - 1.318
     - 1.276
     - 1.318
     - 0.042
     - pass
   * - control ring
     - 438
     - 1.247
     - 1.289
     - 1.247
     - 1.289
     - 0.042
     - pass
   * - egress
     - 125
     - 1.282
     - 1.371
     - 1.282
     - 1.371
     - 0.089
     - pass
   * - ingress
     - 167
     - 1.254
     - 1.319
     - 1.254
     - 1.319
     - 0.065
     - pass
   * - line slice 0
     - 552
     - 1.231
     - 1.480
     - 1.231
     - 1.480
     - 0.249
     - pass
   * - line slice 1
     - 552
     - 1.216
     - 1.325
     - 1.216
     - 1.325
     - 0.108
     - pass
   * - line slice 2
     - 552
     - 1.226
     - 1.391
     - 1.226
     - 1.391
     - 0.165
     - pass
   * - line slice 3
     - 552
     - 1.242
     - 1.403
     - 1.242
     - 1.403
     - 0.161
     - pass
   * - line slice 4
     - 552
     - 1.273
     - 1.350
     - 1.273
     - 1.350
     - 0.077
     - pass
   * - line slice 5
     - 552
     - 1.294
     - 1.355
     - 1.294
     - 1.355
     - 0.060
     - pass
   * - line slice 6
     - 552
     - 1.299
     - 1.341
     - 1.299
     - 1.341
     - 0.042
     - pass
   * - out_clk divider
     - 1
     - 0.993
     - 0.993
     - 0.993
     - 0.993
     -
     - pass
   * - out_clk pad
     - 1
     - 1.239
     - 1.239
     - 1.239
     - 1.239
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.254
     - 1.286
     - 1.254
     - 1.286
     - 0.033
     - pass
   * - goral_qe clock pin
     - 1
     - 0.879
     - 0.879
     - 0.879
     - 0.879
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.286
     - 1.336
     - 1.286
     - 1.336
     - 0.050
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
     - 0.872
     - 0.872
     - 1.213
     - 1.213
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.933
     - 0.933
     - 1.274
     - 1.274
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 0.906
     - 0.906
     - 1.247
     - 1.247
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.892
     - 0.892
     - 1.233
     - 1.233
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.058
     - 1.058
     - 1.399
     - 1.399
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 0.978
     - 0.978
     - 1.319
     - 1.319
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 0.973
     - 0.973
     - 1.314
     - 1.314
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.187 to 1.480 ns, a window of 0.293 ns (within the 0.6 ns limit), from g_slice[1].u_slice/u_sram/u_macro/A_CLK to g_slice[0].u_slice/g_ingress[2].g_word[0].word_q[3]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.879 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.993 ns; counted as a flop it would make the window 0.487 ns.

