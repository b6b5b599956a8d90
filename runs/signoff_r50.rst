Sign-off of the slice, runs R49 and R50
=======================================

R49 and R50 are whole sign-off runs of ``signoff/ginan_slice.toml`` with four jobs, on the routed
layout of R41, the final RTL and the testbench as they stood at commit ``404ea25``. They follow R42,
which left bench, coverage, mutants and gate-level simulation open on the old scattered run.

Before R49 the slice's own assertions in ``ginan_slice`` and ``ginan_map_bank`` got the reset guard
of the link assertions: each checks only after its reset has been high at two clock edges in a row.
Started from random values (``test=credit``, seeds 1 to 4, the DUT's registers drawn at random in the
simulator), the RTL had fired them at the first clock edge, and now passes. A copy whose response
queue check is made to fail after reset still stops at it. The slice's synthesized netlist is the
same file as before, byte for byte, so the layout of R41 stands.

R49 (``--record``) passed every check but gatesim, which failed only on its pending row: all 17
gate-level runs passed, ``test=scattered`` included, and sign-off fails a pending row that has
nothing left to fail. With the row removed, R50 gave SIGNOFF PASS:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 4110 s
   PASS  mutants      2 of 2 items passed, 4428 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ginan_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R50
   * - Setup, SS
     - +22.5 ps
   * - Hold, FF
     - +13.1 ps
   * - Slew, SS
     - 0.279 ns worst, none over 0.32 ns
   * - Clock slew
     - 24.0 ps worst at TT, none over 60 ps
   * - Port register skew, SS
     - 12.8 ps (limit 41.7 ps)
   * - Static drop (estimate)
     - 0.34% on VDD, 0.33% on VSS (limit 1%)
   * - Power on the workload (estimate)
     - 42.3 mW
   * - Synthesized cells
     - 37,604
   * - Mutants
     - passes; survivors 1, 16, 19 and 22 (``runs/mutants.rst``)
   * - Run time
     - 4,428 s

The run took 4,428 s. Power and drop rest on the SRAMs' typical-only views, so both are estimates,
and so are the paths through an SRAM. The DRC deck ran on 36 of the die's 165 windows, as sign-off
draws them. ``rtl`` rests on random cycles for 136 of 32,983 compare points in the map banks' read
path, as its note says.

After R50 the testbench gained the respin's port-only checks and the LPA-run mode (commit
``3ac5cd9``). The base runs are unchanged, and the top's bench check passed 12 of 12 with them, but
the slice was not signed off again on that testbench.

Sign-off again on the current testbench (R69)
---------------------------------------------

The testbench gained checks after R50 (commit ``3ac5cd9``). R69 is ``signoff run
signoff/ginan_slice.toml -j 8 --record`` on the same layout of R41, at commit ``01adefe``. It took
1,820 s and gave the same figures as R50:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 112 s
   PASS  drc          3 of 3 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  gatesim      16 of 16 items passed, 1726 s
   PASS  mutants      2 of 2 items passed, 1820 s
   figures: ... power_mw=42.331 period_ns=0.833 setup_slack_ns=0.022463 hold_slack_ns=0.013103 ...
   SIGNOFF PASS ginan_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
