=====================
First whole sign-off
=====================

The first whole ``signoff run`` was made on the routed layout of :doc:`clock_route`, in both modes and at every corner.
It was stopped while the extra DRC rules were still running, once the failures below were known and fixed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  bench        14 of 15 items passed
           fail run/test=reset_ahb: ... PATH_DELAY after an AHB reset 1 cycles into a write: read 0000001e from 00c, expected 0000014b
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      20 of 22 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed

Every other group that had finished passed: lock, design, size, placement, grid, equiv, crossings, parasitics, electrical, corners, exceptions, clocks, constrained, sdc, antenna, routing, macros, power and rtl.
Of the DRC, the front-end, back-end, well and four of six extra rule sets had finished with no marker.

Causes and fixes
================

``ahb_htrans[0]`` is read by nothing, because the slave answers SEQ like NONSEQ and BUSY like IDLE.
It is now listed under ``[[allow]]`` with that reason.

In ``reset_ahb`` the testbench's master asserted ``hreset_n`` in the first data cycle of a write and stopped driving ``ahb_hwdata`` in the same cycle.
The slave takes the AHB reset two edges late, so it still passed the write to the core with the stale bus value.
The interface chapter now states this, and the integration notes require the master to hold its write data for those two edges.
The testbench's master does so, and the remaining risk of a master that changes its write data asynchronously is listed in the design review (R15).
Coverage, mutants and gate simulation failed only because they repeat that run.

The four-state run on the netlist (a project script) failed at the same time: chains 0 to 6 ended on SRAM read-capture registers, which then had no reset, so ``scan_out[6:0]`` were unknown in operation.
The capture registers now reset, and ``scan_en`` gates every scan output, so scan outputs stay low in operation as the RTL ties them.
The run then passed on the rebuilt netlist, and so did the scan shift through all nine chains.
