r32: IR hot spots of the 1.0 GHz grade
======================================

The sign-off's IR analysis of run r32 ran the virus run at 1.000 ns with the
1.0 GHz grade's extracted parasitics (67.755 mW, of which the register files draw
55.377 mW), fed from the bumps of ``signoff/wfu_bumps.toml``. The own IR list scales
the drop to 1.25 times the virus power and holds every instance to 3% of
0.7 V on each rail (``make ir-list`` on the part).

.. code-block:: text

   VDD: 114179 instances, worst 10.92 mV (1.56%, 1.95% at 1.25x) at g_dir[2].u_dir_ram.u_macro (96.568, 95.424), 0 over 3%, ok
   VSS: 114179 instances, worst 14.86 mV (2.12%, 2.65% at 1.25x) at FILLER_371_1150 (64.638, 102.6), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

The lists are ``build/wfu_1ghz/checks/ir/ir_VDD.tsv`` and ``ir_VSS.tsv``, and the
maps are ``r32_1ghz_ir_VDD.png`` and ``r32_1ghz_ir_VSS.png``.

The ten worst instances on VDD:

.. code-block:: text

   g_dir[2].u_dir_ram.u_macro                                   (   96.57,    95.42)    10.92 mV   1.95%
   g_dir[0].u_dir_ram.u_macro                                   (   60.03,    95.42)     9.80 mV   1.75%
   clkbuf_leaf_1__008900_                                       (  102.22,    93.69)     9.76 mV   1.74%
   FILLER_339_1849                                              (  102.06,    93.69)     9.75 mV   1.74%
   FILLER_339_1851                                              (  102.14,    93.69)     9.75 mV   1.74%
   FILLER_338_1827                                              (  101.20,    93.69)     9.75 mV   1.74%
   FILLER_338_1841                                              (  101.74,    93.69)     9.75 mV   1.74%
   FILLER_338_1847                                              (  101.92,    93.69)     9.75 mV   1.74%
   FILLER_339_1827                                              (  101.41,    93.69)     9.75 mV   1.74%
   PHY_EDGE_ROW_338_3_Left_1746                                 (  100.76,    93.69)     9.75 mV   1.74%

The ten worst instances on VSS:

.. code-block:: text

   FILLER_371_1150                                              (   64.64,   102.60)    14.86 mV   2.65%
   FILLER_371_1164                                              (   65.12,   102.60)    14.86 mV   2.65%
   FILLER_372_1150                                              (   64.85,   102.60)    14.86 mV   2.65%
   FILLER_372_1172                                              (   65.50,   102.60)    14.86 mV   2.65%
   FILLER_372_1174                                              (   65.58,   102.60)    14.86 mV   2.65%
   PHY_EDGE_ROW_371_2_Left_253                                  (   64.21,   102.60)    14.86 mV   2.65%
   PHY_EDGE_ROW_372_2_Left_254                                  (   64.21,   102.60)    14.86 mV   2.65%
   _061333_                                                     (   65.31,   102.60)    14.86 mV   2.65%
   hold13699                                                    (   65.80,   102.60)    14.86 mV   2.65%
   g_dir[0].u_dir_ram.u_macro_clock_buffer                      (   67.34,   102.60)    14.86 mV   2.65%
