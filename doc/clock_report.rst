.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-29 22:11) and goral_qe variant base (sign-off run goral_qe of 2026-12-29 19:21) at commit b9b044692008 with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.069
     - 3.108
     - 3.069
     - 3.108
     - 0.039
     - pass
   * - clock and reset
     - 9
     - 2.847
     - 2.894
     - 2.847
     - 2.894
     - 0.047
     - pass
   * - control ring
     - 438
     - 2.765
     - 3.005
     - 2.765
     - 3.005
     - 0.241
     - pass
   * - egress
     - 135
     - 2.932
     - 3.003
     - 2.932
     - 3.003
     - 0.071
     - pass
   * - ingress
     - 167
     - 2.842
     - 3.055
     - 2.842
     - 3.055
     - 0.213
     - pass
   * - line slice 0
     - 552
     - 2.876
     - 3.090
     - 2.876
     - 3.090
     - 0.214
     - pass
   * - line slice 1
     - 552
     - 2.859
     - 3.024
     - 2.859
     - 3.024
     - 0.165
     - pass
   * - line slice 2
     - 552
     - 2.852
     - 3.093
     - 2.852
     - 3.093
     - 0.241
     - pass
   * - line slice 3
     - 552
     - 2.880
     - 3.012
     - 2.880
     - 3.012
     - 0.132
     - pass
   * - line slice 4
     - 552
     - 2.929
     - 3.095
     - 2.929
     - 3.095
     - 0.166
     - pass
   * - line slice 5
     - 552
     - 2.979
     - 3.037
     - 2.979
     - 3.037
     - 0.058
     - pass
   * - line slice 6
     - 552
     - 2.938
     - 3.064
     - 2.938
     - 3.064
     - 0.126
     - pass
   * - out_clk divider
     - 1
     - 2.034
     - 2.034
     - 2.034
     - 2.034
     -
     - pass
   * - out_clk pad
     - 1
     - 2.636
     - 2.636
     - 2.636
     - 2.636
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.779
     - 2.792
     - 2.779
     - 2.792
     - 0.013
     - pass
   * - goral_qe clock pin
     - 1
     - 1.995
     - 1.995
     - 1.995
     - 1.995
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.866
     - 2.925
     - 2.866
     - 2.925
     - 0.059
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.017
     - 2.017
     - 2.866
     - 2.866
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 2.020
     - 2.020
     - 2.869
     - 2.869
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
     - 2.095
     - 2.095
     - 2.943
     - 2.943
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
     - 2.104
     - 2.104
     - 2.952
     - 2.952
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.066
     - 2.066
     - 2.915
     - 2.915
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.369
     - 2.369
     - 3.218
     - 3.218
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.203
     - 2.203
     - 3.052
     - 3.052
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.190
     - 2.190
     - 3.039
     - 3.039
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.636 to 3.218 ns, a window of 0.582 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to u_qe/u_circuit_ram/u_macro/A_CLK. goral_qe's clock pin is reached at 1.995 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.034 ns; counted as a flop it would make the window 1.184 ns.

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
     - 1.356
     - 1.383
     - 1.356
     - 1.383
     - 0.027
     - pass
   * - clock and reset
     - 9
     - 1.219
     - 1.258
     - 1.219
     - 1.258
     - 0.038
     - pass
   * - control ring
     - 438
     - 1.192
     - 1.334
     - 1.192
     - 1.334
     - 0.142
     - pass
   * - egress
     - 135
     - 1.287
     - 1.318
     - 1.287
     - 1.318
     - 0.031
     - pass
   * - ingress
     - 167
     - 1.208
     - 1.351
     - 1.208
     - 1.351
     - 0.142
     - pass
   * - line slice 0
     - 552
     - 1.230
     - 1.359
     - 1.230
     - 1.359
     - 0.129
     - pass
   * - line slice 1
     - 552
     - 1.231
     - 1.321
     - 1.231
     - 1.321
     - 0.091
     - pass
   * - line slice 2
     - 552
     - 1.236
     - 1.377
     - 1.236
     - 1.377
     - 0.140
     - pass
   * - line slice 3
     - 552
     - 1.240
     - 1.327
     - 1.240
     - 1.327
     - 0.087
     - pass
   * - line slice 4
     - 552
     - 1.280
     - 1.438
     - 1.280
     - 1.438
     - 0.158
     - pass
   * - line slice 5
     - 552
     - 1.298
     - 1.340
     - 1.298
     - 1.340
     - 0.042
     - pass
   * - line slice 6
     - 552
     - 1.284
     - 1.354
     - 1.284
     - 1.354
     - 0.070
     - pass
   * - out_clk divider
     - 1
     - 0.917
     - 0.917
     - 0.917
     - 0.917
     -
     - pass
   * - out_clk pad
     - 1
     - 1.165
     - 1.165
     - 1.165
     - 1.165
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
     - 0.879
     - 0.879
     - 0.879
     - 0.879
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.274
     - 1.324
     - 1.274
     - 1.324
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
     - 0.872
     - 0.872
     - 1.213
     - 1.213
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
     - 0.913
     - 0.913
     - 1.254
     - 1.254
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.900
     - 0.900
     - 1.241
     - 1.241
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.045
     - 1.045
     - 1.386
     - 1.386
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 0.966
     - 0.966
     - 1.307
     - 1.307
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 0.961
     - 0.961
     - 1.302
     - 1.302
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.165 to 1.438 ns, a window of 0.273 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to g_slice[4].u_slice/g_ingress[0].g_word[0].word_q[0]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.879 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.917 ns; counted as a flop it would make the window 0.520 ns.

