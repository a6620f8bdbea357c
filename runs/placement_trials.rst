===================================
Placement trials for the trial netlist
===================================

The first placements were judged at the slow corner with 5% OCV and the 200 ps setup uncertainty, before any clock tree, with hold left for the clock-tree stage.
Runs at 48 taps chose the floorplan and the placement boxes, and the runs at 32 taps closed placed timing.

Floorplan and constraints
=========================

Three problems were fixed before placement could be judged.
Metal5 core straps 2.2 um wide stopped the grid generator (PDN-0179, rails under the straps had no via to TopMetal1), so the straps are 1.8 um wide and centred between two rails.
Early sign-off could not read a DEF made with the kit's own technology LEF (``viaTop1Array`` unknown), so the flow reads the LEFs of the OpenROAD platform for IHP SG13G2 while the SRAM Liberty stays the kit's, whose read-data load limit the platform copy gives in farads.
A flow SDC that left ``scan_en`` and ``test_mode`` free timed ``test_mode`` from ``hclk`` into recovery checks (-3.88 ns), so the flow times the functional SDC and shift mode is judged by sign-off.

Placement boxes at 48 taps
==========================

.. list-table::
   :header-rows: 1

   * - Run
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Carrier bus band
   * - no unit boxes
     - +0.43
     - 0
     - 689 echo lane cells placed in it
   * - echo filter box on flat register names
     - -8.65
     - -182
     - multiplier gates left outside the box
   * - units kept as modules in synthesis, echo filter box
     - -0.13
     - -1.03
     - no echo filter cell in it
   * - and a carrier-intake box at the west edge
     - -0.048
     - -0.28
     - kept
   * - bus band at 0.22 of the height
     - -0.62
     - -13.5
     - rejected

Without boxes the placer spread the lanes across the bus band, which is the crossing that the plan forbids.
A box built from flat register names left the multiplier gates outside it, so synthesis now keeps the units as modules and the boxes take whole units.

32 taps
=======

The first placement at 32 taps missed by 1.594 ns (TNS -22.7 ns), every path starting at ``u_pilot_history.clearing``, one flop that fans out to the SRAM write ports and the echo filter's reference registers, through a chain of small buffers left by timing-driven placement.
``repair_timing`` after detailed placement rebuilt that tree and gave +0.821 ns.
Then 36 to 40 SRAM read-data pins stayed over their 0.064 pF limit, because the echo filter box was packed in front of the delay line and legalization moved the repair buffers 225 um away.
Boxes 15 um deep in front of each SRAM's pins for its capture registers solved that.

.. list-table::
   :header-rows: 1

   * - Run (32 taps)
     - Slow WNS (ns)
     - Slow TNS (ns)
     - SRAM pins over their load limit
   * - first placement
     - -1.594
     - -22.7
     - not counted
   * - without timing-driven placement
     - -1.545
     - -333.8
     - not counted
   * - ``repair_timing`` after detailed placement
     - +0.821
     - 0
     - 36 to 40
   * - and capture boxes at the SRAM pins
     - +0.983
     - 0
     - 1

The adopted run has a core of 1886.88 x 1179.36 um (1.600:1), a starting utilization of 0.461 with the flops at scan size and 0.489 after placement, 36,640 placed instances (423 port buffers and 810 repair buffers among them) and a global-placement overflow of 0.098.
Setup is +0.983 ns at the slow corner and +2.486 ns at the fast one.
Hold before the clock tree is -0.295 ns at the slow corner and -0.131 ns at the fast one, all at SRAM inputs.
One slew pin and one capacitance pin remain over their limits.
Early sign-off passes in both modes (lock, sdc, constrained, exceptions), the floorplan check passes, and the synthesized and placed netlists were proved equal to the RTL.

The echo filter and carrier-intake boxes are packed far more densely than the south half of the core, which is a routing risk for the next stage.
