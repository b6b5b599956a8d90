Sign-off of the slice, run R31
==============================

R31 is the slice that the committed flow builds, routed with no router violations and handed off
at its routed stage. The whole sign-off ran on it in both modes (``signoff run
signoff/ginan_slice.toml``, about 56 minutes with four jobs). It passed 21 checks, among them
placement, grid, structure, equivalence, RTL comparison, crossings, LVS, DRC, routing, clocks, power
and static drop, and failed four.

.. code-block:: text

   SIGNOFF FAIL ginan_slice (not signed off): 21 passed; failed: gatesim, slack, electrical, record;
     open: bench, coverage, mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - R31
   * - Setup slack, SS / TT / FF
     - +24.8 / +93.7 / +126.2 ps
   * - Hold slack, FF, both modes
     - +10.6 ps
   * - Clock latency, skew, slew
     - 193.4 ps at SS, 29.0 ps, 26.8 ps
   * - Port skew
     - 16.7 ps
   * - Static drop
     - 0.34% (2.36 mV), against the slice's 1.0% (estimate)
   * - Power on the workload
     - 42.6 mW, 13.0 mW of it in the four SRAMs (estimate)
   * - Placed cells, die
     - 49,793, 108.000 x 141.480 um
   * - DRC, router violations
     - 0, 0 (15,022 markers in rules that stock blocks break too)

Sign-off's extraction gives +24.8 ps of setup where the flow's own gives -1.0 ps on one path, so
the flow's slack gate keeps its row (``route-slack-ginan_slice``) while sign-off's slack check
failed only on a stale pending row for that miss, which is now removed.

The failures:

* ``electrical``: 101 pins over the 0.32 ns slew limit at SS and 3 at TT, the worst a hold buffer's
  input at 0.488 ns. The timing ECO would repair them, but it left two router shorts (R28).
* ``gatesim``: every run stops at the credit sender's assertion in a top-side bank request link
  (``ginan_link_send``), which a random power-up state trips before the synchronized reset reaches
  it. The RTL simulation starts from zeros and does not see it.
* ``record``: ``runs/signoff.csv`` has no row for the slice, since the run was not made with
  ``--record``.
* ``bench``, ``coverage`` and ``mutants`` stay open while ``test=scattered`` fails.

Power and drop rest on the SRAMs' Liberty and the specification's 2 mW a SRAM, so they are estimates.
