==========================================
Whole sign-off of releases 1.0 to 2.0.1
==========================================

Run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=15`` in a clean clone of commit c5abb87, cloned into an empty folder in the project's working area, where the locked limits are at hand, from an empty build folder: 1 hour 42 minutes 35 seconds, at most 5.8 GB resident.
It rebuilt all seven layouts (1.0, the 1.1 ECO, the 1.2 spares, the 1.3 read-and-clear views, the 2.0 derivative, and the new layouts of 1.3.1 and 2.0.1), wrote each set of hand-off views, ran each configuration's whole sign-off as a release run, and last ran the project's scripts on each layout.
The make exits with an error, because one script failed on the 1.3.1 layout, so the run does not pass as a whole and releases 1.3.1 and 2.0.1 are not signed off.

Sign-off verdicts
=================

Last line of each release run (``build/signoff/*/report.json``, verdicts and record checks read from them):

.. code-block:: text

   SIGNOFF PASS loop_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loop_canceller_clip_count: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loop_canceller_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loop_canceller_read_clear: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loop_canceller_t48: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loop_canceller_fix: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loop_canceller_t48_fix: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run's record check compared its 19 recorded figures with ``runs/signoff.csv`` and passed (each within 2%); the lock check passed in every run.
The two new configurations had been recorded (``fix.rst``) but had no release run before this one.

.. list-table:: Databases of the run (sha256, first eight digits)
   :header-rows: 1

   * - Level
     - DEF
     - GDS
     - Setup (slow, func) / hold (worst) ns
     - Power mW
   * - ``loop_canceller`` (1.0)
     - 2c7451df
     - 7ab7a4f7
     - +0.142 / +0.096
     - 43.76
   * - ``loop_canceller_clip_count`` (1.1)
     - 0475a7b6
     - a3169d35
     - +0.145 / +0.079
     - 44.01
   * - ``loop_canceller_spares`` (1.2)
     - 38edeb53
     - fa755a2e
     - +0.145 / +0.079
     - 44.02
   * - ``loop_canceller_read_clear`` (1.3)
     - dbd477d1
     - ab1da5b2
     - +0.145 / +0.074
     - 44.04
   * - ``loop_canceller_t48`` (2.0)
     - 00e24f6b
     - 484263d6
     - +0.778 / +0.098
     - 51.55
   * - ``loop_canceller_fix`` (1.3.1)
     - b1387a5e
     - 2d3204d6
     - +0.228 / +0.095
     - 42.84
   * - ``loop_canceller_t48_fix`` (2.0.1)
     - 4adb228b
     - 2675831f
     - +0.214 / +0.096
     - 50.66

Every DEF and GDS is the one recorded for its level.

The project's scripts
=====================

Summary line of each layout's scripts (the make's log):

.. code-block:: text

   scripts on the 1.0 layout           18 passed, 0 failed
   scripts on the clip_count layout    18 passed, 0 failed
   scripts on the spare layout         19 passed, 0 failed
   scripts on the read_clear layout    20 passed, 0 failed
   scripts on the 48-tap layout        19 passed, 0 failed
   scripts on the 1.3.1 layout         18 passed, 1 failed
   scripts on the 2.0.1 layout         19 passed, 0 failed

The failure on the 1.3.1 layout (``build/scripts/fix/signoff/check-floorplan-final.log``, excerpt):

.. code-block:: text

   PASS aspect: core 1886.88 x 1179.36 um, 1.600:1 (target 1.6:1)
   note: 0.955 of the core is used after placement
   FAIL utilization: 0.473 at the start, 30364 cells and macros, 1482 spare cells (target 0.46)
   FLOORPLAN CHECK FAIL: 1 failures

Release 2.0.1's floorplan check read 0.460 at the start (35,677 cells and macros, 1,716 spare cells), and release 2.0's 0.460.
``handoff-sign`` signed the manifests of ``build/handoff_1.3.1`` and ``build/handoff_2.0.1`` with sign-off's verdict (``signed off: yes``); the manifest carries that verdict and not the scripts' results.

Diagnosis and what follows
==========================

The 1.3.1 layout sits on release 1.0's outline, fixed at that release's RTL freeze at 0.460 without spare cells.
The 1.3.1 netlist alone starts at 0.464, and its 38 spare groups, placed from the start as the derivative's are, add 0.009, which takes it past the check's 0.46 plus or minus 0.01.
No layout was changed for this run, and no target or tolerance was changed; the miss stands in ``signoff/pending`` with its figure, and releases 1.3.1 and 2.0.1 are not signed off until a whole run passes.
Not run here: the bad inputs that need a routed 32-tap layout (``make rc-patch-fails``, ``make mask-changes-fails``), ``make t48-reset-paths`` and CI; their last results are in ``read_clear.rst``, ``t48.rst`` and ``fix.rst``.
