r15: IR hot spots of the 1.0 GHz grade
======================================

The 1.0 GHz grade keeps release 1.0's power grid, bumps and macro places, so
its hot spots lie where release 1.1's do, and each is higher by the grade's
power. The sign-off's IR analysis of run r15 ran the grade's virus run at
1.000 ns with the extracted parasitics: 67.05 mW against release 1.1's
61.51 mW (+9.0%), of which the register files draw 55.39 mW against 51.08 mW
(each 5.52 mW from the placeholder Liberty power at 1.0 GHz, plus the 1.0 or
1.8 mW that the sign-off adds, well above the 1.11 and 2.0 mW that the
requirements' figures give at 1.0 GHz).

.. code-block:: text

   VDD: 111220 instances, worst 10.87 mV (1.55%, 1.94% at 1.25x) at g_dir[2].u_dir_ram.u_macro (96.568, 95.424), 0 over 3%, ok
   VSS: 111220 instances, worst 14.91 mV (2.13%, 2.66% at 1.25x) at clkbuf_leaf_11_clk (91.85, 85.86), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

The lists are ``build/wfu_1ghz/checks/ir/ir_VDD.tsv`` and ``ir_VSS.tsv``
(``make ir-list`` on the grade), and the maps are ``r15_1ghz_ir_VDD.png`` and
``r15_1ghz_ir_VSS.png``. Drops in mV at the virus power, release 1.1 from run
r13:

.. list-table::
   :header-rows: 1

   * - Spot
     - Rail
     - Release 1.1
     - Grade
     - Grade at 1.25x
   * - worst VSS instance, ``clkbuf_leaf_11_clk`` (91.85, 85.86), between
       the east directory stack and the lookup logic
     - VSS
     - 12.41 (worst within 3 um)
     - 14.91
     - 2.66%
   * - ``g_dir[0]`` clock buffer (67.34, 102.60), release 1.1's worst
     - VSS
     - 13.63
     - 14.79
     - 2.64%
   * - ``g_dir[0]`` register file
     - VSS
     - 12.73
     - 13.92
     - 2.49%
   * - ``g_lane[3]`` register file
     - VSS
     - 12.12
     - 13.12
     - 2.34%
   * - ``g_lane[0]`` register file
     - VSS
     - 11.58
     - 12.55
     - 2.24%
   * - ``g_dir[2]`` register file, worst VDD instance
     - VDD
     - 9.98
     - 10.87
     - 1.94%
   * - ``g_dir[0]`` register file
     - VDD
     - 8.89
     - 9.75
     - 1.74%
   * - ``g_dir[3]`` register file
     - VDD
     - 8.34
     - 9.10
     - 1.62%

The worst VSS spot moved from the ``g_dir[0]`` clock buffer to a leaf buffer of
the grade's own clock tree in the band between the directory stacks, where the
grade's synthesis and repair put denser, faster logic (its mean drop over all
instances is 6.27 mV against 5.77 mV). No spot needs a grid change: the worst
stands at 2.66% at 1.25 times the virus power against 3%. 171 instances lie
above 2% at the virus power (none in release 1.1), all between the directory
stacks (x 64.2 to 92.4 um) and north of y 85.8 um.
