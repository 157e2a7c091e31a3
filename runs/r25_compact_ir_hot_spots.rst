r25: IR hot spots of the compact part with the issue port gate
==============================================================

The layout of run r25 keeps the grid, straps and six bumps of run r23 on the
same outline; only the cells changed. The sign-off's IR analysis ran the
virus run at 1.111 ns with the layout's extracted parasitics (58.998 mW, of
which the register files draw 51.081 mW and the standard cells 7.917 mW), fed
from the bumps of ``signoff/wfu_compact_bumps.toml``.

.. code-block:: text

   VDD: 100078 instances, worst 8.99 mV (1.28%, 1.60% at 1.25x) at g_dir[0].u_dir_ram.u_macro (54.848, 86.784), 0 over 3%, ok
   VSS: 100078 instances, worst 12.73 mV (1.82%, 2.27% at 1.25x) at FILLER_312_1064 (59.724, 86.4), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

The lists are ``build/wfu_compact/checks/ir/ir_VDD.tsv`` and ``ir_VSS.tsv``
(``make ir-list`` on the part), and the maps are ``r25_compact_ir_VDD.png``
and ``r25_compact_ir_VSS.png``.

Drop by region, in percent of 0.7 V at 1.25 times the virus power, worst and
mean over the instances of each of twelve tiles of about 35 x 31 um, the
north row first:

.. code-block:: text

   VDD  1.22 / 0.96    1.60 / 0.96    1.29 / 0.70    0.97 / 0.76
        1.05 / 0.60    1.11 / 0.78    0.98 / 0.76    0.90 / 0.51
        0.70 / 0.20    1.19 / 0.80    1.07 / 0.84    0.51 / 0.23

   VSS  1.01 / 0.42    2.27 / 1.56    2.12 / 1.44    0.96 / 0.33
        1.88 / 1.16    1.80 / 1.19    1.72 / 1.05    1.60 / 0.99
        2.16 / 1.84    1.60 / 0.82    1.39 / 0.59    1.99 / 1.56

The hot spots are those of run r23: the middle of the north row on VSS, over
the directory stacks and the lookup column between two VSS bumps 50 um apart,
and the south corners beside lane register files 0 and 3. Drops in mV at the
virus power:

.. list-table::
   :header-rows: 1

   * - Spot
     - Rail
     - Run r23 layout
     - Run r25 layout
     - Run r25 at 1.25x
   * - worst VSS instance (fill and repair buffers beside the clock buffer of
       ``g_dir[0].u_dir_ram.u_macro``)
     - VSS
     - 12.12
     - 12.73
     - 15.91 (2.27%)
   * - worst VDD instance (``g_dir[0].u_dir_ram.u_macro``)
     - VDD
     - 8.83
     - 8.99
     - 11.24 (1.60%)

The worst VSS drop rose by 0.6 mV with repair buffers placed closer to the
directory's clock buffer, and stays 0.73 points under the 3% limit at 1.25
times the power.
