r32: IR hot spots of the compact part
=====================================

The sign-off's IR analysis of run r32 ran the virus run at 1.111 ns with the
compact part's extracted parasitics (59.297 mW, of which the register files draw
51.064 mW), fed from the bumps of ``signoff/wfu_compact_bumps.toml``. The own IR list scales
the drop to 1.25 times the virus power and holds every instance to 3% of
0.7 V on each rail (``make ir-list`` on the part).

.. code-block:: text

   VDD: 101145 instances, worst 8.95 mV (1.28%, 1.60% at 1.25x) at g_dir[0].u_dir_ram.u_macro (54.848, 86.784), 0 over 3%, ok
   VSS: 101145 instances, worst 12.88 mV (1.84%, 2.30% at 1.25x) at clkbuf_5_5__f_clk (59.994, 76.14), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

The lists are ``build/wfu_compact/checks/ir/ir_VDD.tsv`` and ``ir_VSS.tsv``, and the
maps are ``r32_compact_ir_VDD.png`` and ``r32_compact_ir_VSS.png``.

Drop by region on VDD, in percent of 0.7 V at 1.25 times the virus power,
worst and mean over the instances of each tile, the north row first:

.. code-block:: text

        1.17 / 0.95    1.60 / 0.92    1.29 / 0.70    1.03 / 0.77
        0.98 / 0.62    1.07 / 0.81    0.97 / 0.77    0.85 / 0.52
        0.70 / 0.20    1.20 / 0.82    1.07 / 0.86    0.56 / 0.23

The ten worst instances on VDD:

.. code-block:: text

   g_dir[0].u_dir_ram.u_macro                                   (   54.85,    86.78)     8.95 mV   1.60%
   clkbuf_leaf_0_clk                                            (   50.11,    78.03)     8.18 mV   1.46%
   FILLER_281_890                                               (   50.38,    78.03)     8.17 mV   1.46%
   FILLER_281_896                                               (   50.57,    78.03)     8.17 mV   1.46%
   PHY_EDGE_ROW_280_1_Right_323                                 (   50.65,    78.03)     8.17 mV   1.46%
   PHY_EDGE_ROW_281_1_Right_324                                 (   50.65,    78.03)     8.17 mV   1.46%
   FILLER_281_868                                               (   49.63,    78.03)     8.05 mV   1.44%
   FILLER_280_874                                               (   49.46,    78.03)     7.99 mV   1.43%
   FILLER_280_878                                               (   49.60,    78.03)     7.99 mV   1.43%
   g_dir[1].u_dir_ram.u_macro                                   (   54.85,    69.98)     7.85 mV   1.40%

Drop by region on VSS, in percent of 0.7 V at 1.25 times the virus power,
worst and mean over the instances of each tile, the north row first:

.. code-block:: text

        0.94 / 0.41    2.30 / 1.55    2.13 / 1.44    0.88 / 0.33
        1.86 / 1.18    1.73 / 1.21    1.71 / 1.06    1.59 / 0.99
        2.17 / 1.84    1.60 / 0.83    1.39 / 0.60    1.99 / 1.56

The ten worst instances on VSS:

.. code-block:: text

   clkbuf_5_5__f_clk                                            (   59.99,    76.14)    12.88 mV   2.30%
   FILLER_273_1054                                              (   59.67,    76.14)    12.86 mV   2.30%
   FILLER_274_1054                                              (   59.24,    76.14)    12.86 mV   2.30%
   FILLER_274_1060                                              (   59.45,    76.14)    12.86 mV   2.30%
   PHY_EDGE_ROW_273_2_Left_187                                  (   59.02,    76.14)    12.86 mV   2.30%
   PHY_EDGE_ROW_274_2_Left_188                                  (   59.02,    76.14)    12.86 mV   2.30%
   FILLER_307_1056                                              (   59.21,    85.32)    12.85 mV   2.29%
   hold8733                                                     (   59.18,    85.32)    12.85 mV   2.29%
   FILLER_307_1054                                              (   59.13,    85.32)    12.84 mV   2.29%
   PHY_EDGE_ROW_307_2_Left_221                                  (   59.02,    85.32)    12.84 mV   2.29%
