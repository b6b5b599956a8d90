Equivalence of the routed slice and the top after its clock tree
================================================================

CI now proves the last netlist of each level equal to its RTL: the slice's routed netlist and the
top's netlist after its clock tree, where the top's layout stops. Each slice is a box in the top's
check, compared at its pins, so the two checks together cover the design. Both ran on the
databases of runs R31 (slice) and R30 (top) with 2 threads, and each settles in under a minute.

Causes and fixes
----------------

The slice's checks had no answer because of x in the RTL. ``ginan_link_receive`` reads its buffer
at ``storage[read_pointer]``, and with 3 entries the 2-bit pointer can name a fourth, where the RTL
gives x (the reference's findings name ``u_block_link.out_data`` and both request links). The job
took such an x as a free value, so the netlist had to match every value of it. The check lets the
netlist power up in any state, also with the pointer at 3, so no relation between the registers
could be found. Naming the reset only turns the pointer bound into an invariant that the search has
to find, which it did not within 21 minutes in R31. The job now reads x as don't care, as synthesis
does, and the synthesized netlist is proved equal in 7 s. The checker's verdicts before and after
are in ``tools/log_excerpts.rst``, and the job's settings in ``tools/README.rst``.

The synthesis stages are still needed to guide the check on the routed netlist. Scan swap, clock
tree and repair keep every register name, so the stages still lead to it. Without them the routed
slice ended with no answer after 644 s.

The top's check failed on the slices' ``scan_in`` pins. The layout hands scan chains 0 to 23 from
the top's ``scan_in`` ports straight to these pins, while ``rtl/ginan_gc.v`` ties them to 0
(``.scan_in (3'd0)``). The job now holds ``scan_in[0]`` to ``scan_in[23]`` at 0 beside ``scan_en``.
Nothing functional is hidden, because the slice's own check leaves its ``scan_in`` free with
``scan_en`` at 0. With x read as don't care as well, R30's netlist is proved equal, and the 724
registers without a partner that R30's report listed are not reported any more.

The RTL could instead connect the chain pins as the layout does, so that the top's job holds
``scan_en`` alone. That change is proposed, not made, because ``rtl/ginan_gc.v`` is being changed
elsewhere now. In ``g_slice`` it would read ``.scan_in (scan_in[lane*3 +: 3])`` and
``.scan_out (scan_out[lane*3 +: 3])``, with ``assign scan_out[31:24] = 8'd0`` in place of
``assign scan_out = 32'd0``, and ``EQUIV_HELD`` in the Makefile would then be empty.

The job's time budget is 480 s and its thread count 2. Any answer but equal, no answer too, fails
the make target.

Results
-------

Times are the checker's wall time with 2 threads, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 26 30 12 22

   * - Level
     - Netlist
     - Job
     - Time
     - Result
   * - slice
     - synthesized (R31)
     - before, x free, no reset named
     - 475 s
     - no answer
   * - slice
     - synthesized (R31)
     - before, reset ``rst`` named for 8 cycles
     - stopped at 331 s
     - no answer
   * - slice
     - synthesized (R31)
     - after
     - 7 s
     - equal
   * - slice
     - routed (R31)
     - after, without the synthesis stages
     - 644 s
     - no answer at the budget
   * - slice
     - routed (R31)
     - after, ``make DESIGN=ginan_slice equivalence``
     - 8 s (12 s for the target)
     - equal
   * - top
     - after the clock tree (R30)
     - before, 4 threads (R30)
     - 1,313 s, 19.6 GB
     - differs at ``g_slice[0].u_slice.scan_in[1]``
   * - top
     - after the clock tree (R30)
     - after
     - 34 s, 2.6 GB
     - equal

The top's row after the fix ran the job file that ``make DESIGN=ginan_gc EQUIV_STAGE=cts
equivalence`` wrote, on R30's netlist and R30's synthesis stages. The target itself could not read
R30's database, because a later build replaced it in the shared build folder while this work ran.
For the same reason the top's bad cases ran through ``tools/equivalence_test.sh`` on that job folder
rather than through ``make equivalence-test``.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Level
     - Input
     - Time
     - Result
   * - slice
     - routed netlist, buffer at ``bank_init_done[0]`` made an inverter (``make equivalence-test``)
     - 62 to 79 s
     - differs
   * - slice
     - routed netlist, budget 1 s (``make equivalence-test``)
     - 1 to 2 s
     - no answer
   * - slice
     - routed netlist, ``_38111_`` changed from ``AND2x2`` to ``OR2x2``
     - 85 s
     - differs
   * - top
     - R30, ``_110435_`` changed from ``AND2x2`` to ``OR2x2``, budget 900 s
     - 902 s
     - no answer at the budget
   * - top
     - R30, buffer at ``apb_prdata[0]`` made an inverter, budget 900 s
     - 896 s
     - no answer at the budget
   * - top
     - R30, buffer at ``apb_prdata[0]`` made an inverter (``tools/equivalence_test.sh``)
     - 475 s
     - no answer at the budget
   * - top
     - R30, budget 1 s (``tools/equivalence_test.sh``)
     - 1 s
     - no answer
   * - top
     - netlist after the clock tree of the later build in the shared folder, against this RTL
     - 452 s
     - differs at ``g_slice[6].u_slice.response_valid``

Every bad input failed. The slice's changed netlists are found as differences. The top's run to the
budget instead and end with no answer, which fails as well, so a bad top netlist costs the full
480 s. The last row's netlist came from a later build whose RTL is not recorded here, so the row
shows a difference but not its cause.

What is open
------------

* The top's routed and ECO netlists are not checked, because the top is not routed.
* The top's bad cases (``make DESIGN=ginan_gc equivalence-test``) take the full budget, so CI runs
  only the slice's.
* Reading x as don't care lets the netlist give any value where the RTL reads past the end of a link
  buffer. A pointer reaches that entry only from a power-up state that the reset clears, and the
  link receiver's assertion covers the sender's credits.
* ``make ci`` was not run as a whole, so CI's time with the two checks is not measured. The
  checks add about 2 minutes by the times above.
