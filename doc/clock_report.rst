.. Written by scripts/signoff/clock_report.py, do not edit.

These tables were written by ``clock_report.py`` from goral_chip variant base (sign-off run goral_chip of 2026-12-25 15:45) and goral_qe variant base (sign-off run goral_qe of 2026-12-25 14:43) at commit aac868022911, with extracted parasitics. Insertion is counted from the clk_core pad. The effective arrival of an SRAM adds its internal clock delay, and goral_qe's registers are placed at its clock pin's arrival plus the clock tree delays of its Liberty view. The limits are 3.5 ns of insertion and a 0.6 ns window.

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
     - 3.044
     - 3.588
     - 3.044
     - 3.588
     - 0.545
     - fail
   * - clock and reset
     - 9
     - 2.993
     - 3.038
     - 2.993
     - 3.038
     - 0.045
     - pass
   * - control ring
     - 438
     - 2.977
     - 3.848
     - 2.977
     - 3.848
     - 0.871
     - fail
   * - egress
     - 126
     - 2.275
     - 3.176
     - 2.275
     - 3.176
     - 0.900
     - fail
   * - ingress
     - 167
     - 2.883
     - 3.048
     - 2.883
     - 3.048
     - 0.165
     - pass
   * - line slice 0
     - 552
     - 3.026
     - 3.622
     - 3.026
     - 3.622
     - 0.596
     - fail
   * - line slice 1
     - 552
     - 3.025
     - 3.324
     - 3.025
     - 3.324
     - 0.299
     - pass
   * - line slice 2
     - 552
     - 2.882
     - 3.622
     - 2.882
     - 3.622
     - 0.741
     - fail
   * - line slice 3
     - 552
     - 2.920
     - 3.271
     - 2.920
     - 3.271
     - 0.351
     - pass
   * - line slice 4
     - 552
     - 2.907
     - 3.697
     - 2.907
     - 3.697
     - 0.790
     - fail
   * - line slice 5
     - 552
     - 2.906
     - 3.189
     - 2.906
     - 3.189
     - 0.282
     - pass
   * - line slice 6
     - 552
     - 2.910
     - 3.197
     - 2.910
     - 3.197
     - 0.287
     - pass
   * - out_clk pad
     - 1
     - 2.857
     - 2.857
     - 2.857
     - 2.857
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 3.001
     - 3.570
     - 3.001
     - 3.570
     - 0.569
     - fail
   * - goral_qe clock pin
     - 1
     - 1.945
     - 1.945
     - 1.945
     - 1.945
     -
     - pass
   * - goral_qe registers
     - 2067
     - 2.062
     - 2.819
     - 2.062
     - 2.819
     - 0.757
     - fail
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 2.175
     - 2.175
     - 3.024
     - 3.024
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 2.076
     - 2.076
     - 2.925
     - 2.925
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 2.167
     - 2.167
     - 3.015
     - 3.015
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 2.189
     - 2.189
     - 3.037
     - 3.037
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 2.256
     - 2.256
     - 3.105
     - 3.105
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 2.249
     - 2.249
     - 3.098
     - 3.098
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 2.271
     - 2.271
     - 3.120
     - 3.120
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 2.546
     - 2.546
     - 3.395
     - 3.395
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 2.394
     - 2.394
     - 3.243
     - 3.243
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 2.396
     - 2.396
     - 3.244
     - 3.244
     - 0.000
     - pass

At slow_1p08V_125C the effective arrivals span 2.062 to 3.848 ns, a window of 1.786 ns (over the 0.6 ns limit), from u_qe/clk_core + min_clock_tree_path to u_control_ring/u_registers/result_data[6]$_DFFE_PN0P_/CLK. goral_qe's clock pin is reached at 1.945 ns.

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
     - 1.675
     - 1.346
     - 1.675
     - 0.329
     - pass
   * - clock and reset
     - 9
     - 1.324
     - 1.359
     - 1.324
     - 1.359
     - 0.035
     - pass
   * - control ring
     - 438
     - 1.316
     - 1.851
     - 1.316
     - 1.851
     - 0.535
     - pass
   * - egress
     - 126
     - 1.014
     - 1.423
     - 1.014
     - 1.423
     - 0.409
     - pass
   * - ingress
     - 167
     - 1.274
     - 1.351
     - 1.274
     - 1.351
     - 0.077
     - pass
   * - line slice 0
     - 552
     - 1.336
     - 1.695
     - 1.336
     - 1.695
     - 0.359
     - pass
   * - line slice 1
     - 552
     - 1.339
     - 1.516
     - 1.339
     - 1.516
     - 0.177
     - pass
   * - line slice 2
     - 552
     - 1.273
     - 1.695
     - 1.273
     - 1.695
     - 0.422
     - pass
   * - line slice 3
     - 552
     - 1.292
     - 1.507
     - 1.292
     - 1.507
     - 0.215
     - pass
   * - line slice 4
     - 552
     - 1.284
     - 1.761
     - 1.284
     - 1.761
     - 0.478
     - pass
   * - line slice 5
     - 552
     - 1.285
     - 1.409
     - 1.285
     - 1.409
     - 0.124
     - pass
   * - line slice 6
     - 552
     - 1.288
     - 1.395
     - 1.288
     - 1.395
     - 0.108
     - pass
   * - out_clk pad
     - 1
     - 1.260
     - 1.260
     - 1.260
     - 1.260
     - 0.000
     - pass
   * - scan lockup latches
     - 4
     - 1.337
     - 1.677
     - 1.337
     - 1.677
     - 0.339
     - pass
   * - goral_qe clock pin
     - 1
     - 0.850
     - 0.850
     - 0.850
     - 0.850
     -
     - pass
   * - goral_qe registers
     - 2067
     - 0.913
     - 1.314
     - 0.913
     - 1.314
     - 0.402
     - pass
   * - SRAM g_slice[0].u_slice/u_sram/u_macro
     - 1
     - 0.906
     - 0.906
     - 1.247
     - 1.247
     - 0.000
     - pass
   * - SRAM g_slice[1].u_slice/u_sram/u_macro
     - 1
     - 0.865
     - 0.865
     - 1.206
     - 1.206
     - 0.000
     - pass
   * - SRAM g_slice[2].u_slice/u_sram/u_macro
     - 1
     - 0.906
     - 0.906
     - 1.247
     - 1.247
     - 0.000
     - pass
   * - SRAM g_slice[3].u_slice/u_sram/u_macro
     - 1
     - 0.912
     - 0.912
     - 1.253
     - 1.253
     - 0.000
     - pass
   * - SRAM g_slice[4].u_slice/u_sram/u_macro
     - 1
     - 0.965
     - 0.965
     - 1.306
     - 1.306
     - 0.000
     - pass
   * - SRAM g_slice[5].u_slice/u_sram/u_macro
     - 1
     - 0.968
     - 0.968
     - 1.309
     - 1.309
     - 0.000
     - pass
   * - SRAM g_slice[6].u_slice/u_sram/u_macro
     - 1
     - 0.975
     - 0.975
     - 1.316
     - 1.316
     - 0.000
     - pass
   * - SRAM u_qe/u_circuit_ram/u_macro
     - 1
     - 1.086
     - 1.086
     - 1.427
     - 1.427
     - 0.000
     - pass
   * - SRAM u_qe/u_link_ram/u_macro
     - 1
     - 1.017
     - 1.017
     - 1.358
     - 1.358
     - 0.000
     - pass
   * - SRAM u_qe/u_path_ram/u_macro
     - 1
     - 1.019
     - 1.019
     - 1.360
     - 1.360
     - 0.000
     - pass

At fast_1p32V_m40C the effective arrivals span 0.913 to 1.851 ns, a window of 0.938 ns (over the 0.6 ns limit), from u_qe/clk_core + min_clock_tree_path to u_control_ring/u_registers/result_data[6]$_DFFE_PN0P_/CLK. goral_qe's clock pin is reached at 0.850 ns.

