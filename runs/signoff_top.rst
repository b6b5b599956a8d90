Sign-off of the top, runs R55 to R67
====================================

The top's first whole sign-off (R55) ran on the routed top of R47 after its GDS was merged with the
slices for the first time (``flow/stream.py`` had stopped on an empty slice cell until then). It
passed lock, size, structure, design, placement and crossings, and was lost with every other job
when the disk filled up an hour in. Single checks of the respin on R47, run beside it, had already
shown three of the base's misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss on R47
     - Cause
   * - ``equiv``, ``rtl``
     - 24 of 6,716 slice inputs differ from the synthesized netlist and the RTL
     - scan inputs 0 to 23 feed the slices' chain inputs, which the RTL ties to 0, and sign-off held
       only ``scan_en``
   * - ``slack``
     - hold -7.3 ps at FF on 3 of 70,523 endpoints, all scan inputs of the pass-through stages
       (``u_pass_bus.wbus_out[186]`` to ``wbus_out[195]``); the flow read +6.1 ps there
     - those flops' clock pins see up to 139 ps of slew (``runs/clock_slew.rst``), and sign-off times
       hold at FF with minimum RC
   * - ``electrical``
     - 7 pins over the 0.32 ns slew limit at SS, worst 0.426 ns at ``rebuffer74656/A``
     - nets that the ECO's repair created carried only estimates during that repair; the flow's own
       extraction afterwards showed 432 ps on the same pin

Fixes
-----

Functional sign-off now holds scan inputs 0 to 23 at 0, as the equivalence job already did. The slice
reads its chain input only with ``scan_en`` high, which its own sign-off proves.

The timing ECO runs twice (R56, R57). The second pass repairs on the parasitics that the first pass
extracted, which fixed the seven slew misses with four buffers. Each pass also gives a hold buffer,
in the flop's own fence, to every scan input of a fenced flop that has less than 20 ps of hold.
R56 padded every scan input under that margin, 12,774 of them, which was far more than the misses
asked for, so R57 pads the fenced flops alone (312 in the first pass, 1 in the second). Each
round of the ECO's reroute now draws another router seed and takes in the nets round a marker that
stays, which cleared four pin opens that five plain rounds had left in R51.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan inputs padded
     - Slew buffers, hold buffers (second pass)
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
   * - R47
     - none
     - one pass only
     - +7.4
     - +6.1
     - 152,120
   * - R56
     - 12,774 and 36
     - 3, 1,285
     - +7.2
     - +6.9
     - 153,149
   * - R57
     - 312 and 1
     - 4, 139
     - +7.5
     - +6.9
     - 152,153

Setup and hold are the flow's own figures after extraction. Flat timing across both levels (R57
with the slice of R41) passes in both modes, setup +16.1 ps at SS and hold +5.9 ps at FF, as on
R47. The clock report is unchanged from R47: 117 clock pins over 60 ps at SS, worst 138.7 ps.
Sign-off's ``equiv`` passes on R57 (108 s).

The whole sign-off of R57
-------------------------

R59 is ``signoff run signoff/ginan_gc.toml -j 3 --record`` on R57, started at commit ``02df114``.
Three jobs kept it within memory beside the other work (its largest process held 17.8 GB). It was
stopped, unfinished, after 7,500 s. These lines had been reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  placement    4 of 4 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  grid         7 of 7 items passed, 632 s
   PASS  crossings    7 of 7 items passed, 794 s
   PASS  bench        12 of 12 items passed, 2561 s
   PASS  lvs          7 of 7 items passed, 2763 s
   PASS  coverage     3 of 3 items passed, 2954 s
   PASS  rtl          7 of 7 items passed, 3554 s
   PASS  power        4 of 4 items passed, 4334 s
   FAIL  electrical   7 of 13 items passed, 4672 s
           fail slew/func/SS: 5 pins over; worst load_slew74552/A 0.3779 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst rebuffer31107/A 0.3645 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst rebuffer31107/A 0.3682 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 4676 s
   FAIL  slack        34 of 36 items passed, 4683 s
           fail hold/func/FF: -0.004254 ns (at least 0), wbus_in[26] to u_pass_bus.wbus_stage[26]$_DFF_P_/D;
             2 of 70521 endpoints miss, by 0.005967 ns in all
   PASS  corners      11 of 11 items passed, 4683 s
   FAIL  ir           0 of 2 items passed, 5144 s
           fail drop/VDD: 3.1227 % (at most 2), 21.9 mV at g_slice[2].u_slice (305.772, 317.52)
           fail drop/VSS: 3.1564 % (at most 2), 22.1 mV at g_slice[2].u_slice (305.58, 317.517)
   PASS  macros       11 of 11 items passed, 5766 s
   PASS  gatesim      16 of 16 items passed, 7141 s

The second ECO pass took R47's seven slew misses at SS down to five smaller ones, but sign-off also
reads pins over the limit at TT and FF, where the flow, with one set of extraction rules for every
corner, repairs at SS alone. The hold miss is an input of the pass-through bus into its first stage,
whose flop sits in the west fence with the clock slew of ``runs/clock_slew.rst``. Both are left for
the next ECO, which should repair slew at every corner from sign-off's own parasitics and pad the
bus's input stage as it pads the scan links.

The static drop misses the top's 2% share: 3.12% on VDD and 3.16% on VSS, worst over slice 2, with
the supplies taken as ideal at the 45 pin shapes on M7. Power passed, with each slice counted at the
42.33 mW of its own run. The top's grid needs more supply pins or wider straps over the slices, and is
unchanged. LVS traced the GDS's metal to the cells' pins, with the slices
traced to their pins and not inside. Clocks, sdc, constrained, exceptions, routing, DRC and mutants had not
reported when the run was stopped, and clocks is expected to fail on the clock slew above.

The ECO of R60
--------------

R60 is the timing ECO of R57 run again from R45's route, with three additions for the misses of R59
(``flow/eco.tcl``, ``flow/eco_route.tcl`` and ``flow/ginan_gc/grid_patch.tcl``). Two runs of
``make DESIGN=ginan_gc eco`` gave the same DEF byte for byte.

The drop over the slices comes from the way the analysis feeds a block. Each of the slice's supply
pins is a full-height M5 strap, and the analysis puts the pin's whole share of the slice's 42.33 mW
into one node at the pin's middle. The current then leaves through the cuts nearest that row. In the
south row a pair of the grid's M6 straps passes 0.19 um from it (10.7 mV), and in the north row the
nearest pair is 2 um away, so the current runs along the 0.12 um pin first (21.9 mV). The first ECO
pass now adds M6 straps across each slice's middle, of the grid's width and spacing and in its order
of nets, in the free slots within four pairs of that row, with cuts to every pin of the net and to
the M7 straps. That is 64 straps, 8 a slice. They took 24 signal nets' wires off, which the ECO
routed again with the rest.

A net from one side of a slice to the other crosses 110 um or more of M6 with no row to put a
repeater in. The flow's repair put its buffers at the ends, and its one set of extraction rules
read the five pins that sign-off failed at 0.197 to 0.345 ns. Each net that crosses a bus channel,
spans over 150 um and has a load slew over 180 ps on the far side now gets a ``BUFx6f`` in the
channel, in the channel's fence, driving the far loads (29 nets).

The data inputs of fenced flops get the hold pads that their scan inputs already had, where their
setup slack is over 100 ps. With the scan inputs, that made 332 pads in the first pass and 1 in the
second.

.. list-table::
   :header-rows: 1

   * - Run
     - Straps added
     - Channel repeaters
     - Hold pads (both passes)
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
   * - R57
     - none
     - none
     - 313
     - +7.5
     - +6.9
     - 152,153
   * - R60
     - 64 on M6
     - 29
     - 333
     - +7.2
     - +11.8
     - 152,159

Drop estimates for the grid
---------------------------

Before the ECO, each option was judged on R57's layout with OpenROAD's drop analysis run by hand,
fed at the M7 pins, with the kit's resistances and the instance powers of R59's workload. It gave
21.9 mV on VDD for R57, the same as sign-off. These figures are estimates from that scratch setup,
not sign-off's:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD (mV)
     - Worst VSS (mV)
     - Where
   * - R57 as routed
     - 21.9
     - 22.1
     - slice middles, north row
   * - one pair across each north slice, slices' power alone
     - 10.8
     - 8.0
     - slice middles, south row
   * - four pairs each side of every slice's middle (R60), slices' power alone
     - 5.7
     - 6.7
     - slice middles
   * - the same, with every instance's power
     - 15.8
     - 17.1
     - the rows at the north end of the east bus channel
   * - the same, and a second M5 pair over the last 25 um of each channel
     - 13.0
     - 14.2
     - the west end of the middle column's rows, near the north edge

With the slices mended, the worst drop moves to rows that end beside a slice, up to 4 um from the
nearest M5 strap, at the north and south ends where the bus's repeaters and the clock's leaves draw
most: 2.26% on VDD and 2.44% on VSS, against 2%. A second M5 pair in each channel helped, but its
copied via stacks left 720 router markers (Rect Only on M3, on the supply nets alone), and the middle
column's row ends still read 2.03%. The next grid needs M5 straps at both ends of every row segment
beside a slice, drawn by the floorplan's own grid rather than by the ECO, so R60 keeps only the
straps over the slices.

The whole sign-off of R60
-------------------------

R62 is ``signoff run signoff/ginan_gc.toml -j 10 --record`` on R60, started at commit ``9327378``.
It was stopped after 85 minutes, once the layout of R64 (``runs/clock_slew.rst``) was ready for the
next whole run. Twenty checks had passed, DRC among them for the first time at the top (383 windows
of 10 um in an hour):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1268 s
   PASS  grid         7 of 7 items passed, 1353 s
   PASS  gatesim      16 of 16 items passed, 1940 s
   FAIL  ir           0 of 2 items passed, 2654 s
           fail drop/VDD: 2.3083 % (at most 2), 16.2 mV at rebuffer8301 (367.2, 388.53)
           fail drop/VSS: 2.4607 % (at most 2), 17.2 mV at rebuffer8301 (367.2, 388.26)
   FAIL  electrical   7 of 13 items passed, 2855 s
           fail slew/func/SS: 1 pins over; worst load_slew74542/A 0.3753 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2870 s
   PASS  mutants      2 of 2 items passed, 3331 s
   PASS  drc          3 of 3 items passed, 3857 s

Slack now passes at every corner in both modes. The drop over the slices is gone, and the worst
drop is where the estimates above put it, at the north end of the east bus channel (2.31% and
2.46%). The one slew miss is a net that the slew repair had re-buffered at its driver in the same
pass, so it had no wire when the channel rule looked for crossings; the rule now spans such a net
by its pins. Clocks (expected to fail on the clock slew), routing, sdc, constrained and exceptions
had not reported; the two timing audits had run for 36 minutes.

The whole sign-off of R64
-------------------------

R64 is the top with its clock tree built round the bus fences and the ECO of R60 and R61
(``runs/clock_slew.rst``). R65 is ``signoff run signoff/ginan_gc.toml -j 12 --record`` on it, started
at commit ``99179a8``. Its checks reported:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  bench        12 of 12 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 1417 s
   PASS  gatesim      16 of 16 items passed, 1430 s
   PASS  power        4 of 4 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 2356 s
   PASS  electrical   13 of 13 items passed, 2491 s
   FAIL  slack        35 of 36 items passed, 2509 s
           fail setup/func/SS: -0.006012 ns (at least 0), axi_rdata[106] to u_fill_engine.u_data_skid.spare_data[106]$_DFFE_PP_/D;
             13 of 70528 endpoints miss, by 0.04417 ns in all
   PASS  ir           2 of 2 items passed, 2619 s
   PASS  drc          3 of 3 items passed, 2846 s
   PASS  exceptions   3 of 3 items passed, 8405 s
   PASS  clocks       16 of 16 items passed, 8406 s
   PASS  constrained  19 of 19 items passed, 8406 s
   PASS  sdc          21 of 21 items passed, 8407 s
   PASS  routing      6 of 6 items passed, 8586 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL ginan_gc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, design, structure, placement, crossings, coverage, macros, LVS, parasitics and corners
passed too. The run took 8,586 s at ``-j 12``; the two timing audits behind sdc, constrained and
exceptions took most of the last hour. It is the top's first whole sign-off that ran to its end, and
slack is the only check that failed. Its figures are in ``runs/signoff.csv``.

The drop is 1.10% on VDD and 1.14% on VSS: the new tree and route no longer put a knot
of large repeaters in the rows at the channels' north ends, which still lie up to 4 um from their
M5 strap. Electrical passes at every corner.

The setup miss is on AXI read data into the fill engine's skid buffer. Sign-off counts the input
budget from the mean clock arrival with its derates, so the path starts at 0.911 ns, and five hold
buffers (0.24 ns) stand between the pin and the flop. The ECO took hold buffers off failing setup
paths only, and the flow saw these paths meet. It now takes them off every path within the setup
repair's 12 ps margin, where hold keeps its own margin without them (commit ``aeb80ca``).

R67 is that ECO on R64's route. Its first pass took out 311 hold buffers and the hold repair put 804
back where they were needed; the flow reads setup +12.9 ps, hold +11.4 ps and 152,135 um2, and the
router left no violations. Sign-off's slack check alone on R67 (``signoff run --only slack``)
passes: setup +1.0 ps at SS on ``axi_rdata[174]``, hold +10.9 ps at FF. CI from a fresh clone at
``aeb80ca`` built the same DEF byte for byte. No whole sign-off of R67 had been run then.

The whole sign-off of R67
-------------------------

R70 is ``signoff run signoff/ginan_gc.toml -j 12 --record`` on R67, started at commit ``70c9491``.
It ran to its end in about 2 h 20 min and signed the top off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  grid         7 of 7 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  crossings    7 of 7 items passed, 452 s
   PASS  bench        12 of 12 items passed, 741 s
   PASS  coverage     3 of 3 items passed, 830 s
   PASS  macros       11 of 11 items passed, 1274 s
   PASS  gatesim      16 of 16 items passed, 1426 s
   PASS  rtl          7 of 7 items passed, 1606 s
   PASS  lvs          7 of 7 items passed, 1631 s
   PASS  electrical   13 of 13 items passed, 1671 s
   PASS  parasitics   3 of 3 items passed, 1675 s
   PASS  slack        36 of 36 items passed, 1682 s
   PASS  corners      11 of 11 items passed, 1683 s
   PASS  power        4 of 4 items passed, 2039 s
   PASS  mutants      2 of 2 items passed, 2441 s
   PASS  drc          3 of 3 items passed, 2685 s
   PASS  ir           2 of 2 items passed, 7631 s
   PASS  constrained  19 of 19 items passed, 7696 s
   PASS  exceptions   3 of 3 items passed, 7696 s
   PASS  clocks       16 of 16 items passed, 7697 s
   PASS  sdc          21 of 21 items passed, 7698 s
   PASS  routing      6 of 6 items passed, 8336 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ginan_gc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes at SS by 1.0 ps and hold at FF by 10.9 ps. The drop is 1.10 % on VDD and 1.14 % on VSS
(estimates). Its figures are in ``runs/signoff.csv``.
