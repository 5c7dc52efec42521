.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-28 04:12) and goral_qe variant base (sign-off run goral_qe of 2026-12-27 23:56) at commit c4e6d63a6071 with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 2.947
     - 2.983
     - 2.947
     - 2.983
     - 0.036
     - pass
   * - clock and reset
     - 9
     - 2.839
     - 2.888
     - 2.839
     - 2.888
     - 0.049
     - pass
   * - control ring
     - 438
     - 2.752
     - 3.038
     - 2.752
     - 3.038
     - 0.286
     - pass
   * - egress
     - 135
     - 2.903
     - 2.947
     - 2.903
     - 2.947
     - 0.044
     - pass
   * - ingress
     - 167
     - 2.831
     - 2.927
     - 2.831
     - 2.927
     - 0.096
     - pass
   * - line slice 0
     - 552
     - 2.826
     - 2.975
     - 2.826
     - 2.975
     - 0.150
     - pass
   * - line slice 1
     - 552
     - 2.816
     - 2.965
     - 2.816
     - 2.965
     - 0.148
     - pass
   * - line slice 2
     - 552
     - 2.828
     - 2.950
     - 2.828
     - 2.950
     - 0.123
     - pass
   * - line slice 3
     - 552
     - 2.826
     - 3.021
     - 2.826
     - 3.021
     - 0.195
     - pass
   * - line slice 4
     - 552
     - 2.892
     - 3.123
     - 2.892
     - 3.123
     - 0.230
     - pass
   * - line slice 5
     - 552
     - 2.906
     - 3.027
     - 2.906
     - 3.027
     - 0.121
     - pass
   * - line slice 6
     - 552
     - 2.876
     - 3.005
     - 2.876
     - 3.005
     - 0.128
     - pass
   * - out_clk divider
     - 1
     - 2.030
     - 2.030
     - 2.030
     - 2.030
     -
     - pass
   * - out_clk pad
     - 1
     - 2.632
     - 2.632
     - 2.632
     - 2.632
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.767
     - 2.779
     - 2.767
     - 2.779
     - 0.012
     - pass
   * - goral_qe clock pin
     - 1
     - 2.022
     - 2.022
     - 2.022
     - 2.022
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.903
     - 2.962
     - 2.903
     - 2.962
     - 0.059
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.021
     - 2.021
     - 2.870
     - 2.870
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 1.927
     - 1.927
     - 2.775
     - 2.775
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 1.973
     - 1.973
     - 2.822
     - 2.822
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.140
     - 2.140
     - 2.989
     - 2.989
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.068
     - 2.068
     - 2.917
     - 2.917
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.094
     - 2.094
     - 2.943
     - 2.943
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.079
     - 2.079
     - 2.928
     - 2.928
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.406
     - 2.406
     - 3.254
     - 3.254
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.239
     - 2.239
     - 3.088
     - 3.088
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.226
     - 2.226
     - 3.075
     - 3.075
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.632 to 3.254 ns, a window of 0.622 ns (over the 0.6 ns limit), from u_pad_e10_out_clk/c2p to u_qe/u_circuit_ram/u_macro/A_CLK. goral_qe's clock pin is reached at 2.022 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.030 ns; counted as a flop it would make the window 1.224 ns.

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
     - 1.330
     - 1.304
     - 1.330
     - 0.026
     - pass
   * - clock and reset
     - 9
     - 1.218
     - 1.257
     - 1.218
     - 1.257
     - 0.039
     - pass
   * - control ring
     - 438
     - 1.189
     - 1.357
     - 1.189
     - 1.357
     - 0.169
     - pass
   * - egress
     - 135
     - 1.270
     - 1.294
     - 1.270
     - 1.294
     - 0.024
     - pass
   * - ingress
     - 167
     - 1.206
     - 1.299
     - 1.206
     - 1.299
     - 0.093
     - pass
   * - line slice 0
     - 552
     - 1.212
     - 1.306
     - 1.212
     - 1.306
     - 0.094
     - pass
   * - line slice 1
     - 552
     - 1.226
     - 1.296
     - 1.226
     - 1.296
     - 0.070
     - pass
   * - line slice 2
     - 552
     - 1.216
     - 1.310
     - 1.216
     - 1.310
     - 0.094
     - pass
   * - line slice 3
     - 552
     - 1.224
     - 1.334
     - 1.224
     - 1.334
     - 0.111
     - pass
   * - line slice 4
     - 552
     - 1.263
     - 1.447
     - 1.263
     - 1.447
     - 0.184
     - pass
   * - line slice 5
     - 552
     - 1.272
     - 1.338
     - 1.272
     - 1.338
     - 0.066
     - pass
   * - line slice 6
     - 552
     - 1.270
     - 1.321
     - 1.270
     - 1.321
     - 0.052
     - pass
   * - out_clk divider
     - 1
     - 0.914
     - 0.914
     - 0.914
     - 0.914
     -
     - pass
   * - out_clk pad
     - 1
     - 1.162
     - 1.162
     - 1.162
     - 1.162
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.197
     - 1.210
     - 1.197
     - 1.210
     - 0.013
     - pass
   * - goral_qe clock pin
     - 1
     - 0.891
     - 0.891
     - 0.891
     - 0.891
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.290
     - 1.341
     - 1.290
     - 1.341
     - 0.050
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 0.840
     - 0.840
     - 1.181
     - 1.181
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 0.801
     - 0.801
     - 1.142
     - 1.142
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 0.825
     - 0.825
     - 1.166
     - 1.166
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.891
     - 0.891
     - 1.232
     - 1.232
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.903
     - 0.903
     - 1.244
     - 1.244
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 0.911
     - 0.911
     - 1.252
     - 1.252
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.907
     - 0.907
     - 1.248
     - 1.248
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.062
     - 1.062
     - 1.403
     - 1.403
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 0.983
     - 0.983
     - 1.324
     - 1.324
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 0.978
     - 0.978
     - 1.319
     - 1.319
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.142 to 1.447 ns, a window of 0.305 ns (within the 0.6 ns limit), from g_slice[1].u_slice/u_sram/u_macro/A_CLK to g_slice[4].u_slice/g_ingress[0].g_word[0].word_q[30]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.891 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.914 ns; counted as a flop it would make the window 0.533 ns.

