===============================
Coverage and mutants of the RTL
===============================

The sign-off command's coverage and mutant checks were run on the twelve testbench runs, first alone (``--only coverage,mutants``) and then inside the final whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Measured
   * - Lines covered
     - 90%
     - 99.5%
   * - Branches covered
     - 90%
     - 98.3%
   * - Mutants caught, 30 over all modules
     - 26 (85%)
     - 27 (90%)
   * - Control mutants caught, 20 more
     - 14 (70%)
     - 20 (100%)

113 points in constant functions, or in code that parameters switch off, are not counted.
No coverage exclusion is used.

Survivors
=========

Three mutants of the first draw survived, and they are still open.
No better test has been written for them yet, and none of them is caught by a change of the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the testbench does not see it
   * - ``rtl/clock_gate.sv`` line 8: the clock of the gate of tap 14 in lane 0 inverted
     - The tap register then loads half a cycle early. The frame rule never lets an update land while a frame reads that tap, so only an AHB read performed in the exact landing cycle would see it, and the crossing does not let the testbench place a read on one core cycle.
   * - ``rtl/pilot_history.sv`` line 76: ``pending_valid`` inverted in ``pending_blocked``
     - A deferred pilot write can meet a solver read of its own bank only when two pilots arrive in consecutive cycles, which the specification does not allow, so the testbench sends none.
   * - ``rtl/pilot_history.sv`` line 102: bit 6 of the clear address of bank 1 inverted
     - The clear then writes the same 256 words in another order, so no output can change.

The third is equivalent to the design.
The second can only be caught by input outside the specification, which would need the outcome of closely spaced pilots to be specified first.
The first needs a testbench read placed on one core cycle, for example by a read whose landing cycle the model predicts, and is the one worth a better test.
