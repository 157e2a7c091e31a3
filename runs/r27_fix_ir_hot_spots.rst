r27: IR hot spots of the fixed compact part
==========================================

The gate defeature fix keeps every cell, filler, strap and bump of the compact
part of release 1.4 (run r26), and adds only signal wires, so the drop can
move only through the power of the 12 spare cells that now switch. The
sign-off's IR analysis of run r27 ran the virus run at 1.111 ns with the
fixed layout's extracted parasitics (58.999 mW, of which the register files
draw 51.081 mW and the standard cells 7.919 mW), fed from the bumps of
``signoff/wfu_compact_bumps.toml``. The bit is 0 in the virus run, so the
port's gate works as in release 1.4.

.. code-block:: text

   drop/VDD: 1.2839 % (at most 2.4), 8.99 mV at g_dir[0].u_dir_ram.u_macro (54.848, 86.784)
   drop/VSS: 1.8186 % (at most 2.4), 12.7 mV at rebuffer939 (59.616, 86.4)
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

The lists are ``build/wfu_compact_eco1/checks/ir/ir_VDD.tsv`` and
``ir_VSS.tsv`` (``make ir-list`` on the fixed part), and the maps are
``r27_fix_ir_VDD.png`` and ``r27_fix_ir_VSS.png``.

Drop by region, in percent of 0.7 V at 1.25 times the virus power, worst and
mean over the instances of each of twelve tiles of about 35 x 31 um, the
north row first:

.. code-block:: text

   VDD  1.22 / 0.96    1.61 / 0.96    1.29 / 0.70    0.97 / 0.76
        1.05 / 0.60    1.11 / 0.78    0.98 / 0.76    0.90 / 0.51
        0.70 / 0.20    1.19 / 0.80    1.07 / 0.84    0.51 / 0.23

   VSS  1.01 / 0.42    2.27 / 1.56    2.12 / 1.44    0.96 / 0.33
        1.89 / 1.16    1.80 / 1.19    1.72 / 1.05    1.60 / 0.99
        2.16 / 1.84    1.60 / 0.82    1.39 / 0.59    1.99 / 1.56

The hot spots are those of runs r23 and r25. Drops in mV at the virus power:

.. list-table::
   :header-rows: 1

   * - Spot
     - Rail
     - Run r26 (release 1.4)
     - Run r27 (fixed)
     - Run r27 at 1.25x
   * - worst VSS instance (fill and repair buffers beside the clock buffer of
       ``g_dir[0].u_dir_ram.u_macro``)
     - VSS
     - 12.73
     - 12.73
     - 15.91 (2.27%)
   * - worst VDD instance (``g_dir[0].u_dir_ram.u_macro``)
     - VDD
     - 8.99
     - 8.99
     - 11.24 (1.60%)
   * - spare group 6 (the bit's flop and gates)
     - VSS
     - not listed
     - 9.94
     - 12.42 (1.78%)

No spot moved by more than 0.01 mV, because the fix's cells draw a few
microwatts in the virus run, where the bit does not change.
