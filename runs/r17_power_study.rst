r17: power study of release 1.1
===============================

Run r17 measured where release 1.1 spends its standard-cell power, for the
targets of the low-power part. It read the final database of release 1.1
(``build/wfu_eco1/final.def``, sha256 d1083b8b..., the DEF of runs r13 and
r16) on commit da437a3, with the study's files not yet committed.

Two power analyses of the sign-off ran on that database. The virus run is the
sign-off's own (``signoff/wfu_eco1.toml``, window 482.2 to 2,704.2 ns). The
typical run is the bench's ``+test=random +seed=1`` over its whole length
(5,758 ns), from ``signoff run signoff/wfu_power_typical.toml -D
build=build/wfu_eco1 --only power`` with an --out of its own.
``checks/power_classes.py`` split each by class from ``power/instances.tsv``,
the activity file and the final netlist.

.. list-table:: Sign-off figures of release 1.1 (mW)
   :header-rows: 1

   * - Figure
     - Virus
     - Typical
   * - ``power_mw``
     - 61.512
     - 57.791
   * - ``macro_power_mw``
     - 51.082
     - 51.041
   * - standard cells (difference)
     - 10.431
     - 6.750
   * - ``leakage_power_mw``
     - 1.110
     - 1.107
   * - of which register files
     - 1.031
     - 1.031
   * - ``clock_power_mw``
     - 2.806
     - 2.185

Release 1.1's standard-cell leakage is 0.079 mW (LVT 0.061, SLVT 0.018).
The rest of ``leakage_power_mw`` is the register files' placeholder Liberty
leakage, 0.129 mW a macro, which no change to the standard cells can lower.

.. list-table:: Standard-cell power by class (mW)
   :header-rows: 1

   * - Class
     - Virus
     - Typical
   * - clock tree buffers and inverters
     - 2.534
     - 2.025
   * - clock gates
     - 0.272
     - 0.160
   * - register clock pins
     - 3.936
     - 2.738
   * - registers, rest
     - 0.708
     - 0.286
   * - logic
     - 2.713
     - 1.423
   * - hold buffers
     - 0.107
     - 0.048
   * - port buffers
     - 0.165
     - 0.070

Register clock pins and the clock tree are 62% of the standard-cell power in
the virus run and 71% in the typical run. The selector's 1,452 stage bits are
clocked in every cycle of the virus run and reload their own value in 98% of
them (key bits). The pool array's 256 ``live`` and ``urgent`` bits are
clocked in every cycle and hold in 98% and 100%. The intake's 284 entry bits
are clocked in every cycle and hold in 92%. The per-unit table and the plan
that follows from it are in ``lowpower/plan.rst``.

Not measured: glitch power (the workload runs without cell delays), and the
register files' real power, which the kit does not model. The clock pin share
of the two masters with no still register (SDFHx4, 8 bits, and the AHB
bridge's DFFASRHQNx1, 2 bits) is taken as their least power for each clock
edge, so it is a lower bound.
