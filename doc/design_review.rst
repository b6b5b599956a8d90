Ginan-GC design review
======================

The plan was reviewed before design work started, by working concrete cases through it: ordinary
operation, limits with errors and mode changes, and the budgets. Later cases came from the protocol
models and from the unit benches. Each row gives the failing case, its severity, what was done, and the
test or run that covers it. Bench runs are named by their plusargs (``test=race`` is the run
``+test=race`` of the top-level testbench). Unit benches are ``tests/unit/*/run.sh``, and the models
run with ``make model``.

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
       the buffer has eight entries.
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
     - Not fixed. The integration notes state the locality that full rate needs.
     - ``test=scattered``. Still open.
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
     - ``LANES`` is set to 2 by the cell count. The unit sizes are listed as open.
     - ``runs/`` (trial synthesis)
