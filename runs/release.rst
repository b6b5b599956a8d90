Release run from a clean checkout, R72
======================================

``make signoff`` is the release run (``README.rst``): every level and the respin through GDS and
views, a whole ``signoff run`` of the slice, the top and the respin, one at a time, and the project's
own checks beside the top's run. R72 is that target from a fresh clone of commit ``8bfacd1`` with an
empty build folder:

.. code-block:: text

   git clone <repository> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record

The checkout lies outside the project's working folder, where the locked limits' originals are not at
hand, so sign-off's ``lock`` check had nothing to compare and reads N/A there, as in CI. The working
checkout's runs R69 and R70 passed it.

A first attempt at commit ``49c5160`` stopped in its first minutes, for two faults of the target.
Sign-off refuses ``--release`` together with ``--record`` ("CI and releases compare figures with the
record; write it in a run of your own"), and the respin has no recorded run yet, so R72 records
instead. Under make's parallel jobs, the respin's stage also ran before the base it names had been
built. Each step's make now runs its goals in order (commit ``8bfacd1``).

Steps
-----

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
---------------------------------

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
----------------------

The respin's run started at 02:44 and had reported ``design``, ``size``, ``placement`` and
``structure`` passed by 02:52. The machine that it ran on was then shut down, with the run and its
build folder, before the run ended; no report of it remains, so the respin has no whole sign-off from
R72.

The project's checks
--------------------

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
netlist and 32 of 32 of the respin's, whose chain 29 holds the spare flop (3,781 flops). The respin's
XOR found no difference on 12 layers below M1, and its netlist was proved equal to the patched RTL.

The reset check on the netlist (``make xcheck-netlist``) did not run: it gave the simulator the top's
netlist alone, as it did for the flat block, and the simulator stopped on the unknown module
``ginan_slice`` in all three cases. The target now writes the routed netlists of both levels and
links the slice's (commit ``a682e58``). On the same layouts in the working checkout (R73) it then
passed 3 of 3 cases in 20 s: no control output unknown after reset with known or unknown data, and
the case with resets one ``pclk`` period short fails as it must. The check is now a CI step (commit
``d3f70e4``).

Verdict
-------

R72 does not make release 1.0: its ``make signoff`` ended FAILED on the reset check's link, a fault of
the project's target and not of the design, although the whole sign-offs of the slice and the top passed, and the respin's run did not finish.
Release
1.0 is the next ``make signoff`` from a clean checkout of the current commit, which takes about
six hours on this machine.

Beside the release
------------------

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
