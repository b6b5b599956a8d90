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

Second round, with the slice boundary
=====================================

With the lanes in hardened slices and credit links across the slice edge, the workload run
(``test=workload, seed 1``) retired 1.821 pages a cycle. Each lane finished a window every 1,099
cycles, where 2.15 pages a cycle needs about 950.

Cause
-----

Lane 0 and every credit link were watched through hierarchical reads in a scratch copy of the
testbench. The lane spent 97% of the run filling windows, and its drain stalled on its two queues
in 54,292 cycles. A map-line request waited for every reserve of the lane to land, including the
reserves of later runs that the drain kept adding, so the line queue stayed full:

.. code-block:: text

   in FILL: drain_go 32768 waiting 12514 no_beat 22406 ... reserve_full 24180 ml_full 30112
   ml held for reserves 104383 ; ml no credit 2291
   link no-credit req    54909 55226 55011 55509 55816 55879 54131 55570
   link no-credit breq   601 582 628 595 ...   (of about 33,200 valid cycles a bank)
   link no-credit resp   0 0 0 0 ...

Only the lane request link ran short of credit. Its credits come back when the crossbar takes the
request from the link buffer, and a lane source in the crossbar passed at most one request in two
cycles, because its next request reached the bank arbiters only after the head had left. With the
map-line hold removed, lane 0's crossbar source held a request in 118,466 cycles and passed 48,096
(2.46 cycles a request), and the lane waited for request credits in 63,780 cycles. A lane sends
about three requests for each valid page (reserve, lookup and commit), or 0.34 a cycle at the
figure of 1.82. The other links never or rarely waited for credit.

Fix
---

* Every bank answers each reserve. The lane numbers each run of words by the slot its map line
  will take in a four-entry line queue, counts the run's reserves until their answers return, and
  sends the line as soon as its own run is answered. Runs that follow keep draining. One slot stays
  free for the run being drained, so the drain stops a valid word when three lines wait. The lane no
  longer needs the count of reserves that passed stage A, so the landing reports, their pin
  registers and the count at the top are removed.
* A lane source of the crossbar offers its parked request to the bank arbiters in the cycle its
  head leaves, so it can pass one request a cycle.
* A map-line request carries a mask of the words its run needs, and the fill engine sends only
  those words to the banks. The fill engine also takes the next map-line request in the cycle the
  pending one issues, unless its queue could then overflow.

A slice gains 126 flops: 141 in the lane fill (two more line slots, the word masks, four run counts
and the run numbers of the reserve queue) and 8 in the map-line link sender, less the 8-bit landing
count of the lane and the 15 landing and pin flops of the slice. The top gains 288 flops: 256 for the
masks in the 32-entry map-line queue, 8 in the pending request and 64 in the eight map-line link
buffers, less the 40 flops of the landing counts. The crossbar change adds no flops, only a bank
compare of each lane source's parked request.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=workload, seed 1``
     - ``test=scattered, seed 1``
     - ``test=credit, seed 1``
   * - Slice boundary, before this round
     - 1.821
     - fails, 59,337 pages at the limit of 100,000 cycles
     - fails
   * - Lines held per run, masked fills
     - 1.923
     - fails, victim done just after the limit
     - fails
   * - As above, crossbar passes one request a cycle
     - 2.136
     - 0.655, fails the range check
     - passes, with the testbench change below

Lane 0's window period fell from 1,099 to 959 cycles. The read channel carries 0.41 beats a cycle
in the workload run, as the plan expects.

The credit run failed in the testbench. The back end counted the three credit pulses that it sends
before ``cpy_link_up`` as outstanding, although the engine drops them as the interface requires, and
its pool of six credits left three in use. The run holds one command of every lane until the
deferred queue is full, so at eight lanes five lanes had no credit for their held page. The back end
now forgets a credit that the engine dropped, and the pool is ``LANES`` + 4.

The scattered run is bound by the fill engine's map-line queue. Every map line is read with ID 13,
so its beats return in order, and with a DRAM latency of 20 to 100 cycles each queue entry lives
about 97 cycles. The queue was full in the whole run (average 30.8 of 32 entries), which allows
about 0.33 map lines a cycle, or 0.66 pages a cycle when every valid page needs its own line. The
interface prediction of about 1.6 assumes the read channel is the only bound, and reaching 1.2 needs
about 0.6 lines a cycle, which needs a queue of about 64 entries (1,300 more flops at the top) or
more read IDs. A scratch build with a 64-entry queue reached 1.168 pages a cycle (``test=scattered,
seed 1``), still below 1.2, so a deeper queue alone is not enough and the next bound there was not
looked for. Neither change is kept, and the scattered run still fails its range check.

Not checked: synthesis, timing and cell count of the change. The crossbar's new request path
(the pop of a source, a bank compare and the arbiter in one cycle) and the lane's run counts are
unchecked against 1.2 GHz. Seeds other than 1, ``make model`` and the workload with added latency
were not run.

Third round, scattered LPAs
===========================

The scattered run (``test=scattered``) gives every valid page an LPA of its own, so each valid page
needs a map line. At eight lanes it retired 0.655 pages a cycle at seed 1 and did not finish its
victim within 100,000 cycles at seeds 2 and 3, against the range of 1.2 to 2.4 that the testbench
checks.

Cause
-----

The fill engine and every lane were watched through hierarchical reads in a scratch copy of the
testbench. Every lane spent most of the run with its drain stopped on a full map-line queue, waiting
for the fill engine to take a line. The fill engine's queue held 30.9 of its 32 entries on average,
so it took a new line only when a beat came back:

.. code-block:: text

   mapq avg 30.87 full 0.520
   R take 0.412 (map 0.328 lane 0.082 bitmap 0.0026) rvalid&!rready 0.046
   map_take 0.328 ; ml_valid any 0.986 blocked 0.658
   lane 0 ... go 8192 ... mlfull 77844 ... ml-wait-ready 87770   (of 99,866 cycles)

Every map line was read with ID 13, so a line returned only after every older line, and each entry
lived about 94 cycles where the DRAM latency averages 60. A deeper queue alone moved the bound to the
read data channel. With 128 entries on one ID, the R channel carried a beat in 78% of the cycles and
held one that the engine refused in another 20%:

.. code-block:: text

   mapq avg 122.12 full 0.081
   R take 0.781 (map 0.620 lane 0.155 bitmap 0.0049) rvalid&!rready 0.196
   head stall map 0.196 ; fill stall 0.223

The engine refused a map beat until every word of the previous beat had entered its crossbar fill
port. A fill port takes a word at most every third cycle, so a word of the previous line that met a
busy port held the read data of every ID, the reverse-map beats included.

Fix
---

* Map lines are read on IDs 10 to 13. The read takes the next ID with room in turn, and each ID has
  its own 16-entry queue, so 64 lines can be in flight and a line waits only behind the older lines
  of its own ID. IDs 10 to 13 stay clear of the lane IDs up to ten lanes.
* Each fill port has a register of its own, and the words of one map beat form a group that holds
  the line, generation and lane. A beat is taken when a group is free, when the ports that its words
  need are free or being emptied, and when no other group of its lane is open. One group a lane
  keeps ``ml_done`` at one pulse a lane a cycle. A line is still done only once all its words have
  entered the crossbar.
* The testbench's DRAM model takes map lines on IDs 10 to 13, releases a held line on any of them,
  and fails a run that puts a 17th line in flight on one ID. The fill unit bench checks the words of
  each port in the order the beats were taken, and that all four IDs are used.

The interface document gives the new IDs and the limit of 16 map lines in flight on each ID.

The top gains 1,451 flops: 1,348 in the map-line queues (four queues of 16 entries of 41 bits with
their pointers and counts, against one queue of 32), 4 in the ID arbiter, 91 in the fill stage (two
groups of 74 flops and eight port registers of 33 flops, against the 329 flops of the single beat
register) and 8 in the per-lane line counts, which are one bit wider.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=scattered``, seed 1
     - Seeds 2 and 3
     - ``test=workload``, seed 1
   * - Before, one map ID, 32 entries
     - 0.655, fails
     - victim not done at 100,000 cycles, fails
     - 2.136
   * - One ID, 64 entries (scratch)
     - 1.168, fails
     - not run
     - not run
   * - One ID, 128 entries (scratch)
     - 1.237
     - not run
     - not run
   * - Four IDs, 8 entries each (scratch)
     - 0.740, fails
     - not run
     - not run
   * - Four IDs, 16 entries each
     - 1.248
     - not run
     - 2.151
   * - Four IDs, 16 entries each, port registers
     - 1.308
     - 1.306 and 1.301
     - 2.160

The rows marked scratch were built from a scratch copy of the RTL and are not kept. The row with four
IDs and no port registers still refused a map beat in 16% of the cycles. With the port registers the
scattered run at seed 1 reads:

.. code-block:: text

   mapq avg 62.17 full 0.177
   R take 0.826 (map 0.656 lane 0.164 bitmap 0.0051) rvalid&!rready 0.049
   head stall map 0.051 ; fill stall 0.231

Every run of the testbench passes (``tb/run.sh``, under 30 s for the eight runs), and so does the
fill unit bench at four, five, eight and ten lanes. Sign-off's design, bench and coverage checks pass
at both levels, with 99.7% of lines and 98.7% of branches covered at the top and 99.4% and 98.5% in
the slice. Its mutants check at the top caught 26 of 30 mutants drawn over all modules and 20 of 20
in control logic. The four survivors lie outside this change: the reset value of the read data skid
buffer's valid flag, a count bit of a lane's lookup queue, the pair preference of one crossbar bank
pair, and the completion router's empty flag. In the slice it caught 25 of 30, one short of the bar,
and 20 of 20 in control logic.

The new checks were seen to fail on broken copies of the RTL. With 24 entries an ID the DRAM model
reports a 17th line in flight, map reads on ID 10 alone fail the unit bench's ID check, a fill word
that takes the generation of the beat at the head fails its record check, and without the
one-group-a-lane rule the unit bench's stalled run times out with no victim done.

Open items
----------

The scattered run is now bound by the 64 map lines in flight. The queues have no room for a new line
in 18% of the cycles, and each line lives about 95 cycles, so the lanes still wait on their map-line
queues (lane 0 in 29,290 of 49,866 cycles). The read channel would allow about 1.6 pages a cycle.

The slice fails sign-off's mutants check with 25 of 30 caught. Its survivors are bit 41 of a map
bank's forwarded write-buffer word, the reset value of a bank's write shift, bit 1 of a bank's tail
slot index, a bank init port stuck at 1 and one bit of the tracker's round-robin mask. They were not
examined further.

The fill engine was synthesized alone, before and after the change, with 200 ps on every port. It
grew from 22,883 to 28,088 cells and from 4,726 to 6,177 registers, so the top grows by about 5,200
cells, or 5% of its 107,041. Before any repair, two new register paths miss 0.833 ns at SS: the read
arbiter to the per-lane line counts by 13.3 ps, and the beat ID through the queue heads to a group's
generation by 8.8 ps. The worst register path of the old engine missed by 17.6 ps.

Not checked: synthesis and timing of the top with the change. The map beat's accept decision now
passes through the queue head of its ID and the port registers' state before it reaches the read
data skid buffer. ``make model`` still models one in-order map-line queue and one fill beat at a time.
The respin bench (``make respin-bench``) was not run again.

LPA runs at unrelated addresses
-------------------------------

The workload and scattered runs never see a cache conflict, because the model gives each lane's LPAs
their own ``lpa[11:9]``, and the scattered run changes only tag bits. ``+test=workload +lpa_run=N``
gives each window's valid pages runs of N consecutive LPAs, each run starting at a scrambled address.
All else is as in the workload run, with one victim (seed 1, eight lanes, 32,724 valid pages).

.. list-table::
   :header-rows: 1

   * - LPAs a run
     - Pages a cycle
     - Deferred pages
     - Share of valid pages
     - Deferred a cycle
     - Queue full at polls
   * - workload, for comparison
     - 2.064
     - 0
     - 0%
     - 0
     -
   * - 1
     - 0.058
     - 6,229
     - 19.0%
     - 0.0055
     - 6,235 of 6,275
   * - 16
     - 0.083
     - 4,335
     - 13.2%
     - 0.0055
     - 4,312 of 4,383
   * - 64
     - 0.096
     - 3,781
     - 11.6%
     - 0.0055
     - 3,774 of 3,801
   * - 256
     - 0.063
     - 5,704
     - 17.4%
     - 0.0055
     - 5,691 of 5,747

An entry is chosen by ``lpa[7:0]`` and its bank by the low bits of ``lpa[7:0] ^ lpa[15:8]``. Two
aligned runs of 16 therefore share all 16 entries when their ``lpa[11:4]`` agree. A window holds about
128 valid pages, so runs of 256 all use indices 0 to 127 and collide whenever ``lpa[11:8]`` agree,
which is why longer runs do not help. Each pop takes three APB reads, 180 cycles, so firmware drains at
most 0.0056 entries a cycle. All four runs deferred at that rate with the queue full, so the conflicts
bound the rate. Two pages a cycle would need the deferred share below 0.55% of valid pages.

Not checked: the share at full rate (the lanes stalled on a full queue and held their reservations
longer), whether each deferral had a real conflict behind it (every valid page sits on a shared entry,
so the model allows any page to be deferred), and seeds other than 1 or other lane counts.


Since a lane keeps 16 reverse-map beats in flight, LPA runs at unrelated addresses defer more pages
than the table above gives. At 2519ebe, ``+test=workload +lpa_run=16`` at seed 1 deferred 5,836
pages (17.8% of 32,729) and retired 0.062 pages a cycle, against 13.2% and 0.083 before the deeper
beat buffer.

Cause
-----

A lane sends the reserves and map lines of a beat as soon as its valid bits arrive, and the beat
keeps its entry until the lookup pass has passed its place in the reverse-map buffer. With 16
entries a lane held reservations for up to 16 beats of the next window ahead of its lookups, whatever
the DRAM latency, and also while its pass waited for firmware to pop the deferred queue. A reserve
that meets an entry of another tag overwrites it, so the earlier LPA's lookup or commit misses and
its page is deferred. Firmware found the queue full at almost every poll, so the deferred share sets
the rate:

.. code-block:: text

   runs of 16 LPAs: 5836 pages deferred, 5848 deferred-queue pops at 180.1 cycles each, queue full at 5827 of 5854 polls

Fix
---

* The lane fill drains the next window at most eight beats past the lookup pass (``AHEAD``, compared
  with ``scan_floor`` in a register). Eight beats take the pass about 240 cycles at the target rate,
  which covers the map lines at a DRAM latency of 200 cycles.
* The drain also waits until 1,024 cycles (``HOLD``) after the lookup pass last waited for the
  deferred queue. The lane passes that wait to the fill as ``defer_waiting``. While the queue is
  full, the pass runs only briefly between two waits, and a reserve sent then would wait about as
  long for its lookup.

A lane gains 12 flops, the 11-bit hold count and the registered drain flag. The beat depth of 16 and
the fill engine are unchanged.

Other rules were tried in scratch copies of the RTL, at seed 1 unless stated. The bound alone gave
0.063 pages a cycle at four beats, and 0.079 with the drain kept behind the pass, which costs the DRAM
latency once a window (1.991 pages a cycle at L = 200, with the push-register stop below). Stopping
the drain only while the pass waits, with the bound of eight beats, gave 0.071. Stopping it while a
deferred page waits in the lane's push register gave 0.085 (0.079 on average over seeds 1 to 6), and
while any deferred page of the lane has not reached the queue 0.091 (0.086 and 0.089 at seeds 2 and
3). Both fail ``test=credit``, where a lane must go on scanning to its next deferred page while the
queue is full.

Results
-------

The change is commit cea3470. Every figure is from one victim at eight lanes for the LPA runs, and
from ``tb/run.sh`` or the same runs by hand for the others.

.. list-table::
   :header-rows: 1

   * - Run
     - 2519ebe
     - cea3470
   * - ``+test=workload +lpa_run=16``, seed 1
     - 0.062, 5,836 deferred (17.8%)
     - 0.095, 3,806 deferred (11.6%)
   * - The same, seeds 2 to 6
     - 0.053, 0.060, 0.055, 0.061, 0.067
     - 0.080, 0.088, 0.089, 0.094, 0.099
   * - The same, mean of seeds 1 to 6
     - 0.060, 6,118 deferred
     - 0.091, 4,005 deferred
   * - ``test=workload``, seeds 1, 2 and 3
     - 2.179, 2.178, 2.184
     - 2.177, 2.178, 2.183
   * - ``+latency_min=200 +latency_max=200``, seeds 1, 2 and 3
     - 2.084, 2.081, 2.105
     - 2.106, 2.094, 2.098
   * - ``+latency_min=20 +latency_max=200 +round_trip_min=196 +round_trip_max=199``, seeds 1, 2 and 3
     - 2.136, 2.124, 2.115
     - 2.129, 2.124, 2.142

The LPA runs at seed 1 on cea3470, with the columns of the earlier table:

.. list-table::
   :header-rows: 1

   * - LPAs a run
     - Pages a cycle
     - Deferred pages
     - Share of valid pages
     - Deferred a cycle
     - Queue full at polls
   * - workload, for comparison
     - 2.177
     - 0
     - 0%
     - 0
     -
   * - 1
     - 0.112
     - 3,198
     - 9.8%
     - 0.0055
     - 3,184 of 3,242
   * - 16
     - 0.095
     - 3,806
     - 11.6%
     - 0.0055
     - 3,785 of 3,830
   * - 64
     - 0.113
     - 3,196
     - 9.8%
     - 0.0055
     - 3,186 of 3,211
   * - 256
     - 0.104
     - 3,498
     - 10.7%
     - 0.0055
     - 3,490 of 3,516

At 2519ebe the same runs gave 0.044, 0.062, 0.071 and 0.052 pages a cycle. Firmware still finds the
queue full at almost every poll, so the rate is still bound by its pops, and two pages a cycle still
needs the deferred share below 0.55%. The run of 1 LPA fails its bench check both before and after
the change, because one map line is read twice for one window:

.. code-block:: text

   BENCH ERROR at cycle 584656: map line of LPA 6407aec0 read 2 times, needed by 1 windows

Every run of ``tb/run.sh`` passes on cea3470 (61 s for the ten runs), and so do the unit benches
under ``tests/unit``. ``make lpa-runs`` passes on the merged RTL at ffb2272 in 43 s:

.. code-block:: text

   runs of 16 LPAs: 3806 pages deferred of 32729 valid, 3818 deferred-queue pops at 180.1 cycles each, queue full at 3785 of 3830 polls
   BENCH PASS

Not checked: synthesis and timing of the change, ``make model``, lane counts other than eight, the
LPA runs of 1, 64 and 256 at seeds other than 1, and the share at a rate where the queue does not fill.
The 1,024-cycle hold was chosen from runs at 256, 1,024, 2,048 and 4,096 cycles, which differed by
less than the spread between seeds. The cause of the map line read twice was not looked for.
=======
``make lpa-runs`` holds runs of 16 to the figures of the integration notes over a whole victim:
``+test=workload +lpa_run=16 +max_deferred_percent=13.2 +min_rate=0.083`` gives a bench error when
more than 13.2% of the victim's valid pages are deferred or fewer than 0.083 pages a cycle retire. It
takes about 50 s to simulate, so it stays out of design.json's bench list, which gate-level simulation
and mutants repeat, and runs beside the bench in CI and in the release checks. On the RTL of 2519ebe it
fails as it must:

.. code-block:: text

   runs of 16 LPAs: 5836 pages deferred of 32729 valid, 5848 deferred-queue pops at 180.1 cycles each, queue full at 5827 of 5854 polls
   BENCH ERROR at cycle 1055543: runs of 16 LPAs: 17.8% of valid pages deferred and 0.062 pages a cycle, against at most 13.2% and at least 0.083

Since the table above was made, changes to the bench's random stream give seed 1 superblock 452 in
place of 186. On that victim the RTL of 1975683, the last before the 16-beat fill, defers 14.5% and
retires 0.076 pages a cycle, so it misses the stated figures too. The victim of seed 1 now has 32,729
valid pages.

Reserves ahead of the lookup pass
==========================