Metal-only respin on the routed top of R47
==========================================

The respin makes the two changes of the interface document's section Metal-only respin on the
routed top after its timing ECO (run R47), with top-level spare cells and new wiring only. Change a
keeps two copy credits for the back end's host writes, and change b adds the corrected sticky bit,
bit 5 of ``STATUS``. ``make respin`` runs the ECO (``eco/respin.tcl``) on whatever database
``build/ginan_gc/eco`` holds, reroutes the touched nets and writes the database, DEF, SPEF,
netlist and merged GDS into ``build/respin``. The figures below are from that target on R47's
database, with four threads.

Mapping the changes
-------------------

No tool computes the patch, so each change was mapped by hand from the base netlist and is found
again on every run by tracing from register names.

Change a needs no new compare. Synthesis of R85 sets ``issue_allowed`` through an AO21,
``!reset & z | next[0]``, where ``next[0]`` is the D net of ``credits[0]`` and ``z`` is the inverse
of an AND5 of the zero tests of bits 7 to 1 of ``t = credits + credit_seen``. A next count above two
is ``t[7:2]`` not all zero, or bits 1 and 0 of the next count both set, which also covers the count
that wraps to 255. The D nets of ``credits[1]`` and ``credits[0]`` hold those two bits with the
reset applied, so an AO22 of them takes the AO21's ``next[0]`` input. The AND5's bit 1 test goes
to a spare NAND2 whose inputs stay on its kit's tie-low net, which holds it at 1, so that the AND5
tests ``t[7:2]`` alone; the bit 1 term is the AO22's, which the AO21 ORs in. The gate count check
counts a change over every group of cells that it rewires, so the NAND2 and the AND5, which share
no net with the AO22, count as change a. The
bases up to R67 computed the compare as a NOR2 of the reset and an AND5 that held the parity of
``t[0]`` and the issue bit. There the change rewired an AND4 and that AND5 with a spare NOR2 and
NAND2 and took the borrow into bit 2 of the decrement as one term.

Change b takes a spare SDFH for ``corrected_sticky``. It holds the bit as every synthesized register
does, so its QN is the complement. Its next state is made as the uncorrectable bit's (bit 6) is,
from the same local reset and status write term, with ``g_counter[4].sources_any``, the registered
OR of the corrected events of all banks, in place of the uncorrectable events' OR
(``g_counter[5].sources_any``). The reset is the input of the uncorrectable bit's set gate that
``local_reset`` drives, and the status write is the partner of ``access_data[6]`` in an AND group of
that gate or of a gate that feeds it (an OAI22 and an AO21 on R85, an inverted AO331 up to R67). The
bit reaches the read data through a NOR2 of QN and the status read select and an AO22 that ORs it
into read value bit 5 ahead of the ``apb_read_data[5]`` mux. The flop is clocked from its nearest
leaf of ``clk`` and joins the scan chain after the nearest flop of that leaf, with that flop's scan
enable. ``build/respin/scan_chains.txt`` is the chain record with the flop in place. On R47 the leaf
was ``clknet_leaf_2960_clk``, whose buffer is 2.5 um away, and the flop joined chain 29 after
``u_register_file.inject_bit_a[5]``, so the chain held 3,781 flops. The cells of R47's run were:

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Change
     - Spare cells
     - Base cells rewired
   * - a
     - 2 gates: ``spare_597_nor2x1``, ``spare_597_nand2x1``
     - AND4 ``_168608_`` pin D, AND5 ``_182995_`` pin E
   * - b
     - 6 gates and 1 flop: ``spare_609_sdfhx1``, ``spare_609_ao22x1``, ``spare_609_nand2x1``,
       ``spare_609_invx1``, ``spare_609_nor2x1``, ``spare_599_nor2x1``, ``spare_599_ao22x1``
     - AO32 ``_204425_`` pin A1 (read data bit 5), SI of
       ``g_slice[2].u_request_link.storage[2][81]`` (the next flop of the chain)

Routing
-------

The ECO takes the wires off every net whose pins changed, 26 in all with the three kits' tie nets
and the clock leaf, and routes them again over the fixed placement, fill included. The first pass of
detailed routing left 93 violations and the second none, in 46 s. Sign-off's frozen check counts 140
nets whose wires differ from the base, because the router moved some neighbours. The whole target
took 1 minute 43 s to 2 minutes 6 s, the GDS merge included, and two runs of the final script wrote
the same DEF and netlist.

Timing
------

Setup is at SS and hold at FF, by the flow's own extraction before and after the ECO:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Base (R47), setup / hold (ps)
     - Respin, setup / hold (ps)
   * - ``issue_allowed`` D (change a)
     - +77.1 / +125.3
     - +76.5 / +125.3
   * - ``apb_read_data[5]`` D (change b)
     - +72.2 / +49.5
     - +25.0 / +49.5
   * - ``corrected_sticky`` flop D
     -
     - +408.3 / +45.3
   * - ``corrected_sticky`` flop SI
     -
     - +697.8 / +23.5
   * - next flop's SI in the chain
     -
     - +623.4 / +44.3
   * - worst of the design
     - +7.44 / +6.12
     - +7.45 / +6.12

The worst path into ``issue_allowed`` still runs through the AND4's bit 4 input, not the new term.
The read path of bit 5 loses 47 ps to the AO22 and its wire and keeps 25 ps.

Checks
------

.. code-block:: text

   respin-check: instances added: 0
   respin-check: instances moved: 0
   respin-check: change a: 2 spare cells (2 gates, 0 flops), within the limit of 30
   respin-check: change b: 7 spare cells (6 gates, 1 flop), within the limit of 30
   xor: passed, no difference on 12 layers below 19 in 177 s

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result
     - Bad case
   * - Gate count and frozen instances (``make respin-check``)
     - passed: 444,664 instances in both, none added, removed, resized, moved or turned
     - fails with one cell moved one site, with a limit of one gate, and without its netlist
   * - XOR of the layers numbered below 19 (``make respin-xor``)
     - passed: no difference on 12 layers, 177 s
     - fails with one cell shifted one site, and without its GDS
   * - Equivalence with the patched RTL (``make respin-equivalence``)
     - proved equal in 54 s
     - the base's netlist against the patched RTL ends without an answer at the 480 s budget,
       with the two changed points open, and fails
   * - Sign-off ``frozen``
     - passed, 8 of 8 items, 365 s; the spare flop is the one exception of the clock tree
     -
   * - Sign-off ``equiv``
     - failed on 24 of 6,716 macro inputs, 227 s
     -
   * - Sign-off ``structure``
     - passed, 7 of 7 items, 81 s
     -
   * - Sign-off ``slack``
     - failed on hold: 3 of 70,523 endpoints at FF, worst -7.3 ps, and 1 at TT (-0.2 ps), all at
       scan inputs of the pass-through stages; setup +13.1 ps at SS; 1,527 s
     -
   * - Sign-off ``electrical``
     - failed on slew: 7 pins over 0.32 ns at SS, worst 0.426 ns at ``rebuffer74656/A``;
       capacitance and port buffers pass; 2,107 s
     -
   * - Sign-off ``routing``
     - not judged: stopped after 4 minutes at 16.5 GB, over the memory this run could take; the
       router's own check after the ECO found no violation
     -
   * - Sign-off ``rtl``
     - failed: all 764 outputs proved equal to the patched RTL, 24 slice ``scan_in`` pins differ, and
       1,815 registers undecided, none of them in the copy issue or the register file; 1,394 s
     -

The XOR compares the respin's GDS with the base's GDS streamed from R47's DEF by the same script.
The GDS that came with the base copy holds no slice cells and predates R47's database, so it was not
used. The merge itself stopped on an empty slice cell at first, because the reader takes a relative
LEF path from the DEF's folder, so ``flow/stream.py`` now names the partitions' views by their full
paths. That also mends the top's own ``make gds``, which had not been run.

Every XOR in this record compared only the layers numbered below 19 (M1), the 12 that the files
draw there. SDT, SLVT, LVT and SRAMVT (88, 97, 98 and 110) also lie below M1 but were not compared,
so a cell swapped between its LVT and SLVT versions would have passed. ``make respin-xor`` now
compares every base layer of the kit's layer map and has not yet been run on the respin.

Sign-off's hold misses lie on the pass-through bus's chain, at ``u_pass_bus.wbus_out[195]`` and its
neighbours, which the ECO leaves alone. The flow's own extraction gives that pin the same +6.12 ps of
hold on the base and on the respin, the worst hold of both, so the miss is sign-off's reading of the
base and not an effect of the respin.

The slew misses are the base's too. The flow's own extraction gives the same slew at each of the
seven pins on the base and on the respin (432 ps at ``rebuffer74656/A``), and none of their nets is
among those that the ECO touched.

Sign-off's ``equiv`` proves all 764 outputs and the next states of all 31,979 registers equal to the
synthesis of the patched RTL (``make respin-synth``, 127,273 cells). It fails on the slices'
``scan_in`` pins, which the layout joins to chains 0 to 23 while synthesis ties them to 0. That is a
property of the base, not of the respin: the same check on R47 against its own synthesis fails on
the same 24 pins and proves everything else (243 s). The equivalence job holds those ports at 0 for
the same reason.

Sign-off's ``rtl`` check proves every output equal to the patched RTL and every register's clock
and reset. It fails on the same 24 ``scan_in`` pins, and reports the next states of 1,815 registers
as undecided, with differences elsewhere. They lie in the crossbar (1,662), the slices' links (104),
the victim selector (67) and the fill engine (6). The copy issue and the register file, where the
changes are, have none. The base has not been through this check either.

On the base of R57
------------------

R57 replaced R47 as the base (``runs/signoff_top.rst``), and the respin ran again on it (R58) with
the committed scripts. It took the same spare cells for both changes, so the ``except`` entry of
``signoff/ginan_gc-respin.toml`` stands. Its own checks pass:

.. code-block:: text

   respin-check: 445049 components in the base, 445049 after the respin
   respin-check: instances added: 0
   respin-check: instances moved: 0
   respin-check: change a: 2 spare cells (2 gates, 0 flops), within the limit of 30
   respin-check: change b: 7 spare cells (6 gates, 1 flop), within the limit of 30
   xor: passed, no difference on 12 layers below 19 in 206 s
   respin-equivalence: passed, see build/respin/equivalence/run.log

By the flow's own extraction the respin meets setup by 7.5 ps and hold by 6.9 ps, as its base does.
The sign-off checks of the sections above were not run again on R58.

On the base of R60
------------------

R60 replaced R57 as the base (``runs/signoff_top.rst``), and the respin ran again on it (R63) with
the committed scripts. It took the same spare cells for both changes, and its own checks pass:

.. code-block:: text

   respin-check: 445089 components in the base, 445089 after the respin
   respin-check: instances added: 0
   respin-check: instances moved: 0
   respin-check: change a: 2 spare cells (2 gates, 0 flops), within the limit of 30
   respin-check: change b: 7 spare cells (6 gates, 1 flop), within the limit of 30
   xor: passed, no difference on 12 layers below 19 in 155 s
   respin-equivalence: passed, see build/respin/equivalence/run.log

The changed paths keep their slack: change a's issue flop meets setup by 76.6 ps, and change b's
read data by 25.1 ps. The whole respin meets setup by 7.2 ps and hold by 11.8 ps, as its base does.

On the base of R64
------------------

R64 replaced R60 as the base, with the clock tree built round the bus fences
(``runs/clock_slew.rst``), and the respin ran again on it (R66). It took the same spare cells for
both changes, each between 3.1 and 5.7 um from its point, and its own checks pass:

.. code-block:: text

   respin-check: 443228 components in the base, 443228 after the respin
   respin-check: instances added: 0
   respin-check: instances resized: 0
   respin-check: instances moved: 0
   respin-check: change a: 2 spare cells (2 gates, 0 flops), within the limit of 30
   respin-check: change b: 7 spare cells (6 gates, 1 flop), within the limit of 30
   xor: passed, no difference on 12 layers below 19 in 146 s
   respin-equivalence: passed, see build/respin/equivalence/run.log

Change a's issue flop meets setup by 99.4 ps and change b's read data by 47.7 ps. The spare flop
meets hold by 39.7 ps at its data input and 23.0 ps at its scan input. The whole respin meets setup
by 7.9 ps and hold by 11.4 ps, as its base does.

On the base of R67
------------------

R67 takes R64's hold buffers off paths near the setup limit (``runs/signoff_top.rst``), and the
respin ran again on it (R68) with the same spare cells. Its checks pass: 442,771 components before
and after, no instance added, moved or resized, change a with 2 gates and change b with 6 gates and
the spare flop, no difference on the layers numbered below 19 (XOR, 126 s), and its netlist proved
equal to the patched RTL. The whole respin meets setup by 12.9 ps and hold by 11.4 ps, change a's
issue flop by 99.5 ps and change b's read data by 49.0 ps.

What was not run
----------------

The respin's whole sign-off was not run. Of the base's single checks only ``equiv`` was run, so the
other failures above are laid to the base by the flow's figures and by where they lie, not by a
sign-off run of R47. The
patched testbench (``make respin-bench``), the scan shift through the changed chain, flat timing
and the respin's hand-off views were not run on the respin. Sign-off's ``slack`` ran its three
corner sessions side by side and took about 16 GB for a while, and ``electrical`` ran with ``-j 2``.
Sign-off's ``routing`` holds every shape in one process beside a tile session of the router's
checker, 8.3 GB each, so it was stopped, and the respin's routing rests on the router's own check.

Since then
----------

The release run R72 (``runs/release.rst``) built the respin of R68 again byte for byte and ran its
gate count, frozen-instance check, XOR, equivalence with the patched RTL and scan shift (32 of 32
chains, chain 29 with the spare flop) as the project's checks; all passed. R73 ran the patched
testbench's bad cases (``make respin-test``), among them the base's chain record shifted through the
respin's netlist, which fails chain 29 alone. R71 ran sign-off's first nine checks on R68, ``frozen``
and ``equiv`` among them, which passed before the run was killed for memory. R72's whole sign-off of
the respin was cut off when its machine was shut down.

The release run R74 ran the respin's whole sign-off to its end on the same layout. It passed 25
checks, ``frozen``, ``equiv``, ``lvs``, ``gatesim``, ``electrical``, ``slack`` (setup +0.9 ps at SS,
hold +10.9 ps at FF), ``mutants``, ``drc``, ``ir`` and ``routing`` among them, and failed ``sdc``,
``exceptions``, ``constrained`` and ``clocks``, whose shared SDC audit session had not ended within its
120-minute time-out (``runs/release.rst``). The respin is therefore not signed off.

The release run R76 (commit ``3fac391``) built the respin once more byte for byte and passed its
gate count, XOR, equivalence and scan shift again. Its whole sign-off of the respin, the run's last
step, started at 12:44 with ``patience = 6`` and had not ended when R76 was recorded.

On the base of R85
------------------

R85 replaced R67 as the base, with the new lane and fill engine and a new synthesis of the top. Its
netlist no longer holds the gates that the earlier mapping traced, so ``make respin`` stopped before
its first edit. The respin ran again on R85 (R87) with the mapping of the section above, with four
threads. The whole target took under three minutes, the GDS merge included. It rewired these
cells:

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Change
     - Spare cells
     - Base cells rewired
   * - a
     - 2 gates: ``spare_518_ao22x1``, ``spare_518_nand2x1``, 0.6 to 0.8 um from the AO21
     - AO21 ``_208806_`` pin B, AND5 ``_177103_`` pin E
   * - b
     - 6 gates and 1 flop: ``spare_1_sdfhx1``, ``spare_1_ao22x1``, ``spare_1_nand2x1``,
       ``spare_1_invx1``, ``spare_1_nor2x1``, ``spare_510_nor2x1``, ``spare_510_ao22x1``, 2.4 to
       4.1 um from their points
     - AO32 ``_201047_`` pin A1 (read data bit 5), SI of ``u_register_file.revmap_base[33]``

The spare flop is clocked from ``clknet_leaf_2077_clk``, whose buffer is 2.4 um away, and joins
chain 29 after ``u_register_file.axi_error_sticky``. The ECO took the wires off 24 nets, the three
kits' tie nets and the clock leaf among them, and detailed routing ended without a violation in one
pass of 72 s.

Setup is at SS and hold at FF, by the flow's own extraction before and after the ECO
(``build/respin/respin.log``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Base (R85), setup / hold (ps)
     - Respin (R87), setup / hold (ps)
   * - ``issue_allowed`` D (change a)
     - +84.9 / +70.2
     - +49.4 / +70.2
   * - ``apb_read_data[5]`` D (change b)
     - +75.6 / +37.5
     - +41.8 / +37.5
   * - ``corrected_sticky`` flop D
     -
     - +319.8 / +45.6
   * - ``corrected_sticky`` flop SI
     -
     - +707.1 / +18.4
   * - next flop's SI in the chain
     -
     - +656.3 / +37.1
   * - worst of the design
     - +1.88 / +11.56
     - +1.88 / +11.56

The worst path into ``issue_allowed`` now runs from the command links' valid bits through the issue
term and the D net of ``credits[1]`` into the NAND2 and the AND5.

.. code-block:: text

   respin-check: 467756 components in the base, 467756 after the respin
   respin-check: instances added: 0
   respin-check: instances removed: 0
   respin-check: instances resized: 0
   respin-check: instances moved: 0
   respin-check: instances turned: 0
   respin-check: change a: 2 spare cells (2 gates, 0 flops), within the limit of 30
   respin-check: change b: 7 spare cells (6 gates, 1 flop), within the limit of 30
   respin-equivalence: passed, see build/respin/equivalence/run.log
   xor: passed, no difference on 15 base layers drawn, 3 more in neither file, in 393 s

The respin's netlist was proved equal to the patched RTL in 76 s (``make respin-equivalence``,
guided by the 128,667 cells of ``make respin-synth``). The same job, written by hand for the base's
netlist, the unpatched RTL and the base's synthesis, proved the base equal in 75 s.

Two mappings failed on the way. Building the whole compare from the D nets of all eight
``credits`` flops (six spare gates) left ``issue_allowed`` 72.9 ps short of setup, because those
nets arrive late from weak drivers. The first version of change b took the status read select
from the uncorrectable bit's own OAI22 set gate, whose OR group also holds QN, and the equivalence
job with that netlist ended without an answer at its 480 s budget (exit 2). The script now passes
over inverting gates there and stops unless exactly one read select remains.

The XOR compared every base layer of the kit's layer map, the first such run on the respin. It ran
as the command of ``make respin-xor``, started by hand beside the scan shift, because two make
goals of the respin at once race on its input record. The bad cases of the respin's checks (``make
respin-test``) failed as they must: one cell moved one site, a limit of one gate, a missing netlist,
one cell shifted in the GDS and a missing GDS, and the XOR's own cases on the kit's cells passed.
That target itself failed, because its case of the base's chain record needs the scan shift's
verdict, which was missing when it ran.

Each of the script's new structure checks was seen to stop it once, on a copy of R85's database
with one pin rewired and the ECO run by hand on that copy:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pin rewired in the copy
     - Error of ``eco/respin.tcl``
   * - ``issue_allowed`` D to the D net of ``credits[0]``
     - ``issue_allowed is not set by an AO21 of the zero compare and bit 0 of the next count``
   * - AO21 ``_208806_`` A1 to the AND5's output, without its inverter
     - ``the zero compare of issue_allowed is not an inverted AND5``
   * - OAI22 ``_190965_`` B1 to the inverse of ``local_reset``
     - ``the sticky bits' reset is not local_reset``
   * - AO21 ``_189896_`` A1 to ``access_data[5]`` in place of ``access_data[6]``
     - ``no status write term at the uncorrectable sticky bit``
   * - OA332 ``_200391_`` B1 (bit 5's read value) to the uncorrectable bit's QN
     - ``2 status read selects at the uncorrectable bit's read gate``

The scan shift (``make respin-scan-shift``, 10,192 cycles through 32 chains) failed on R87 without
a verdict on any chain. Its simulation ran beside other jobs, reached cycle 8,000 and was stopped by
the script's own time-out of 3,600 s, so every chain reports no result. It must run again on a
quieter machine. The chain record places the spare flop in chain 29, which holds 3,779 flops. The
case of the base's chain record was started by hand beside it and stopped unfinished.

Not run on R87: sign-off, the patched testbench (``make respin-bench``), the hand-off views and
flat timing.

On the base of R94
------------------

R94 replaced R85 as the base. Its synthesis is the same, so the respin ran again unchanged (R95,
at 107ba03, on four threads). It took the same
nine spare cells as R87 and rewired the same four base cells. The spare flop is now clocked from
``clknet_leaf_2287_clk``, whose buffer is 2.2 um away, and joins chain 29 after
``u_register_file.axi_error_sticky`` again. The ECO took the wires off 24 nets, and detailed
routing ended without a violation in 45 s. The whole target took about two minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Base (R94), setup / hold (ps)
     - Respin (R95), setup / hold (ps)
   * - ``issue_allowed`` D (change a)
     - +85.9 / +76.5
     - +67.9 / +79.8
   * - ``apb_read_data[5]`` D (change b)
     - +145.3 / +36.4
     - +107.0 / +36.4
   * - ``corrected_sticky`` flop D
     -
     - +277.3 / +54.0
   * - ``corrected_sticky`` flop SI
     -
     - +708.1 / +19.2
   * - next flop's SI in the chain
     -
     - +653.4 / +38.5
   * - worst of the design
     - +12.38 / +11.28
     - +12.38 / +11.28

.. code-block:: text

   respin-check: 462171 components in the base, 462171 after the respin
   respin-check: instances added: 0
   respin-check: instances removed: 0
   respin-check: instances resized: 0
   respin-check: instances moved: 0
   respin-check: instances turned: 0
   respin-check: change a: 2 spare cells (2 gates, 0 flops), within the limit of 30
   respin-check: change b: 7 spare cells (6 gates, 1 flop), within the limit of 30
   respin-equivalence: passed, see build/respin/equivalence/run.log
   xor: passed, no difference on 15 base layers drawn, 3 more in neither file, in 370 s

The equivalence job proved the respin's netlist equal to the patched RTL in about two minutes. The
``except`` entry of ``signoff/ginan_gc-respin.toml`` still names ``spare_1_sdfhx1``, and its reason
now names the new clock leaf.

On the base of R97
------------------

R97 repaired the top's data slew in its timing ECO (``runs/hierarchy.rst``), and the respin ran again
on it (R98, at ``3b42639``). It took the same nine spare cells, rewired the same four base cells and
clocked the spare flop from ``clknet_leaf_2287_clk`` again, so the ``except`` entry stands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Base (R97), setup / hold (ps)
     - Respin (R98), setup / hold (ps)
   * - ``issue_allowed`` D (change a)
     - +86.1 / +76.5
     - +68.1 / +79.8
   * - ``apb_read_data[5]`` D (change b)
     - +145.3 / +36.4
     - +106.8 / +36.4
   * - ``corrected_sticky`` flop D
     -
     - +275.7 / +54.0
   * - ``corrected_sticky`` flop SI
     -
     - +708.1 / +19.2
   * - next flop's SI in the chain
     -
     - +653.1 / +38.8
   * - worst of the design
     - +12.38 / +11.28
     - +12.38 / +11.28

.. code-block:: text

   respin-check: 462170 components in the base, 462170 after the respin
   respin-check: instances added: 0
   respin-check: instances removed: 0
   respin-check: instances resized: 0
   respin-check: instances moved: 0
   respin-check: instances turned: 0
   respin-check: passed, 2 changes on spare cells and every base instance in place
   respin-equivalence: passed, see build/respin/equivalence/run.log
   xor: passed, no difference on 15 base layers drawn, 3 more in neither file, in 362 s

Detailed routing of the 24 rerouted nets ended without a violation in 34 s, and the equivalence job
proved the netlist equal to the patched RTL in under two minutes. The scan shift through the routed
netlists of both levels (``make respin-scan-shift``, 9,738 cycles, 4,199 s) passed on all 32 chains,
chain 29 with the spare flop among them at 4,558 flops. The whole sign-off of R98 is R100
(``runs/release.rst``), which failed only on four pending rows that no longer applied.

The respin on R109
------------------

``make DESIGN=ginan_gc views`` on R109 (commit ``8a89dc8``), whose respin step runs
``eco/respin.tcl`` on the top's ECO database, stopped in the search for change a's gates before any
edit:

.. code-block:: text

   Error: respin.tcl, 265 respin: 2 inputs of _204380_ (AO21x1_ASAP7_75t_R) pass the test expr {$net ne $::next_0 && [lsearch -exact $::reset_nets $net] < 0}

The search looks for the AO21 that sets ``u_copy_issue.issue_allowed`` from the zero compare and bit 0
of the next count, and expects exactly one of its inputs to be neither that bit nor a reset net.
Synthesis of the same RTL over the new slice's views takes that gate's reset term from another copy
of the reset net, so two inputs passed the test. The search now tells the zero compare by the
inverted AND5 that drives it (``da9cec9``), and R111 ran the respin on R109 with it:

.. code-block:: text

   respin: change a at _204380_ and _169025_, bit 1 test _071470_, next count bits 1 and 0 _097593_ _107038_
   respin: change b at _202463_, reset net19236, status write _082836_, access bit _038721_, read select inverted _082926_, read value _105144_
   respin-check: passed, 2 changes on spare cells and every base instance in place
   xor: passed, no difference on 15 base layers drawn, 3 more in neither file, in 366 s

Change a takes an AO22 and a NAND2 of kit 486, and change b the spare flop and four gates of kit 1
and a NOR2 and an AO22 of kit 488. Hold stays at +11.4 ps, but setup at ``issue_allowed`` falls from +115.5 ps to
-3.8 ps: the NAND2 reads the D nets of ``credits[1]`` and ``credits[0]``, which carry the reset, so
the path from ``u_core_reset.u_sync.stage2`` through the reset tree and the next count's AO32 now
also passes the NAND2, the AND5 and the AO21. On R98 the same change kept +68.1 ps. The miss stands in
the pending rows until R113. The equivalence job proved R111 equal to the patched RTL.

The AND5's bit 1 test needs no signal at all, because the AO21 already ORs in the AO22's term of
the same two bits. R113 (``make DESIGN=ginan_gc respin respin-check respin-xor respin-equivalence``)
therefore leaves the NAND2's inputs on its kit's tie-low net, so that it gives a constant 1, and
takes the NAND2 nearest the AND5. The gate count check counted a change as one group of cells that
share nets, and failed R113's first check with "changed cells ['_169025_', 'spare_509_nand2x1']
match no recorded change". It now counts a change over every group whose spare cells its record
names, and a record that leaves out the NAND2, or names a spare that no change uses, fails it
(``tests/respin/test_respin_checks.sh``).

.. code-block:: text

   respin: change a takes spare_486_ao22x1, 3.2 um from its point
   respin: change a takes spare_509_nand2x1, 7.0 um from its point
   respin slack: a issue_allowed u_copy_issue.issue_allowed$_DFF_P_/D setup 107.8 ps hold 67.7 ps
   respin slack: b read data u_register_file.apb_read_data\[5\]$_DFFE_PP_/D setup 146.4 ps hold 66.0 ps
   respin slack: b sticky next spare_1_sdfhx1/D setup 335.6 ps hold 46.6 ps
   respin: spare_1_sdfhx1 joins clock leaf clknet_leaf_1326_clk, whose buffer is 1.4 um away
   respin-check: change a: 2 spare cells (2 gates, 0 flops), within the limit of 30: 1 AO22x1_ASAP7_75t_L, 1 NAND2x1_ASAP7_75t_L; base cells rewired: _169025_ _204380_
   respin-check: passed, 2 changes on spare cells and every base instance in place
   xor: passed, no difference on 15 base layers drawn, 3 more in neither file, in 251 s
   respin-equivalence: passed, see build/respin/equivalence/run.log

The respin's worst slack in the flow is then the base's, +12.2 ps at SS and +11.4 ps at FF, and
detailed routing of the 24 touched nets left no violation. The spare flop's clock leaf is
``clknet_leaf_1326_clk``, which the ``except`` reason of ``signoff/ginan_gc-respin.toml`` now names.

``make DESIGN=ginan_gc THREADS=4 respin-scan-shift`` shifted all 32 chains of R113's netlist, with
the slices' chains in their own routed netlists, without error (3,065 s). Chain 29 now holds 4,558
flops, the spare flop among them. ``make respin-views`` wrote R113's hand-off views and read them
back: the written ``func`` SDC gives +13.89 ps of setup and +11.43 ps of hold, as the source SDC does,
and each corner's model has its own clock-to-output. ``make DESIGN=ginan_gc THREADS=4 respin-test`` then failed every
bad case as it must, the two new change records among them, and the base's chain record fails chain
29 alone on R113's netlist.
