.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-27 07:56) and goral_qe variant base (sign-off run goral_qe of 2026-12-27 04:47) at commit a5d8f0ca315f with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.014
     - 3.110
     - 3.014
     - 3.110
     - 0.096
     - pass
   * - clock and reset
     - 9
     - 2.972
     - 3.028
     - 2.972
     - 3.028
     - 0.056
     - pass
   * - control ring
     - 438
     - 2.893
     - 2.960
     - 2.893
     - 2.960
     - 0.067
     - pass
   * - egress
     - 125
     - 2.953
     - 3.120
     - 2.953
     - 3.120
     - 0.167
     - pass
   * - ingress
     - 167
     - 2.967
     - 3.032
     - 2.967
     - 3.032
     - 0.065
     - pass
   * - line slice 0
     - 552
     - 2.845
     - 3.158
     - 2.845
     - 3.158
     - 0.314
     - pass
   * - line slice 1
     - 552
     - 2.828
     - 3.034
     - 2.828
     - 3.034
     - 0.206
     - pass
   * - line slice 2
     - 552
     - 2.841
     - 3.112
     - 2.841
     - 3.112
     - 0.271
     - pass
   * - line slice 3
     - 552
     - 2.893
     - 3.120
     - 2.893
     - 3.120
     - 0.227
     - pass
   * - line slice 4
     - 552
     - 2.928
     - 3.094
     - 2.928
     - 3.094
     - 0.166
     - pass
   * - line slice 5
     - 552
     - 2.957
     - 3.086
     - 2.957
     - 3.086
     - 0.129
     - pass
   * - line slice 6
     - 552
     - 2.982
     - 3.068
     - 2.982
     - 3.068
     - 0.087
     - pass
   * - out_clk divider
     - 1
     - 2.189
     - 2.189
     - 2.189
     - 2.189
     -
     - pass
   * - out_clk pad
     - 1
     - 2.769
     - 2.769
     - 2.769
     - 2.769
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.907
     - 2.950
     - 2.907
     - 2.950
     - 0.042
     - pass
   * - goral_qe clock pin
     - 1
     - 1.997
     - 1.997
     - 1.997
     - 1.997
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.889
     - 2.947
     - 2.889
     - 2.947
     - 0.059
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
     - 2.038
     - 2.038
     - 2.887
     - 2.887
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.073
     - 2.073
     - 2.922
     - 2.922
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.104
     - 2.104
     - 2.953
     - 2.953
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.165
     - 2.165
     - 3.014
     - 3.014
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
     - 2.061
     - 2.061
     - 2.910
     - 2.910
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.389
     - 2.389
     - 3.238
     - 3.238
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.222
     - 2.222
     - 3.071
     - 3.071
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.209
     - 2.209
     - 3.058
     - 3.058
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.769 to 3.238 ns, a window of 0.468 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to u_qe/u_circuit_ram/u_macro/A_CLK. goral_qe's clock pin is reached at 1.997 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.189 ns; counted as a flop it would make the window 1.049 ns.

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
     - 1.314
     - 1.362
     - 1.314
     - 1.362
     - 0.048
     - pass
   * - clock and reset
     - 9
     - 1.276
     - 1.316
     - 1.276
     - 1.316
     - 0.040
     - pass
   * - control ring
     - 438
     - 1.246
     - 1.289
     - 1.246
     - 1.289
     - 0.043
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
     - 1.253
     - 1.319
     - 1.253
     - 1.319
     - 0.066
     - pass
   * - line slice 0
     - 552
     - 1.229
     - 1.454
     - 1.229
     - 1.454
     - 0.225
     - pass
   * - line slice 1
     - 552
     - 1.218
     - 1.328
     - 1.218
     - 1.328
     - 0.110
     - pass
   * - line slice 2
     - 552
     - 1.226
     - 1.388
     - 1.226
     - 1.388
     - 0.162
     - pass
   * - line slice 3
     - 552
     - 1.244
     - 1.401
     - 1.244
     - 1.401
     - 0.157
     - pass
   * - line slice 4
     - 552
     - 1.273
     - 1.348
     - 1.273
     - 1.348
     - 0.076
     - pass
   * - line slice 5
     - 552
     - 1.294
     - 1.352
     - 1.294
     - 1.352
     - 0.058
     - pass
   * - line slice 6
     - 552
     - 1.300
     - 1.339
     - 1.300
     - 1.339
     - 0.039
     - pass
   * - out_clk divider
     - 1
     - 0.974
     - 0.974
     - 0.974
     - 0.974
     -
     - pass
   * - out_clk pad
     - 1
     - 1.220
     - 1.220
     - 1.220
     - 1.220
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.254
     - 1.286
     - 1.254
     - 1.286
     - 0.032
     - pass
   * - goral_qe clock pin
     - 1
     - 0.881
     - 0.881
     - 0.881
     - 0.881
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.288
     - 1.338
     - 1.288
     - 1.338
     - 0.050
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
     - 0.867
     - 0.867
     - 1.208
     - 1.208
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.876
     - 0.876
     - 1.218
     - 1.218
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.936
     - 0.936
     - 1.277
     - 1.277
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
     - 0.891
     - 0.891
     - 1.232
     - 1.232
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.060
     - 1.060
     - 1.401
     - 1.401
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 0.980
     - 0.980
     - 1.321
     - 1.321
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 0.975
     - 0.975
     - 1.316
     - 1.316
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.187 to 1.454 ns, a window of 0.267 ns (within the 0.6 ns limit), from g_slice[1].u_slice/u_sram/u_macro/A_CLK to g_slice[0].u_slice/g_ingress[2].g_word[0].word_q[7]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.881 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.974 ns; counted as a flop it would make the window 0.480 ns.

