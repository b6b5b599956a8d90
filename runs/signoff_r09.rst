First whole sign-off at two lanes
=================================

Run R08 took the two-lane design through the clock tree and routing (``make route gds``). After the
clock tree the flow read +25.7 ps setup and +5.5 ps hold, with 3,102 hold buffers. The router left no
violation, and the flow's own extraction read -3.6 ps setup, -5.2 ps in total, and +0.1 ps hold.

Run R09 is ``signoff run signoff/ginan_gc.toml -j 4`` on R08's layout and GDS. It took 96 minutes.
It read a testbench that was being edited at the time, so its bench and gatesim results for the
``apb`` and ``race`` runs do not stand for the committed testbench.

.. code-block:: text

   FAIL  bench        11 of 12 items passed   (apb, testbench in the middle of an edit)
   OPEN  slack        31 of 36 items passed
   OPEN  clocks       13 of 16 items passed
   OPEN  electrical   6 of 13 items passed
   OPEN  ir           1 of 2 items passed
   OPEN  gatesim      12 of 16 items passed
   PASS  coverage, mutants, size, placement, grid, macros, sdc, constrained, exceptions
   passed, and their pending rows removed: routing, drc, lvs, antenna, power, parasitics, corners,
   crossings, equiv, rtl

What remains, with the cause where it is known:

* Slack: -5.6 ps setup at SS from ``axi_rdata[76]`` into the R skid buffer, -1.1 ps hold at FF from
  ``wbus_in[95]`` into the first bus stage, and -75 ps shift-mode hold from ``scan_in[8]``. The skid
  buffer's clock pins sit 51 ps after the mean (port skew limit 41.65 ps), and 32 of its clock pins
  have 97.9 ps of slew at TT against 60 ps, so its leaf of the tree is overloaded. A tree that splits
  that leaf, and hold repair on the scan inputs in shift mode, are the next fixes.
* Electrical: 36 pins over the slew limit at SS behind two repair buffers (``rebuffer10957`` and
  ``rebuffer10958``), and 260 input ports that reach logic with no buffer. The flow buffers ports only
  in some stages, so ``buffer_ports`` must run on every input.
* Static drop: 4.67% on VDD against 3%, at a hold buffer under the north edge. The grid was derived for
  eight lanes at 274 mW, with the drop computed from hand-set power. At two lanes sign-off's own power
  puts the worst point under the north-edge SRAMs, so the strap pitch there must tighten.
* Goals: 0.343 pages a cycle at two lanes against 2.0 with eight.

No figure was recorded in ``runs/signoff.csv``, because the layout is not closed.
