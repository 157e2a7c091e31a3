r30: make signoff with at most four sign-off runs at a time (stopped)
=====================================================================

Run r30 started ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit 1b1dfcb with an empty ``build/`` at 13:56 UTC, to see the
limit of four side-by-side sign-off runs (``SIGNOFF_PARALLEL``) that run r29
called for. It was stopped at 15:45 UTC, before the end of the working
session, while the fifth and sixth runs (the compact part and the fixed
compact part) were in their first four minutes. It therefore gives no verdict for
those two builds, for the project's own checks, or for the tests.

The builds took until about 14:28. The first four sign-off runs then went
side by side, two threads each, and all passed:

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wfu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wfu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS wfu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first four ended at 15:41, 15:42, 15:43 and 15:44 UTC (the grade,
release 1.1, release 1.0, the low-power part). The fifth run started at
15:41, as the grade's ended, and the sixth at 15:42, as release 1.1's ended.

Memory used (``free``, sampled every 30 s) peaked at 35.1 GB, at 15:00 UTC,
with the four runs alone on the machine; it was 31.5 GB at 14:40 with CI
running beside them. Run r29, with six at a time, reached 46.6 GB by the
kernel's list, and one run was killed. No process was killed in this run.
