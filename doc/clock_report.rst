.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant s5leaf (sign-off run goral_chip of 2026-12-25 12:14) and goral_qe variant base (sign-off run goral_qe of 2026-12-25 09:51) at commit 835cda70bc4a with uncommitted changes, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay, and goral_qe's registers are placed at its clock pin's arrival plus the clock tree delays of its Liberty view. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.615
     - 3.069
     - 3.615
     - 0.546
     - fail
   * - clock and reset
     - 9
     - 3.018
     - 3.061
     - 3.018
     - 3.061
     - 0.044
     - pass
   * - control ring
     - 438
     - 3.002
     - 3.877
     - 3.002
     - 3.877
     - 0.875
     - fail
   * - egress
     - 126
     - 2.294
     - 3.201
     - 2.294
     - 3.201
     - 0.908
     - fail
   * - ingress
     - 167
     - 2.906
     - 3.074
     - 2.906
     - 3.074
     - 0.167
     - pass
   * - line slice 0
     - 552
     - 3.052
     - 3.653
     - 3.052
     - 3.653
     - 0.602
     - fail
   * - line slice 1
     - 552
     - 3.050
     - 3.349
     - 3.050
     - 3.349
     - 0.300
     - pass
   * - line slice 2
     - 552
     - 2.904
     - 3.654
     - 2.904
     - 3.654
     - 0.749
     - fail
   * - line slice 3
     - 552
     - 2.944
     - 3.303
     - 2.944
     - 3.303
     - 0.359
     - pass
   * - line slice 4
     - 552
     - 2.930
     - 3.726
     - 2.930
     - 3.726
     - 0.796
     - fail
   * - line slice 5
     - 552
     - 2.930
     - 3.222
     - 2.930
     - 3.222
     - 0.291
     - pass
   * - line slice 6
     - 552
     - 2.933
     - 3.229
     - 2.933
     - 3.229
     - 0.296
     - pass
   * - out_clk pad
     - 1
     - 2.877
     - 2.877
     - 2.877
     - 2.877
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 3.027
     - 3.597
     - 3.027
     - 3.597
     - 0.570
     - fail
   * - goral_qe clock pin
     - 1
     - 1.959
     - 1.959
     - 1.959
     - 1.959
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.076
     - 2.832
     - 2.076
     - 2.832
     - 0.757
     - fail
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.188
     - 2.188
     - 3.037
     - 3.037
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 2.088
     - 2.088
     - 2.937
     - 2.937
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.180
     - 2.180
     - 3.028
     - 3.028
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.201
     - 2.201
     - 3.050
     - 3.050
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.271
     - 2.271
     - 3.120
     - 3.120
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.265
     - 2.265
     - 3.114
     - 3.114
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.286
     - 2.286
     - 3.135
     - 3.135
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.569
     - 2.569
     - 3.417
     - 3.417
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.416
     - 2.416
     - 3.265
     - 3.265
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.417
     - 2.417
     - 3.266
     - 3.266
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.076 to 3.877 ns, a window of 1.801 ns (over the 0.6 ns limit), from u_qe/clk_core + min_clock_tree_path to u_control_ring/u_registers/result_data[6]$_DFFE_PN0P_/CLK. goral_qe's clock pin is reached at 1.959 ns.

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
     - 1.363
     - 1.690
     - 1.363
     - 1.690
     - 0.327
     - pass
   * - clock and reset
     - 9
     - 1.340
     - 1.376
     - 1.340
     - 1.376
     - 0.036
     - pass
   * - control ring
     - 438
     - 1.333
     - 1.874
     - 1.333
     - 1.874
     - 0.540
     - pass
   * - egress
     - 126
     - 1.026
     - 1.442
     - 1.026
     - 1.442
     - 0.415
     - pass
   * - ingress
     - 167
     - 1.290
     - 1.369
     - 1.290
     - 1.369
     - 0.079
     - pass
   * - line slice 0
     - 552
     - 1.352
     - 1.717
     - 1.352
     - 1.717
     - 0.365
     - pass
   * - line slice 1
     - 552
     - 1.356
     - 1.538
     - 1.356
     - 1.538
     - 0.182
     - pass
   * - line slice 2
     - 552
     - 1.288
     - 1.718
     - 1.288
     - 1.718
     - 0.429
     - pass
   * - line slice 3
     - 552
     - 1.308
     - 1.530
     - 1.308
     - 1.530
     - 0.222
     - pass
   * - line slice 4
     - 552
     - 1.299
     - 1.783
     - 1.299
     - 1.783
     - 0.483
     - pass
   * - line slice 5
     - 552
     - 1.301
     - 1.431
     - 1.301
     - 1.431
     - 0.130
     - pass
   * - line slice 6
     - 552
     - 1.304
     - 1.416
     - 1.304
     - 1.416
     - 0.112
     - pass
   * - out_clk pad
     - 1
     - 1.274
     - 1.274
     - 1.274
     - 1.274
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.355
     - 1.697
     - 1.355
     - 1.697
     - 0.341
     - pass
   * - goral_qe clock pin
     - 1
     - 0.859
     - 0.859
     - 0.859
     - 0.859
     -
     - pass
   * - goral_qe registers
     - 2067
     - 0.921
     - 1.323
     - 0.921
     - 1.323
     - 0.402
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 0.913
     - 0.913
     - 1.254
     - 1.254
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 0.872
     - 0.872
     - 1.213
     - 1.213
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 0.913
     - 0.913
     - 1.254
     - 1.254
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.919
     - 0.919
     - 1.260
     - 1.260
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.975
     - 0.975
     - 1.316
     - 1.316
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 0.978
     - 0.978
     - 1.319
     - 1.319
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.985
     - 0.985
     - 1.326
     - 1.326
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.100
     - 1.100
     - 1.441
     - 1.441
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 1.029
     - 1.029
     - 1.370
     - 1.370
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 1.032
     - 1.032
     - 1.373
     - 1.373
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 0.921 to 1.874 ns, a window of 0.952 ns (over the 0.6 ns limit), from u_qe/clk_core + min_clock_tree_path to u_control_ring/u_registers/result_data[6]$_DFFE_PN0P_/CLK. goral_qe's clock pin is reached at 0.859 ns.

