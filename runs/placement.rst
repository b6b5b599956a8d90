Placement at two lanes
======================

Run R05 placed the two-lane design for the first time, after the floorplan learned to put a single
lane a row outside the bus columns. The worst setup slack was -99.2 ps, with -1,169 ps in total,
against the goal of no worse than -42 ps before the clock tree.

Synthesis had already missed by much more (R03, -240 ps estimated, -156 ns in total), and the
estimate's worst paths were logic depth, not wire:

.. code-block:: text

   g_lane[0].u_lane.u_scan.u_return_queue.read_pointer -> ... OR2x4 (fanout 66) ... OR2x4 (fanout 115)
     -> g_lane[0].u_lane.u_tracker.action_victim[23]     slack -265.4 ps
   u_victim_selector.u_compare.second_score -> first_above   (17x17 multiply in one cycle)

The lane's bank-request arbiter sat in front of 115 register enables in the tracker, and the heap's
shared multiplier did a 17x17 product in one cycle. The fixes were made in the RTL:

* The lane's return-queue head and the tracker's selections are registered, and the tracker loads its
  action register only when it is empty.
* The crossbar registers each bank's grant ahead of the 112-bit multiplexer and buffers responses per
  bank pair.
* The map bank compares the forwarded and the read entry side by side and selects only the result
  bits. Its compare-and-decide stage stays one cycle.
* The heap multiplier is cut into four slices, and each step takes three cycles.
* The AXI address sum has its own register.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Worst setup (ps)
     - Total (ps)
     - Hold (ps)
   * - R03
     - synthesis
     - -240 (estimate)
     - -156,300
     - 
   * - R05
     - placement
     - -99.2
     - -1,169
     - -9.9
   * - R06
     - synthesis
     - -115.5 (estimate)
     - -3,120
     - 
   * - R07
     - placement
     - -20.9
     - -99.7
     - -9.9

R07 meets the goal. Its worst paths:

.. code-block:: text

   g_lane[1].u_lane.u_tracker.select_tag[0] -> action_destination[31]      -20.85 ps
   u_victim_selector.u_compare.second_score[0] -> first_above              -19.17 ps
   g_lane[1].u_lane.u_fill.head -> g_lane[1].u_lane.u_revmap.u_macro       -16.54 ps

The synthesis estimate swings by up to 130 ps after small unrelated edits, so R06's figure says
little on its own. Paths from ``axi_arready`` into the 47 enables of the address register are the
largest share of R06's total and were repaired by buffering in placement. Hold is judged only after
the clock tree. Spare kits: 495 kits of six cells, the farthest placed cell 23.7 um from a kit.
