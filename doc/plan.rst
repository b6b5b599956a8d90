Ginan-GC implementation plan
============================

Ginan-GC is the garbage-collection engine of an enterprise SSD controller's flash translation layer.
One engine serves every flash channel. It is built in ASAP7 for a core clock of 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). The top level ``ginan_gc`` holds one hardened partition ``ginan_slice``
for each relocation lane and keeps the shared units itself. At the planned size of eight relocation
lanes it holds 36 SRAM macros. The interface document (``doc/interface.rst``) gives what you see at the
ports and registers, and the integration notes give the system rules. This page gives the structure,
the sizes and margins, the floorplan and the clocking.

Size parameter
--------------

``LANES`` sets the number of relocation lanes. It is 8 by default and accepted from 4 to 10. Each lane
brings one bitmap SRAM (``fakeram7_64x256``), one reverse-map buffer (``fakeram7_256x32``) and two map
banks (``fakeram_256x64``). The heap adds four ``fakeram_256x64``, so the block has ``4 * LANES + 4``
macros.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Copies
     - Function
   * - APB bridge
     - 1
     - ``pclk`` side of APB. Holds the transfer and passes it to the register file by a toggle
       handshake through two-flop synchronizers.
   * - Register file
     - 1
     - Control, table bases, status, counters and the 16-entry deferred queue, on ``clk``.
   * - Victim selector
     - 1
     - 4-ary max-heap of up to 1,024 candidates in four banks, so that one read fetches the four
       children of a node. One pipelined cross-multiplying comparator.
   * - Fill engine
     - 1
     - AXI4 read master. Reads block lists, bitmaps, reverse-map beats and map lines, steers each
       beat by its ID, and turns each map line into eight fill operations.
   * - Relocation lane
     - ``LANES``
     - Window fill and reservation, scan of the valid bits, lookups, pairing, a tracker of 16
       commands, and commits.
   * - Crossbar
     - 1
     - Requests from the lanes and the eight fill ports to the banks, round-robin per bank, and
       responses back to the lanes, round-robin per lane. Registered at both ends.
   * - Map bank
     - ``2 * LANES``
     - One 256-entry SRAM and its five-stage pipeline.
   * - Host ingress
     - 1
     - Takes ``hup_*``, selects the bank and routes the update to it ahead of lane traffic.
   * - Copy issue
     - 1
     - Round-robin over lanes with a command ready, gated by the credit count.
   * - Completion router
     - 1
     - Returns each completion to its lane by tag.
   * - Pass-through bus
     - 1
     - ``wbus_in`` to ``wbus_out`` through two register stages.
   * - Slice
     - ``LANES``
     - One relocation lane and its two map banks (banks ``2i`` and ``2i + 1`` of lane ``i``), with
       four SRAMs. Hardened once and instantiated without parameters.

Slice boundary
--------------

A slice takes its lane and bank numbers from its ``slice_id`` input, which the top ties to the lane
number. Every slice pin except ``clk`` and ``scan_en`` is driven by a flop or lands in a flop with
nothing in front, so that the top and the slice can be timed apart. The pin flops are named
``*_port_q``, or sit in a ``ginan_port_register`` instance, so that the placement can pull them to
their pins. The slice registers the core reset once and uses only that copy. Its three scan chains are
stitched in the layout, so ``scan_out`` reads 0 in the RTL.

Every handshake that crosses the boundary runs on credits, because each side sees the other's signals
at least one cycle late. The sender (``ginan_link_send``) starts with as many credits as the
receiver (``ginan_link_receive``) has buffer entries, spends one a transfer and registers its output.
The receiver returns a credit from a flop for every entry that leaves. A link that starts in the slice
registers the returned credit at the pin, and one that ends in the slice registers the transfer at
the pin.

.. list-table::
   :header-rows: 1

   * - Link
     - Direction
     - Buffer entries
   * - Lane requests
     - slice to crossbar
     - 4
   * - Bank requests, one a bank
     - crossbar to slice
     - 3
   * - Bank responses, one a bank
     - slice to crossbar
     - 3
   * - Block assignment
     - fill engine to slice
     - 1
   * - Window requests, map-line requests
     - slice to fill engine
     - 1
   * - Copy commands, deferred pages
     - slice to top
     - 1

A credit returns five cycles after it was spent: the sender's output register, the receiver's
buffer (behind the pin register where there is one), the credit flop, and the credit's pin register
or the sender's registered ready. A link with ``n`` entries therefore carries at most ``n / 5``
transfers a cycle. The lane request link carries 0.8 against about 0.4 a lane at the throughput
target (a reservation, a lookup and a compare-and-swap for each of a lane's 0.125 valid pages a
cycle), and a bank link 0.6 against about 0.25. The other links carry less than one transfer in
sixteen cycles and keep one entry each. The crossbar's bank outputs are registers already, so the
bank request link leaves them without a second output register. Deeper buffers at the top's
24 busy links cost about 25,000 cells there, which would take the top past what one sign-off run
fits. Bitmap writes, reverse-map beats, lane responses, completions, map-line completions,
counter events, host updates, ``host slot``, error events, injection controls and
init flags have no ready and are only registered at the pin. Reverse-map beats keep their own credit
(``rm_free``), so a beat always finds room in its lane. A lane holds a finished block until every
deferred page it sent has reached the queue.

Only the wrappers instantiate kit cells or macros: one for each SRAM kind, the clock gate and the
two-flop synchronizer.

Map-bank pipeline
-----------------

A bank runs five stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Arbitrate: a host update first, else the crossbar's request. Admit only with a write-buffer slot
       guaranteed.
   * - R
     - SRAM read (address from the A register).
   * - D
     - Read data into the decoder. SEC-DED decode and correction.
   * - C
     - Forward the newest value, compare tag and PPA, decide. One cycle, never pipelined.
   * - W
     - Encode the new word into the write buffer.

The write buffer drains into the SRAM only in a cycle with no read, so writes never delay a host
update. In C, the entry read in R is replaced by the newest value that any operation ahead of it in
the same bank decided and that its read could not see: the operation in W, the write buffer, or a word
drained after the read. The result is visible to the next operation's C stage one cycle later. This is
the loop that makes a host update and a commit to one entry in consecutive cycles see each other, and
it is the block's one path that may not be pipelined.

Write-buffer depth
~~~~~~~~~~~~~~~~~~

Every operation may write (an update, a corrected write-back or an invalidation), so a slot is
counted for each operation from A until its word drains. A lane or fill operation is admitted only
while fewer than ``depth - 6`` slots are counted. Six slots stay free for host updates. The bank's
``host slot`` flop drives the slice pin itself and reaches the ``hup_ready`` register in the next
cycle, and an update accepted while ``hup_ready`` is still high reaches A four cycles after its
handshake. Host updates can therefore arrive at A for five cycles after ``host slot`` falls, and one
more may already be at A. The buffer has ten entries, so four slots serve lane and fill
operations. With eight entries the two lane slots held a bank to about one lane operation in three
cycles, which limited the workload run (``runs/throughput.rst``). With a two-entry buffer and no
admission rule, eight host updates in a row to one bank overflow it, which the bank-pipeline model
shows.

Host-update latency
~~~~~~~~~~~~~~~~~~~

A host update passes the ingress register, the bank-select register, the route register at the top,
the slice's pin register, stage A and stage R. It enters R five cycles after its handshake, one cycle
inside the limit of six. Inside the slice a lane or fill request that meets a host update at A waits
in its link buffer. It is delayed only by another host update
to the same bank, because it has priority at A and a slot is always free for it.

Slice edge
~~~~~~~~~~

Each lane and its two banks sit in a slice whose ports are all registered, so the crossbar sends to a
bank on credits. It starts with one credit for each entry of the bank's receive queue and spends one
for each request. The bank returns a credit from a register when stage A takes the queue head, and a
lane request refused at A waits in the queue. The model's credit returns four cycles after it was
spent. The RTL adds the crossbar's own output handshake, which makes five (section Slice boundary),
and its three entries carry 0.6 requests a cycle against the 0.28 a bank needs. The bank-pipeline
model checks that no request is lost, duplicated or
reordered, that every credit returns and that stage C still sees the newest entry
(``bank_credit``, ``bank_credit_delay``, ``bank_credit_data``). A single input register with a
one-cycle-late ready loses the request that A holds behind a host update (``bank_late_ready``). The
model has one crossbar register for each bank and one input register ahead of the queue, and it
leaves out the round-robin over lanes, the response path, the host path across the edge and the
queue's pointers. Its edge runs use one index, a two-stage host ingress and a two-entry queue.

Throughput
----------

The target is two retired pages a cycle at half valid, with eight lanes and a host update every fourth
cycle. That is one valid page a cycle, and half a command a cycle since commands carry two pages.

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity
     - Load at the target
     - Measured (``test=workload, seed 1``, 2.136 pages a cycle)
   * - Copy link, completion link
     - 1 command a cycle, 2 pages each
     - 0.5 a cycle
     - 0.51 commands a cycle (62,942 in 122,751 cycles)
   * - Lane
     - a 256-page window in about 256 + L + 150 cycles (fill at one word a cycle, map-line latency L,
       128 lookups), 4.0 pages a cycle over 8 lanes at L = 100
     - 2 pages a cycle
     - a window every 959 cycles a lane
   * - Lane requests
     - 0.8 a cycle through the link (four credits), 1 through the crossbar
     - 3 a valid page (reserve, lookup, commit), 0.38 a cycle a lane
     - not measured at this figure (0.35 a cycle at 1.923, ``test=workload, seed 1``)
   * - Banks
     - 1 access a cycle each, 16 banks
     - about 4.3 accesses a valid page (reserve, lookup, commit and 1.25 fill words) plus 0.25 host
       updates, 0.28 a cycle a bank
     - not measured at this figure (0.24 a cycle a bank at 1.821, ``test=workload, seed 1``)
   * - AXI read data
     - 1 beat a cycle
     - about 53 beats a window (32 reverse map, 1 bitmap, about 20 map lines), 0.41 a cycle
     - 0.41 beats a cycle (50,640 in 122,751 cycles)
   * - Trackers
     - 16 commands a lane
     - a slot lives for the copy round trip plus about 13 cycles, so 16 slots keep full rate up to a
       round trip of 243 cycles
     - not measured

The map-line count assumes LPAs in runs of 16 or more, so that one map line serves several pages.
With scattered LPAs every valid page needs its own map line: 32 reverse-map bits, 1 bitmap bit and
0.5 x 256 map bits come to 161 bits a victim page, which limits a 256-bit channel to 1.59 pages a
cycle. The integration notes state this condition. Map lines are read with one ID, so they return in
order, and the fill engine's 32-entry map-line queue covers only about 0.33 lines a cycle at the
testbench's DRAM latency of 20 to 100 cycles. The scattered run therefore reaches 0.655 pages a cycle
(``test=scattered, seed 1``). With 64 entries it reaches 1.168 in the same run.

Resets
------

Each reset is synchronized in its own domain by two flops and used as a synchronous reset, so every
flop is a plain scan flop. No port accepts a transfer while the logic behind it is in reset.

The core reset ``rst_n`` must last at least 4 ``pclk`` periods and 8 ``clk`` cycles (47 ns), and
``presetn`` at least 4 ``pclk`` periods (40 ns). The interface document gives what each port does around a reset.

Lane count
----------

The first synthesis of the complete RTL gave 291,247 cells at eight lanes, 154,176 at four and
91,153 at two (``runs/size.rst``). One sign-off run fits on the machine up to about 110,000 synthesized
cells, so ``LANES`` is 2, below its range, as the requirements allow in that case. The units are three
to five times the plan's cell budgets, mostly in storage that the plan fixes (tracker, write buffers,
pipeline registers and the crossbar's request multiplexers). At two lanes the block holds 12 SRAM
macros: two bitmaps, two reverse-map buffers, four map banks and four heap banks.

Floorplan
---------

The core is sized from the synthesized cell area at 62% starting utilization. The floorplan script
adds the area that scan flops, spare kits and taps will take before it divides by 0.62:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2), run R07
   * - Standard cells after synthesis
     - 14,443
   * - Growth from the swap to scan flops
     - 1,890
   * - Spare kits (2% of instances)
     - 324
   * - Taps
     - 318
   * - SRAM macros (2 x 1,556, 2 x 351, 8 x 702)
     - 9,432
   * - Total, over 0.62
     - 42,592

At 1.25:1 with a core margin of 1.08 um, the core is 230.74 x 184.14 um and the die 232.90 x
186.30 um. Placement with repair ends at 63.6%.

The macros are placed by query on their roles:

* Lane 0's bitmap and reverse-map SRAMs sit in the north-west corner, pins facing each other across a
  12 um channel that holds the lane's buffer logic. Lane 1's pair sits in the south-east corner. With
  one lane a row, the lanes go outside the bus columns, so the middle stays free for the banks.
* The four heap banks form a 2 x 2 cluster in the middle of the north edge, under the AXI pins, their
  pins facing a 12 um channel.
* The four map banks form one tier of two mirrored pairs under the heap, centred between the bus
  columns, each pair's pins facing a 12 um channel that holds both banks' pipelines. The crossbar and
  host ingress place around them.
* Two full-height columns 8 um wide, at 55.6 um and 167.1 um (0.26 and 0.74 of the width), hold no
  macro. Each pass-through stage is fenced into one of them, so every bus bit runs straight on M6 at
  its pin's height.

Every ASAP7 SRAM has its pins on one vertical edge (M4), and every one faces logic. The bus pins are on
M6 on the west and east edges at equal heights. The host-update pins are on M4 at the west centre, the
AXI and ``clk`` pins on M5 and M7 at the north centre with APB east and scan west of them, and the copy
and completion pins on M5 at the south centre.

Power grid
----------

The grid has M1 and M2 rails, M5 vertical straps (0.12 um at 5.4 um), M6 horizontal straps (0.288 um
at 5.4 um) and M7 vertical straps (0.544 um at 10.8 um), which are the block's supply pins, so nothing
is above M7. Each SRAM's M4 supply pins are joined by a macro grid of M5 straps (0.216 um at 2.7 um).
The M7 straps are centred on the core so that the SRAMs at the east and west edges lie under a pair.

The pitch was first derived for eight lanes. Each SRAM takes 1.35 pJ a clock edge at 1.2 GHz on both
edges, plus 0.13 mW of leakage and the specification's 2 mW, which is 5.4 mW, or 194 mW for 36 SRAMs.
With about 80 mW of logic the block draws 274 mW, 435 mA a rail, and the 3% limit is 18.9 mV. The drop
analysis of the routed eight-lane layout, with that power set by hand on each instance, read 1.55%
(run R04, an estimate).

At two lanes sign-off's own power is 105.3 mW, and with M6 straps at 10.8 um its drop analysis read
4.67% (run R09). The worst points lay in the top rows, above the last M6 strap, which were fed from
one side only through the M5 straps, under the hold and port buffers of the north pins. With the M6
pitch halved to 5.4 um the drop is 1.93% on VDD and 1.13% on VSS (run R10). The sign-off power and
drop are estimates, because the SRAMs' power is only what their Liberty and the specification give.

Port drivers and loads
----------------------

Every input is driven by ``BUFx4_ASAP7_75t_L``, which stands for a mid-size buffer at the neighbour's
output. Every output drives 4 fF: one ``BUFx4`` input (0.53 fF) and 20 um of route at the platform's
average 0.173 fF/um (3.46 fF). Port budgets count from the mean clock arrival at the registers.

Clock
-----

``clk`` enters at the north centre. Each SRAM is clocked through its own clock gate, enabled by its
access, which gives each 25 fF SRAM clock pin its own driver. The gates are sinks of the register tree
from the start and are balanced with the registers. The gate is ``ICGx8DC``, the smallest that keeps
the 25 fF pin under the 60 ps clock slew limit at the slow corner. Leaves hold at most 12 sinks within
20 um. The tree is routed on M4 and above. ``pclk`` has its own small tree. Both trees are built by
``flow/cts.tcl``.

The flow can hang each SRAM's gate one level up the tree, so that the SRAM is clocked about 30 ps
early, which helps hold into the SRAM inputs and setup out of them. The raised gate loads a net that
already drives other leaves, and at the slow corner that net and the gate's clock pin broke the slew
limit (63.5 ps, run R13). The gates are therefore not raised (``sram_clock_levels`` 0), and the SRAM
clocks arrive within 2 ps of the register mean (run R14).

Scan
----

After the floorplan every flop is swapped for ``SDFHx*``, which has only an inverted output, so each
chain inverts at every flop. After a first global placement the flops are stitched into 32 chains by
location. Chain 31 holds the ``pclk`` flops alone, so no chain mixes clocks, and no chain ends on the
first stage of a synchronizer. ``scan_en`` reaches the flops through a buffer tree and is the test
enable of every SRAM clock gate.

Spare cells
-----------

Spare kits of NAND2, NOR2, inverter, AO22 and an SDFH scan flop, with a tie cell, are placed after
global placement on a 7.8 um grid, so that no placed cell is farther than 30 um from a kit. Run R07
placed 495 kits for 105,198 logic cells, and its farthest cell is 23.7 um from a kit. One kit sits
beside the copy-issue credit logic and one beside the status register. The gates are marked
dont_touch. The spare flops are left free, because a dont_touch flop stops the tree builder.

Timing closure
--------------

The layout stages read ``constraints/ginan_gc_flow.sdc``, which is the functional constraints with
``scan_en`` and the chain inputs freed. The flow then repairs hold on the shift paths as well, which
the sign-off modes hold apart by case analysis. The chain inputs get a budget of 200 ps, because shift
runs at 100 MHz and only their hold matters here. The same file limits the clock-path slew to 60 ps.

Every port is buffered right after placement, and the net between each port and its buffer is held,
because timing repair otherwise removed some of the buffers again (``axi_rdata[189]``, run R13). The
repairs before routing aim at 15 ps of setup and 12 ps of hold margin, and slew repair at 15% below
the Liberty limit, because detailed routing and extraction move setup and hold by about 10 ps either
way (runs R10 to R14).

Routing uses M2 to M7. The pass-through bus nets that span 10 um or more, from each west pin through
both stages to its east pin, are kept on M6 at their pin height.

The last violations are mended by a scripted ECO on the routed database (``flow/eco.tcl``, ``make
eco``). It times the extracted layout at both corners, repairs slew, then setup with 8 ps and hold
with 6 ps of margin while every placed cell is locked, and reroutes only the nets whose pins changed
or moved. On run R14 it took setup from -0.9 to +16.0 ps and hold from -0.9 to +6.0 ps with 104 slew
and 349 hold buffers, and rerouted 1,232 nets without a router violation. Sign-off judges the
database after the ECO.
