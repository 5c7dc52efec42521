.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-28 16:06) and goral_qe variant base (sign-off run goral_qe of 2026-12-28 14:49) at commit 089c4072392d with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.058
     - 3.097
     - 3.058
     - 3.097
     - 0.039
     - pass
   * - clock and reset
     - 9
     - 2.847
     - 2.893
     - 2.847
     - 2.893
     - 0.046
     - pass
   * - control ring
     - 438
     - 2.763
     - 2.994
     - 2.763
     - 2.994
     - 0.231
     - pass
   * - egress
     - 135
     - 2.923
     - 2.994
     - 2.923
     - 2.994
     - 0.071
     - pass
   * - ingress
     - 167
     - 2.842
     - 3.056
     - 2.842
     - 3.056
     - 0.214
     - pass
   * - line slice 0
     - 552
     - 2.876
     - 3.082
     - 2.876
     - 3.082
     - 0.206
     - pass
   * - line slice 1
     - 552
     - 2.858
     - 3.013
     - 2.858
     - 3.013
     - 0.155
     - pass
   * - line slice 2
     - 552
     - 2.850
     - 3.075
     - 2.850
     - 3.075
     - 0.225
     - pass
   * - line slice 3
     - 552
     - 2.881
     - 3.009
     - 2.881
     - 3.009
     - 0.127
     - pass
   * - line slice 4
     - 552
     - 2.918
     - 3.091
     - 2.918
     - 3.091
     - 0.173
     - pass
   * - line slice 5
     - 552
     - 2.968
     - 3.026
     - 2.968
     - 3.026
     - 0.058
     - pass
   * - line slice 6
     - 552
     - 2.927
     - 3.055
     - 2.927
     - 3.055
     - 0.127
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
     - 2.793
     - 2.779
     - 2.793
     - 0.014
     - pass
   * - goral_qe clock pin
     - 1
     - 1.983
     - 1.983
     - 1.983
     - 1.983
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.854
     - 2.913
     - 2.854
     - 2.913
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
     - 2.023
     - 2.023
     - 2.872
     - 2.872
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.096
     - 2.096
     - 2.945
     - 2.945
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.088
     - 2.088
     - 2.937
     - 2.937
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.057
     - 2.057
     - 2.905
     - 2.905
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.099
     - 2.099
     - 2.948
     - 2.948
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.065
     - 2.065
     - 2.914
     - 2.914
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.357
     - 2.357
     - 3.206
     - 3.206
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.192
     - 2.192
     - 3.040
     - 3.040
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.179
     - 2.179
     - 3.027
     - 3.027
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.623 to 3.206 ns, a window of 0.583 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to u_qe/u_circuit_ram/u_macro/A_CLK. goral_qe's clock pin is reached at 1.983 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.022 ns; counted as a flop it would make the window 1.185 ns.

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
     - 1.346
     - 1.373
     - 1.346
     - 1.373
     - 0.027
     - pass
   * - clock and reset
     - 9
     - 1.219
     - 1.257
     - 1.219
     - 1.257
     - 0.038
     - pass
   * - control ring
     - 438
     - 1.191
     - 1.323
     - 1.191
     - 1.323
     - 0.132
     - pass
   * - egress
     - 135
     - 1.278
     - 1.309
     - 1.278
     - 1.309
     - 0.032
     - pass
   * - ingress
     - 167
     - 1.208
     - 1.348
     - 1.208
     - 1.348
     - 0.139
     - pass
   * - line slice 0
     - 552
     - 1.231
     - 1.351
     - 1.231
     - 1.351
     - 0.120
     - pass
   * - line slice 1
     - 552
     - 1.231
     - 1.318
     - 1.231
     - 1.318
     - 0.087
     - pass
   * - line slice 2
     - 552
     - 1.236
     - 1.364
     - 1.236
     - 1.364
     - 0.128
     - pass
   * - line slice 3
     - 552
     - 1.240
     - 1.315
     - 1.240
     - 1.315
     - 0.075
     - pass
   * - line slice 4
     - 552
     - 1.270
     - 1.429
     - 1.270
     - 1.429
     - 0.159
     - pass
   * - line slice 5
     - 552
     - 1.290
     - 1.330
     - 1.290
     - 1.330
     - 0.041
     - pass
   * - line slice 6
     - 552
     - 1.274
     - 1.345
     - 1.274
     - 1.345
     - 0.071
     - pass
   * - out_clk divider
     - 1
     - 0.906
     - 0.906
     - 0.906
     - 0.906
     -
     - pass
   * - out_clk pad
     - 1
     - 1.154
     - 1.154
     - 1.154
     - 1.154
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.203
     - 1.217
     - 1.203
     - 1.217
     - 0.014
     - pass
   * - goral_qe clock pin
     - 1
     - 0.869
     - 0.869
     - 0.869
     - 0.869
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.264
     - 1.315
     - 1.264
     - 1.315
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
     - 0.842
     - 0.842
     - 1.183
     - 1.183
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 0.875
     - 0.875
     - 1.216
     - 1.216
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.870
     - 0.870
     - 1.211
     - 1.211
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.893
     - 0.893
     - 1.234
     - 1.234
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 0.908
     - 0.908
     - 1.249
     - 1.249
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.895
     - 0.895
     - 1.236
     - 1.236
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.036
     - 1.036
     - 1.377
     - 1.377
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 0.956
     - 0.956
     - 1.297
     - 1.297
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 0.952
     - 0.952
     - 1.292
     - 1.292
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.154 to 1.429 ns, a window of 0.275 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to g_slice[4].u_slice/g_ingress[0].g_word[0].word_q[0]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.869 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.906 ns; counted as a flop it would make the window 0.522 ns.

