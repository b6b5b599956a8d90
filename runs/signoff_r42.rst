Sign-off of the slice, runs R39 to R42
======================================

The slice's first whole sign-off (R31, ``runs/signoff_r31.rst``) failed gate-level simulation, slew,
the figure record and, on a stale row, slack. R39 to R42 took out the causes of the first two. R42 is
the whole sign-off of the layout that the changed flow builds (R41), run with ``--record``. Each run
used four jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - R39
     - ``signoff run signoff/ginan_slice.toml --only gatesim`` on the layout of R31, with the guarded
       assertions
     - 14 of 16 items passed, and ``test=scattered`` fails on the testbench's throughput check
   * - R40
     - ``make DESIGN=ginan_slice eco`` on the layout of R31
     - 110 nets buffered for slew, then 88 router violations after the first round and 985 after
       the second, stopped
   * - R41
     - ``make DESIGN=ginan_slice route`` with the changed flow, then ``signoff run ... --only
       electrical,slack``
     - no router violations, no pin over the slew limit, setup +22.5 ps at SS and hold +13.1 ps at FF
   * - R42
     - ``signoff run signoff/ginan_slice.toml -j 4 --record`` on the layout of R41
     - 22 checks passed; open: bench, coverage, mutants, gatesim, all on ``test=scattered``

Gate-level simulation
---------------------

In gate-level simulation the slice is its netlist and the rest of the design is RTL, and every
register starts from a random value or from all ones. Before the top's synchronized reset first
asserts, the slice's netlist returns credit pulses from its random state, and a bank request sender
of the top (``ginan_link_send``) sees a credit while its count is full. Its assertion then stopped
every run of R31 in the first clock cycles. The RTL simulation starts from zeros and does not see it.

Both credit assertions (``ginan_link_send`` and ``ginan_link_receive``) now check only once their
reset has been high at two clock edges in a row. Two flags hold that state. They are declared with a
start value of zero, which the simulators apply however they fill the other registers, and nothing
reads them but the assertion, so synthesis drops them. The synthesized netlist of the slice is the
same file, byte for byte, as that of R31 (37,608 cells, 10,652 flops). One edge of reset is not
enough, because the reset synchronizer's two flops can power up as a one-cycle pulse, which resets
the top's senders but not yet the slice behind its port register. After reset the check is as it
was.

The check was seen to fail on bad input. With a scratch copy of the RTL whose credit receiver returns
one credit too many in the first cycle after reset, the RTL testbench (``test=credit``) failed at
69.6 ns, in the first cycle after reset, at the assertion of 80 senders, the first of them
``g_slice[0].u_block_link``. A second copy whose sender ignores its credit count failed at the
receiver's assertion in the command link of each of the eight slices. The unchanged copy passed the
same run. With every register of the top and of the slices' RTL started at random, for eight seeds,
neither link assertion fired, but the slice's own assertions in ``ginan_slice`` and
``ginan_map_bank`` did, at the first clock edge, before any reset. Gate-level simulation of the slice
does not run them, since the slice is its netlist there, but they need the same guard before the
top's gate-level simulation, where the slices are RTL (``signoff/pending``).

R39 passed every gate-level run but those of ``test=scattered``, which end on the testbench's own
throughput check as the RTL run does (``signoff/pending``):

.. code-block:: text

   OPEN  gatesim      14 of 16 items passed, 1802 s
           fail synth/test=scattered: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors, after:
             BENCH ERROR at cycle 101584: scattered rate 0.655 is far from the predicted 1.6 to 1.8 pages a cycle

Slew
----

R31 left 101 pins over the 0.32 ns limit at SS. They lie on 32 nets, all in the west map bank's
request link and response queue, with every driver within 32 um of the west edge and 20 um of the
south edge. 28 of the drivers are x1 scan flops. The worst net (the response queue flop that drives
``hold11926``) is routed over 137.5 um, where its pins span 26.6 um, and the others are alike, at
three to five times their placed length. The global routes show why: they leave the pin strip upward
over the west SRAM on M5 and come back down past its top edge.

The west end of the south edge holds the request pins of both banks (2.8 to 19.4 um) and their
response pins (19.7 to 31.8 um), beneath the west SRAM (1.5 to 18.2 um across, from 12.4 um up). M2
and M4 are the only horizontal layers of the slice, and below the SRAM they have 12 um of height.
Of the 675 gcells that the global route reports over capacity, 560 lie between 10 and 30 um across
and below 20 um. Each update of the global route after a repair leads nets out of that area round the
SRAM, and the last update came after the last slew repair. At global route the flow's own estimate
counted 127 pins over the limit after that update. Routing the last update with no rounds against
congestion brought the count to 35, but left the area at up to 373% of its tracks, which detailed
routing cannot close. So the detours are needed, and the drivers must stand them.

With sign-off's own parasitics of R31, the x3 twin of the 28 flops left 4 pins over the limit. The
route stage therefore does two things for the slice, both set in ``flow/ginan_slice/setup.tcl`` so
that the top is not touched:

* Before global routing, every x1 scan flop in the area from (0, 0) to (32, 20) um becomes its x3
  twin (497 flops in R41), one site wider. This is done after the clock tree, because the tree
  stage's timing repair sizes such flops down again for area. Sized at placement, 745 flops left
  only 36 x3 flops after the tree.
* After the last update of the global route, slew is repaired once more on the routes that it gave,
  and those changes are routed in turn. In R41 this round buffered 30 nets.

Repair rounds alone, without the larger flops, did not converge at global route (56, 49 and 67 pins
after one, two and three rounds), and sizing the flops only where they missed chased new detours (78
and 95 pins). The ECO on the routed layout (R40), which would repair the detours where they lie,
buffered 110 nets and then left 88 router violations after its first round of rerouting and 985
after its second, so the slice still hands off its routed layout. R41 routed with no violations, and
sign-off found no pin over the limit:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 235 s
           fail pending/*: nothing fails under the pending row ginan_slice:electrical: remove the row
   PASS  slack        36 of 36 items passed, 235 s

The slew items read 0 pins over at every mode and corner, the worst 0.2786 ns at SS. The one failure
was the pending row for slew, which is now removed. The flow's own extraction
gives setup +22.6 ps and hold +13.5 ps, so its slack gate passes and its row
(``route-slack-ginan_slice``) is removed too.

Whole sign-off, R42
-------------------

R42 is the whole sign-off of R41's routed layout, in both modes, with ``--record``. It took 57
minutes, and wrote the slice's 13 figures to ``runs/signoff.csv``, where the slice had none, so
``record`` compared nothing this time.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 274 s
   PASS  slack        36 of 36 items passed, 276 s
   OPEN  gatesim      14 of 16 items passed, 3433 s
           fail final/test=scattered: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors, after:
             BENCH ERROR at cycle 101584: scattered rate 0.655 is far from the predicted 1.6 to 1.8 pages a cycle
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ginan_slice (not signed off): 22 passed; open: bench, coverage, mutants, gatesim;
     not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Every check that is open fails only on ``test=scattered``, whose throughput miss is worked on in the
fill engine (``runs/throughput.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R31
     - R42
   * - Setup slack, SS / TT / FF
     - +24.8 / +93.7 / +126.2 ps
     - +22.5 / +93.2 / +126.5 ps
   * - Hold slack, FF, both modes
     - +10.6 ps
     - +13.1 ps
   * - Setup and hold by the flow's own extraction
     - -1.0 ps, +11.1 ps
     - +22.6 ps, +13.5 ps
   * - Pins over the slew limit at SS, worst slew
     - 101, 0.488 ns
     - 0, 0.279 ns
   * - Clock latency, skew, slew
     - 193.4 ps at SS, 29.0 ps, 26.8 ps
     - 193.7 ps at SS, 24.5 ps, 24.0 ps
   * - Port skew
     - 16.7 ps
     - 12.8 ps
   * - Static drop
     - 0.34% (2.36 mV)
     - 0.34% (2.39 mV)
   * - Power on the workload
     - 42.6 mW, 13.0 mW of it in the SRAMs
     - 42.5 mW, 13.0 mW of it in the SRAMs
   * - Placed cells, die
     - 49,793, 108.000 x 141.480 um
     - 49,686, 108.000 x 141.480 um
   * - DRC, router violations
     - 0, 0
     - 0, 0 (14,988 markers in rules that stock blocks break too)

Power and drop still rest on the SRAMs' Liberty and the specification's 2 mW a SRAM, so they are
estimates. The project's own checks of the routed layout passed on R41 too: the flow's slack gate
(``make route-slack``), the shift through all three scan chains of the routed netlist, the clock
report at every mode and corner, and the floorplan check.

Not run
-------

The timing ECO stays a make target and is not the hand-off, since it did not route clean on R31's
layout (R40). It was not tried on R41's layout. The equivalence job (``make equivalence``), the reset
X checks, the hand-off views, the layout pictures and ``make ci`` were not run on R41, but sign-off's
own equivalence and RTL checks of its netlist passed. The guard of the slice's other assertions, and
the top's layout and sign-off, are left for later.
