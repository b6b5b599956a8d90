Ginan-GC runs
=============

Each row is one run of the flow or of synthesis alone. Setup slack is at the slow corner (SS, 0.63 V,
100 C) and hold at the fast one (FF), with 5% derates and 25 ps of setup uncertainty. Before the clock
tree, clocks are ideal. From R10 on, the figures are the flow's own after its extraction of the
routed layout, and after the ECO where the stage is the timing ECO. Sign-off's own figures are in the
records. A record in
this folder explains each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 8 12 10 10 10 8 6 14 16

   * - Run
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - R01
     - 8
     - synthesis
     - -118 (estimate)
     - 
     - 
     - 
     - 
     - 291,247 cells, 72,444 um2
     - `size <size.rst>`_
   * - R02
     - 4
     - synthesis
     - -190 (estimate)
     - 
     - 
     - 
     - 
     - 154,176 cells
     - `size <size.rst>`_
   * - R03
     - 2
     - synthesis
     - -240 (estimate)
     - 
     - 
     - 
     - 
     - 91,153 cells
     - `size <size.rst>`_
   * - R04
     - 8
     - detailed route
     - -8.8
     - 
     - -5.7
     - 0
     - 0
     - die 399.6 x 319.7 um
     - `first route <first_route.rst>`_
   * - R05
     - 2
     - placement
     - -99.2
     - -1,169
     - -9.9
     - 
     - 
     - die 229.5 x 183.6 um
     - `placement <placement.rst>`_
   * - R06
     - 2
     - synthesis
     - -115.5 (estimate)
     - -3,120
     - 
     - 
     - 
     - 97,131 cells
     - `placement <placement.rst>`_
   * - R07
     - 2
     - placement
     - -20.9
     - -99.7
     - -9.9
     - 
     - 
     - die 232.9 x 186.3 um, 63.6%
     - `placement <placement.rst>`_
   * - R08
     - 2
     - detailed route
     - -3.6
     - -5.2
     - +0.1
     - 0
     - 0
     - 27,916 um2, 66%
     - `whole sign-off <signoff_r09.rst>`_
   * - R09
     - 2
     - whole sign-off of R08
     - -5.6
     - -8.1
     - -1.1
     - 
     - 0
     - 
     - `whole sign-off <signoff_r09.rst>`_
   * - R10
     - 2
     - detailed route
     - +12.0
     - 0
     - +3.7
     - 0
     - 0
     - 27,866 um2, 66%
     - `closure <closure.rst>`_
   * - R11
     - 2
     - detailed route
     - -3.3
     - -3.3
     - +3.7
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R12
     - 2
     - detailed route
     - +7.6
     - 0
     - +5.5
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R13
     - 2
     - detailed route
     - +8.6
     - 0
     - +10.5
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R14
     - 2
     - timing ECO
     - +16.0
     - 0
     - +6.0
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R15
     - 2
     - timing ECO
     - +3.6
     - 0
     - +11.2
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R16
     - 2
     - timing ECO
     - +6.2
     - 0
     - +11.2
     - 0
     - 0
     - 65.7% placed cells
     - `closure <closure.rst>`_
   * - R16
     - 2
     - whole sign-off of R16
     - -0.2
     - -0.2
     - +10.9
     - 
     - 0
     - 18,328 um2 of cells
     - `sign-off of R16 <signoff_r16.rst>`_
   * - R18
     - 2
     - timing ECO
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 
     - `closure <closure.rst>`_

Synthesis figures marked as estimates are the synthesis tool's own, with wires estimated by fan-out
and ideal clocks. Every figure rests on the SRAMs' typical-only timing views with a 10% derate, so
paths through an SRAM are estimates.
