First route at eight lanes
==========================

Run R04 took the complete RTL at ``LANES = 8`` through the flow library to detailed routing, to prove
the floorplan, grid, scan, clock and routing scripts at full size before the lane count was set. It
was not run by ``make`` and is not the current layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (4 threads)
     - Setup (ps)
     - Hold (ps)
   * - Placement
     - 116 s
     - -282
     - 
   * - Clock tree and repair
     - 485 s
     - -1.6
     - +5.2
   * - Detailed route
     - 323 s
     - -8.8
     - -5.7

The router reported no violation. The die was 399.6 x 319.7 um for 283,388 synthesized cells. The
clock tree added 7,818 hold buffers, most at input ports, whose registers were clocked later than
the mean arrival that the port budgets count from. The SRAM clock gates ended between 318 and 416 ps
of insertion, against a register mean of 346 ps, so some SRAMs were clocked late rather than 30 ps
early. Neither the port skew nor the clock slew at the typical corner was measured. Static drop on
the routed grid, with instance power set by hand (274 mW in all), was 1.55%.
