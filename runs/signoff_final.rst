================================
Final layout and whole sign-off
================================

The layout was rebuilt from commit 092ca29, which buffers the gated scan outputs and keeps the SRAM clock taps within the fanout limit (:doc:`signoff_first` gives the faults that led there).
The whole ``signoff run`` then ran once with ``--record``, in both modes and at the slow, typical and fast corners, and gave SIGNOFF PASS.
A clean clone of the repository, built with ``make gds`` at six layout threads, gave a DEF identical to the one signed off.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 181 s
   PASS  placement    3 of 3 items passed, 201 s
   PASS  parasitics   3 of 3 items passed, 329 s
   PASS  electrical   19 of 19 items passed, 329 s
   PASS  corners      12 of 12 items passed, 334 s
   PASS  slack        39 of 39 items passed, 335 s
   PASS  bench        16 of 16 items passed, 457 s
   PASS  crossings    9 of 9 items passed, 526 s
   PASS  grid         7 of 7 items passed, 581 s
   PASS  routing      6 of 6 items passed, 700 s
   PASS  coverage     3 of 3 items passed, 735 s
   PASS  power        4 of 4 items passed, 773 s
   PASS  clocks       16 of 16 items passed, 920 s
   PASS  exceptions   3 of 3 items passed, 920 s
   PASS  constrained  19 of 19 items passed, 920 s
   PASS  sdc          21 of 21 items passed, 921 s
   PASS  macros       11 of 11 items passed, 953 s
   PASS  ir           2 of 2 items passed, 1041 s
   PASS  lvs          11 of 11 items passed, 1146 s
   PASS  gatesim      24 of 24 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1454 s
   PASS  mutants      2 of 2 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 2872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS loop_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
=======

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow, 1.08 V, 125 C
     - +0.040
     - +0.290
   * - func
     - typical
     - +1.918
     - +0.163
   * - func
     - fast, 1.32 V, -40 C
     - +2.467
     - +0.073
   * - shift
     - slow
     - +0.795
     - +0.290
   * - shift
     - typical
     - +3.528
     - +0.163
   * - shift
     - fast
     - +5.056
     - +0.073

The worst setup path runs from the solver's step snapshot through the rounding shift to ``tap_update_delta_im``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 29,923
   * - cell area
     - 647,039 um2
   * - core and die area
     - 2,225,311 and 2,296,954 um2
   * - signal wire length
     - 3.02 m
   * - power on the workload at 7.5 ns
     - 44.4 mW
   * - static drop, VDD and VSS
     - 2.46 mV (0.20%) and 2.17 mV (0.18%)
   * - tap-update margin
     - 1,959 cycles
   * - SRAM clock pins ahead of the register mean
     - 0.58 to 0.93 ns

The project's scripts on this layout: the scan shift passed through all nine chains (616, 615, 615, 615, 615, 615, 615, 615 and 97 flops), the four-state run on the netlist passed, the window-to-lane and reduction nets averaged 1.092 and 1.089 times their half-perimeter, and the core_clk port registers lay within 0.225 ns of the mean arrival at the slow corner (limit 0.5 ns).

Not checked
===========

The DRC ran the main and the extra rule sets, but not the density rules, and it does not look inside the kit's SRAMs.
The static drop used every TopMetal1 pin as an ideal supply, since the chip's TopMetal2 straps are not placed yet.
Power comes from a simulation without cell delays, so glitch power is left out.

make signoff from a clean checkout
==================================

``make signoff`` then ran in a fresh clone of commit 1eed35b: it synthesized, laid out and streamed the block, wrote the hand-off views, ran the whole sign-off, which compared its figures with ``runs/signoff.csv``, and ran the project's scripts.

.. code-block:: text

   signoff              SIGNOFF PASS loop_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan-shift           pass
   four-state           pass
   route-ratio          pass
   clock-report         pass
   clock-report-fails   pass
   6 passed, 0 failed

