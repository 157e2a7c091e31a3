r18: IR hot spots of the low-power part
=======================================

The low-power part keeps release 1.0's power grid, bumps and macro places, so
its hot spots lie where release 1.1's do, and each is lower by the part's
power. The sign-off's IR analysis of run r18 ran the part's virus run at
1.111 ns with the extracted parasitics: 59.05 mW against release 1.1's
61.51 mW, of which the register files draw 51.08 mW in both.

.. code-block:: text

   VDD: 111505 instances, worst 9.65 mV (1.38%, 1.72% at 1.25x) at g_dir[2].u_dir_ram.u_macro (96.568, 95.424), 0 over 3%, ok
   VSS: 111505 instances, worst 12.77 mV (1.82%, 2.28% at 1.25x) at clkbuf_0_clk (74.574, 103.68), 0 over 3%, ok
   PASS ir: every instance on VDD, VSS within 3% at 1.25 x virus power

The lists are ``build/wfu_lp/checks/ir/ir_VDD.tsv`` and ``ir_VSS.tsv``
(``make ir-list`` on the part), and the maps are ``r18_lp_ir_VDD.png`` and
``r18_lp_ir_VSS.png``. Drops in mV at the virus power, release 1.1 from run
r13:

.. list-table::
   :header-rows: 1

   * - Spot
     - Rail
     - Release 1.1
     - Part
     - Part at 1.25x
   * - ``clkbuf_0_clk`` (74.57, 103.68), the root buffer of ``clk``, worst VSS
       instance
     - VSS
     - -
     - 12.77
     - 2.28%
   * - ``g_dir[0]`` clock buffer (67.34, 102.60), release 1.1's worst
     - VSS
     - 13.63
     - 12.75
     - 2.28%
   * - ``g_dir[0]`` register file
     - VSS
     - 12.73
     - 12.45
     - 2.22%
   * - ``g_lane[3]`` register file
     - VSS
     - 12.12
     - 11.88
     - 2.12%
   * - ``g_lane[0]`` register file
     - VSS
     - 11.58
     - 11.42
     - 2.04%
   * - ``g_dir[2]`` register file, worst VDD instance
     - VDD
     - 9.98
     - 9.65
     - 1.72%
   * - ``g_dir[0]`` register file
     - VDD
     - 8.89
     - 8.68
     - 1.55%
   * - ``g_dir[3]`` register file
     - VDD
     - 8.34
     - 8.07
     - 1.44%

Every spot is lower than in release 1.1, by 0.2 to 0.9 mV, since the register
files' share of the current is unchanged and only the standard cells draw
less. The root buffer of the part's own ``clk`` tree stands beside the
``g_dir[0]`` clock buffer and reads the same drop. No instance is above 2% at
the virus power; the mean drop over all instances is 5.47 mV on VSS and
4.04 mV on VDD. No spot needs a grid change: the worst stands at 2.28% at
1.25 times the virus power against 3%.
