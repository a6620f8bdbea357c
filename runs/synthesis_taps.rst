==========================
Synthesis at 32, 48 and 64
==========================

The plan left the tap count between 32 and 64 and asked for the one nearest 32,000 cells at the first synthesis.
The full RTL was synthesized at the slow corner (1.08 V, 125 C) for 7.5 ns, with registers kept one for one and the units kept as modules, once for each tap count.
Counts include the six SRAMs (471,699 um2 together) and the 36 clock gates.
Buffers on wide nets and at the ports are left to layout, and scan flops are swapped in after the floorplan.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Logic area (um2)
     - Synthesis estimate at 7.5 ns
   * - 32
     - 29,786
     - 5,019
     - 952,962
     - 481,263
     - -0.13 ns
   * - 48
     - 35,526
     - 5,943
     - 1,045,266
     - 573,567
     - -0.13 ns
   * - 64
     - 40,990
     - 6,867
     - 1,134,520
     - 662,821
     - +0.002 ns

The two misses at 32 and 48 came from a first crossing constraint that bounded only ``core_rst_n``, so the clear of the acknowledge synchronizer was timed as a single-cycle path.
With the full crossing constraints the 32-tap netlist meets the estimate by 0.02 ns (29,834 cells, 952,535 um2).

32 taps is 2,214 cells from 32,000 and 48 taps is 3,526 cells from it, so TAPS = 32 (two lanes) was chosen.
Every size fits the locked ceiling of 64,000 cells.
The tap-update limit at 32 taps is 1872 x 32 + 2,000 = 61,904 cycles.

Not run: synthesis at the fast corner, and any layout at 64 taps.
