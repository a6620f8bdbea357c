============================
Clock trees and first routing
============================

These runs took the placed trial netlist at 32 taps through the clock trees, routing and the ECO stage.
Every figure below was read from the flow's reports at the slow and fast corners, with 5% OCV, unless a sign-off run is named.

Clock trees
===========

Limiting the buffer distance made the core_clk tree far deeper.
At 160, 200 and 400 um it was 24 to 26, 20 to 24 and 12 to 13 levels deep with 3.5 to 4.7, 3.2 to 4.1 and 2.0 to 2.6 ns of latency.
Without the limit it had 9 to 10 levels and 1.8 to 2.4 ns, which was adopted with leaves of at most 8 pins.
Smaller sink clusters (40 and 60 um) raised the skew to 906 and 670 ps and were rejected.

The six SRAM clock pins are taken off the tree while it is built, and each is then fed through a buffer at the macro from the tree buffer that leads the register mean by a set lead.
A lead of 0.5 ns left the macros 0.30 to 0.46 ns early, needed 368 hold buffers and left 16 delay-line pins over the slew limit.
A lead of 0.7 ns left them 0.67 to 0.90 ns early, and no SRAM input needed a delay cell.

Global routing
==============

The first global route failed.
787 nets had to leave the pocket north of the delay line, which stood flush east at 0.80 of the core height with a 76 um channel to bank 1.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Worst gcell
   * - placement of the trial netlist
     - 8,768, failed
     - 167%
   * - echo filter box from 0.40 of the width, intake density 0.45
     - 7,536, failed
     - 147%
   * - delay line top at 0.62 of the height
     - 370
     - 112%
   * - delay line top at 0.66 of the height
     - 202
     - 109%
   * - Metal2 adjustment 0.65 to 0.5
     - 62
     - 109%
   * - new cells join the box of most of their loads
     - 42, no edge short of tracks
     - 

The placement boxes kept every cell that is not a member out, so tree, repair and hold buffers were legalized outside the echo filter box, in the corner east of bank 1, where the clock leaf nets made most of the overflow.
Detailed routing closed the remaining 42 tracks with no violation.

Shift-mode reset
================

The first sign-off timing run failed recovery in mode ``shift`` at the slow corner by 1.260 ns on 351 endpoints, from ``core_rst_n`` to the reset pins, and had 111 slew violations on the scan-enable pins.
In test mode ``core_rst_n`` reaches every reset pin, and placement repair had left up to 24 levels of buffers on that net, which mode ``func`` never times.
``scan_en`` is constant under the functional case analysis, so repair saw no slew on it.
The clock stage now strips those chains (1,305 cells), builds a quadrant tree for the reset with repeaters, keeps it fixed, and repairs with ``scan_en`` and ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - Sign-off timing run
     - Recovery, shift, slow (ns)
     - Slew pins over
   * - 1
     - -1.260
     - 111
   * - 2, reset tree rebuilt
     - -1.148
     - 9
   * - 3, tree kept fixed
     - pass
     - 5
   * - 6, ECO with a 10% slew margin
     - pass
     - 0

Result
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
   * - placed
     - +0.842
     - -0.353 / -0.155
     -
     -
   * - clock tree
     - +0.491
     - +0.264 / +0.096
     -
     -
   * - global route
     - +0.334
     - -0.035 / -0.038
     - 42 tracks
     -
   * - routed
     - +0.459
     - +0.188 / +0.053
     -
     - 0
   * - ECO
     - +0.454
     - +0.266 / +0.099
     -
     - 0

Before routing the resizer warned that coupling could put glitches of 0.63 to 0.67 of the supply on two upper nets of the reset tree.
The routed ECO reports none, but no limit judges this, and it remains a risk for an asynchronous reset.
