Size and the lane count
=======================

Runs R01 to R03 synthesized the complete RTL at three values of ``LANES`` with the project's flow
(``make synth LANES=N``), to set the size parameter from the first synthesis as the plan asks.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Cells
     - Flops
     - Worst slack (estimate)
   * - R01
     - 8
     - 291,247
     - 72,563
     - -118 ps
   * - R02
     - 4
     - 154,176
     - 40,158
     - -190 ps
   * - R03
     - 2
     - 91,153
     - 24,454
     - -240 ps

Each lane adds about 31,500 cells: its own 17,000 to 19,000, two map banks of about 4,400 each, and
the crossbar's growth. The fixed part (heap, fill engine, register file, deferred queue, pass-through
bus) is about 28,000. The plan's budgets assumed 5,000 a lane, 1,100 a bank and 6,000 for the
crossbar. The gap comes from storage that the plan also fixes: 16 tracker commands of about 118 bits
a lane, a two-beat reverse-map buffer, a 256-bit window register, five pipeline registers and an
eight-entry write buffer of 72 bits in every bank, and a 16-source, 112-bit request multiplexer for
every pair of banks.

The whole sign-off fits on one machine up to about 110,000 synthesized cells in one level. Eight
lanes exceed that by a factor of 2.6 and four lanes by 1.4. The requirements allow the size parameter
below its range in this case, so ``LANES`` is 2. At two lanes the design is nearest the planned 82,000
placed cells (R07 placed 105,198 logic cells, against about 65,000 at one lane).

What this costs: the throughput target of two pages a cycle is stated for eight lanes. The workload
run measures 0.343 pages a cycle at two lanes (``test=workload``), which stays open in
``signoff/pending``. The unit sizes are the first thing to reduce, so that four or more lanes fit.
