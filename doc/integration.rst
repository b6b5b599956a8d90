Ginan-GC integration notes
==========================

Ginan-GC is one hard block, ``ginan_gc``, placed between the host front end (west), the flash channels
(east), the DRAM controller's interconnect (north) and the flash back end (south). It carries the
neighbour's 576-bit write-data bus straight across. Inside, the top level holds eight hardened lane
slices (``ginan_slice``), which are built and checked by sign-off as blocks of their own and placed
as macros. You
integrate ``ginan_gc`` alone, and the slices come with it. This page lists what the rest of the
controller must do for the block to work as the interface document describes, and what each level
hands over.

System rules
------------

The engine relies on these rules. None of them is checked by the block.

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - The host front end sends a map update on ``hup_*`` only after its write of the DRAM map table
       is visible to reads.
     - A host update that finds no cached entry is dropped, because the engine assumes that any later
       map-line read returns the new mapping.
   * - ``rst_n`` also resets the DRAM controller's AXI port, the host front end's update stream and the
       flash back end's copy and completion links.
     - A core reset forgets outstanding AXI reads, credits and copy tags. A partner that kept them
       would return beats, credits or completions that the engine can no longer match.
   * - The back end grants credits only while ``cpy_link_up`` is high, and grants at most 255 in all.
     - Credits before link-up are ignored. The credit counter is 8 bits.
   * - The back end returns exactly one completion for each command, with the command's tag.
     - A tag is freed only by its completion and the commits that follow.
   * - ``arsize`` is 32 bytes and ``arburst`` is INCR at the interconnect.
     - The block has no ``arsize`` or ``arburst`` ports.
   * - Before it erases a victim, firmware writes the DRAM map table for every relocated page (see
       `Committed mappings`_).
     - The engine writes swaps into its map cache only, and the cache entry can be evicted or cleared
       by a core reset.

Throughput conditions
---------------------

With eight lanes, half the pages valid and a host update every fourth cycle, the engine retires at
least two victim pages a cycle when these hold:

* The LPAs of a block's valid pages come in runs of 16 or more consecutive LPAs, as sequential host
  writes leave them. A map line then serves eight pages. With scattered LPAs every valid page needs a
  map line of its own. The AXI read channel then allows about 1.6 pages a cycle, and the engine's 64
  map lines in flight hold it to about 1.3 at a DRAM latency of 20 to 100 cycles (1.311 in
  ``test=scattered, seed 1``). That rate needs an interconnect that keeps all 64 in flight, 16 on
  each of IDs 10 to 13.
* The copy round trip (command to completion) is at most 200 cycles. Each lane has 16 copy tags,
  each held from issue to completion, and 20 tracker entries, each held until the last commit of its
  command. The plan gives the rate at a round trip near 200 cycles with a DRAM latency spread over 20
  to 200 cycles (Ginan-GC implementation plan, section Throughput).
* The DRAM read latency is at most about 200 cycles, and ``axi_arready`` and ``axi_rvalid`` keep up
  with about 0.4 beats a cycle.
* Firmware pops the deferred queue. At the target load it holds only rare conflicts and one entry for
  each finished victim.
* Runs of LPAs from unrelated address ranges do not collide in the map cache. Two runs whose
  ``lpa[11:4]`` agree share cache entries, and each conflict defers a page that firmware must pop
  over APB, at about one entry in 180 cycles. With every window's pages in runs of 16 at scrambled
  addresses, 11.6% of the valid pages were deferred and the engine retired 0.095 pages a cycle
  (``test=workload +lpa_run=16``, seed 1). Two pages a cycle needs fewer than 0.55% of valid pages
  deferred.

Resets
------

``rst_n`` is the core reset, on ``clk``, and it must also reset the link partners named in the system
rules above. ``presetn`` is the APB reset, on ``pclk``. Each is synchronized by two flops at the top
level, and the minimum lengths are in the interface document (section Resets).

Each slice takes the top's synchronized core reset at its ``rst`` pin, registers it once and uses only
that copy. The ``rst`` pin is an ordinary synchronous input with the budget of every other slice pin,
and a slice leaves reset one cycle after the top. No slice sees ``presetn`` or ``pclk``.

Clocking
--------

``clk`` enters at the north edge, centre, on M7. Every register of the top, the clock gate of every
heap SRAM and the ``clk`` pin of every slice are on its tree. Inside a slice, the slice's own tree
drives every register and the clock gate of every SRAM. ``pclk`` enters at the north edge, east of
the AXI pins, and clocks only the APB bridge and its reset synchronizer at the top. The two clocks are
asynchronous. The only crossings are the bridge's toggle handshake with held data and the reset
synchronizers.

In scan shift mode both clocks run at 10 ns and ``scan_en`` is high. The ``pclk`` flops form a chain
of their own (chain 31), so no chain mixes clocks. ``scan_en`` must be held low in functional
operation and may change only while the clocks run at the shift period, because its paths are timed
over 10 ns, not over the core period.

Port budgets
------------

The block's own ports take the specification's budgets, counted from the mean clock arrival at the
block's port registers. Every input is timed as driven by ``BUFx4_ASAP7_75t_L``, and every output
drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Input and output delay, maximum
   * - ``wbus_in``, ``wbus_out``
     - west and east, M6, at matching heights
     - 375 ps
   * - ``hup_*``
     - west, M4, near the middle of the height
     - 335 ps
   * - ``cpy_*``, ``cmp_*``
     - south centre, M7
     - 415 ps
   * - ``axi_*``
     - north centre, M7, on both sides of ``clk``
     - 455 ps
   * - ``apb_*``
     - north, east of the AXI pins, M7
     - 4 ns
   * - ``rst_n``, ``presetn``
     - north, beside the AXI and the APB pins, M7
     - to the synchronizer within one period of its clock (833 ps, 10 ns)
   * - ``scan_*``
     - north, west of the AXI pins, M7
     - 4 ns in shift mode

Every minimum delay is 0. Inside the block, every slice pin meets a register at each end, and the
period is split between the levels:

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Maximum delay outside the slice
     - Minimum delay outside the slice
   * - Inputs
     - 583 ps (70% of the period)
     - 15 ps
   * - Outputs
     - 583 ps
     - 0 ps
   * - All, shift mode
     - 4 ns
     - 0 ps

The 15 ps minimum is a fast clock-to-output of the top register that drives each slice input, which
holds only while that register is clocked no earlier than the slice's own registers.

Clock insertion and skew at the slice pins
------------------------------------------

A slice's Liberty models are written from the routed slice with its clock tree propagated, so every
arc counts from the slice's ``clk`` pin and includes the slice's insertion delay. The top's tree must
therefore reach each slice ``clk`` pin earlier than the top's own registers by that delay, so that the
registers at both ends of every slice pin are clocked together and the budgets above hold. In the
top of run R109 the tree reaches the slices' ``clk`` pins at 239.2 to 253.2 ps and the top's
registers at 419.1 to 457.4 ps at SS (158.0 to 162.0 ps and 262.2 to 284.2 ps at FF), and flat timing
of both levels together passes in both modes (setup +14.2 ps at SS, hold +11.4 ps at FF).

The same holds one level up. The block's own models include the insertion delay from its ``clk`` pin,
and its port budgets count from the mean clock arrival at its port registers, so the chip's tree
should reach the block's ``clk`` pin early by the block's insertion delay.

Static drop
-----------

The specification's 3% static drop limit is shared between the levels, because a slice's drop adds
to the top's drop at the slice's supply pins. The top may take 2.0% from the block's M7 supply straps
to every cell of its own and to each slice's M5 straps, and a slice may take 1.0% from its M5 straps.
Each level's sign-off checks its own share, with its supplies taken as ideal at the block's M7 straps
and each slice drawing its own run's power at its pins. The slice reads 0.34% (run R50) and the top
1.10% on VDD and 1.14% on VSS (run R65), both estimates on the SRAMs' typical views. The analysis feeds
each slice pin at its middle, so the top draws M6 straps across every slice's middle. The drop of the
chip's grid up to the block's M7 straps is outside this limit and is yours to budget, and the
straps must be fed along their length, as the analysis assumes.

Hand-off views
--------------

``make views`` writes the views of the level that ``DESIGN`` names into ``build/<level>/views``, and
at the top (the default) also those of the slice first and of the metal-only respin into
``build/respin/views`` (``make respin-views``), from the respin's layout. Both levels and the respin
hand over the same set:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written
   * - Abstract
     - ``<level>.lef``
     - from the routed layout after the ECO, with every used layer blocked whole
   * - Timing model, one a corner
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - each in a session of its own with one corner loaded, from the functional constraints without
       ``set_driving_cell``
   * - Layout
     - ``<level>.gds``
     - the layout after the ECO, merged with the cell layouts (and, at the top, the slices' GDS)
   * - Netlists
     - ``<level>.v``, ``<level>_pg.v``
     - without and with supplies
   * - Parasitics
     - ``<level>.spef``
     - from the routed layout after the ECO
   * - Constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the constraints of both modes, resolved against the routed clock tree

Each timing model is written in a session with only its corner loaded, because with several corners
loaded a fast model was seen to carry the slow clock-to-output, which hides hold misses at the level
above. The driving cell is left out of the model's constraints, because it would be counted into
every arc of the model, and the level above adds its own driver. The views check (``make views``)
reads every view back, compares the abstract's size and pins and the models' pins with the layout, and
fails unless each model's clock-to-output is slowest at SS and fastest at FF.

The top uses the slice's views in every step:

* Synthesis boxes the slice by its Liberty and LEF, and the equivalence check boxes the same slice.
* The floorplan, placement, clock tree and routing read the slice's LEF and its SS and FF models.
  The top floorplan also reads the slice's floorplan record for the flat area count.
* The GDS merge puts the slice's GDS under each of the eight instances.
* The top's sign-off reads the slice's LEF, GDS and its SS, TT and FF models. The testbench
  simulates the slice as RTL.

The top's stages make the slice's views first, so ``make DESIGN=ginan_gc`` rebuilds a slice whose
inputs changed before it uses it.

Pin order
---------

The pin order of each level is generated by its floorplan script from the port list, and the
committed pin-order files (``doc/pin_order_ginan_gc.csv`` and ``doc/pin_order_ginan_slice.csv``) are
written from the placed layout. ``wbus_in[i]`` on the west edge and ``wbus_out[i]`` on the east edge
are at the same height, so the bus runs straight across on M6. Nothing of the block is above M7, and
its M7 straps are its supply pins.

Committed mappings
------------------

The engine cannot write the DRAM map table, because its AXI4 port is read-only. A swap changes only the
cached entry, which a later reservation can evict and a core reset clears. The new locations must
therefore reach the table through firmware, from information that it already receives:

* the back end's record of each command (tag, source pages) and its completion (destination),
* the deferred queue, which names every deferred source page (kind 0) and every cancelled destination
  (kind 1), and which holds all entries of a victim ahead of that victim's kind 2 entry.

A copied page that appears in neither kind 0 nor kind 1 was swapped. When the kind 2 entry of a victim
is popped, firmware updates the table for each such page (the LPA is in the victim's reverse map),
writing the destination only where the table still holds the victim page, in a step that is atomic
against the host front end's own table writes. Only then may the victim be erased. Until the table is
updated, reads through the table still find the data at the victim page, which is intact.
