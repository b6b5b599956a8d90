First layouts of the hierarchy
==============================

Runs R19 to R27 took the lane slice and the top level through the flow for the first time at eight
lanes. Each run used 4 threads. Timing figures are the flow's own, at SS for setup and FF for hold,
and rest on the SRAMs' typical-only views, so paths through an SRAM are estimates.

Slice
-----

R19 placed the slice at 65% of a 101.95 um wide core and stopped in detailed routing with 163
violations after eleven rounds. The global route had warned of the same place.
The router's lines are in ``tools/log_excerpts.rst``.

Nearly every marker lay where a map bank's pin edge met the pin strip (around 18, 10 um and 82, 10
um). The banks were moved 12 um above the band edge and the 5 um in front of every SRAM pin edge was
held to half density. R20 then routed with no violations, but missed setup by 38 ps on two
lane-response inputs. Each input had three hold buffers in front of its port register, which padded
the minimum input delay of 0 ps:

.. code-block:: text

   583.00  787.71 ^ input external delay
    37.62  845.33 ^ hold15437/Y (BUFx2_ASAP7_75t_R)
    79.37  924.70 ^ hold15438/Y (BUFx2_ASAP7_75t_R)
    80.99 1005.70 ^ hold15439/Y (BUFx2_ASAP7_75t_R)
           -38.22   slack (VIOLATED)

A top register clocked with the slice's own registers drives every slice input, so the slice's
constraints now give inputs a minimum delay of 15 ps, a fast clock-to-output. R21 reached -7.3 ps
before its ECO. R22 took the RTL that answers every reserve and met setup by 25.9 ps and hold by
9.2 ps after routing.

Top level
---------

R24 stopped in placement: a cell in the east bus channel had no spare kit within 30 um, because the
stage registers spread along their fence only at legalization, after the kits had been placed
against their global positions. The fences are now lined with kits at the reach. R25 placed, with
the registers of the north and south ports pulled to their pins. Those pins stand over a slice row
with no rows beside them, so the registers landed up to 52 um away and the paths behind them crossed
the row twice (-1,501 ps with ideal clocks). R26 left those registers in the band. It reached -270 ps
after the clock tree and timing repair, on crossbar paths from a slice's response link to a lane's
response register and from a lane's request queue to a far bank's arbiter. The top's registers were
within 35 ps of each other, with the slices' clock pins 200 ps earlier for their own insertion delay.

R27 stopped in global routing. The router's lines are in ``tools/log_excerpts.rst``.

The area is the middle of the 54.5 um band, where the heap SRAMs blocked M1 to M4 over 42 um of its
height while the crossbar's east-west wiring and the pins of the four middle slices met there.
4,299 signal nets crossed the middle of the die. The fix for the next run moves the heap SRAMs to
the east end of the band and makes the band taller: the slices are 106.92 um wide and filled to
68% of their own core, which leaves about 78 um between the rows. The block still starts at 62%
counted flat.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Result
   * - R19
     - slice
     - first layout, 65% of a 101.95 um core
     - 163 router violations after 11 rounds
   * - R20
     - slice
     - map banks 12 um up, half density before SRAM pins
     - no violations, setup -38.2 ps
   * - R21
     - slice
     - 15 ps minimum input delay
     - setup -7.3 ps, hold +8.1 ps
   * - R22
     - slice
     - RTL that answers every reserve
     - setup +25.9 ps, hold +9.2 ps
   * - R24
     - top
     - first placement
     - a cell in a bus channel 30 um or more from any kit
   * - R25
     - top
     - kits along the fences
     - -1,501 ps with ideal clocks
   * - R26
     - top
     - north and south port registers in the band
     - -270 ps after the clock tree
   * - R27
     - top
     - global route
     - 37% of the die over capacity, stopped

The band and the slice's hand-off
---------------------------------

R28 rebuilt the slice 106.92 um wide at 68% of its own core, with the heap SRAMs moved to the band's
east end, a 280 ps data slew aim in the flow and a 15 ps minimum input delay in shift mode too. It
routed with no violations, met setup by 12.6 ps and hold by 7.5 ps after routing, and leaves a band
of 79.4 um at the top. Its timing ECO buffered 110 nets for slew and padded hold, and left two
shorts on M2 in the pin strip (22.3 to 22.8 um, 1.5 and 6.4 um) that six rounds of rerouting could
not clear. The router's lines are in ``tools/log_excerpts.rst``.

The slice therefore hands off its routed layout, which meets its timing, and the ECO stays a make
target until it routes clean.

R29 routed the top globally against the taller band. The overflow fell from 37% of the die to 26%,
and the peak from 587% to 240%, but the route still cannot finish.
The router's lines are in ``tools/log_excerpts.rst``.

That area is the band under the second slice column, where the slices' pins meet the crossbar's
east-west wiring. Easing the upper layers' adjustment to 0.1 gave 29% (not kept). The crossbar sends
every source's 112-bit request past every bank's arbiter and every bank's 82-bit response past every
lane, about 3,100 wires along the whole band, and the band and the M6 tracks over the slices hold
about as many. The next change is to the crossbar itself, for example a pipelined two-level
arrangement that sends each request once toward its bank, before the top is routed again. R30
placed the top again with kits along the core's edge strips. Its clock tree reached -256.7 ps of
setup on crossbar paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Result
   * - R28
     - slice
     - 68% of a 106.92 um core, 280 ps slew aim
     - routed clean, setup +12.6 ps, hold +7.5 ps; ECO left 2 shorts
   * - R29
     - top
     - band 79.4 um, heap SRAMs at its east end
     - 26% of the die over capacity in global routing
   * - R30
     - top
     - kits along the edge strips
     - placed and clock tree built, setup -256.7 ps

Not run: the ECO and the views of R21 and R22, which were stopped for the next change, and any
sign-off on these layouts.

The crossbar network and the band
---------------------------------

R29 showed that the all-to-all crossbar could not be routed in the band: every source's 112-bit
request ran past every bank's arbiter. The crossbar is now a line of stops along the band (plan,
section Crossbar), and each request crosses only the columns between its source and its bank. The
top synthesizes to 122,877 cells and 30,523 flops with it (107,041 and 26,773 before), and
``test=workload`` gives 2.048 pages a cycle (2.136 before, ``seed 1``).

R32 placed and routed the top globally at the old outline. The overflow fell from 26% of the die to
19%, and the peak from 240% to 163%, but the band under the second column still could not hold its
wires. The router's lines are in ``tools/log_excerpts.rst``.

A count of the nets that cross that area's west and east edges gave 4,185 and 3,954. The placement
also showed the band packed to its target density all along, so that the column stops were pushed
away from their columns (the second column's stop sat under the first column), and the north pins,
two M7 tracks apart, crowded M7 at the top edge (163% near (239, 357) um).

R33 drew the outline at 57% flat utilization instead of 62%, which makes the band 100.4 um tall,
and spread the north and south pins to four tracks. R34 went on to 55% (a band of 107.5 um) with
the top synthesized against 125 ps of setup uncertainty, and R35 went back to 57% with a 6 um strip
at half density along every slice's pin edge during global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Band (um)
     - Global route
     - Setup after the tree (ps), TNS (ps)
   * - R32
     - 62%, 465.1 x 372.1 um die
     - 84.8
     - 19% of the die over, peak 163%
     - -158.5, -12,055
   * - R33
     - 57%, 484.7 x 387.7 um
     - 100.4
     - 4% over, peak 134% (band, east of the middle)
     - -181.8, -8,069
   * - R34
     - 55%, 493.5 x 394.7 um, synthesis margin
     - 107.5
     - 8% over, peak 156% (at the north slices' pin edge)
     - -308.4, -33,413
   * - R35
     - 57%, synthesis margin, thin pin edges
     - 100.4
     - 4% over, peak 123%, 4 gcell edges short
     - -127.4, -3,354

The worst setup paths after the tree are from ``scan_en`` to the pass-through stages, which only the
flow's constraints time at the core clock (sign-off holds ``scan_en`` in functional mode and shifts
at 10 ns). Without them, R34's worst functional paths were the pass-through bus between its two
channels (-128.9 ps with placement parasitics), the heap comparator's 17 x 4 partial products
(-68.5 ps) and the fill engine's map-line compare (-68.2 ps). The heap comparator's carry chains had
cost -158.5 ps in R32, which the synthesis margin took away.

In R35 the remaining overflow is spread evenly over the band's height, from 130 to 250 um, with its
largest share between 280 and 340 um across, west of the heap SRAMs, where the wires to the east
column pass the SRAMs.

Detailed routing of the top
---------------------------

R36 ran the route stage on R35's clock tree with a fifth of each layer held in reserve rather than a
quarter. The first global route passed, but the timing repair on its parasitics spent most of its
buffers on paths from ``scan_en``, which the flow's constraints timed at the core clock, and the
last incremental route then overflowed (15% of the die, ``GRT-0232``). R37 times ``scan_en`` over the
shift period (a multicycle of 12 in the flow's constraints only, with the reason beside it), which
took the clock tree stage's TNS from -3,354 ps to -464 ps, and its global route ended with 6% of the
die over and 5 gcell edges short of tracks.

R38 routed R37 with the global route allowed to end slightly crowded. Detailed routing started from
383,691 violations and was down to 8,031 after eight iterations and 40 minutes, falling by less than
10% an iteration, so it was stopped. The router's lines are in ``tools/log_excerpts.rst``.

Two causes stand out in its log. The slew and wire-length repair on the first global route inserted
44,963 buffers in 41,164 nets, about a third more cells in the band, and the overflow rose from 8% to
15% of the die through the repairs. The repair counted 3,887 slew misses and 4,691 long wires, but
38,500 nets into or over the slices, for which it aims at sharper edges than the limits ask. The pass-through bus missed setup by 201.8 ps
between its two channels, where the 241 um from one channel to the other has room for repeaters only
in the gap between the two middle columns.

R43 took the map-line IDs and fill registers of the fill engine and the slice of R41, and put the
top's own flops nearest each slice chain in front of it, so that the 31 ``clk`` chains hold 3,776
to 3,780 flops (22.5% apart in R37). It synthesizes to 128,363 cells with 31,974 flops. The slices'
chain inputs then carried top flops, which the RTL ties, so its equivalence check was stopped, and
R44 puts the top's flops behind each slice chain instead. R44 is the top as committed: after the
clock tree it misses setup by 122.9 ps (TNS -718 ps) on the pass-through bus alone, with hold at
+5.6 ps, the floorplan check passes, and its netlist is proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R36
     - a fifth of each layer in reserve
     - first global route passes, last one overflows after repair (15%)
   * - R37
     - ``scan_en`` timed over the shift period
     - clock tree stage -108.4 ps, TNS -464 ps; 6% of the die over
   * - R38
     - global route may end crowded, detailed route
     - 8,031 violations after eight iterations, stopped
   * - R43
     - fill engine, slice R41, top flops in front of the slice chains
     - clock tree stage -139.7 ps, TNS -2,575 ps; equivalence stopped
   * - R44
     - top flops behind the slice chains
     - clock tree stage -122.9 ps, TNS -718 ps; floorplan and equivalence checks pass

The first routed top
--------------------

Scratch trials of the repair on R44's first global route showed where its buffers came from: it
found 3,052 slew misses and 4,625 long wires but buffered 37,523 nets into or over the slices for
crosstalk, and inserted 42,668 buffers. With those cures off it inserted 122. No limit of the
specification asks for the cures, and sign-off does not analyse crosstalk noise, so the top's flow
now turns them off (``tools/README.rst``) and the slice keeps them.

R45 is the committed flow with the cures off. Placement inserted 3,327 buffers, the repair on the
first global route 343, the global route ended with no gcell edge short of tracks, and detailed
routing fell from 261,255 violations to none in nine iterations and 6 minutes. By the flow's own
extraction the routed top misses setup by 12.5 ps on three paths from the fill stop's arbiters to
the skid buffers of the neighbouring stops (TNS -21.6 ps) and hold by 0.8 ps. The router's lines are
in ``tools/log_excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup (ps), TNS (ps)
     - Hold (ps)
     - Router violations
   * - R45
     - clock tree
     - -156.3, -7,895 (pass-through bus to its output pins)
     - +2.6
     -
   * - R45
     - detailed route
     - -12.5, -21.6
     - -0.8
     - 0

Without the cures the placement and clock tree stages read worse (the pass-through bus's long nets
over the slices had taken repeaters from them), and the route stage's repair took that back.

R46 ran the timing ECO on R45's routed layout: it resized 3 cells, added 3 buffers and 515 hold
buffers, rerouted 3,177 nets, and left no router violation. By the flow's extraction the top then
meets setup by 7.4 ps and hold by 6.1 ps (TNS 0). R47 is the same ECO on the six threads that the
top's layout is pinned to, with the same figures. Its netlist is proved equal to the RTL, and flat
timing across both levels (the top of R47 with the slice of R41, each netlist with its own
parasitics) passes in both modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - func
     - +16.1
     - +12.4
     - +155.5
     - +5.9
   * - shift
     - +375.9
     - +12.4
     - +613.4
     - +5.9

Flat timing on R45 before the ECO had missed setup by 12.5 ps and hold by 2.5 ps at FF, 1.4 ps more
on hold than the top alone.

The top's clock report fails on clock slew: 117 of 39,345 clock pins are over 60 ps at SS, the worst
138.7 ps at the pass-through stages in the bus channels, whose fences leave the tree's buffers
outside. The tree's latency at the top's flops is 447 to 503 ps at SS with 56.4 ps of skew, and
the slices' clock pins are reached 278.8 to 291.1 ps after the root, ahead by the slice's own
insertion delay.

The scan shift simulation (``make DESIGN=ginan_gc scan-shift``) shifted patterns through all 32
chains of R46's netlist, with each slice's routed netlist of R41 inside, without error in 1,423 s,
which is too long for CI.

Not run on the routed top: the whole sign-off (a run of the top's 155,000 cells may not fit in
memory with one job), and its hand-off views and GDS merge.

The 62% outline again (R77, R78)
--------------------------------

R77 drew the top at the specification's 62% on commit ``1975683``, with the crosstalk cures off and
the thin pin edges of the current flow, and took it through its clock tree and global route
(``GLOBAL_ONLY=1``, six threads). R78 took the same commit through the same steps at 57%.

.. list-table::
   :header-rows: 1

   * - Run
     - Flat utilization
     - Die (um)
     - Global route
     - Setup at global route (ps)
   * - R77
     - 62.0%
     - 467.100 x 373.680
     - 24% of the die over capacity, up to 238% near (239.4, 368.2) um, overflow 144,477
     - -198.5
   * - R78
     - 56.9%
     - 487.350 x 389.880
     - no congestion reported
     - -26.3

The peak lies at the centre of the north edge, where the AXI, APB, clock and scan pins meet the
band's east-west wiring, and R77's repair at global route buffered into it, which made the overflow
worse on each pass (57,522 after the first route, 144,477 after repair). The outline stays at 57%,
and the miss stands in ``signoff/pending`` under ``floorplan-ginan_gc-settings.utilization`` and
``floorplan-ginan_gc-placement.utilization``. Neither run went on to detailed routing.

The 16-beat slice (R79 to R84)
------------------------------

The lane's reverse-map buffer grew from 4 to 16 beats, and its tracker from 16 to 20 entries, so
that eight lanes retire two pages a cycle at a DRAM latency of 200 cycles. Synthesis of the slice
went from 37,608 to 52,689 cells and from 10,652 to 14,557 flops, and its placed content from
10,175 to 12,877 um2.

R79 laid out that slice (commit ``bfdeb81``) at the old core width of 106.92 um. It came out 173.9 um
tall and routed clean, but two port inputs of the west bank's request link missed setup by 26.7 ps:
each kept two hold buffers from the clock tree stage, 156 ps at SS, with 65 ps of hold slack left at
FF once routed. R80 put eight of these slices into the top, whose band shrank from 100.4 to 70.7 um.
Global route left 19% of the die over capacity, up to 155% at the band's edges, and the first pass
of detailed routing had 524,407 violations, so the run was stopped.

The slice was then widened, so that it is shorter and the band grows back. At most widths a tap
column fell under the 5 um half-density strip in front of a map bank's pin edge, and placement
stopped on the fixed taps under that blockage (R81, 117.18 um, DPL-0033 on 78 taps). R82 (119.34 um,
no tap under a strip) overflowed global route on 12% of the slice, up to 136% at the west end of the
pin strip, and detailed routing stalled between 121 and 187 violations after 17 passes, so it was
stopped. The floorplan now cuts each strip round the tap columns that cross it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Core width (um)
     - Die (um)
     - Result
   * - R79
     - ``bfdeb81``
     - 106.92
     - 108.000 x 173.880
     - routed, setup -26.7 ps, hold +14.0 ps
   * - R80
     - ``bfdeb81``, top
     - 
     - 528.552 x 422.820
     - band 70.7 um, 19% of the die over capacity, stopped in detailed routing
   * - R81
     - ``bfdeb81``
     - 117.18
     - 118.260 x 159.300
     - placement stopped: taps under the pin-edge strip
   * - R82
     - ``bfdeb81``
     - 119.34
     - 120.420 x 156.600
     - 12% of the slice over capacity, stopped in detailed routing
   * - R83
     - ``0d5b8c8``
     - 117.72
     - 118.800 x 162.000
     - routed clean, setup +28.7 ps, hold +10.1 ps
   * - R84
     - ``e9a2be3``
     - 112.32
     - 113.400 x 169.560
     - routed clean, setup +4.7 ps, hold +10.8 ps

R83 and R84 ran side by side on the lane with the window hand-over (commit ``e9a2be3``), R84 with the
old strips at a width where no tap falls under one. R83 keeps more setup margin and leaves the top a
band of 98.8 um against about 83 um, so the slice is drawn at 117.72 um.

The top over the 16-beat slices (R85, R88, R89)
-----------------------------------------------

R85 put eight slices of R83 into the top, at 57% counted flat: a die of 533.952 x 427.140 um with a
band of 98.8 um. Global route reported 9% of the die over what detailed routing can fill, up to 135%
at the north row's pin edge, and detailed routing and the timing ECO ended clean, with setup +1.9 ps
at SS and hold +11.6 ps at FF. The floorplan check then failed on scan balance: the top's own flops
were still spread for slice chains of 3,551 flops, so its 31 clk chains ran from 3,778 to 5,080
flops, 34.5% apart against the 15% allowed.

R88 balanced the chains for the slice's 4,853 and stopped at the clock tree stage's own check: after
the tree's buffers were legalized into a bus channel's 6 um fence, one pass-through stage register
stood 23.4 um from its clock driver, over the 20 um reach. R89 builds the clusters at 16 um and
keeps the 20 um check, and the farthest fenced register is 17.1 um from its driver.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Setup after routing (ps)
     - After the timing ECO (ps)
     - Hold after the ECO (ps)
   * - R85
     - 9% of the die, up to 135%
     - -36.1
     - +1.9
     - +11.6
   * - R89
     - 10% of the die, up to 135%
     - -10.8
     - +12.4
     - +11.3

R85's worst path after the ECO ran from the late ``axi_arready`` input into the fill engine's
address skid buffer, and R89's from ``axi_rdata`` into the read data skid buffer. R89's whole
sign-off has not been run.

Port budgets in flat timing (R90 to R94)
----------------------------------------

Flat timing of R89 across both levels missed setup by 5.3 ps on ``axi_araddr[29]``, where the top
alone read +4.1 ps and its timing ECO, on the flow's constraints, had seen every output above +12.4
ps. The port budgets count from the register whose clock arrives nearest the mean of all registers.
Flat timing and sign-off count the slices' registers too, so that register lies among the slices,
arrives earlier and shares less of the launching register's clock path. R90 gave the AXI outputs 20
ps less budget in the flow's constraints only. Its ECO ended at +1.3 ps, and flat timing then missed
by 22.6 ps on ``wbus_out[292]``, which the top alone read at +3.3 ps: against the top's own reference
``wbus_out`` is 25.9 ps kinder there.

R91 and R92 gave every clk output 30 ps less budget. R91 stopped at the tree stage's check with two
pass-through stage registers 22.7 um from their clock drivers, and the check was set to 25 um. R92's
ECO ended 39.0 ps short on the tightened budgets, and flat timing read -31.8 ps with 158.1 ps of total
negative slack, on a slice-to-top path into the fill engine as well as on the outputs. R93 went back
to R90's constraints and came out as R90, and the project's clock report then failed on it: the
second pass of its timing ECO had split a tree buffer whose two loads lie far apart, and the copy's
input saw 91.2 ps of clock slew at SS against the 60 ps limit. R94 went back to the functional
budgets of R89, whose flat timing missed by the least and whose clock report passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow constraints
     - After the timing ECO (ps)
     - Flat setup at SS (ps)
     - Flat hold at FF (ps)
   * - R89
     - functional budgets
     - +12.4
     - -5.3, ``axi_araddr[29]``
     - +10.1
   * - R90
     - AXI outputs 20 ps tighter
     - +1.3
     - -22.6, ``wbus_out[292]``
     - +8.4
   * - R92
     - every clk output 30 ps tighter
     - -39.0
     - -31.8, 158.1 total
     - +10.1
   * - R93
     - as R90
     - +1.3
     - -22.6, ``wbus_out[292]``
     - +8.4
   * - R94
     - functional budgets, as R89
     - +12.4
     - -5.3, ``axi_araddr[29]``
     - +10.1

The miss of R94 stands in ``signoff/pending`` as ``flat-timing-ginan_gc-setup.func.SS``. Closing it
needs the flow to time the ports against the reference that flat timing takes, or the slices' tree
to be balanced against the top's registers, and neither was tried.

Data slew at sign-off's corner (R97)
------------------------------------

The whole sign-off R96 of R94 failed ``electrical`` on two pins at SS in both modes, each the D pin
of a pass-bus stage at the end of a net that crosses a slice:

.. code-block:: text

   u_pass_bus.wbus_stage[33]$_DFF_P_/D     0.320000    0.326095   -0.006095 (VIOLATED)
   u_pass_bus.wbus_stage[487]$_DFF_P_/D    0.320000    0.322568   -0.002568 (VIOLATED)

The flow's extraction put the same pins at 279.7 and 276.4 ps, and nothing in the top above 296 ps.
Sign-off times slew at its maximum-RC corner, about 17% above the flow on these wires. The slice's
flow SDC sets a data slew of 280 ps for every stage, but the top's leaves the library's 320 ps, so
its ECO repaired nothing there. The top's timing ECO now repairs data slew to 270 ps. R97 reran
only the ECO on R94's routed layout (commit ``3b42639``, six threads, four minutes for both passes):

.. list-table::
   :header-rows: 1

   * - Item
     - R94
     - R97
   * - Slew repairs, first and second pass
     - none
     - 10 buffers and 1 resize, then 1 buffer
   * - Hold buffers, first and second pass
     - 1,151 and 270
     - 1,145 and 273
   * - Flow slew at ``wbus_stage[33]`` and ``[487]`` D
     - 279.7 and 276.4 ps
     - 204.4 and 205.2 ps
   * - Setup at SS, hold at FF (flow)
     - +12.38, +11.28 ps
     - +12.38, +11.28 ps
   * - Router violations
     - 0
     - 0
   * - Flat timing, func setup at SS
     - -5.3 ps, ``axi_araddr[29]``, 8.3 ps in all
     - -5.4 ps (-5.36), the same path, 8.3 ps in all
   * - Flat timing, hold at FF
     - +10.1 ps
     - +10.1 ps
   * - Clock report
     - passes, 50.2 ps worst tree pin
     - passes, 50.2 ps, flops within 20.6 ps at SS

The repair left two port-driven nets above 270 ps in the flow (``wbus_in[440]`` among them, 289 ps at
``rebuffer26225/A``), which it cannot buffer from the port and which sign-off passed in R96. A run of
the same ECO in a scratch build folder gave a DEF identical to that of ``make eco``. The pending row
of the flat timing miss now gives R97's figure.

Flat timing's reference register and the AXI address skid (R102, R103)
-----------------------------------------------------------------------

Flat timing takes the port budgets' reference register among all 148,389 registers of both levels,
126,616 of them in the slices. On R97 it took ``g_slice[5].u_slice/g_bank[1].u_map_bank.c_id[12]``,
whose clock path leaves that of the top's port registers after the tree's third buffer. A probe of
R97 in the flat session gave the registers' mean latency at SS, midway between early and late, as
459.3 ps at the top's own registers (448.9 to 468.5) and 448.8 ps at the slices' (427.4 to 478.0),
450.3 ps over all. Sign-off times the top alone, against ``u_fill_engine.gen_map_queue[2].u_queue
.storage[9][29]``, which shares most of the clock path of the AXI registers. Flat timing's reference
is therefore about 9 ps earlier, and only 13.7 ps of reconvergence credit is left on its path. Every
output loses margin and every input gains some:

.. list-table::
   :header-rows: 1

   * - Port group
     - Sign-off, R99 (ps)
     - Flat timing, R97 (ps)
   * - ``wbus_in``
     - +8.7
     - +21.2
   * - ``wbus_out``
     - +49.8
     - +14.9
   * - AXI inputs
     - +9.3 (``axi_rdata``)
     - +21.0
   * - AXI outputs
     - +53.0 (``axi_araddr[29]``)
     - -5.4
   * - ``cmp_valid``, ``cmp_data``
     - +39.9
     - +45.5
   * - ``cmp_ready``
     - +225.5
     - +163.7
   * - ``cpy_credit``
     - +88.8
     - +93.2
   * - ``cpy_valid``, ``cpy_data``, ``cpy_link_up``
     - +133.9
     - +64.2
   * - ``hup_valid``, ``hup_data``
     - +79.3
     - +85.2
   * - ``hup_ready``
     - +299.8
     - +244.9

Only the AXI outputs go below zero. Their registers, the address skid's, stood in the band at 243 to
262 um, and ``axi_araddr[29]`` reached its pin at the north edge over 184 um of wire and three
buffers, 213 ps of the 353 ps that the budget leaves. The floorplan now fences the skid's 98 registers
at the north edge, in the gap between the two middle slices of the north row and below the port
buffers there. R102 drew the fence across the whole gap. Its tree then took a 94 ps stage on the
way to the east bus channel, the ECO's second pass added 760 hold buffers, and the flow ended at
-19.8 ps on ``wbus_out[380]``. R103 keeps the gap's east half free for the clock trunk from the pin
at the centre. Both ran on the RTL of 2519ebe, with four threads and the slice of R83:

.. list-table::
   :header-rows: 1

   * - Run
     - Fence
     - Flow after the ECO (ps)
     - Flat setup at SS (ps)
     - Flat hold at FF (ps)
   * - R97
     - none
     - +12.4, +11.3
     - -5.4, ``axi_araddr[29]``
     - +10.1
   * - R102
     - 16 um wide, the whole gap
     - -19.8, -3.3
     - -26.3, ``wbus_out[380]``
     - -3.3
   * - R103
     - 8 um wide, the gap's west half
     - +3.8, +11.3
     - +3.8, a register path in the heap comparator
     - +10.1

R103 passes flat timing in both modes (``shift``: +329.5 ps and +10.1 ps), and no port is among the
worst three paths of its report. Its flow setup margin is thinner than R97's, so the layout of the
mended RTL is judged on its own flat timing and sign-off.

The layouts of the mended lane (R104, R105, R107, R108)
--------------------------------------------------------

R104 laid out the slice of the lane that keeps its reserves within eight beats of its lookups
(commit ``ffb2272``, 12 more flops a lane). Its die grew from 118.800 x 162.000 um to 118.800 x
162.540 um, and it routed clean with setup +26.2 ps and hold +13.2 ps in the flow. Its whole sign-off
R106 passes (``runs/release.rst``).

R105 put eight slices of R104 into the top with the AXI address skid fenced at the north edge
(``7f365b1``). The band is 98.28 um tall, 0.54 um less than over R83. Global route left 11% of the die
over what detailed routing can fill, up to 143% at the south row's pin edge, and detailed routing
stopped after 24 rounds and 36 minutes with 174 markers, because the count no longer fell. All of
them lay in a patch of the band from 308.9 to 318.6 um by 206.3 to 220.2 um, among the shorts and
spacing faults of M2 and M4 around the deferred queue: 226 of the queue's 1,056 storage registers
and the AO32 trees of its 16-entry read muxes were placed in that patch.

R107 let the route stage go on from the router's wires in up to two more calls (``7c0879a``). The
second call took the markers from 174 to 45 and the third left 42, in the same patch, and the stage
stopped. A run that would also rip up the nets at the markers and route them again was stopped once
R108 had routed.

R108 pads the deferred queue's storage registers by four sites a side in the top's placement
(``a80431e``), and its detailed route ends with no violations in its first call, in 7 minutes.

After routing, R108 reads setup -37.3 ps and hold +1.2 ps in the flow, and its tree is as balanced as
R97's: the project's clock report puts the top's flops at 442.5 to 468.2 ps at SS (25.7 ps of skew)
and the slices' clock pins at 249.3 to 256.6 ps, with one trunk pin at 66.9 ps of slew. The timing
ECO did not close it:

.. list-table::
   :header-rows: 1

   * - Pass
     - Clock splits
     - Hold buffers
     - After the pass (ps)
   * - first
     - ``clkbuf_6_2_0_clk`` (66.9 ps, 1 of 2 loads moved)
     - 781
     - -22.0, -0.7
   * - second
     - ``clkbuf_5_2__f_clk`` (119.2 ps, 3 of 4 loads moved)
     - 3,307
     - -13.2, +9.8
   * - a third, by hand
     - ``clkbuf_4_1_0_clk`` (93.9 ps, 2 of 3 loads moved)
     - 1,027
     - -24.9, -14.7

The first pass's split hangs its copy on the trunk net ``clknet_5_2__f_clk`` at the far load, and
that longer net took the trunk above the slew limit for the second pass, which split it in turn. Each
split moves part of a trunk's loads to a copy with its own wire, so the branches no longer arrive
together: the worst path after the second pass, in the crossbar from request stop 2's arbiter to a
skid of stop 1, launches at 538.3 ps behind the split copy and is captured at 421.3 ps (early). The
hold repair of 3,307 buffers answers the same skew. The third pass, run by hand on the result, split
the next trunk up and ended worse, so it was not made part of the flow. The cure belongs in the tree
or in the ECO's split, which should not move loads of a trunk net, and has not been tried.

R109 and R110 ran the same commit with two and three sites of padding, side by side. R109's detailed
route left 3 markers after its first call, 1 after the second and none after the third, and read setup
+4.2 ps and hold +1.8 ps. Its ECO split no clock net and closed (+12.2 ps, +11.4 ps), and the project's
clock report passes with 48.2 ps at the worst tree pin. R110 routed clean with setup -130.5 ps and
was stopped in its ECO once R109 had closed. The padding is two sites (``8a89dc8``).

.. list-table::
   :header-rows: 1

   * - Check on R109
     - Result
   * - Flow after the ECO
     - setup +12.2 ps at SS, hold +11.4 ps at FF
   * - Flat timing, ``func``
     - setup +14.2 ps at SS, hold +11.4 ps at FF
   * - Flat timing, ``shift``
     - setup +380.2 ps at SS, hold +11.4 ps at FF
   * - Clock report
     - passes; flops 419.1 to 457.4 ps and slice pins 239.2 to 253.2 ps at SS, worst tree pin 48.2 ps
   * - Floorplan check
     - passes, with the listed utilization (57.6% placed, counted flat)
   * - Equivalence of the ECO's netlist
     - EQUIVALENT
   * - Reset check on the routed netlists
     - 3 of 3 cases as expected
   * - Scan shift through the routed netlists of both levels
     - 32 of 32 chains pass (3,579 s)
   * - Early sign-off and layout check (``make early layout-check``)
     - pass

The flat timing miss of R97 is gone. The AXI outputs, which crossed the north slice row, now leave
the fenced skid at the north edge. A probe in the flat session gave each port group's worst setup at
SS and hold at FF on R109:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, R97 (ps)
     - Setup, R109 (ps)
     - Hold, R109 (ps)
   * - ``wbus_in``
     - +21.2
     - +51.2
     - +21.7
   * - ``wbus_out``
     - +14.9
     - +41.9
     - +34.8
   * - AXI inputs
     - +21.0
     - +19.3
     - +23.4
   * - AXI outputs
     - -5.4
     - +78.8
     - +33.9
   * - ``cmp_valid``, ``cmp_data``
     - +45.5
     - +19.8
     - +32.0
   * - ``cmp_ready``
     - +163.7
     - +158.1
     - +47.7
   * - ``cpy_credit``
     - +93.2
     - +26.3
     - +65.7
   * - ``cpy_valid``, ``cpy_data``, ``cpy_link_up``
     - +64.2
     - +100.5
     - +53.6
   * - ``hup_valid``, ``hup_data``
     - +85.2
     - +170.9
     - +16.9
   * - ``hup_ready``
     - +244.9
     - +111.2
     - +104.5 Not run on R109: the whole sign-off and the respin, whose script
stops on the new netlist (``signoff/pending``).
