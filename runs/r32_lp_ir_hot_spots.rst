r32: IR hot spots of the low-power part
=======================================

The sign-off's IR analysis of run r32 ran the virus run at 1.111 ns with the
low-power part's extracted parasitics (59.283 mW, of which the register files draw
51.062 mW), fed from the bumps of ``signoff/wfu_bumps.toml``. The own IR list scales
the drop to 1.25 times the virus power and holds every instance to 3% of
0.7 V on each rail (``make ir-list`` on the part).

.. code-block:: text

   VDD: 114369 instances, worst 9.65 mV (1.38%, 1.72% at 1.25x) at g_dir[2].u_dir_ram.u_macro (96.568, 95.424), 0 over 3%, ok
   VSS: 114369 instances, worst 12.58 mV (1.80%, 2.25% at 1.25x) at g_dir[0].u_dir_ram.u_macro_clock_buffer (67.338, 102.6), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

The lists are ``build/wfu_lp/checks/ir/ir_VDD.tsv`` and ``ir_VSS.tsv``, and the
maps are ``r32_lp_ir_VDD.png`` and ``r32_lp_ir_VSS.png``.

The ten worst instances on VDD:

.. code-block:: text

   g_dir[2].u_dir_ram.u_macro                                   (   96.57,    95.42)     9.65 mV   1.72%
   g_dir[0].u_dir_ram.u_macro                                   (   60.03,    95.42)     8.59 mV   1.53%
   g_dir[3].u_dir_ram.u_macro                                   (   96.57,    78.62)     8.09 mV   1.44%
   g_dir[0].u_dir_ram.u_macro_clock_buffer                      (   67.34,   102.33)     7.84 mV   1.40%
   FILLER_370_1158                                              (   64.75,   102.33)     7.82 mV   1.40%
   PHY_EDGE_ROW_370_2_Left_252                                  (   64.21,   102.33)     7.82 mV   1.40%
   PHY_EDGE_ROW_371_2_Left_253                                  (   64.21,   102.33)     7.82 mV   1.40%
   load_slew3623                                                (   64.48,   102.33)     7.82 mV   1.40%
   load_slew3624                                                (   64.42,   102.33)     7.82 mV   1.40%
   FILLER_371_1156                                              (   64.85,   102.33)     7.82 mV   1.40%

The ten worst instances on VSS:

.. code-block:: text

   g_dir[0].u_dir_ram.u_macro_clock_buffer                      (   67.34,   102.60)    12.58 mV   2.25%
   hold7635                                                     (   64.42,    96.12)    12.55 mV   2.24%
   FILLER_348_1150                                              (   64.29,    96.12)    12.55 mV   2.24%
   PHY_EDGE_ROW_347_2_Left_229                                  (   64.21,    96.12)    12.55 mV   2.24%
   PHY_EDGE_ROW_348_2_Left_230                                  (   64.21,    96.12)    12.55 mV   2.24%
   FILLER_347_1150                                              (   64.64,    96.12)    12.54 mV   2.24%
   FILLER_348_1155                                              (   64.58,    96.12)    12.54 mV   2.24%
   hold8947                                                     (   64.75,    96.12)    12.54 mV   2.24%
   FILLER_348_1161                                              (   64.96,    96.12)    12.53 mV   2.24%
   u_intake.g_entry[0].value[121]$_DFFE_PP_                     (   67.53,   102.60)    12.53 mV   2.24%
