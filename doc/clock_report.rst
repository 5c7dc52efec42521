.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-26 06:34) and goral_qe variant base (sign-off run goral_qe of 2026-12-26 05:12) at commit 029ea00044ce with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.016
     - 3.110
     - 3.016
     - 3.110
     - 0.095
     - pass
   * - clock and reset
     - 9
     - 2.979
     - 3.012
     - 2.979
     - 3.012
     - 0.034
     - pass
   * - control ring
     - 438
     - 2.918
     - 2.973
     - 2.918
     - 2.973
     - 0.055
     - pass
   * - egress
     - 125
     - 2.968
     - 3.174
     - 2.968
     - 3.174
     - 0.206
     - pass
   * - ingress
     - 167
     - 2.964
     - 3.026
     - 2.964
     - 3.026
     - 0.062
     - pass
   * - line slice 0
     - 552
     - 2.829
     - 3.209
     - 2.829
     - 3.209
     - 0.380
     - pass
   * - line slice 1
     - 552
     - 2.829
     - 3.037
     - 2.829
     - 3.037
     - 0.208
     - pass
   * - line slice 2
     - 552
     - 2.825
     - 3.312
     - 2.825
     - 3.312
     - 0.487
     - pass
   * - line slice 3
     - 552
     - 2.874
     - 3.173
     - 2.874
     - 3.173
     - 0.299
     - pass
   * - line slice 4
     - 552
     - 2.914
     - 3.081
     - 2.914
     - 3.081
     - 0.167
     - pass
   * - line slice 5
     - 552
     - 2.977
     - 3.115
     - 2.977
     - 3.115
     - 0.138
     - pass
   * - line slice 6
     - 552
     - 2.954
     - 3.061
     - 2.954
     - 3.061
     - 0.107
     - pass
   * - out_clk divider
     - 1
     - 2.212
     - 2.212
     - 2.212
     - 2.212
     -
     - pass
   * - out_clk pad
     - 1
     - 2.792
     - 2.792
     - 2.792
     - 2.792
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.921
     - 2.956
     - 2.921
     - 2.956
     - 0.035
     - pass
   * - goral_qe clock pin
     - 1
     - 2.080
     - 2.080
     - 2.080
     - 2.080
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.969
     - 3.059
     - 2.969
     - 3.059
     - 0.090
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.071
     - 2.071
     - 2.919
     - 2.919
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 2.041
     - 2.041
     - 2.890
     - 2.890
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.081
     - 2.081
     - 2.930
     - 2.930
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.107
     - 2.107
     - 2.956
     - 2.956
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.160
     - 2.160
     - 3.009
     - 3.009
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.087
     - 2.087
     - 2.936
     - 2.936
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.099
     - 2.099
     - 2.947
     - 2.947
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.435
     - 2.435
     - 3.284
     - 3.284
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.286
     - 2.286
     - 3.135
     - 3.135
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.288
     - 2.288
     - 3.137
     - 3.137
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.792 to 3.312 ns, a window of 0.519 ns (within the 0.6 ns limit), from u_pad_e10_out_clk/c2p to g_slice[2].u_slice/slice_word[23]$_DFF_P_/CLK. goral_qe's clock pin is reached at 2.080 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.212 ns; counted as a flop it would make the window 1.100 ns.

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
     - 1.326
     - 1.373
     - 1.326
     - 1.373
     - 0.047
     - pass
   * - clock and reset
     - 9
     - 1.270
     - 1.301
     - 1.270
     - 1.301
     - 0.031
     - pass
   * - control ring
     - 438
     - 1.251
     - 1.289
     - 1.251
     - 1.289
     - 0.038
     - pass
   * - egress
     - 125
     - 1.292
     - 1.406
     - 1.292
     - 1.406
     - 0.114
     - pass
   * - ingress
     - 167
     - 1.250
     - 1.312
     - 1.250
     - 1.312
     - 0.062
     - pass
   * - line slice 0
     - 552
     - 1.223
     - 1.477
     - 1.223
     - 1.477
     - 0.254
     - pass
   * - line slice 1
     - 552
     - 1.216
     - 1.329
     - 1.216
     - 1.329
     - 0.112
     - pass
   * - line slice 2
     - 552
     - 1.219
     - 1.495
     - 1.219
     - 1.495
     - 0.276
     - pass
   * - line slice 3
     - 552
     - 1.234
     - 1.456
     - 1.234
     - 1.456
     - 0.222
     - pass
   * - line slice 4
     - 552
     - 1.264
     - 1.357
     - 1.264
     - 1.357
     - 0.093
     - pass
   * - line slice 5
     - 552
     - 1.297
     - 1.362
     - 1.297
     - 1.362
     - 0.064
     - pass
   * - line slice 6
     - 552
     - 1.284
     - 1.337
     - 1.284
     - 1.337
     - 0.052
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
     - 1.256
     - 1.287
     - 1.256
     - 1.287
     - 0.030
     - pass
   * - goral_qe clock pin
     - 1
     - 0.908
     - 0.908
     - 0.908
     - 0.908
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.322
     - 1.382
     - 1.322
     - 1.382
     - 0.060
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 0.864
     - 0.864
     - 1.205
     - 1.205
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
     - 0.877
     - 0.877
     - 1.218
     - 1.218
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
     - 0.902
     - 0.902
     - 1.244
     - 1.244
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
     - 1.063
     - 1.063
     - 1.404
     - 1.404
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 0.994
     - 0.994
     - 1.335
     - 1.335
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 0.997
     - 0.997
     - 1.338
     - 1.338
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.188 to 1.495 ns, a window of 0.307 ns (within the 0.6 ns limit), from g_slice[1].u_slice/u_sram/u_macro/A_CLK to g_slice[2].u_slice/slice_word[23]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.908 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.987 ns; counted as a flop it would make the window 0.508 ns.

