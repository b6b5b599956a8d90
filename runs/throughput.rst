Workload throughput at eight lanes
==================================

The workload run of the testbench (``+test=workload``, seed 1, half the pages valid, a host update
every fourth cycle, DRAM latency 20 to 100 cycles, copy round trip 20 to 200 cycles) retired 1.334
pages a cycle at ``LANES`` = 8, against the target of two. Each lane finished a 256-page window
every 1,515 cycles, where the plan expects about 500.

Cause
-----

Lane 0 was watched through hierarchical reads in a scratch copy of the testbench. Its reverse-map
reads had both permitted beats in flight for 92% of the run, and its window fill waited for a beat in
59% of the cycles it spent filling:

.. code-block:: text

   revmap in_flight 0:4792 1:10990 2:180693          (of 196,475 cycles)
   in FILL: drain_go 32768 waiting(handover) 11503 no_beat 114158 ...
   windows 127 avg period 1515.5
   R beats 50640 (util 0.258)

With two beats in flight and a round trip of about 90 cycles (DRAM latency, the read pipeline and the
eight-cycle drain of each beat), 32 beats take about 1,450 cycles. Two beats cover a round trip of
only 16 cycles at the planned fill rate of one word a cycle. Even with no overhead at all, two beats
against a mean DRAM latency of 60 cycles allow at most about 1.9 pages a cycle at eight lanes, so the
limit of two beats in flight cannot meet the target.

With four beats in flight the lanes waited mostly on their own bank requests. Lane 0's request
register was refused by the crossbar in 66% of the cycles it was full, and map-line requests waited
for their reserves to land:

.. code-block:: text

   bank req valid 140628 stalled 92561
   ml held for reserves 121222
   scan: credit-full 10271 pipe-full 93698

A bank admits a lane or fill operation only while fewer than ``depth - 6`` slots are counted, and a
writing operation holds its slot until its word drains. With eight entries this left two slots, or
about one lane operation in three cycles for each bank.

Fix
---

* The lane's reverse-map beat buffer holds four beats (``BEATS`` in the lane fill), and the fill
  engine keeps up to four beats in flight for each lane. The valid-bit fetch follows the buffer with
  a pointer of its own. The interface document now allows four beats in flight, and the testbench
  and the fill unit bench check that limit.
* The map bank's write buffer has ten entries, so four slots serve lane and fill operations. Six stay
  free for host updates, as before.

Added storage is about 540 flops a lane in the beat buffer and 144 flops a bank (288 a lane) in the
write buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload (pages a cycle)
     - Workload, 2 cycles added each way
     - Scattered
   * - Before
     - 1.334
     - not run
     - 0.553 at the limit, run fails
   * - Four beats in flight
     - 1.604
     - not run
     - not run
   * - Four beats in flight, ten-entry write buffer
     - 1.853
     - 1.860
     - 0.593 at the limit, run fails

The scattered run stops at its limit of 100,000 cycles with the victim unfinished, so its figure is
the ``RETIRED`` count at the limit over 100,000 (55,340 and 59,337 pages). The column with added latency puts two skid buffers on every lane request, bank request and bank
response path and two registers on every lane response path, in a scratch copy of the top level.

Open items
----------

The workload still misses two pages a cycle. In the last run lane 0 stalled its window drain in 58,106
cycles on its two-entry reserve and map-line queues, and held a map-line request for its reserves to
land in 98,622 cycles. The window period is 1,083 cycles.

The scattered run fails at eight lanes before and after the change. Its fill engine's map-line queue
is full (average 31.3 of 32), and the R channel is refused in about half of the cycles, because each
map beat waits until all eight of its fill words are accepted by the banks. Every valid page brings
eight fill words there, where the workload needs about one. ``DEFERRED`` reads 0 at the limit, so
cache conflicts do not set this rate.

Not checked: synthesis, timing and cell count of the change, the bank-pipeline model at ten entries
(``make model`` still models eight), and seeds other than 1.
