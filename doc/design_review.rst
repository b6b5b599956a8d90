Ginan-GC design review
======================

The plan was reviewed before design work started, by working concrete cases through it: ordinary
operation, limits with errors and mode changes, and the budgets. Later cases came from the protocol
models, the unit benches and the testbench. Each row gives the failing case, its severity, what was
done, and the test or run that covers it. Bench runs are named by their plusargs (``test=race`` is the
run ``+test=race`` of the top-level testbench). Unit benches are ``tests/unit/*/run.sh``, and the
models run with ``make model``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A victim has about 32,768 valid pages and the cache 4,096 entries. Fills commanded over APB move
       about one page per 48 cycles, so throughput falls to about 0.1 pages a cycle.
     - Serious
     - The lanes reserve the entries of each window and the fill engine reads each distinct map line
       once, with no firmware step.
     - ``test=workload``, ``test=scattered``
   * - 2
     - A 32-beat reverse-map burst holds the R channel for 256 cycles, because a lane writes one word a
       cycle.
     - Serious
     - Single-beat reverse-map reads, at most two in flight a lane, issued at most every 8 cycles a
       lane, into a two-beat buffer in the lane.
     - Fill unit bench (no R stall), ``test=workload``
   * - 3
     - A write in W takes the SRAM port, so a host update behind two swaps reaches R after 8 cycles.
     - Serious
     - Writes go to a write buffer that drains only in cycles with no read, and stage C forwards from it.
     - ``make model`` (bank_timing, bank_data), map unit bench (host latency)
   * - 4
     - Host write-allocate evicts entries of pages in flight, and the deferred queue fills.
     - Serious
     - A host update writes only an entry with its own tag. A fill writes only an entry still reserved
       for it.
     - ``make model`` (map_evict), map unit bench (rules table), ``test=race``
   * - 5
     - 128 tracker slots cover a 256-cycle round trip only if a slot lives no longer than the round
       trip, but it lives about 13 cycles longer.
     - Serious
     - The specification gives full rate up to a round trip of 243 cycles with 16 slots a lane.
     - Lane unit bench (perf runs), ``test=workload``
   * - 6
     - A reset of one side of the APB toggle handshake replays or loses a transfer.
     - Serious
     - In reset the core copies the request into its toggles without executing, the bridge holds its
       request until the core echoes the bridge-reset flag, and an access that meets the core-reset
       flag ends with ``apb_pslverr``.
     - Control unit bench (each reset in each cycle of a transfer), ``test=reset_sweep``
   * - 7
     - Credits and AXI bursts are lost when ``rst_n`` is asserted alone.
     - Serious
     - ``rst_n`` is shared with the link partners, and ``cpy_link_up`` tells the back end when credits
       count.
     - Lane unit bench (copy issue), ``test=credit``, ``test=reset_traffic``
   * - 8
     - Map entries survive a core reset that drops host updates in flight.
     - Serious
     - Every entry is written invalid after a core reset, before ``hup_ready`` rises.
     - ``make model`` (map_two_entries), ``test=reset_traffic``
   * - 9
     - An uncorrectable entry is taken as stale, and its page is dropped uncopied.
     - Serious
     - An uncorrectable read counts as invalid and is written back invalid. A corrected read is
       written back corrected.
     - Map unit bench (48 injected errors), ``test=ecc``
   * - 10
     - The grid was sized for 72 mW of SRAM power, but the SRAM Liberty adds its own power to the 2 mW
       a macro.
     - Serious
     - Each SRAM is clocked through its own clock gate, and the strap pitch is derived from the total.
     - Sign-off power and static drop on the routed block (not yet run)
   * - 11
     - A 25 fF SRAM clock pin joined to a register leaf after the tree breaks the clock slew limit.
     - Serious
     - Each SRAM's clock gate is a sink of the register tree from the start and drives only its SRAM.
     - Sign-off clock check (not yet run)
   * - 12
     - Hold repair at the SRAM inputs was missing from the cell budget.
     - Serious
     - Early SRAM clock, and the spare count is 2% of the final instance count.
     - Placed cell count and the spare-cell check

Cases found later
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - 13
     - A committed mapping lives only in the map cache. A later reservation evicts it, or a core reset
       clears it, and the DRAM table still names the victim page.
     - Serious
     - The engine cannot write the table. The integration notes make firmware update the table from
       the completions and the deferred queue before it erases a victim.
     - ``make model`` (map_lost_on_eviction, map_lost_on_reset, expected to fail). Still open at the
       interface.
   * - 14
     - A late map read fills a newer reservation with an old mapping (X and X+1 share a line, the host
       update of X+1 is dropped while no entry exists).
     - Serious
     - Each reservation stores a generation, and a fill word is taken only from the read of that
       generation.
     - ``make model`` (map_no_generation), map and lane unit benches, ``tests/cases/model_fill_generation.txt``
   * - 15
     - A map-line read issued before its reserve has passed stage A samples the table before a host
       update that the bank then drops, even with generations.
     - Serious
     - Every bank answers each reserve, and a lane requests a map line only when every reserve of
       that line's run has been answered.
     - ``make model`` (map_line_before_reserve), ``tests/cases/model_line_before_reserve.txt``
   * - 16
     - A reservation with generation zero looks like the all-zero invalid word, so its fill is dropped
       and the lookup waits forever.
     - Serious
     - Generations are never zero.
     - ``make model`` (map_zero_word_reserved), lane unit bench
   * - 17
     - With a two-entry write buffer and no admission rule, five host updates to one bank overflow the
       buffer.
     - Serious
     - An operation is admitted only with a slot guaranteed, six slots stay free for host updates, and
       the buffer has eight entries. It has ten since the workload run needed more slots for lane
       operations (``runs/throughput.rst``).
     - ``make model`` (bank_overflow, bank_host_margin), map unit bench (flooded host port)
   * - 18
     - A word drained from the buffer after an operation's read is not forwarded, so C answers MISS
       instead of WAIT.
     - Serious
     - A drain in the cycle an operation is in D replaces its read word.
     - ``make model`` (bank_no_drain_forward), map unit bench
   * - 19
     - Cache conflicts defer a share of valid pages that grows with the LPA spread, and firmware drains
       the deferred queue over APB far slower than one page a cycle.
     - Serious
     - Not fixed. LPAs in runs of 16 or more keep conflicts rare.
     - ``test=scattered``. Still open.
   * - 20
     - Scattered LPAs need one map line per valid page, which limits the engine to about 1.6 pages a
       cycle.
     - Moderate
     - Map lines are read on four IDs with 16 lines in flight on each, and each fill port has a
       register of its own, so scattered LPAs reach about 1.3 pages a cycle. The integration notes
       state the locality that full rate needs.
     - ``test=scattered``, fill unit bench
   * - 21
     - An APB reset alone, while the core acknowledges, returns the request toggle to zero and the
       core executes the transfer again, once every three ``pclk`` periods.
     - Serious
     - The bridge holds its request toggle until the core has echoed the bridge-reset flag.
     - Control unit bench (APB reset in each cycle of a transfer), ``test=reset_sweep``
   * - 22
     - The design at eight lanes synthesizes to about 291,000 cells, three to five times the plan's
       unit budgets, and more than one sign-off run fits on the machine.
     - Serious
     - ``LANES`` was set to 2 by the cell count. Eight lanes are now built as eight hardened slices
       under the top, so that each level fits one run (rows 24 to 29).
     - ``runs/`` (trial synthesis), synthesis of both levels (runs R22 and R26)
   * - 23
     - A read that a newer write in W or in the write buffer replaces still counts the corrected error
       of its SRAM word, and the next read of that index counts it again, so one error is counted
       twice.
     - Moderate
     - The bank counts an error in stage C, and only where the word read was used.
     - ``test=ecc`` (a single-bit error at each of the 64 bits in each of the 16 banks, and forwarded
       host updates, which never count a correction)

Findings on the hierarchy
-------------------------

The change from one flat level at two lanes to eight hardened slices under the top was reviewed in the
same way, by working cases between the levels through the plan: operation, limits, resets and mode
changes, and the area, pin, timing and power budgets. The last row came from sizing the two
floorplans.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - 24
     - The slices and channels do not fit the core width. Four 96 um slices take 384 of the 395 um,
       which leaves 11 um for a central channel and two bus channels, while the four heap SRAMs alone
       need 2,808 um2 in a channel of at most 1,430 um2.
     - Serious
     - No central channel. The top's logic and the heap sit in a band between the two slice rows, with
       two bus channels, first 5 um and now 6 um wide.
     - The top floorplan, which stops when the core width cannot hold four slices and two channels,
       and the floorplan check. Run R26 (channels at 0.250 and 0.750 of the width). Global route of
       the top not yet run.
   * - 25
     - Stage A split across the slice edge loses a request. A bank's input register holds a host update
       and a compare-and-swap, and A takes the update. The registered stall reaches the top a cycle
       late, when the top has already moved the next request into the same register. At the target
       load that is about once in 16 cycles, and each loss leaks a tracker slot or leaves an entry
       reserved forever.
     - Serious
     - Every handshake across the slice edge runs on credits, into a buffer on the receiving side
       (4 entries for lane requests, 3 for bank requests and responses, 1 elsewhere). Stage A keeps
       host priority, and the refused request waits in the buffer.
     - ``make model`` (bank_credit, bank_credit_delay, bank_credit_data, and bank_late_ready, which
       fails as expected without credits), ``tests/cases/model_slice_late_ready.txt``,
       ``test=race`` (collision sweep)
   * - 26
     - The chains cannot be within 15% of each other, because the ``pclk`` chain holds only the APB
       bridge's flops (under 150 against about 2,270 a chain).
     - Minor
     - The 15% bound covers the 31 ``clk`` chains. The chain count of each level follows its
       synthesized flops (three a slice, seven of the top's own, one for ``pclk``).
     - Chain sizes at placement (runs R22 and R26), the floorplan check and the scan shift simulation
       at both levels (not yet run at eight lanes)
   * - 27
     - SRAM power is under-counted. 1.35 pJ at 1.2 GHz is 1.62 mW, so an SRAM clocked every cycle
       takes 3.75 mW with leakage and the specification's 2 mW, not 3.4 mW, which leaves the grid 9%
       low.
     - Minor
     - Strap pitches are derived from at least 3.75 mW a SRAM. The plan counts the Liberty's energy on
       both clock edges (5.4 mW), which covers it.
     - Sign-off power and static drop at each level (not yet run at eight lanes)
   * - 28
     - The cell ceilings (154,000 at the top, 56,000 in the slice) lie above what one sign-off run
       fits and what the outlines hold, so a level can pass its ceiling and still not run or place.
     - Minor
     - No change. The ceiling bounds synthesis only, the outline is derived from the synthesized area,
       and the plan states the run capacity of about 110,000 cells a level, which is the tighter
       bound.
     - Synthesis cell counts of both levels in the runs table (37,608 in run R22, 104,552 in run R26)
   * - 29
     - Slices filled to 62% leave a band of 41 um between the slice rows, which cannot hold a 42 um
       heap SRAM and its two 1 um halos.
     - Serious
     - The slices are filled to 68% of their own core, which leaves a band of 79.4 um (65% left 54.5 um, whose global route overflowed in run R27). The block still
       starts at 62% counted flat over the top's core (57% since row 31).
     - The top floorplan's band check and the floorplan check. Runs R26 (band 54.54 um) and R30 (band 79.38 um).
   * - 30
     - The crossbar sends every source's 112-bit request past every bank's arbiter and every bank's
       response past every lane, about 3,100 wires along the whole band, which the band and the M6
       tracks over the slices cannot hold.
     - Serious
     - The crossbar is a line of stops along the band, one a column and one for the fill engine, and
       each request crosses only the columns between its source and its bank on two trunks a
       direction (plan, section Crossbar).
     - Global route of the top (runs R29 and R32 before, R33 to R37 after), the testbench and the map
       unit bench at 8 and 10 lanes, and a bench check that routes one bank to the wrong stop
   * - 31
     - At 62% counted flat the top's band is 84.8 um tall, and its global route still overflows on
       the band's east-west wiring with the crossbar network (19% of the die in run R32).
     - Serious
     - The top is drawn at 57% counted flat, which makes the band 100.4 um, with a half-density strip
       along every slice's pin edge during global placement (plan, section Top).
     - The floorplan check at 57% and the global route of runs R33 to R37 (4% to 8% of the die over);
       the top is not yet routed
