Ginan-GC runs
=============

Each row is one run of the flow or of synthesis alone, of the flat block at LANES = 2 up to R18 and of one level of the hierarchy at eight lanes from R19 on. Setup slack is at the slow corner (SS, 0.63 V,
100 C) and hold at the fast one (FF), with 5% derates and 25 ps of setup uncertainty. Before the clock
tree, clocks are ideal. From R10 on, the figures are the flow's own after its extraction of the
routed layout, and after the ECO where the stage is the timing ECO. Sign-off's own figures are in the
records. A record in
this folder explains each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 8 12 10 10 10 8 6 14 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - R01
     - flat, 8 lanes
     - synthesis
     - -118 (estimate)
     - 
     - 
     - 
     - 
     - 291,247 cells, 72,444 um2
     - `size <size.rst>`_
   * - R02
     - flat, 4 lanes
     - synthesis
     - -190 (estimate)
     - 
     - 
     - 
     - 
     - 154,176 cells
     - `size <size.rst>`_
   * - R03
     - flat, 2 lanes
     - synthesis
     - -240 (estimate)
     - 
     - 
     - 
     - 
     - 91,153 cells
     - `size <size.rst>`_
   * - R04
     - flat, 8 lanes
     - detailed route
     - -8.8
     - 
     - -5.7
     - 0
     - 0
     - die 399.6 x 319.7 um
     - `first route <first_route.rst>`_
   * - R05
     - flat, 2 lanes
     - placement
     - -99.2
     - -1,169
     - -9.9
     - 
     - 
     - die 229.5 x 183.6 um
     - `placement <placement.rst>`_
   * - R06
     - flat, 2 lanes
     - synthesis
     - -115.5 (estimate)
     - -3,120
     - 
     - 
     - 
     - 97,131 cells
     - `placement <placement.rst>`_
   * - R07
     - flat, 2 lanes
     - placement
     - -20.9
     - -99.7
     - -9.9
     - 
     - 
     - die 232.9 x 186.3 um, 63.6%
     - `placement <placement.rst>`_
   * - R08
     - flat, 2 lanes
     - detailed route
     - -3.6
     - -5.2
     - +0.1
     - 0
     - 0
     - 27,916 um2, 66%
     - `whole sign-off <signoff_r09.rst>`_
   * - R09
     - flat, 2 lanes
     - whole sign-off of R08
     - -5.6
     - -8.1
     - -1.1
     - 
     - 0
     - 
     - `whole sign-off <signoff_r09.rst>`_
   * - R10
     - flat, 2 lanes
     - detailed route
     - +12.0
     - 0
     - +3.7
     - 0
     - 0
     - 27,866 um2, 66%
     - `closure <closure.rst>`_
   * - R11
     - flat, 2 lanes
     - detailed route
     - -3.3
     - -3.3
     - +3.7
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R12
     - flat, 2 lanes
     - detailed route
     - +7.6
     - 0
     - +5.5
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R13
     - flat, 2 lanes
     - detailed route
     - +8.6
     - 0
     - +10.5
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R14
     - flat, 2 lanes
     - timing ECO
     - +16.0
     - 0
     - +6.0
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R15
     - flat, 2 lanes
     - timing ECO
     - +3.6
     - 0
     - +11.2
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R16
     - flat, 2 lanes
     - timing ECO
     - +6.2
     - 0
     - +11.2
     - 0
     - 0
     - 65.7% placed cells
     - `closure <closure.rst>`_
   * - R16
     - flat, 2 lanes
     - whole sign-off of R16
     - -0.2
     - -0.2
     - +10.9
     - 
     - 0
     - 18,328 um2 of cells
     - `sign-off of R16 <signoff_r16.rst>`_
   * - R18
     - flat, 2 lanes
     - timing ECO
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 
     - `closure <closure.rst>`_
   * - R19
     - slice
     - detailed route
     - 
     - 
     - 
     - 
     - 163
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R20
     - slice
     - detailed route
     - -38.2
     - -55.0
     - +4.8
     - 0
     - 0
     - 70% placed
     - `hierarchy <hierarchy.rst>`_
   * - R21
     - slice
     - detailed route
     - -7.3
     - -8.1
     - +8.1
     - 0
     - 0
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R22
     - slice
     - detailed route
     - +25.9
     - 0
     - +9.2
     - 0
     - 0
     - 70% placed
     - `hierarchy <hierarchy.rst>`_
   * - R23
     - slice
     - timing ECO
     - -7.8
     - -12.4
     - +13.1
     - 0
     - 0
     - 68% start, 73% routed
     - `hierarchy <hierarchy.rst>`_
   * - R24
     - top
     - placement
     - 
     - 
     - 
     - 
     - 
     - stopped on spare reach
     - `hierarchy <hierarchy.rst>`_
   * - R25
     - top
     - placement
     - -1,501 (ideal clocks)
     - -2,693,435
     - 
     - 
     - 
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R26
     - top
     - clock tree
     - -269.5
     - -65,749
     - +1.8
     - 
     - 
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R27
     - top
     - global route
     - 
     - 
     - 
     - 37% of the die
     - 
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R28
     - slice
     - detailed route
     - +12.6
     - 0
     - +7.5
     - 0
     - 0
     - ECO left 2 shorts
     - `hierarchy <hierarchy.rst>`_
   * - R29
     - top
     - global route
     - -441 (after the tree)
     - -104,146
     - +0.9
     - 26% of the die
     - 
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R30
     - top
     - clock tree
     - -256.7
     - -141,644
     - +2.4
     - 
     - 
     - 62.0% flat at the floorplan
     - `hierarchy <hierarchy.rst>`_
   * - R32
     - top
     - global route
     - -158.5 (after the tree)
     - -12,055
     - +1.4
     - 19% of the die
     - 
     - 122,877 cells, 61.9% flat
     - `hierarchy <hierarchy.rst>`_
   * - R33
     - top
     - global route
     - -181.8 (after the tree)
     - -8,069
     - +1.5
     - 4% of the die
     - 
     - 57.0% flat
     - `hierarchy <hierarchy.rst>`_
   * - R34
     - top
     - global route
     - -308.4 (after the tree)
     - -33,413
     - +3.8
     - 8% of the die
     - 
     - 123,141 cells, 55.0% flat
     - `hierarchy <hierarchy.rst>`_
   * - R35
     - top
     - global route
     - -127.4 (after the tree)
     - -3,354
     - +12.0
     - 4% of the die
     - 
     - 123,141 cells, 57.0% flat
     - `hierarchy <hierarchy.rst>`_
   * - R40
     - slice
     - timing ECO on R31's layout
     - 
     - 
     - 
     - 
     - 88, then 985
     - stopped after two rounds of rerouting
     - `signoff_r42 <signoff_r42.rst>`_
   * - R41
     - slice
     - detailed route
     - +22.6
     - 0
     - +13.5
     - 0
     - 0
     - 10,987 um2, with 497 pin-strip flops at x3
     - `signoff_r42 <signoff_r42.rst>`_
   * - R36
     - top
     - global route, stopped after repair
     - 
     - 
     - 
     - 15% of the die (GRT-0232)
     - 
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R37
     - top
     - global route
     - -108.4 (after the tree)
     - -464
     - +3.9
     - 6% of the die
     - 
     - 57.0% flat
     - `hierarchy <hierarchy.rst>`_
   * - R38
     - top
     - detailed route, stopped
     - -201.8 (global route)
     - -11,527
     - +11.9
     - crowded by choice
     - 8,031 at iteration 8
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R43
     - top
     - clock tree
     - -139.7
     - -2,575
     - +4.5
     - 
     - 
     - 128,363 cells, 31,974 flops, 57.9% flat placed
     - `hierarchy <hierarchy.rst>`_
   * - R44
     - top
     - clock tree
     - -122.9
     - -718
     - +5.6
     - 
     - 
     - 128,363 cells, 31,974 flops, 57.9% flat placed
     - `hierarchy <hierarchy.rst>`_
   * - R45
     - top
     - detailed route
     - -12.5
     - -21.6
     - -0.8
     - none
     - 0
     - 151,927 um2 with the slices and SRAMs
     - `hierarchy <hierarchy.rst>`_
   * - R46
     - top
     - timing ECO
     - +7.4
     - 0
     - +6.1
     - 
     - 0
     - 152,120 um2 with the slices and SRAMs
     - `hierarchy <hierarchy.rst>`_
   * - R47
     - top
     - timing ECO, six threads
     - +7.4
     - 0
     - +6.1
     - 
     - 0
     - 152,120 um2; flat timing passes with the slice of R41
     - `hierarchy <hierarchy.rst>`_
   * - R48
     - top
     - detailed route, stopped
     - -159.3 at the clock tree
     - -8,191 at the clock tree
     - 
     - none
     - 1 left
     - clock buffers joined the bus fences at the tree stage
     - `clock slew <clock_slew.rst>`_
   * - R49
     - slice
     - whole sign-off on R41
     - +22.5
     - 0
     - +13.1
     - 
     - 0
     - SIGNOFF FAIL on a pending row that no longer failed; 26 checks passed
     - `sign-off R50 <signoff_r50.rst>`_
   * - R50
     - slice
     - whole sign-off on R41
     - +22.5
     - 0
     - +13.1
     - 
     - 0
     - SIGNOFF PASS, 28 checks passed
     - `sign-off R50 <signoff_r50.rst>`_
   * - R51, R52
     - top
     - timing ECO
     - -56.6
     - -366
     - -61.6
     - 
     - 0
     - clock buffers joined the fences after the ECO's repair
     - `clock slew <clock_slew.rst>`_
   * - R53
     - top
     - timing ECO
     - -39.8
     - -228
     - +2.5
     - 
     - 0
     - clock buffers joined the fences in a stage before the ECO; 769 clock pins over the slew limit
     - `clock slew <clock_slew.rst>`_
   * - R54
     - top
     - fence stage, stopped
     - -398
     - 
     - -473
     - 
     - 0
     - clock subtrees joined the fences
     - `clock slew <clock_slew.rst>`_
   * - R55
     - top
     - whole sign-off on R47, lost
     - 
     - 
     - 
     - 
     - 
     - six checks passed before the disk filled up
     - `sign-off of the top <signoff_top.rst>`_
   * - R56
     - top
     - timing ECO, two passes
     - +7.2
     - 0
     - +6.9
     - 
     - 0
     - 153,149 um2; 12,810 scan inputs padded
     - `sign-off of the top <signoff_top.rst>`_
   * - R57
     - top
     - timing ECO, two passes
     - +7.5
     - 0
     - +6.9
     - 
     - 0
     - 152,153 um2; 313 fenced scan inputs padded; flat timing passes
     - `sign-off of the top <signoff_top.rst>`_
   * - R58
     - respin
     - metal-only ECO on R57
     - +7.5
     - 0
     - +6.9
     - 
     - 0
     - 9 spare cells in use, no instance moved
     - `respin <respin.rst>`_
   * - R59
     - top
     - whole sign-off on R57, stopped unfinished
     - 
     - 
     - -4.3 at FF
     - 
     - 
     - 17 checks passed; slack, electrical and ir failed; clocks, routing, DRC and mutants not reported
     - `sign-off of the top <signoff_top.rst>`_
   * - R60
     - top
     - timing ECO, two passes, on R45's route, with M6 straps across the slices' middles
     - +7.2
     - 0
     - +11.8
     - 
     - 0
     - 152,159 um2; 29 channel repeaters, 333 fenced inputs padded
     - `sign-off of the top <signoff_top.rst>`_
   * - R61
     - top
     - clock tree with the bus fences lifted, route, timing ECO
     - +7.9
     - 0
     - +6.3
     - 1 gcell edge, cleared
     - 0
     - 152,188 um2; 0 clock pins over 60 ps, worst 52.4 ps
     - `clock slew <clock_slew.rst>`_
   * - R62
     - top
     - whole sign-off on R60, stopped after 85 minutes
     - 
     - 
     - passes
     - 
     - passes
     - 20 checks passed; ir (2.31%, 2.46%) and electrical (1 pin) failed
     - `sign-off of the top <signoff_top.rst>`_
   * - R63
     - respin
     - metal-only ECO on R60
     - +7.2
     - 0
     - +11.8
     - 
     - 0
     - 9 spare cells in use, no instance moved
     - `respin <respin.rst>`_
   * - R64
     - top
     - R61's tree and route, timing ECO of R60 and R61
     - +7.9
     - 0
     - +11.5
     - 1 gcell edge, cleared
     - 0
     - 152,202 um2; clock report and flat timing pass
     - `clock slew <clock_slew.rst>`_
   * - R65
     - top
     - whole sign-off on R64
     - -6.0 at SS
     - -44
     - passes
     - 
     - passes
     - SIGNOFF FAIL, 28 passed; setup fails on 13 AXI inputs; ir 1.10%, clocks, routing, DRC, LVS pass
     - `sign-off of the top <signoff_top.rst>`_
   * - R66
     - respin
     - metal-only ECO on R64
     - +7.9
     - 0
     - +11.4
     - 
     - 0
     - 9 spare cells in use, no instance moved
     - `respin <respin.rst>`_
   * - R67
     - top
     - timing ECO on R64's route, hold buffers off near-critical paths
     - +12.9
     - 0
     - +11.4
     - 
     - 0
     - 152,135 um2; sign-off slack alone passes (+1.0 ps at SS)
     - `sign-off of the top <signoff_top.rst>`_
   * - R68
     - respin
     - metal-only ECO on R67
     - +12.9
     - 0
     - +11.4
     - 
     - 0
     - 9 spare cells in use, no instance moved
     - `respin <respin.rst>`_
   * - R69
     - slice
     - whole sign-off on R41, current testbench
     - +22.5
     - 0
     - +13.1 at FF
     - 
     - passes
     - SIGNOFF PASS, 27 checks passed
     - `sign-off of the slice <signoff_r50.rst>`_
   * - R70
     - top
     - whole sign-off on R67
     - +1.0 at SS
     - 0
     - +10.9 at FF
     - 
     - passes
     - SIGNOFF PASS, 29 checks passed
     - `sign-off of the top <signoff_top.rst>`_
   * - R71
     - respin
     - sign-off's first checks on R68 (``--only``), killed for memory
     - 
     - 
     - 
     - 
     - 
     - 9 checks passed, among them ``frozen`` and ``equiv``
     - `release run <release.rst>`_
   * - R72
     - slice, top, respin
     - release run: ``make signoff`` from a clean checkout at ``8bfacd1``
     - +22.5 and +1.0 at SS
     - 0
     - +13.1 and +10.9 at FF
     - 
     - passes
     - SIGNOFF PASS at the slice (26 checks) and the top (28); the respin's run stopped with its machine; 14 of 15 project checks
     - `release run <release.rst>`_
   * - R73
     - top, respin
     - corrected reset check on the netlists, respin scan shift and its bad case
     - 
     - 
     - 
     - 
     - 
     - 3 of 3 reset cases; 32 of 32 chains; the bad record fails chain 29
     - `release run <release.rst>`_
   * - R74
     - slice, respin, top
     - release run: ``make signoff`` from a clean checkout at ``9663db0``; the top's run not made
     - +22.5 and +0.9 at SS
     - 0
     - +13.1 and +10.9 at FF
     - 
     - passes
     - SIGNOFF PASS at the slice (26 checks); the respin's SIGNOFF FAIL, 25 checks passed and the SDC
       audit timed out; 15 of 15 project checks
     - `release runs <release.rst>`_
   * - R75
     - top
     - sign-off's SDC audit alone (``--only sdc``) on R67, stopped after 47 minutes
     - 
     - 
     - 
     - 
     - 
     - about 25 ports a minute, as the respin's audit in R74
     - `release runs <release.rst>`_
   * - R76
     - slice, top, respin
     - release run: ``make signoff`` from a clean checkout at ``3fac391``; the respin's run started
       last and had not ended when recorded
     - +22.5 and +1.0 at SS
     - 0
     - +13.1 and +10.9 at FF
     - 
     - passes
     - SIGNOFF PASS at the slice (26 checks) and at the top (28 checks, SDC audit in 118 minutes); 15
       of 15 project checks; slice 15,280 um2 die, top 190,008 um2 die
     - `release runs <release.rst>`_
   * - R77
     - top
     - global route at 62% flat utilization, on ``1975683``
     - -198.5
     - 
     - +6.9
     - 24% of the die
     - 
     - die 467.100 x 373.680 um
     - `hierarchy <hierarchy.rst>`_
   * - R78
     - top
     - global route at 57% flat utilization, on ``1975683``
     - -26.3
     - 
     - +8.4
     - none reported
     - 
     - die 487.350 x 389.880 um
     - `hierarchy <hierarchy.rst>`_
   * - R79
     - slice
     - route, 16-beat lane at 106.92 um, on ``bfdeb81``
     - -26.7
     - -50.6
     - +14.0
     - 
     - 0
     - die 108.000 x 173.880 um
     - `hierarchy <hierarchy.rst>`_
   * - R80
     - top
     - detailed routing on R79's slices, stopped
     - 
     - 
     - 
     - 19% of the die
     - 524,407 in the first pass
     - die 528.552 x 422.820 um, band 70.7 um
     - `hierarchy <hierarchy.rst>`_
   * - R81
     - slice
     - placement at 117.18 um, stopped on taps under the pin-edge strips
     - 
     - 
     - 
     - 
     - 
     - die 118.260 x 159.300 um
     - `hierarchy <hierarchy.rst>`_
   * - R82
     - slice
     - detailed routing at 119.34 um, stopped
     - 
     - 
     - 
     - 12% of the die
     - 121 to 187 after 17 passes
     - die 120.420 x 156.600 um
     - `hierarchy <hierarchy.rst>`_
   * - R83
     - slice
     - route at 117.72 um with the strips cut round the taps, on ``0d5b8c8``
     - +28.7
     - 0
     - +10.1
     - 
     - 0
     - die 118.800 x 162.000 um
     - `hierarchy <hierarchy.rst>`_
   * - R84
     - slice
     - route at 112.32 um, on ``e9a2be3``
     - +4.7
     - 0
     - +10.8
     - 
     - 0
     - die 113.400 x 169.560 um
     - `hierarchy <hierarchy.rst>`_
   * - R85
     - top
     - timing ECO on R83's slices, on ``3dec136``
     - +1.9
     - 0
     - +11.6
     - 9% of the die at global route
     - 0
     - die 533.952 x 427.140 um; scan chains 34.5% apart
     - `hierarchy <hierarchy.rst>`_
   * - R86
     - slice
     - whole sign-off of R83, on ``3dec136``
     - see record
     - 
     - 
     - 
     - 
     - 
     - `sign-off records <release.rst>`_
   * - R88
     - top
     - clock tree with chains balanced for R83, stopped: a fenced register 23.4 um from its driver
     - 
     - 
     - 
     - 
     - 
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R89
     - top
     - timing ECO, clusters built at 16 um, on ``cc8c61c``
     - +12.4
     - 0
     - +11.3
     - 10% of the die at global route
     - 0
     - die 533.952 x 427.140 um, 183,719 um2 of cells
     - `hierarchy <hierarchy.rst>`_
   * - R87
     - respin
     - metal-only ECO on R85, in a scratch build
     - +1.9
     - 0
     - +11.6
     - 
     - 0
     - 2 and 7 spare cells
     - `respin <respin.rst>`_
   * - R90
     - top
     - timing ECO with the AXI outputs 20 ps inside their budget, on ``f15e733`` and the ECO's naming fix
     - +1.3
     - 0
     - +11.6
     - 9% of the die at global route
     - 0
     - flat timing -22.6 ps on ``wbus_out[292]``
     - `hierarchy <hierarchy.rst>`_
   * - R91
     - top
     - every clk output 30 ps inside its budget, on ``fc94afd``; stopped at the tree stage's 20 um reach check
     - 
     - 
     - 
     - 
     - 
     - 
     - `hierarchy <hierarchy.rst>`_
   * - R92
     - top
     - timing ECO with every clk output 30 ps inside its budget, on ``5b6622c``
     - -39.0
     - -365.5
     - +11.7
     - 
     - 0
     - flat timing -31.8 ps, 158.1 ps total
     - `hierarchy <hierarchy.rst>`_
   * - R93
     - top
     - timing ECO with the constraints of R90 again, on ``b29c920``
     - +1.3
     - 0
     - +11.6
     - 
     - 0
     - as R90; clock report 91.2 ps at an ECO copy's input
     - `hierarchy <hierarchy.rst>`_
   * - R94
     - top
     - timing ECO on the functional budgets again, on ``fea074c``
     - +12.4
     - 0
     - +11.3
     - 10% of the die at global route
     - 0
     - flat timing -5.3 ps on ``axi_araddr[29]``
     - `hierarchy <hierarchy.rst>`_
   * - R95
     - respin
     - metal-only ECO on R94, on ``107ba03``
     - +12.4
     - 0
     - +11.3
     - 
     - 0
     - 2 and 7 spare cells, as R87
     - `respin <respin.rst>`_
   * - R96
     - top
     - whole sign-off of R94, on ``3c0586c``, stopped in the SDC audit
     - +9.1
     - 
     - +10.8
     - 
     - 
     - electrical fails on 2 slew pins
     - `sign-off records <release.rst>`_
   * - R97
     - top
     - timing ECO with the data slew repaired to 270 ps, on ``3b42639``
     - +12.4
     - 0
     - +11.3
     - 
     - 0
     - 11 slew buffers; flat timing -5.4 ps on ``axi_araddr[29]``
     - `hierarchy <hierarchy.rst>`_
   * - R98
     - respin
     - metal-only ECO on R97, on ``3b42639``
     - +12.4
     - 0
     - +11.3
     - 
     - 0
     - 2 and 7 spare cells, as R95
     - `respin <respin.rst>`_
   * - R99
     - top
     - whole sign-off of R97, on ``9743b4a``
     - +8.7
     - 
     - +10.8
     - 
     - 0
     - SIGNOFF PASS, 29 checks
     - `sign-off records <release.rst>`_
   * - R100
     - respin
     - whole sign-off of R98, on ``8291f02``
     - +8.7
     - 
     - +10.8
     - 
     - 0
     - 4 checks fail on stale pending rows alone
     - `sign-off records <release.rst>`_
   * - R101
     - respin
     - whole sign-off of R98 again, on ``2519ebe``, stopped in its SDC audit
     - 
     - 
     - 
     - 
     - 
     - 21 checks passed, none failed, no verdict
     - `sign-off records <release.rst>`_
   * - R102
     - top
     - ECO on ``2519ebe``'s RTL over R83, the AXI address skid fenced across the north gap
     - -19.8
     - 
     - -3.3
     - 
     - 0
     - flat timing -26.3 ps on ``wbus_out[380]``
     - `hierarchy <hierarchy.rst>`_
   * - R103
     - top
     - ECO, as R102 with the fence in the gap's west half
     - +3.8
     - 
     - +11.3
     - 
     - 0
     - flat timing passes, +3.8 ps and +10.1 ps
     - `hierarchy <hierarchy.rst>`_
   * - R104
     - slice
     - routed, the reserves bound, on ``ffb2272``
     - +26.2
     - 
     - +13.2
     - 
     - 0
     - die 118.800 x 162.540 um
     - `hierarchy <hierarchy.rst>`_
   * - R105
     - top
     - detailed routing over R104, on ``7f365b1``
     - 
     - 
     - 
     - 11% of the die, up to 143%
     - 174
     - stopped with markers round the deferred queue
     - `hierarchy <hierarchy.rst>`_
   * - R106
     - slice
     - whole sign-off of R104, on ``7f365b1``
     - +34.3
     - 
     - +12.9
     - 
     - 0
     - SIGNOFF PASS, 27 checks
     - `sign-off records <release.rst>`_
   * - R107
     - top
     - detailed routing with two more router calls, on ``7c0879a``
     - 
     - 
     - 
     - 11% of the die, up to 143%
     - 42
     - stopped in the same patch
     - `hierarchy <hierarchy.rst>`_
   * - R108
     - top
     - ECO, the deferred queue's registers padded by four sites, on ``a80431e``
     - -13.2
     - -90.7
     - +9.8
     - 11% of the die, up to 141%
     - 0
     - clock splits in the ECO, flat timing -13.2 ps on a crossbar path
     - `hierarchy <hierarchy.rst>`_
   * - R109
     - top
     - ECO, the deferred queue's registers padded by two sites, on ``8a89dc8``
     - +12.2
     - 0
     - +11.4
     - 11% of the die, up to 138%
     - 0
     - flat timing +14.2 ps and +11.4 ps; 129,266 synthesized cells
     - `hierarchy <hierarchy.rst>`_
   * - R110
     - top
     - detailed routing, padded by three sites, on the same commit
     - -130.5
     - 
     - +0.1
     - 11% of the die, up to 140%
     - 0
     - stopped in its ECO once R109 closed
     - `hierarchy <hierarchy.rst>`_
   * - R111
     - respin
     - metal-only ECO on R109, with change a's search of ``da9cec9``
     - -3.8
     - -3.8
     - +11.4
     - 
     - 0
     - 2 and 7 spare cells, every base instance in place, no XOR difference
     - `respin <respin.rst>`_
   * - R112
     - top
     - whole sign-off of R109 (``signoff run signoff/ginan_gc.toml -j 10 --record``)
     - +11.4
     - 0
     - +11.4
     - 
     - 0
     - SIGNOFF FAIL: 28 checks passed, ``levels`` failed on the slice GDS's new time stamps
     - `release <release.rst>`_
   * - R113
     - respin
     - metal-only ECO on R109, change a's NAND2 held at 1 by its tied inputs
     - +12.2
     - 0
     - +11.4
     - 
     - 0
     - issue_allowed +107.8 ps; 2 and 7 spare cells, no XOR difference, EQUIVALENT
     - `respin <respin.rst>`_
   * - R114
     - slice
     - whole sign-off of R104 on its GDS without time stamps, at ``c152637``
     - +34.3
     - 0
     - +12.9
     - 
     - 0
     - SIGNOFF PASS, 27 checks
     - `release <release.rst>`_
   * - R115
     - top
     - ``--only levels`` on R109 after R114
     - 
     - 
     - 
     - 
     - 
     - levels passes; a partial run
     - `release <release.rst>`_

Synthesis figures marked as estimates are the synthesis tool's own, with wires estimated by fan-out
and ideal clocks. Every figure rests on the SRAMs' typical-only timing views with a 10% derate, so
paths through an SRAM are estimates.

The equivalence checks of the slice's routed netlist (R31) and the top's netlist after its clock
tree (R30) are recorded in `equivalence <equivalence.rst>`_.

The slice's surviving mutants and the testbench checks that answer them are recorded in
`mutants <mutants.rst>`_.
