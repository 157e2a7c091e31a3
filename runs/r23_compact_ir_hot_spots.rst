r23: IR hot spots of the compact part
=====================================

The compact part keeps the low-power part's power grid, M8 and M9 straps and
50 um bump array on a core 16% smaller, so the same standard-cell power
(7.96 mW in the virus window, against the low-power part's 7.97 mW) is spread
over less area. The sign-off's IR analysis of run r24 ran the part's virus
run at 1.111 ns with the extracted parasitics of the layout kept in run r23
(59.04 mW, of which the register files draw 51.08 mW), fed from the six bumps
of ``signoff/wfu_compact_bumps.toml``.

.. code-block:: text

   VDD: 100191 instances, worst 8.83 mV (1.26%, 1.58% at 1.25x) at g_dir[0].u_dir_ram.u_macro (54.848, 86.784), 0 over 3%, ok
   VSS: 100191 instances, worst 12.12 mV (1.73%, 2.16% at 1.25x) at FILLER_340_1097 (61.992, 93.96), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

The lists are ``build/wfu_compact/checks/ir/ir_VDD.tsv`` and ``ir_VSS.tsv``
(``make ir-list`` on the part, which also writes the tables by region), and
the maps are ``r23_compact_ir_VDD.png`` and ``r23_compact_ir_VSS.png``.

Drop by region, in percent of 0.7 V at 1.25 times the virus power, worst and
mean over the instances of each of twelve tiles of about 35 x 31 um, the
north row first:

.. code-block:: text

   VDD  1.15 / 0.92    1.58 / 0.88    1.30 / 0.71    1.04 / 0.78
        0.92 / 0.59    1.00 / 0.79    0.99 / 0.78    1.02 / 0.51
        0.69 / 0.18    1.16 / 0.85    1.14 / 0.89    0.56 / 0.23

   VSS  0.93 / 0.41    2.16 / 1.48    2.14 / 1.45    0.87 / 0.34
        1.82 / 1.14    1.85 / 1.18    1.74 / 1.06    1.59 / 0.99
        2.14 / 1.79    1.59 / 0.85    1.39 / 0.61    1.99 / 1.56

The worst tiles are the two in the middle of the north row, over the
directory stacks and the lookup column between them, where the register
files' clock buffers and the lookup registers sit between two VSS bumps 50 um
apart, and the south-west and south-east tiles on VSS beside lane register
files 0 and 3. Drops in mV at the virus power, the low-power part from run
r18:

.. list-table::
   :header-rows: 1

   * - Spot
     - Rail
     - Low-power part
     - Compact part
     - Compact part at 1.25x
   * - worst VSS instance (low-power part: ``clkbuf_0_clk``; compact part:
       the fill beside ``g_dir[0].u_dir_ram.u_macro_clock_buffer``)
     - VSS
     - 12.77
     - 12.12
     - 15.15 (2.16%)
   * - worst VDD instance (a directory register file in both)
     - VDD
     - 9.65
     - 8.83
     - 11.04 (1.58%)

The worst drops stay below the low-power part's at the higher power density.
The cause was not analysed further; the die is shorter by 8.64 um in height,
so the north row of cells lies nearer to the upper row of bumps.
