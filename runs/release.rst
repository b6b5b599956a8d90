Release runs from a clean checkout
==================================

``make signoff`` is the release run (``README.rst``): every level and the respin through GDS and
views, a whole ``signoff run`` of the slice, the top and the respin, one at a time, and the project's
own checks beside the top's run. R74 ran the respin before the top; the order went back after it, so
that the base's runs and the project's checks end first. Each release run is that target from a fresh clone with an empty
build folder; ``make signoff RESUME=1`` in the same checkout and build goes on with a run that was
cut short, keeping each step that passed at the commit checked out:

.. code-block:: text

   git clone <repository> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record

The checkout lies outside the project's working folder, where the locked limits' originals are not at
hand, so sign-off's ``lock`` check has nothing to compare and reads N/A there, as in CI. The working
checkout's runs R69 and R70 passed it.

R114, the slice R104 on its GDS without time stamps, at commit c152637
---------------------------------------------------------------------

R114 is the whole sign-off of the slice R104 again, ``signoff run signoff/ginan_slice.toml -j 8
--record --out build/signoff/ginan_slice``, in the working checkout at ``c152637``, on the GDS that
the stream now writes without time stamps (SHA-256 ``4b5e8587...``). It ran from 08:34 to 09:46 and
ended with ``SIGNOFF PASS ginan_slice: 27 passed``, with R106's figures: setup +34.3 ps at SS, hold
+12.9 ps at FF, clock slew 25.7 ps, port registers within 12.2 ps, drop 0.36% and 51.2 mW
(estimates), and mutants 26 of 30 and 19 of 20 in control logic.

R115, ``signoff run signoff/ginan_gc.toml -j 4 --only levels --out build/signoff/levels_ginan_gc``
right after it, passed ``levels`` (1 of 1, 36 s) on the top's copy of that GDS. It is a partial run
(``SIGNOFF PARTIAL``) and signs off nothing: the top still needs a whole run.

R112, the top R109, at commit f1c70b8
-------------------------------------

R112 is the whole sign-off of the top R109 over the slice R104, ``signoff run signoff/ginan_gc.toml
-j 10 --record --out build/signoff/ginan_gc``, in a working checkout at ``f1c70b8``. It ran from 05:11
to 08:32, 11,879 s of it to the end of the SDC audit, and ended with:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ginan_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ginan_gc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

R106 recorded the slice's GDS with SHA-256 ``f641105d...``. The file that R112 read,
``build/ginan_slice/views/ginan_slice.gds``, a copy of ``build/ginan_slice/final/ginan_slice.gds``,
had ``97ea1101...``: the slice's GDS had been streamed again at 02:55 from the same database, and
the stream wrote the time of writing into the library's and each structure's header. The stream
now writes no time stamps (``c152637``), so that the same layout gives the same bytes; two streams
of the slice's final database gave ``4b5e8587...`` both times. The top's synthesis and floorplan,
which hash the slice's views, ran again on the new GDS and gave the same netlist and the same
floorplan database, so no later stage ran, and the top's and the respin's GDS were streamed again. The
base's GDS streamed from its DEF for the respin's XOR now equals the base's own GDS byte for byte,
and the XOR passed again on the new streams (no difference on 15 base layers, 324 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 items; ``func`` setup +11.4 ps at SS and hold +11.4 ps at FF, ``shift`` +387.8 ps
       and +11.4 ps
   * - clocks
     - pass; clock slew 23.3 ps, port registers within 23.2 ps, 34.4 ps of skew among the top's
       registers, 450.8 ps of latency to them at SS
   * - electrical
     - pass; worst slew 313.2 ps at SS (``hold81497/A``), worst capacitance 12.8 fF of 23.0
   * - ir, power
     - pass; drop 1.56% (10.9 mV), 137.9 mW on ``test=workload`` (estimates); the power leaves out
       the slices' own, which sign-off takes from the slice's run once ``levels`` finds it
   * - mutants
     - pass; 26 of 30 and 17 of 20 in control logic, survivors 5, 9, 15 and 19, and 90, 94 and 95
       in control logic, as in the draw at ``8a89dc8`` (``runs/mutants.rst``)
   * - drc
     - pass; on 465 of the die's 2,322 windows, which sign-off draws, with 367,273 markers in 14
       rules that stock blocks break too, not judged
   * - bench, coverage, gatesim, rtl, equiv, lvs, routing
     - pass; ``equiv`` leaves 9 of 103,288 compare points on 20,000 random cycles
   * - lock, placement, size, grid, structure, design, crossings, parasitics, corners, macros,
       exceptions, constrained, sdc, goals
     - pass
   * - levels
     - fail, as above

R106, the mended slice R104, at commit 7f365b1
----------------------------------------------

R106 is the whole sign-off of the slice R104, ``signoff run signoff/ginan_slice.toml -j 8 --record
--out build/signoff/ginan_slice``, in a working checkout at commit ``7f365b1``, whose slice inputs are
those of the lane that keeps its reserves within eight beats of its lookups. It ran from 00:33 to
01:58 beside the top's layout runs and ended with:

.. code-block:: text

   SIGNOFF PASS ginan_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 items; setup +34.3 ps at SS and hold +12.9 ps at FF
   * - clocks
     - pass; worst clock slew 25.7 ps at TT, port registers within 12.2 ps at SS
   * - electrical
     - pass; worst slew 223.7 ps at SS
   * - ir, power
     - pass; drop 0.36% on VDD and VSS, 51.2 mW on ``test=workload`` at TT (both estimates)
   * - mutants
     - pass; 26 of 30 and 19 of 20 in control logic, survivors 1, 16, 19 and 22 as in R86, and 110 in
       control logic, ``!defer_waiting`` stuck at 1 in the fill's ``drain_room``
       (``runs/mutants.rst``)
   * - bench, coverage, gatesim, rtl, equiv, lvs, drc, routing
     - pass; the bench's runs took 65 s in all, which the check notes as over 40 s
   * - lock, placement, size, grid, structure, design, crossings, parasitics, corners, macros,
       exceptions, constrained, clocks, sdc
     - pass

R101, the respin on R97, stopped
--------------------------------

R101 was the whole sign-off of the respin R98 again, without the pending rows that R100 failed on, in
the working checkout at ``2519ebe``. It started at 23:01 and was stopped at 00:32 in its SDC audit,
once the mended lane had made R97 and R98 the layouts of an earlier RTL, to free the machine for the
sign-off of the new slice. By then 21 checks had passed (lock, size, structure, placement, design,
grid, equiv, frozen, bench, crossings, coverage, gatesim, rtl, electrical, parasitics, slack, corners,
power, lvs, mutants and drc) and none had failed. It gave no verdict.

R100, the respin on R97, at commit 8291f02
------------------------------------------

R100 is the whole sign-off of the respin R98 on the base R97, ``signoff run
signoff/ginan_gc-respin.toml -j 10 --record --out build/signoff/ginan_gc-respin``, in the working
checkout at commit ``8291f02``, started at 18:33 after R99 had ended. Its SDC audit sessions at SS
ran from about 19:18 to 21:17, slower than R99's. ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` failed, each on one item alone: the pending rows ``ginan_gc-respin:sdc``,
``:constrained``, ``:exceptions`` and ``:clocks``, left from R74's time-out, had nothing left to
excuse, since every other item of the four passed. Those rows are now removed. So R100 ends without
SIGNOFF PASS, and the respin needs a whole run of its own again, without the rows, to be signed off.
It ended at 21:40 (11,178 s) with:

.. code-block:: text

   SIGNOFF FAIL ginan_gc-respin (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sdc, constrained, exceptions, clocks
     - fail, each on its pending row alone: 21 of 22, 19 of 20, 3 of 4 and 16 of 17 items passed
   * - frozen
     - pass, 8 items; the clock tree changes only where ``except`` allows one change
   * - electrical, slack
     - pass, 13 and 36 items; its timing reports give setup +8.7 ps at SS and hold +10.8 ps at FF in
       ``func``, as the base's in R99
   * - mutants
     - pass; survivors 5, 9, 16 and 20, and 90 and 95 in control logic, on the same RTL lines as the
       base's survivors 5, 9, 15, 19, 90 and 95
   * - bench, coverage, gatesim, rtl
     - pass, 15, 3, 22 and 7 items; 12 of 103,291 compare points rest on 20,000 random cycles
   * - drc, lvs, ir, power
     - pass; the deck ran on 465 of the die's 2,322 windows; drop and power are estimates
   * - lock, size, structure, placement, design, equiv, grid, crossings, macros, parasitics, corners
     - pass
   * - routing, levels, goals
     - pass; 0 router rule violations, opens or shorts; 2.179 pages a cycle against 2
   * - antenna, rebuilt, faults, record
     - not applicable; the figures were written to ``runs/signoff.csv``

R99, the top of R97, at commit 9743b4a
--------------------------------------

R99 is the whole sign-off of the top, ``signoff run signoff/ginan_gc.toml -j 10 --record``, in the
working checkout at commit ``9743b4a`` on the layout of R97 over the slice of R83. It ran alone from
16:03 to 18:25 (8,507 s). The SDC audit sessions at SS started about 30 minutes in and ended after
about 100 minutes; ``routing`` ended last, at 8,503 s, because its tiles waited for them. It is not
a release run: the layouts were built in that checkout.

.. code-block:: text

   SIGNOFF PASS ginan_gc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +8.7 ps at SS and hold +10.8 ps at FF in ``func``; +524.4 ps and +10.8 ps in ``shift``;
       timed by the slice's Liberty views as given
   * - electrical
     - worst slew 316.8 ps at ``rebuffer26128/A`` (SS), against 320 ps; worst load 11.7 fF
   * - clocks
     - 32,002 clock pins in each mode; worst clock slew 19.9 ps at TT; port registers within 9.1 ps
       at SS (1,938 on ``clk``)
   * - sdc, constrained, exceptions
     - 21, 19 and 3 items; 142,678 timed endpoints, 20 exceptions over 372 endpoints
   * - routing
     - 0 rule violations, opens, shorts or nets above M7 over 185,683 signal nets; 3,118,454 um of
       wire
   * - drc, lvs
     - pass, 3 and 7 items; the deck ran on 465 of the die's 2,322 windows
   * - rtl, equiv
     - pass; 15 of 31,964 registers' next states rest on 20,000 random cycles
   * - bench, coverage, gatesim
     - pass; 2.179 retired pages a cycle on ``test=workload`` (2.084 at the lowest of its runs);
       lines 99.7%, branches 98.7%
   * - mutants
     - 26 of 30 and 18 of 20 in control logic, the survivors of R96 (``runs/mutants.rst``)
   * - power, ir
     - 535.4 mW on ``test=workload`` at TT, 128.0 mW of it in the top's own cells; 1.00% on VDD and
       1.13% on VSS (estimates)
   * - levels, goals
     - the slice's report (R86) says PASS; 2.179 pages a cycle against 2
   * - lock, size, design, structure, grid, placement, crossings, macros, parasitics, corners
     - pass
   * - frozen, antenna, rebuilt, faults
     - not applicable
   * - record
     - not applicable: the figures were written to ``runs/signoff.csv``

R96, the top of R94, at commit 3c0586c
--------------------------------------

R96 is the whole sign-off of the top, ``signoff run signoff/ginan_gc.toml -j 8 --record``, in the
working checkout at commit ``3c0586c`` on the layout of R94 over the slice of R83. It ran from 08:48
and was stopped at 12:16 (12,420 s), before its end, because the SDC audit sessions of both modes at
SS would have outlasted the session. Their second pass had written 712 of 1,785 ports (``func``) and
875 of 1,793 (``shift``) after about two hours, about 6 to 8 ports a minute, where R76's whole
sessions took 118 and 105 minutes. No verdict line and no ``report.json`` were written, so the
figures below come from the run's log and its tools' reports.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, grid, equiv, placement, crossings, macros, parasitics, corners
     - pass
   * - bench, coverage, gatesim
     - pass, 14, 3 and 20 items (the bench's runs took 190 s beside the layout checks)
   * - rtl
     - pass, 7 items; 15 of 103,288 compare points rest on 20,000 random cycles
   * - mutants
     - pass, 26 of 30 and 18 of 20 in control logic (``runs/mutants.rst``)
   * - slack
     - pass, 36 items: setup +9.1 ps at SS and hold +10.8 ps at FF in ``func``, timed by the slice's
       Liberty views as given
   * - electrical
     - fail at SS in both modes: slew of 0.3261 ns at ``u_pass_bus.wbus_stage[33]`` D and 0.3226 ns at
       ``u_pass_bus.wbus_stage[487]`` D, against 0.32 ns; capacitance passes
   * - power
     - pass; 128.0 mW in the top's own cells, and each slice counted at the 49.9 mW of its own run,
       527 mW in all (estimate)
   * - ir
     - pass, 1.00% on VDD and 1.13% on VSS (estimate)
   * - lvs, drc
     - pass, 7 and 3 items; the deck ran on 465 of the die's 2,322 windows
   * - frozen, rebuilt, antenna
     - not applicable
   * - routing, sdc, constrained, exceptions, clocks, levels, goals, record
     - not judged, the run was stopped first

The two slew misses are the flow's extraction against sign-off's maximum-RC corner: the flow read
280 ps and 276 ps at the same pins, each the end of a pass-bus net that crosses a slice. The top's
flow SDC leaves the data slew at the library's limit of 320 ps, where the slice's sets 280 ps. The
timing ECO now repairs the top's data slew to 270 ps (``flow/eco.tcl``), which is R97
(``runs/hierarchy.rst``).

Checks on R97
~~~~~~~~~~~~~

The checks that the ECO of R97 can change ran again on R97 (``signoff run signoff/ginan_gc.toml -j 6
--only parasitics,electrical,slack,corners,equiv,lvs,placement,structure``, at ``3b42639``, 12:25 to
13:00). ``drc`` and ``routing`` were left out for time.

.. list-table::
   :header-rows: 1

   * - Check
     - R96 on R94
     - R97
   * - electrical
     - fails, 2 pins at 326.1 and 322.6 ps
     - passes, worst slew 316.8 ps at ``rebuffer26128/A``
   * - slack, setup at SS and hold at FF (``func``)
     - +9.1 ps, +10.8 ps
     - +8.7 ps, +10.8 ps
   * - equiv, placement, structure, parasitics, corners
     - pass
     - pass
   * - lvs
     - passes
     - passes, 7 items

The top's mutants check ran again on the testbench of ``3ade2e9``, with the race run's victim-done
check (``--only mutants``, eight jobs, 1,085 s): 26 of 30 and 18 of 20 in control logic, the same
survivors as R96, which passes.

R86, the slice of the 16-beat lane, at commit 3dec136
------------------------------------------------------

R86 is the whole sign-off of the slice alone, ``signoff run signoff/ginan_slice.toml -j 8 --record``,
in the working checkout at commit ``3dec136`` on the routed slice of R83, beside the top's layout
runs R85 to R90. It is not a release run: the layouts were built in that checkout, not from a clean
one, and the top and the respin have had no whole sign-off on the current design. It ran from 03:55
to 05:31 (5,744 s), longer than R76's 36 minutes, because the bench now takes 87 s, which the
mutants check runs again for every draw.

.. code-block:: text

   SIGNOFF PASS ginan_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - R76 (3fac391, slice of R41)
     - R86 (3dec136, slice of R83)
   * - Setup at SS
     - +22.5 ps
     - +30.7 ps, ``bank_request_data[166]`` into bank 1's request link
   * - Hold at FF
     - +13.1 ps
     - +9.7 ps, a scan link in bank 0's request link
   * - Clock slew, port register skew
     - 24.0 ps, 12.8 ps
     - 32.3 ps, 20.2 ps at SS
   * - Static drop
     - 0.34%
     - 0.35% on VSS, 0.29% on VDD (estimate)
   * - Power on the workload
     - 42.3 mW
     - 49.9 mW (estimate)
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20
   * - Die
     - 108.000 x 141.480 um
     - 118.800 x 162.000 um

The mutants check passes, with survivors 1, 16, 19 and 22 as in R76 (``signoff/pending``, rows
``mutant-9`` to ``mutant-12``) and survivor 93 in control logic, ``'entry_slot[u] == query_slot'``
stuck at 0 in the lane tracker's ``in_use``. That term is new with the tracker's entries freed
apart from its copy tags, and it stands in ``signoff/pending`` as ``mutant-13`` without a better
test yet. The ``rtl`` check notes that 133 of 44,698 compare points rest on 20,000 random cycles
rather than a proof.

R76, at commit 3fac391
----------------------

R76 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``3fac391`` with an
empty build folder, started at 09:03 on the machine of R74 and R75. Commit ``3fac391`` runs the
base's steps before the respin's, sets ``patience = 6`` for the top and the respin, and records
each step's commit for ``RESUME``.

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Ran (UTC)
     - Result
   * - Slice from synthesis through GDS, views and pictures
     - 09:03 to 09:06
     - passed
   * - Top from synthesis through its ECO, GDS, views and pictures, the respin's ECO and views, the
       patched RTL's synthesis
     - 09:06 to 09:24, beside the slice's run
     - passed
   * - ``signoff run signoff/ginan_slice.toml -j 8 --record``
     - 09:06 to 09:42 (2,146 s)
     - SIGNOFF PASS, 26 checks passed
   * - ``signoff run signoff/ginan_gc.toml -j 8 --record``
     - 09:42 to 12:44 (10,912 s)
     - SIGNOFF PASS, 28 checks passed
   * - The project's checks, one after another
     - 09:42 to 10:42, beside the top's run
     - 15 of 15 passed
   * - ``signoff run signoff/ginan_gc-respin.toml -j 8 --record``
     - from 12:44
     - had not ended when this record was written; by 14:22, 21 checks had passed (``frozen``,
       ``equiv``, ``lvs``, ``gatesim``, ``electrical``, ``slack``, ``power``, ``mutants`` and ``drc``
       among them) and none had failed, and its SDC audit sessions, started at 13:40, had written
       836 of 1,785 ports of their first pass (``func``), at the base's rate

The layouts equal the earlier ones byte for byte (SHA-256 of the DEF): the slice ``dd0b9eae...``
(R41), the top after its ECO ``e4743c2b...`` (R67) and the respin ``9b116f1a...`` (R68). The runs'
``--record`` rewrote ``runs/signoff.csv`` with the figures already committed: both levels' figures
equal R72's to the last digit.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 456 s
   PASS  lvs          7 of 7 items passed, 2056 s
   PASS  gatesim      16 of 16 items passed, 2294 s
   PASS  electrical   13 of 13 items passed, 2690 s
   PASS  slack        36 of 36 items passed, 2709 s
   PASS  mutants      2 of 2 items passed, 4385 s
   PASS  drc          3 of 3 items passed, 5009 s
   PASS  power        4 of 4 items passed, 9663 s
   PASS  exceptions   3 of 3 items passed, 9726 s
   PASS  clocks       16 of 16 items passed, 9728 s
   PASS  constrained  19 of 19 items passed, 9728 s
   PASS  sdc          21 of 21 items passed, 9729 s
   PASS  ir           2 of 2 items passed, 10105 s
   PASS  routing      6 of 6 items passed, 10901 s
   figures: ... power_mw=468.02 period_ns=0.833 setup_slack_ns=0.001036 hold_slack_ns=0.010941
   SIGNOFF PASS ginan_gc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +1.0 ps at SS and hold +10.9 ps at FF, clock slew 28.4 ps, port registers within 12.3 ps,
flop skew 25.9 ps, drop 1.14% and 468.0 mW (both estimates), 27 of 30 mutants caught and 19 of 20 in
control logic (survivors 9, 15 and 19 of the draw over all modules and 94 of the draw in control
logic, ``runs/mutants.rst``). The SDC audit sessions at SS ran from 10:26 to 12:24 (``func``, 118
minutes) and from 10:29 to 12:14 (``shift``, 105 minutes), with the project's checks beside them
until 10:42. In R74 the respin's ``func`` session,
beside the project's checks for its first 75 minutes, had done half of its second pass at 120
minutes; whether the respin's sessions are slower than the base's, or were only slowed by what ran
beside them, was not measured.

The slice
~~~~~~~~~

SIGNOFF PASS, 26 checks: setup +22.5 ps at SS, hold +13.1 ps at FF, clock slew 24.0 ps, port
registers within 12.8 ps, drop 0.34% and 42.3 mW (both estimates), 26 of 30 mutants and 20 of 20 in
control logic.

The project's checks
~~~~~~~~~~~~~~~~~~~~

All 15 passed, with R74's figures: floorplan, routed slack (slice setup +22.6 ps and hold +13.5 ps,
top +12.9 ps and +11.4 ps), clock report (the top's worst tree pin 52.4 ps at SS) and scan shift (3
of 3 chains of the slice, 32 of 32 of the top) at both levels; flat timing across both levels
(``func`` setup +14.2 ps at SS and hold +11.4 ps at FF, ``shift`` +368.8 ps and +11.4 ps); the
respin's gate count (change a 2 gates, change b 6 gates and the spare flop, every base instance in
place), XOR (no difference on 12 layers numbered below 19), equivalence with the patched RTL and
scan shift (32 of 32 chains); and the reset check on the RTL and on the routed netlists of both
levels (3 of 3 cases each).

Verdict
~~~~~~~

R76 is one ``make signoff`` from a clean checkout that gives SIGNOFF PASS at ``ginan_slice`` and at
``ginan_gc`` and passes the project's checks. It is not release 1.0 until its respin step passes:
that step, about 3 to 4 hours, started 3 hours 41 minutes into the run and had not ended when this
record was written. ``make signoff RESUME=1`` in the same checkout and build at commit ``3fac391``
runs it alone.

R74, at commit 9663db0
----------------------

R74 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ``9663db0`` on a new
machine, whose build folder and every earlier result were gone, started at 03:06. Commit
``9663db0`` runs the respin's whole sign-off before the top's, because no earlier run had given it.

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Ran (UTC)
     - Result
   * - Slice from synthesis through GDS, views and pictures
     - 03:06 to 03:10
     - passed
   * - Top from synthesis through its ECO, GDS, views and pictures, the respin's ECO and views, the
       patched RTL's synthesis
     - 03:10 to 03:32, beside the slice's run
     - passed
   * - ``signoff run signoff/ginan_slice.toml -j 8 --record``
     - 03:10 to 03:54 (2,611 s)
     - SIGNOFF PASS, 26 checks passed
   * - ``signoff run signoff/ginan_gc-respin.toml -j 8 --record``
     - 03:54 to 07:21 (12,436 s)
     - SIGNOFF FAIL: 25 checks passed; ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` did
       not run to their end (below)
   * - The project's checks, one after another
     - 03:54 to 05:09, beside the respin's run
     - 15 of 15 passed
   * - ``signoff run signoff/ginan_gc.toml -j 8 --record``
     - from 07:22, stopped by hand at 07:26
     - not run: it could not end in the hours that were left (below)

The layouts equal the earlier ones byte for byte (SHA-256 of the DEF): the slice ``dd0b9eae...``
(R41), the top after its ECO ``e4743c2b...`` (R67) and the respin ``9b116f1a...`` (R68). The slice's
figures equal R69's and R72's to the last digit.

Sign-off of the respin
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 657 s
   PASS  equiv        6 of 6 items passed, 1375 s
   PASS  lvs          7 of 7 items passed, 1764 s
   PASS  gatesim      18 of 18 items passed, 3324 s
   PASS  electrical   13 of 13 items passed, 3638 s
   PASS  slack        36 of 36 items passed, 3657 s
   PASS  mutants      2 of 2 items passed, 4582 s
   PASS  drc          3 of 3 items passed, 5921 s
   ERROR sdc          0 of 1 items passed, 11104 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 11104 s
   ERROR constrained  0 of 1 items passed, 11104 s
   ERROR clocks       0 of 1 items passed, 11104 s
   PASS  ir           2 of 2 items passed, 11255 s
   PASS  routing      6 of 6 items passed, 12436 s
   figures: ... power_mw=468.02 period_ns=0.833 setup_slack_ns=0.000934 hold_slack_ns=0.010942
   SIGNOFF FAIL ginan_gc-respin (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: lock, antenna, rebuilt, faults, record

Every check that ran to its end passed: the frozen base (every instance in place, the clock tree's
cells kept but for the spare flop's clock), equivalence, LVS, the gate-level runs of the patched
testbench, slew and capacitance, slack in both modes at every corner (setup +0.9 ps at SS, hold
+10.9 ps at FF; the base reads +1.0 ps and +10.9 ps), the mutants, DRC, the drop (1.14%, estimate),
routing and power (468.0 mW, estimate).

The four checks that failed share one tool session, the SDC audit of each mode at SS, which takes
every port in turn. Neither session had ended when its time-out of 120 minutes ran out: the
``func`` session had written its second pass for 856 of 1,785 ports and the ``shift`` session for
1,096 of 1,793, at about 18 ports a minute, so the ``func`` session needed about 175 minutes. On the
machine of R70 the base's same sessions ended within about 100 minutes (``ir`` and the four audit
checks reported at 7,631 to 7,698 s, with ``slack`` at 1,682 s). The respin's configuration sets
``patience = 2``, as the base's does; the tool reported 3. No check's result was judged, so the
four stay failed, and the respin is not signed off.

The top's run started at 07:22 and was stopped by hand at 07:26: it could not have ended in the hours
that were left, and its own SDC audit would have met the same time-out (R75, below).

R75 measured whether the respin's audit is slower than the base's. It is ``signoff run
signoff/ginan_gc.toml --only sdc -j 8 --out build/signoff/audit_base`` on R67 in the same build
folder, from 07:27, stopped by hand at 08:14 once it had given a rate, beside a CI run. The base's
audit session at SS wrote its first pass for 126 ports in five minutes (141 to 267 of 1,785 in
``func``, 170 to 296 of 1,793 in ``shift``), about 25 a minute. The respin's session in R74 had ended
its first pass over all 1,785 ports and written 722 ports of its second by 06:51, 103 minutes after
it wrote its constraints, and its second pass ran at about 18 ports a minute (06:51 to 06:56), so its
first pass ran at roughly 28 a minute. The base's audit is thus about as slow as the respin's on this
machine: at that rate the base's session too needs well over 120 minutes, so the time-out, and not
the respin's netlist, is what failed.

The project's checks
~~~~~~~~~~~~~~~~~~~~

All 15 passed, with the same figures as in R72 and R73: floorplan, routed slack (slice setup +22.6
ps and hold +13.5 ps, top +12.9 ps and +11.4 ps), clock report and scan shift (3 of 3 chains of the
slice, 32 of 32 of the top) at both levels; flat timing across both levels (``func`` setup +14.2 ps
at SS and hold +11.4 ps at FF, ``shift`` +368.8 ps and +11.4 ps); the respin's gate count (change a
2 gates, change b 6 gates and the spare flop, every base instance in place), XOR (no difference on
12 layers numbered below 19), equivalence with the patched RTL and scan shift (32 of 32 chains,
chain 29 with 3,781 flops); and the reset check on the RTL and on the routed netlists of both levels
(3 of 3 cases each).

Verdict
~~~~~~~

R74 does not make release 1.0. The slice and the project's checks passed, the respin's run failed
only on its SDC audit sessions, which did not end within their time-out, and the top's run was not
made. With audits that run to their end, the whole release needs about 8 to 9 hours on this machine:
the layouts 26 minutes, the slice's run 44 beside the top's layout, and the top's and the respin's
runs about 4 hours each, one after the other.

Since R74 the top's and the respin's configurations set ``patience = 6`` in place of 2, so that the
SDC audit sessions run to their end; R76 is the first run made with it.

R72, at commit 8bfacd1
----------------------

R72 ran the target with the top's whole sign-off before the respin's.

A first attempt at commit ``49c5160`` stopped in its first minutes, for two faults of the target.
Sign-off refuses ``--release`` together with ``--record`` ("CI and releases compare figures with the
record; write it in a run of your own"), and the respin has no recorded run yet, so R72 records
instead. Under make's parallel jobs, the respin's stage also ran before the base it names had been
built. Each step's make now runs its goals in order (commit ``8bfacd1``).

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Ran (UTC)
     - Result
   * - Slice through GDS, views and pictures
     - 23:32 to 23:35
     - passed; the router repeats its results for unchanged inputs
   * - Top through its ECO, GDS, views and pictures, the respin's ECO and views, the patched RTL's
       synthesis
     - 23:35 to 23:51, beside the slice's run
     - passed
   * - ``signoff run signoff/ginan_slice.toml -j 8 --record``
     - 23:35 to 00:08
     - SIGNOFF PASS, 26 checks passed
   * - ``signoff run signoff/ginan_gc.toml -j 8 --record``
     - 00:08 to 02:44 (9,380 s)
     - SIGNOFF PASS, 28 checks passed
   * - The project's checks, one after another
     - 00:08 to 01:03, beside the top's run
     - 14 of 15 passed; the reset check on the netlist failed (below)
   * - ``signoff run signoff/ginan_gc-respin.toml -j 8 --record``
     - from 02:44
     - stopped unfinished: the machine was shut down

Every layout that the release built equals the working checkout's byte for byte (SHA-256 of the
DEF): the top after its ECO ``e4743c2b...`` (R67), the slice ``dd0b9eae...`` (R41) and the respin
``9b116f1a...`` (R68). Sign-off's figures of both levels equal R69's and R70's to the last digit:
``--record`` rewrote ``runs/signoff.csv`` with the same bytes.

Sign-off of the slice and the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS ginan_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... power_mw=42.331 period_ns=0.833 setup_slack_ns=0.022463 hold_slack_ns=0.013103 timed_endpoints=44610 ...

   PASS  drc          3 of 3 items passed, 4452 s
   PASS  exceptions   3 of 3 items passed, 8750 s
   PASS  constrained  19 of 19 items passed, 8750 s
   PASS  clocks       16 of 16 items passed, 8750 s
   PASS  sdc          21 of 21 items passed, 8752 s
   PASS  ir           2 of 2 items passed, 8896 s
   PASS  routing      6 of 6 items passed, 9380 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=468.02 period_ns=0.833 setup_slack_ns=0.001036 hold_slack_ns=0.010941 timed_endpoints=1.4261e+05 ...
   SIGNOFF PASS ginan_gc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice meets setup by 22.5 ps at SS and hold by 13.1 ps at FF, with 42.3 mW and 0.34% of drop
(estimates). The top meets setup by 1.0 ps at SS and hold by 10.9 ps at FF; its drop is 1.14%, its
power 468.0 mW with each slice counted at its own run's figure (estimates), its clock skew 25.9 ps,
its port skew 12.3 ps and its worst clock slew 28.4 ps at sign-off.

The respin's whole run
~~~~~~~~~~~~~~~~~~~~~~

The respin's run started at 02:44 and had reported ``design``, ``size``, ``placement`` and
``structure`` passed by 02:52. The machine that it ran on was then shut down, with the run and its
build folder, before the run ended; no report of it remains, so the respin has no whole sign-off from
R72.

The project's checks
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   == ginan_slice check-floorplan: passed
   == ginan_slice route-slack: passed
   == ginan_slice clock-report: passed
   == ginan_slice scan-shift: passed
   == ginan_gc check-floorplan: passed
   == ginan_gc route-slack: passed
   == ginan_gc clock-report: passed
   == ginan_gc scan-shift: passed
   == ginan_gc flat-timing: passed
   == ginan_gc respin-check: passed
   == ginan_gc respin-xor: passed
   == ginan_gc respin-equivalence: passed
   == ginan_gc xcheck: passed
   == ginan_gc xcheck-netlist: FAILED, see build/signoff/release/checks/ginan_gc-xcheck-netlist.log
   == ginan_gc respin-scan-shift: passed

Flat timing across both levels gave setup +14.2 ps at SS and hold +11.4 ps at FF in ``func``, and
+368.8 ps and +22.7 ps at SS in ``shift``. The scan shift passed 32 of 32 chains of the base's
netlist and 32 of 32 of the respin's, whose chain 29 holds the spare flop (3,781 flops). The
respin's XOR found no difference on 12 layers numbered below 19, and its netlist was proved equal to
the patched RTL.

The reset check on the netlist (``make xcheck-netlist``) did not run: it gave the simulator the top's
netlist alone, as it did for the flat block, and the simulator stopped on the unknown module
``ginan_slice`` in all three cases. The target now writes the routed netlists of both levels and
links the slice's (commit ``a682e58``). On the same layouts in the working checkout (R73) it then
passed 3 of 3 cases in 20 s: no control output unknown after reset with known or unknown data, and
the case with resets one ``pclk`` period short fails as it must. The check is now a CI step (commit
``d3f70e4``).

Verdict
~~~~~~~

R72 does not make release 1.0: its ``make signoff`` ended FAILED on the reset check's link, a fault of
the project's target and not of the design, although the whole sign-offs of the slice and the top passed, and the respin's run did not finish.
Release
1.0 is the next ``make signoff`` from a clean checkout of the current commit, which takes about
six hours on this machine.

Beside the release
~~~~~~~~~~~~~~~~~~

R71 was ``signoff run signoff/ginan_gc-respin.toml -j 6 --only ...`` on R68 in the working checkout,
started a few minutes before R72 to see the respin's first checks early. It passed ``lock``,
``size``, ``structure``, ``placement``, ``grid``, ``design``, ``crossings``, ``equiv`` and
``frozen`` (8 of 8 items, the spare flop's clock the one change that ``except`` allows), and was then
killed by the kernel's out-of-memory killer at 25.8 GB, while the release's slice run and top layout
ran beside it. Since then no partial sign-off runs beside a whole one.

R73, in the working checkout on R67, R41 and R68: the corrected ``make xcheck-netlist`` (3 of 3, 20 s),
``make respin-scan-shift`` (32 of 32 chains, 1,418 s) and ``make respin-test``, whose new case
shifts the respin's netlist against the base's chain record, which lacks the spare flop: it failed
chain 29 alone, at the spare flop's link, as it must (29 minutes in all).
