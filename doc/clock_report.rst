.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-25 22:16) and goral_qe variant base (sign-off run goral_qe of 2026-12-25 14:43) at commit 7f477e55ec70 with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay. goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and extracted parasitics. The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk pad input in its place. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 2.998
     - 3.101
     - 2.998
     - 3.101
     - 0.103
     - pass
   * - clock and reset
     - 9
     - 2.984
     - 3.054
     - 2.984
     - 3.054
     - 0.070
     - pass
   * - control ring
     - 438
     - 2.757
     - 3.039
     - 2.757
     - 3.039
     - 0.282
     - pass
   * - egress
     - 125
     - 2.963
     - 3.144
     - 2.963
     - 3.144
     - 0.181
     - pass
   * - ingress
     - 167
     - 2.977
     - 3.022
     - 2.977
     - 3.022
     - 0.045
     - pass
   * - line slice 0
     - 552
     - 2.834
     - 3.183
     - 2.834
     - 3.183
     - 0.349
     - pass
   * - line slice 1
     - 552
     - 2.877
     - 3.029
     - 2.877
     - 3.029
     - 0.152
     - pass
   * - line slice 2
     - 552
     - 2.832
     - 3.338
     - 2.832
     - 3.338
     - 0.506
     - pass
   * - line slice 3
     - 552
     - 2.872
     - 3.197
     - 2.872
     - 3.197
     - 0.325
     - pass
   * - line slice 4
     - 552
     - 2.925
     - 3.098
     - 2.925
     - 3.098
     - 0.172
     - pass
   * - line slice 5
     - 552
     - 2.972
     - 3.093
     - 2.972
     - 3.093
     - 0.121
     - pass
   * - line slice 6
     - 552
     - 2.987
     - 3.072
     - 2.987
     - 3.072
     - 0.085
     - pass
   * - out_clk divider
     - 1
     - 2.207
     - 2.207
     - 2.207
     - 2.207
     -
     - pass
   * - out_clk pad
     - 1
     - 2.787
     - 2.787
     - 2.787
     - 2.787
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 2.793
     - 2.828
     - 2.793
     - 2.828
     - 0.034
     - pass
   * - goral_qe clock pin
     - 1
     - 2.099
     - 2.099
     - 2.099
     - 2.099
     -
     - pass
   * - goral_qe registers
     - 2067
     - 3.007
     - 3.097
     - 3.007
     - 3.097
     - 0.090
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
     - 2.043
     - 2.043
     - 2.891
     - 2.891
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.077
     - 2.077
     - 2.926
     - 2.926
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.000
     - 2.000
     - 2.849
     - 2.849
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.044
     - 2.044
     - 2.893
     - 2.893
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.084
     - 2.084
     - 2.933
     - 2.933
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.092
     - 2.092
     - 2.941
     - 2.941
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.470
     - 2.470
     - 3.319
     - 3.319
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.320
     - 2.320
     - 3.169
     - 3.169
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.323
     - 2.323
     - 3.172
     - 3.172
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.757 to 3.338 ns, a window of 0.581 ns (within the 0.6 ns limit), from u_control_ring/u_registers/counter[124]$_DFFE_PN0P_/CLK to g_slice[2].u_slice/slice_word[23]$_DFF_P_/CLK. goral_qe's clock pin is reached at 2.099 ns. The out_clk divider's own clock pin, tapped early, is reached at 2.207 ns; counted as a flop it would make the window 1.132 ns.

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
     - 1.309
     - 1.367
     - 1.309
     - 1.367
     - 0.058
     - pass
   * - clock and reset
     - 9
     - 1.273
     - 1.306
     - 1.273
     - 1.306
     - 0.033
     - pass
   * - control ring
     - 438
     - 1.198
     - 1.337
     - 1.198
     - 1.337
     - 0.139
     - pass
   * - egress
     - 125
     - 1.283
     - 1.385
     - 1.283
     - 1.385
     - 0.102
     - pass
   * - ingress
     - 167
     - 1.259
     - 1.299
     - 1.259
     - 1.299
     - 0.040
     - pass
   * - line slice 0
     - 552
     - 1.224
     - 1.460
     - 1.224
     - 1.460
     - 0.237
     - pass
   * - line slice 1
     - 552
     - 1.248
     - 1.324
     - 1.248
     - 1.324
     - 0.075
     - pass
   * - line slice 2
     - 552
     - 1.222
     - 1.504
     - 1.222
     - 1.504
     - 0.282
     - pass
   * - line slice 3
     - 552
     - 1.233
     - 1.475
     - 1.233
     - 1.475
     - 0.242
     - pass
   * - line slice 4
     - 552
     - 1.271
     - 1.369
     - 1.271
     - 1.369
     - 0.098
     - pass
   * - line slice 5
     - 552
     - 1.292
     - 1.360
     - 1.292
     - 1.360
     - 0.068
     - pass
   * - line slice 6
     - 552
     - 1.295
     - 1.337
     - 1.295
     - 1.337
     - 0.042
     - pass
   * - out_clk divider
     - 1
     - 0.986
     - 0.986
     - 0.986
     - 0.986
     -
     - pass
   * - out_clk pad
     - 1
     - 1.232
     - 1.232
     - 1.232
     - 1.232
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.207
     - 1.232
     - 1.207
     - 1.232
     - 0.025
     - pass
   * - goral_qe clock pin
     - 1
     - 0.928
     - 0.928
     - 0.928
     - 0.928
     -
     - pass
   * - goral_qe registers
     - 2067
     - 1.351
     - 1.411
     - 1.351
     - 1.411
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
     - 0.848
     - 0.848
     - 1.189
     - 1.189
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 0.868
     - 0.868
     - 1.209
     - 1.209
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.832
     - 0.832
     - 1.173
     - 1.173
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.881
     - 0.881
     - 1.222
     - 1.222
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 0.902
     - 0.902
     - 1.243
     - 1.243
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.906
     - 0.906
     - 1.247
     - 1.247
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.095
     - 1.095
     - 1.436
     - 1.436
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 1.026
     - 1.026
     - 1.367
     - 1.367
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 1.028
     - 1.028
     - 1.369
     - 1.369
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 1.173 to 1.504 ns, a window of 0.331 ns (within the 0.6 ns limit), from g_slice[3].u_slice/u_sram/u_macro/A_CLK to g_slice[2].u_slice/slice_word[23]$_DFF_P_/CLK. goral_qe's clock pin is reached at 0.928 ns. The out_clk divider's own clock pin, tapped early, is reached at 0.986 ns; counted as a flop it would make the window 0.518 ns.

