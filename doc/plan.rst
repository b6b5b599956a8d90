Ginan-GC implementation plan
============================

Ginan-GC is the garbage-collection engine of an enterprise SSD controller's flash translation layer.
One engine serves every flash channel. It is built in ASAP7 for a core clock of 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). The design has two levels. The top level ``ginan_gc`` keeps the units that
every lane shares, and it instantiates eight hardened lane slices ``ginan_slice`` (instances
``g_slice[i].u_slice``), each holding one relocation lane and its two map banks. The block holds 36
SRAM macros, four in each slice and the heap's four at the top. The interface document gives what you
see at the ports and registers, and the integration notes give the system rules and what chip
integration needs. This page gives the structure, the sizes and margins, the floorplan, the power
grid, the clocking and the scan of both levels.

Size parameter
--------------

``LANES`` sets the number of relocation lanes and is 8. Each lane brings one bitmap SRAM
(``fakeram7_64x256``), one reverse-map buffer (``fakeram7_256x32``) and two map banks
(``fakeram_256x64``). The heap adds four ``fakeram_256x64``, so the block has ``4 * LANES + 4``
macros. The RTL accepts 4 to 10 lanes, but the top floorplan is drawn for eight slices in two rows of
four and stops on any other count.

Units
-----

The top level holds one copy of each of these units:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - Reset synchronizers
     - Two flops for ``rst_n`` on ``clk`` and two for ``presetn`` on ``pclk``.
   * - APB bridge
     - ``pclk`` side of APB. Holds the transfer and passes it to the register file by a toggle
       handshake through two-flop synchronizers.
   * - Register file
     - Control, table bases, status and counters, on ``clk``.
   * - Deferred queue
     - 16 entries, popped by firmware over APB.
   * - Victim selector
     - 4-ary max-heap of up to 1,024 candidates in four SRAM banks, so that one read fetches the four
       children of a node. One pipelined cross-multiplying comparator.
   * - Fill engine
     - AXI4 read master. Reads block lists, bitmaps, reverse-map beats and map lines, steers each
       beat by its ID, and turns each map line into a fill operation for each word its run needs.
   * - Crossbar
     - Requests from the lanes and the eight fill ports to the banks, and responses back to the
       lanes, over a line of stops along the band (section Crossbar). Weighted round-robin at every
       output, registered at every hop.
   * - Host ingress
     - Takes ``hup_*``, selects the bank and routes the update to it ahead of lane traffic.
   * - Copy issue
     - Round-robin over lanes with a command ready, gated by the credit count.
   * - Completion router
     - Returns each completion to its lane by tag.
   * - Pass-through bus
     - ``wbus_in`` to ``wbus_out`` through two register stages.
   * - Link ends
     - The top's end of every credit link to a slice (section Slice boundary).

Each slice holds these units:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Copies
     - Function
   * - Relocation lane
     - 1
     - Window fill and reservation, scan of the valid bits, lookups, pairing, a tracker of 20
       commands behind 16 copy tags, and commits. Holds the bitmap and reverse-map SRAMs.
   * - Map bank
     - 2
     - Banks ``2i`` and ``2i + 1`` of slice ``i``. One 256-entry SRAM and its five-stage pipeline.
   * - Link ends and pin registers
     - 1
     - The slice's end of every credit link, and a register at every other pin.

A slice is hardened once and instantiated eight times without parameters.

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

Crossbar
--------

The crossbar is a line of stops along the band, one for each column of slices and one for the fill
engine between the two middle columns. Slice ``i`` stands in column ``i mod 4``, so a column holds
two lanes and four banks. A request travels east or west from its source's stop to its bank's stop,
and a response from its bank's stop to its lane's stop, the one-dimensional case of XY routing
("Implementation of NoC Router", section 3.1.3). The band then carries a few trunks at every cut in
place of every source's request, which the first all-to-all crossbar sent past every bank and which
did not fit the band (run R29).

.. list-table::
   :header-rows: 1

   * - Network
     - Stops
     - Trunks each way
     - Flit
     - Sources at a stop
     - Sinks at a stop
   * - Requests
     - 5 (4 columns and the fill stop)
     - 2, picked by the bank's lowest bit
     - 112-bit record, 4-bit bank, 3-bit stop
     - the column's two lanes, or the eight fill ports
     - the column's four bank registers
   * - Responses
     - 4 (the columns)
     - 1
     - 82-bit response, 4-bit lane, 2-bit stop
     - the column's four bank response links
     - the column's two lane response registers

Each stop lands an arriving trunk in a two-entry skid buffer with a registered ready, so a hop is
one cycle and the wire between stops has a flop at each end. Every output of a stop (a sink
register or a trunk to the next stop) has its own round-robin arbiter over the stop's sources and
arriving trunks ("Implementation of NoC Router", section 3.2.2). An arriving trunk is weighted by
the number of sources behind it, so that each source gets an equal share of a busy bank or lane, as
it did in the all-to-all crossbar: the arbiter keeps granting a trunk for as many cycles in a row
as it has sources behind it. Every flit can take exactly one output at a stop, so no flit is granted
twice.

All flits from one source to one sink take the same stops and the same trunk, and every buffer on
the way is first in, first out, so the bank sees one source's requests in the order sent and a lane
sees one bank's responses in order. The order between sources is free, as before. The networks
cannot deadlock: requests drain into the banks, a bank's responses drain into the lanes, which take
one every cycle, and no path turns back. A response for a lane that does not exist (a fill word's)
is dropped before the response network.

A lane request to a bank of its own column takes one cycle less than in the all-to-all crossbar,
and each further stop adds one. A request from column 0 to column 3 takes four hops. The lane and
fill sources keep the registers they had (a two-entry queue a lane, one register a fill port). The
network adds about 3,750 flops to the top (30,523 flops and 122,877 cells at the first synthesis,
against 26,773 and 107,041 in run R30).

Throughput
----------

The target is two retired pages a cycle at half valid, with eight lanes and a host update every fourth
cycle. That is one valid page a cycle, and half a command a cycle since commands carry two pages.

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity
     - Load at the target
     - Measured (``test=workload, seed 1``, 2.136 pages a cycle, before the crossbar network)
   * - Copy link
     - 1 command a cycle, 2 pages each
     - 0.5 a cycle
     - 0.51 commands a cycle (62,942 in 122,751 cycles)
   * - Completion link
     - 3 completions in 4 cycles
     - 0.5 a cycle
     - not measured separately (one for each command)
   * - Reverse-map beats
     - 16 in flight a lane, each from its read until the lane has written it to the reverse-map
       buffer, so 128 LPAs a lane in each DRAM round trip L, or 1,024 / L pages a cycle over 8 lanes
       (5.1 at L = 200)
     - 2 pages a cycle
     - the fill waited for a beat in 0.3% of the cycles at L = 200
   * - Lane
     - a 256-page window in about 256 + 128 cycles of reverse-map buffer traffic (writes at one word
       a cycle and 128 lookup reads), with the next window's beats and map lines (latency L) read
       while the current window is looked up, its reserves at most eight beats ahead of the lookups
     - a window every 1,024 cycles a lane
     - a window every 935 cycles a lane at L = 20 to 100, every 974 at L = 200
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
   * - Copy tags
     - 16 a lane, each held from issue to completion, about the copy round trip plus 15 cycles of
       links (estimate), so 0.075 commands a cycle a lane at a round trip of 198 cycles
     - 0.0625 commands a cycle a lane
     - 0.064 commands a cycle a lane (62,947 in 122,151 cycles), so about 12.7 outstanding at the
       back end at a round trip of 196 to 199 cycles
   * - Tracker entries
     - 20 a lane, each held from issue to its last commit, about the copy round trip plus 55 cycles
     - 0.0625 commands a cycle a lane, about 15.5 entries
     - not measured at this figure (15.2 entries a lane at 1.992, round trip 196 to 199 cycles)

The figures at L = 200 come from ``test=workload +latency_min=200 +latency_max=200``, and those at a
round trip of 196 to 199 cycles from ``test=workload +latency_min=20 +latency_max=200
+round_trip_min=196 +round_trip_max=199``, both at seed 1. The first retires 2.106 pages a cycle
(2.094 and 2.098 at seeds 2 and 3) and the second 2.129 (2.124 and 2.142). The default
``test=workload`` retires 2.177 at seed 1.

The lanes of the second run are bound by their copy tags, which the 16-slot tag field of the copy
interface fixes. The tags drain whenever the lookup pass stops, so the pass must not wait for the
next window's map lines. The fill therefore sends a beat's reserves and map lines once the beat's
valid bits have arrived, and keeps the beat in its entry until the lookup pass has passed its place
in the reverse-map buffer. The write to that buffer has a read port of its own on the beat entries,
because a shared port halves the drain rate while beats arrive. A window is handed over once its
map lines are back and all its beats are written.

The 16 beat entries cover the DRAM latency, but every reserve the fill sends can evict another LPA's
entry before that page is looked up. The fill therefore drains the next window at most eight beats
past the lookup pass (``AHEAD`` against ``scan_floor``). Eight beats take the pass about 240 cycles,
so the map lines of the last beats are back before the pass ends at a DRAM latency of 200 cycles. The
fill also sends no reserve until 1,024 cycles (``HOLD``) after the pass last waited for the deferred
queue, because the pass moves only a page at a time while the queue is full. With runs of 16 LPAs at
unrelated addresses this defers 11.6% of the valid pages, against 17.8% with the drain bound only by
the beat entries (``test=workload +lpa_run=16``, seed 1).

A tracker entry outlives its tag by the commits that follow the completion, which take about 35
cycles through the crossbar and a bank. The tracker therefore keeps 20 entries, and each tag names the
entry that took it.

The map-line count assumes LPAs in runs of 16 or more, so that one map line serves several pages.
With scattered LPAs every valid page needs its own map line: 32 reverse-map bits, 1 bitmap bit and
0.5 x 256 map bits come to 161 bits a victim page, which limits a 256-bit channel to 1.59 pages a
cycle. The integration notes state this condition. The fill engine reads map lines on four IDs, each
with a 16-entry queue, so a line waits only behind the older lines of its own ID, and each fill port
has a register of its own, so a word that waits for a busy port does not hold the read data channel.
The scattered run reaches 1.308 pages a cycle (``test=scattered, seed 1``), and 1.311 with the
crossbar network, with the 64 entries in use for most of the run and the read data channel carrying a
beat in 83% of the cycles.

Resets
------

Each reset is synchronized in its own domain by two flops at the top and used as a synchronous reset,
so every flop is a plain scan flop. A slice takes the top's synchronized core reset at its ``rst`` pin,
registers it once and uses only that copy, so a slice enters and leaves reset one cycle after the
top. No port accepts a transfer while the logic behind it is in reset.

The core reset ``rst_n`` must last at least 4 ``pclk`` periods and 8 ``clk`` cycles (47 ns), and
``presetn`` at least 4 ``pclk`` periods (40 ns). The interface document gives what each port does around
a reset.

Cell counts
-----------

The first synthesis of the complete flat RTL gave 291,247 cells at eight lanes, 154,176 at four and
91,153 at two (``runs/size.rst``). One sign-off run fits on the machine up to about 110,000
synthesized cells in one level, so the flat block was first built at two lanes. The hierarchy brings
the full eight lanes back, because each level now fits one run.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Macros
     - Ceiling
     - Run
   * - ``ginan_slice``
     - 37,608
     - 10,652
     - 4 SRAMs
     - 56,000
     - R22
   * - ``ginan_gc``, slices as boxes
     - 104,552
     - 26,485
     - 8 slices, 4 SRAMs
     - 154,000
     - R26 (estimate)

Run R26 synthesized the top before the last RTL merge, so its figures are estimates. Counted flat,
the block has about 405,000 standard cells. The ceilings bound synthesis only. The run capacity of
about 110,000 cells a level is the tighter bound, and the outline of each level is derived from its
synthesized area.

Floorplan
---------

The top floorplan places the eight slices in two rows of four, with their pins facing a band across
the middle of the die. The band holds the top's own logic and the heap SRAMs. Two full-height bus
channels hold the pass-through stages, and the bus crosses the die on M6 over the slices.

.. code-block:: text

                north: scan, rst_n and AXI, clk, AXI, APB (M7)
          +---------+---+---------+----+---------+---+---------+
          |         |   |         |    |         |   |         |
          | slice 0 |   | slice 1 |    | slice 2 |   | slice 3 |   R0, pins south
          |         | b |         |    |         | b |         |
          +---------+ u +---------+----+---------+ u +---------+
  wbus_in |           s       [H][H]  [H][H]       s          | wbus_out
  hup_*   |           top logic and heap in the band           |
          +---------+   +---------+----+---------+   +---------+
          |         |   |         |    |         |   |         |
          | slice 4 |   | slice 5 |    | slice 6 |   | slice 7 |   MX, pins north
          |         |   |         |    |         |   |         |
          +---------+---+---------+----+---------+---+---------+
                south: copy and completion links (M7)

Slice
~~~~~

The slice's core width is fixed at 117.720 um, so that four slices, their halos and the two bus
channels fit the top's core width with about 40 um to spare. Its height follows from its area at 68%
utilization. The floorplan script adds the area that scan flops, spare kits and taps will take before
it divides:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2), run R83
   * - Standard cells after synthesis (52,685 cells)
     - 8,070
   * - Growth from the swap to scan flops
     - 1,061
   * - Spare kits (232 kits)
     - 176
   * - Taps
     - 259
   * - SRAM macros (1,556, 351 and 2 x 702)
     - 3,312
   * - Total, over 0.68
     - 18,937

The height is rounded up to an even number of rows, which gives a core of 117.720 x 160.920 um and,
with a 0.54 um margin, a die of 118.800 x 162.000 um at 68.0%. The lane's 16-beat buffer takes most
of the growth over the earlier slice of 106.920 x 140.400 um. At that width the slice of the 16-beat
lane would be 173.9 um tall, and the band 70.7 um, whose global route overflowed (run R80,
runs/hierarchy.rst).

The slice is filled to 68% rather than 62% so that the band between the slice rows can carry the
crossbar's wiring. At 62% the band would be about 41 um tall, less than the 44 um that a 42 um heap
SRAM and its two 1 um halos need, and at 65% (run R27) the global route overflowed in the band. At
68% it is 98.8 um with the 57% top that routing needed (section Top). The top's own logic fills what
the slices leave.

Inside the slice the bitmap and reverse-map SRAMs sit at the outer edge, and the two map banks stand
12 um above the band edge, which leaves a strip for the pin registers. Every SRAM has its pins on one
vertical edge (M4), and each faces the middle of the slice, where the lane and the bank pipelines
are placed. Placement keeps the 5 um in front of each SRAM's pin edge at half density, because the
SRAM pins, their hold buffers and the pin strip's routing meet there. That strip is cut round the tap
columns that cross it, because a fixed tap under a blockage fails the placement check.

.. code-block:: text

          outer edge
          +------------------------------------------------+
          | bitmap (MY) |                   | reverse map  |
          |             |    lane logic     | (R0)         |
          |             |                   |              |
          | map bank    |  bank pipelines   | map bank     |
          | 2i (MY)     |  and link ends    | 2i + 1 (R0)  |
          |        pin registers, 12 um strip              |
          +------------------------------------------------+
          band edge: every pin on M3 and M5, clk at the centre

Every slice pin is on the band edge. ``clk``, ``rst``, ``slice_id`` and the scan pins take its middle
on M5, and the other pins follow in port order on both sides, alternating between M3 and M5. The
slice routes on M2 to M5, which leaves M6 and M7 over it to the top.

Top
~~~

The top's floorplan counts its own content and reads each slice's content from the slice's floorplan
record, then sizes the core for 57% of the flat sum at 1.25:1 with a 1.08 um core margin:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2), run R85
   * - Top's own content (cells, scan growth, spares, taps, heap SRAMs)
     - 25,893
   * - Eight slices
     - 103,016
   * - Flat total
     - 128,909

The floorplan then draws a core of 531.792 x 424.980 um and a die of 533.952 x 427.140 um, at 57.0%
counted flat (run R85).

The first outline, at the plan's 62%, left a band of 84.8 um, and its global route overflowed on the
band's east-west wiring (runs R29 and R32, runs/hierarchy.rst). At 57% the band is 100.4 um, and
the overflow fell to 4% of the die. At 55% it did no better, so the outline is drawn at 57%. With
the crosstalk cures off and the pin edges thin, 62% was tried again (run R77): global route left
24% of the die over capacity, up to 238% at the centre of the north pin edge, with setup at -198.5
ps, where 57% routed without congestion at -26.3 ps (run R78). The 57% outline therefore misses the
specification's 62% and stands in ``signoff/pending``.

Across the width a slice takes 119.880 um with its 0.54 um halos. Four slices and two 6 um bus
channels take 491.520 um, and what is left over goes half to the middle between the two inner
columns and a quarter to each edge. The bus channels then lie at a quarter and three quarters of the
width. Each pass-through stage (576 registers) is fenced into one of them, the first stage west, so
every bus bit runs straight across on M6 at its pin height.

Down the height the band is what the two slice rows leave, 424.980 - 2 x (162.000 + 1.080) = 98.82 um
in run R85. The floorplan stops if the band cannot hold a heap SRAM with its halos. During global
placement a 6 um strip along each slice's pin edge is held at half density, because the slice's
pins, the link registers that meet them and the band's routing crowd there (run R34). The strips are
released before legalization, since the row taps stand in them.

The heap's four SRAMs sit at the east end of the band, clear of the middle, where the crossbar's
wiring and the middle slices' pins meet. They form two mirrored pairs, each pair's pins facing its own
10 um channel and the pairs back to back 2.5 um apart. The north row of slices is placed as drawn and
the south row is flipped about the x-axis, so that every slice's pins face the band.

The bus pins are on M6 on the west and east edges at equal heights over the whole edge. The host-update
pins are on M4 on the west edge at the band's middle height. The north pins (``clk`` at the centre,
``rst_n`` and AXI on both sides of it, APB east and scan west) and the south pins (copy and completion
links at the centre) are on M7, four tracks apart, because their wires cross a slice row. Their port
registers stay in the band.

Power grid
----------

Each level has its own grid, and the two meet where the top's M6 straps cross a slice's M5 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1 and M2 rails
     - 0.018 um at 0.54 um
     - 0.018 um at 0.54 um, where the top has rows
   * - M5 straps
     - 0.12 um at 5.4 um, the slice's supply pins
     - 0.12 um at 5.4 um where the top has rows, 0.216 um at 2.7 um over each heap SRAM
   * - M6 straps
     - none
     - 0.288 um at 5.4 um over the whole die, slices included
   * - M7 straps
     - none
     - 0.544 um at 10.8 um, the block's supply pins

Each SRAM's M4 supply pins are joined to the M5 straps that cross it. The M6 to M7 cuts are placed at
a 0.08 um pitch, because the default via array breaks the cut spacing rule.

By its Liberty an SRAM takes 1.345 pJ on each clock edge, which is 3.23 mW at 1.2 GHz when it is
clocked every cycle. With 0.13 mW of leakage and the 2 mW that the specification adds, that is
5.4 mW a SRAM, or 21.6 mW for the four SRAMs of a slice, 21.6 mW for the heap and 194 mW for all 36.
Counting one edge only gives 3.75 mW, the figure that the design review checks the grid against,
so the grid is sized for the larger figure. The logic's power at eight lanes has not been measured
yet.

The static drop limit of 3% is shared between the levels, because a slice's drop adds to the drop of
the top's grid at the slice's supply pins. The slice may take 1.0% and the top 2.0%, and each level's
sign-off checks its own share, the slice on the functional workload of the top-level testbench. The
M5 and M6 pitches come from the flat block at two lanes, whose drop read 4.67% with the M6 straps at
10.8 um (run R09) and 1.93% on VDD and 1.13% on VSS at 5.4 um (run R10). Those figures are
estimates, because the SRAMs' power is only what their Liberty and the specification give. Neither
level's drop has been analysed at eight lanes yet.

Port drivers and budgets
------------------------

At both levels every input is driven by ``BUFx4_ASAP7_75t_L``, which stands for a mid-size buffer at
the neighbour's output, and every output drives 4 fF: one ``BUFx4`` input (0.53 fF) and 20 um of
route at the platform's average 0.173 fF/um (3.46 fF). Port budgets count from the mean clock arrival
at the level's own registers.

The top's budgets are the specification's: 375 ps for the pass-through bus, 335 ps for host updates,
415 ps for the copy and completion links, 455 ps for AXI4 and 4 ns for APB.

Every slice pin meets a register, so the top's side of a slice pin gets 70% of the period (583 ps) in
both directions, and the slice keeps 250 ps for its own clock-to-output or setup and its short wire
to the pin. A top register clocked with the slice's registers drives every slice input, so an input
changes no earlier than a fast clock-to-output after the edge, and the minimum input delay is 15 ps.
The minimum output delay is 0. In shift mode every port of either level gets 4 ns of the 10 ns period.

Clock
-----

Each SRAM is clocked through its own clock gate, enabled by its access, which gives each 25 fF SRAM
clock pin its own driver. The gates are sinks of the register tree from the start and are balanced
with the registers. The gate is ``ICGx8DC``, the smallest that keeps the 25 fF pin under the 60 ps
clock slew limit at the slow corner, and placement puts it at its SRAM's clock pin. At both levels
leaves hold at most 12 sinks within 20 um, and the skew is bounded at 25 ps.

In the slice, ``clk`` enters at the middle of the band edge on M5 and drives the slice's own tree,
which ``flow/ginan_slice/clock.tcl`` builds from the ``clk`` pin and routes on M4 and M5. In run R22
the tree has 10,656 sinks, with an insertion delay of 200.7 to 211.5 ps and 10.8 ps of skew at the
clock-tree stage.

At the top, ``clk`` enters at the north centre on M7. Its tree, built by ``flow/ginan_gc/clock.tcl``
and routed on M4 to M7, drives the top's registers, the heap SRAMs' clock gates and the eight slice
``clk`` pins. A slice ``clk`` pin is a sink whose own insertion delay counts, so the tree reaches it
earlier by that delay and the slice's registers are clocked with the top's. The slice's port budgets
rest on this. The tree is built with the two bus fences lifted, because the builder keeps its own
buffers out of every region, and each tree buffer then joins the fence that holds most of the
registers below it, so the pass-through stages get their leaves inside their channels. In run R64
the top's registers see 407 to 431 ps of latency at SS, 23.9 ps of skew, and no clock pin over the
60 ps slew limit (worst 52.4 ps); the slice ``clk`` pins are reached at 205 to 216 ps.

``pclk`` is used at the top only. It enters at the north edge east of the AXI pins and has its own
small tree to the 93 flops of the APB bridge and its reset synchronizer.

Scan
----

After the floorplan every flop is swapped for ``SDFHx*``, which has only an inverted output, so each
chain inverts at every flop. After a first global placement the flops of each level are stitched into
chains by location. No chain mixes clocks, and no chain ends on the first stage of a synchronizer.
``scan_en`` reaches the flops through a buffer tree and is the test enable of every SRAM clock gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Flops a chain
     - Run
   * - Slice, 0 to 2
     - the slice's flops
     - 3,550 to 3,551
     - R22
   * - Top, 0 to 23
     - one slice chain each, three a slice
     - 3,550 to 3,551
     - R22, R26
   * - Top, 24 to 30
     - the top's own ``clk`` flops
     - 3,770 to 3,771
     - R26
   * - Top, 31
     - the ``pclk`` flops
     - 93
     - R26

The chain counts follow each level's synthesized flops. The block has 8 x 10,652 + 26,392 = 111,608
``clk`` flops, about 3,600 for each of the 31 ``clk`` chains, which gives three chains a slice and
seven at the top. The 15% balance bound covers the 31 ``clk`` chains, which lie within 6.2% of each
other. The ``pclk`` chain holds only the APB bridge's flops and cannot come near them.

The top's 32 chain ports carry all of these chains. In the RTL the top ties the slices' ``scan_in``
pins to 0 and leaves their ``scan_out`` pins open, and the layout connects them.

Spare cells
-----------

Spare kits of NAND2, NOR2, inverter, AO22 and an SDFH scan flop, with a tie cell, are placed at both
levels after global placement, on a square grid refined until it holds the target count for 2% of the
instances, and more kits are added where a cell is still out of reach. The top also lines each
bus-stage fence with kits at the reach, because the stage registers spread along the fence only at
legalization, and it keeps one kit beside the copy-issue credit logic and one beside the status
register. The gates are marked dont_touch. The spare flops are left free, because a dont_touch flop
stops the tree builder.

.. list-table::
   :header-rows: 1

   * - Level
     - Kits
     - Logic cells
     - Farthest cell from a kit
     - Run
   * - Slice
     - 176
     - 39,465
     - 10.7 um
     - R22
   * - Top
     - 680
     - 129,538
     - 23.8 um
     - R26

Timing closure
--------------

The layout stages of each level read ``constraints/<level>_flow.sdc``, which is the functional
constraints with ``scan_en`` and the chain inputs freed. The flow then repairs hold on the shift paths
as well, which the sign-off modes hold apart by case analysis. The chain inputs get a budget of
200 ps, because shift runs at 100 MHz and only their hold matters here. The same file limits the
clock-path slew to 60 ps.

Every port is buffered right after placement, and the net between each port and its buffer is held,
because timing repair otherwise removed some of the buffers again (``axi_rdata[189]``, run R13).
Placement pulls the first and last register of every port to its pin. The repairs before routing aim
at 15 ps of setup margin at both levels, and 16 ps of hold margin in the slice and 12 ps at the top.
Slew repair aims 15% below the Liberty limit, because detailed routing and extraction move setup and
hold by about 10 ps either way (runs R10 to R14).

The slice routes on M2 to M5 and the top on M2 to M7. At the top, the pass-through bus nets that span
10 um or more, from each west pin through both stages to its east pin, are kept on M6 at their pin
height. The routing stage can stop after global routing (``GLOBAL_ONLY=1``), to judge a change before
detailed routing.

The west end of the slice's pin strip holds the request and response pins of both banks, below the
west map bank's SRAM, and global routing leads many of its nets round that SRAM at three to five
times their placed length. The slice's routing stage therefore gives the x1 scan flops of that area
(up to 32 um across and 20 um up) their x3 twin before global routing, and repairs slew once more on
the routes of the last update before detailed routing (run R41).

The last violations are mended by a scripted ECO on the routed database (``flow/eco.tcl``, ``make
eco``). It times the extracted layout at both corners, repairs slew, then setup with 12 ps and hold
with 10 ps (slice) or 6 ps (top) of margin while every placed cell is locked, and reroutes only the
nets whose pins changed or moved, in at most three rounds. Sign-off judges each level's database
after the ECO.

Run R22 routed the slice without a router violation, with +25.9 ps of setup at SS and +9.2 ps of hold
at FF by the flow's own extraction, before its ECO. Paths through an SRAM rest on the SRAMs'
typical-only views, so these figures are estimates. The top has not been through detailed routing at
eight lanes.
