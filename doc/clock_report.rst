.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-28 08:26) and goral_qe variant base (sign-off run goral_qe of 2026-12-27 23:56) at commit 1d0fb4e4f770 with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.062
     - 3.102
     - 3.062
     - 3.102
     - 0.040
     - pass
   * - clock and reset
     - 9
     - 2.842
     - 2.890
     - 2.842
     - 2.890
     - 0.049
     - pass
   * - control ring
     - 438
     - 2.764
     - 3.004
     - 2.764
     - 3.004
     - 0.240
     - pass
   * - egress
     - 135
     - 2.925
     - 3.002
     - 2.925
     - 3.002
     - 0.076
     - pass
   * - ingress
     - 167
     - 2.840
     - 3.063
     - 2.840
     - 3.063
     - 0.224
     - pass
   * - line slice 0
     - 552
     - 2.877
     - 3.086
     - 2.877
     - 3.086
     - 0.209
     - pass
   * - line slice 1
     - 552
     - 2.859
     - 3.022
     - 2.859
     - 3.022
     - 0.164
     - pass
   * - line slice 2
     - 552
     - 2.853
     - 3.081
     - 2.853
     - 3.081
     - 0.229
     - pass
   * - line slice 3
     - 552
     - 2.880
     - 3.009
     - 2.880
     - 3.009
     - 0.128
     - pass
   * - line slice 4
     - 552
     - 2.923
     - 3.090
     - 2.923
     - 3.090
     - 0.167
     - pass
   * - line slice 5
     - 552
     - 2.979
     - 3.032
     - 2.979
     - 3.032
     - 0.053
     - pass
   * - line slice 6
     - 552
     - 2.933
     - 3.059
     - 2.933
     - 3.059
     - 0.125
     - pass
   * - out_clk divider
     - 1
     - 2.022
     - 2.022
     - 2.022
     - 2.022
     -
     - pass
   * - out_clk pad
     - 1
     - 2.623
     - 2.623
     - 2.623
     - 2.623
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.779
     - 2.791
     - 2.779
     - 2.791
     - 0.012
     - pass
   * - goral_qe clock pin
     - 1
     - 1.989
     - 1.989
     - 1.989
     - 1.989
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.860
     - 2.919
     - 2.860
     - 2.919
     - 0.059
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.016
     - 2.016
     - 2.865
     - 2.865
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 2.022
     - 2.022
     - 2.870
     - 2.870
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.091
     - 2.091
     - 2.940
     - 2.940
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.085
     - 2.085
     - 2.934
     - 2.934
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.067
     - 2.067
     - 2.916
     - 2.916
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.108
     - 2.108
     - 2.957
     - 2.957
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.060
     - 2.060
     - 2.909
     - 2.909
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.363
     - 2.363
     - 3.212
     - 3.212
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.197
     - 2.197
     - 3.046
     - 3.046
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.184
     - 2.184
     - 3.033
     - 3.033
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.623 to 3.212 ns, a window of 0.589 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to u_qe/u_circuit_ram/u_macro/A_CLK. goral_qe's clock pin is reached at 1.989 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.022 ns; counted as a flop it would make the window 1.190 ns.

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
     - 1.351
     - 1.378
     - 1.351
     - 1.378
     - 0.027
     - pass
   * - clock and reset
     - 9
     - 1.215
     - 1.256
     - 1.215
     - 1.256
     - 0.040
     - pass
   * - control ring
     - 438
     - 1.192
     - 1.331
     - 1.192
     - 1.331
     - 0.139
     - pass
   * - egress
     - 135
     - 1.282
     - 1.315
     - 1.282
     - 1.315
     - 0.033
     - pass
   * - ingress
     - 167
     - 1.208
     - 1.354
     - 1.208
     - 1.354
     - 0.146
     - pass
   * - line slice 0
     - 552
     - 1.231
     - 1.355
     - 1.231
     - 1.355
     - 0.124
     - pass
   * - line slice 1
     - 552
     - 1.231
     - 1.319
     - 1.231
     - 1.319
     - 0.087
     - pass
   * - line slice 2
     - 552
     - 1.237
     - 1.369
     - 1.237
     - 1.369
     - 0.133
     - pass
   * - line slice 3
     - 552
     - 1.241
     - 1.323
     - 1.241
     - 1.323
     - 0.082
     - pass
   * - line slice 4
     - 552
     - 1.276
     - 1.427
     - 1.276
     - 1.427
     - 0.152
     - pass
   * - line slice 5
     - 552
     - 1.296
     - 1.339
     - 1.296
     - 1.339
     - 0.043
     - pass
   * - line slice 6
     - 552
     - 1.279
     - 1.349
     - 1.279
     - 1.349
     - 0.069
     - pass
   * - out_clk divider
     - 1
     - 0.908
     - 0.908
     - 0.908
     - 0.908
     -
     - pass
   * - out_clk pad
     - 1
     - 1.155
     - 1.155
     - 1.155
     - 1.155
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.203
     - 1.215
     - 1.203
     - 1.215
     - 0.012
     - pass
   * - goral_qe clock pin
     - 1
     - 0.874
     - 0.874
     - 0.874
     - 0.874
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.269
     - 1.319
     - 1.269
     - 1.319
     - 0.050
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 0.839
     - 0.839
     - 1.180
     - 1.180
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 0.841
     - 0.841
     - 1.182
     - 1.182
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 0.873
     - 0.873
     - 1.214
     - 1.214
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.869
     - 0.869
     - 1.210
     - 1.210
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.900
     - 0.900
     - 1.241
     - 1.241
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 0.913
     - 0.913
     - 1.254
     - 1.254
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.896
     - 0.896
     - 1.237
     - 1.237
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.041
     - 1.041
     - 1.382
     - 1.382
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 0.961
     - 0.961
     - 1.302
     - 1.302
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 0.957
     - 0.957
     - 1.298
     - 1.298
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.155 to 1.427 ns, a window of 0.272 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to g_slice[4].u_slice/g_ingress[0].g_word[0].word_q[1]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.874 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.908 ns; counted as a flop it would make the window 0.519 ns.

