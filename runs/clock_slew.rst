Clock slew at the pass-through stages, runs R48 to R64
======================================================

The top's clock report of R47 fails on slew: 117 of 39,345 clock pins are over the 60 ps limit at SS,
all of them clock pins of the pass-through stages' flops, the worst 138.7 ps at
``u_pass_bus.wbus_out[507]``. Each stage is fenced into its bus channel, an exclusive region of 6 um
that runs the full height of the die between two slice columns. The tree builder places each leaf
buffer at the middle of its cluster, which lies in the channel, and legalization then carries it out
of the fence to the nearest free row. Between the slices that row is far away: the leaf buffer of
``wbus_out[507]`` sat 114 um from its only flop.

Four attempts moved the tree's buffers into the fences after the tree was built. None gave a layout
that routes clean, meets timing and passes the clock report together. The fifth (R61) builds the
tree with the fences lifted, and R64 carries it into the top's layout with R60's ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Where the buffers joined the fences
     - Result
   * - R48
     - at the tree stage, every clock buffer with at least half of its sinks in a fence (281 west,
       405 east), before legalization
     - tree stage setup -159.3 ps (R44: -122.9 ps); detailed route left 7 V6 cut-spacing markers by
       the north and south edges, and 1 after four more rounds that took the flagged nets' wires off
       and routed them again with other router seeds, also with the nets round each marker; stopped
   * - R51, R52
     - in the timing ECO, after its repair
     - four pin opens by the north edge after five rounds of rerouting the flagged nets; with the
       nets round each marker and another seed the route closed in the third round, but setup missed
       by 56.6 ps and hold by 61.6 ps, because the repair ran before the move
   * - R53
     - in a stage of its own on the routed layout (686 leaf buffers, 756 nets routed again, no
       violations), then the timing ECO
     - setup -39.8 ps (TNS -228 ps) at the bus's output pins, hold +2.5 ps; 769 clock pins over
       the limit, the worst 294.4 ps at the moved leaves' inputs, and 133 flop clock pins, the worst
       122.6 ps
   * - R54
     - as R53, and each buffer above them whose sinks were mostly fenced (823 buffers)
     - before the ECO setup -398 ps and hold -473 ps; stopped

The routed moves show the cause. A leaf moved into the channel takes its input net along: in R53 the
leaf ``clkbuf_leaf_642_clk`` took 145 ps with 294 ps of slew at its input, so the bus's output paths
launched about 100 ps late. Moving the levels above as well drags nets that also serve flops outside
the channel. The tree has to be built with the fences in view, so that the channel's subtrees are
clustered and buffered inside them; R48 did that, but its routing changed enough to leave cut-spacing
markers on a few long nets along the die's north and south edges, where M6 over the slices is
crowded, and neither rerouting with other seeds nor taking in the neighbouring nets cleared the last
one.

Each attempt was judged on its own layout database. R53's clock figures come from the project's clock
report script at func SS alone. The route of R51 reproduced R45 byte for byte, and with the committed
scripts the build folder holds R47 again.

The tree built round the fences (R61)
-------------------------------------

The tree builder legalizes its own buffers and keeps them out of every region, exclusive, inclusive
or suggested alike. On R57's placement, with the two bus fences standing, it gave 634 of the
channels' flops a leaf buffer each in the nearest free rows, the strips at the west edge and between
slice columns 1 and 2, 111 to 116 um from their flops, and some of its subtrees fed both channels
from the middle strip. Moving the buffers into the fences afterwards, by R48's rule or placed at
their loads, left 90 to 118 clock pins over 60 ps at placement estimates, the worst about 250 ps,
because the long wires only moved up to the nets above the leaves.

``flow/ginan_gc/clock.tcl`` now lifts both regions while the tree is built and puts them back, with
the same boxes, type and members, right after. Each tree buffer then joins the fence it stands in, or
else the fence that holds most of the registers below it. Counting registers rather than the
buffer's own loads keeps the shared trunks out, which R54 had dragged in. The builder clustered and
buffered the channels' flops inside the channels, 162 buffers joined (80 west, 82 east), and
legalization moved none by more than 0.5 um. The stage stops if a fenced register's clock driver
stands more than a cluster diameter (20 um) away. Here the farthest is 14.1 um, and with the fences
left standing the check stops the stage on 119 registers, the farthest 114.3 um away.

The route closed without markers in its first detailed routing, in 194 s against 523 s for R57's
placement, and the global route ended with one gcell edge over its free tracks, as R57's did. The
routed clock had one branch over the limit, ``clknet_9_6_0_clk`` in the band at 71 to 96 ps on seven
buffer inputs, and the timing ECO missed setup by 16.8 ps. Three steps were added to
``flow/eco.tcl``, each on what the routed paths showed:

* A tree buffer whose routed net leaves a load over 55 ps gets a copy on the same input, which takes
  the far half of its loads. This cleared the branch.
* Hold buffers on the worst path of a failing setup endpoint are taken out where every path through
  them keeps the hold margin. After the split, 75 of the 80 failing endpoints carried such buffers
  with 50 to 120 ps of hold slack at FF, and the setup repair took none out.
* Gates on paths that still miss setup after the repair are swapped to their SLVT twins. The victim
  selector's comparator (``second_score`` to ``first_above``) missed by 16.5 ps with LVT gates, where
  R57's layout met the same path by 35.4 ps with SLVT gates on it.

.. code-block:: text

   eco: clkbuf_9_6_0_clk had 96.0 ps of clock slew, 4 of 8 loads moved to clkbuf_9_6_0_clk_split
   eco: 138 of 147 hold buffers on failing setup paths taken out
   eco: 57 gates on paths that miss setup swapped to SLVT
   func  SS     clk   | 31881  407.2  420.8  430.9   23.7      13.6 |    4  413.3  418.9  423.5 |    4  377.6  382.9  387.3 |     8  205.4  210.1  215.5 | 37843   52.4   60.0     0     0 | pass

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Before
     - R61
   * - clock tree
     - setup WNS / TNS (ps)
     - -156.3 / -7,895
     - -111.0 / -2,734
   * - clock tree
     - hold (ps)
     - +2.6
     - +12.0
   * - clock tree
     - clock pins over 60 ps at SS, placement estimates
     - 609, worst 97.3 ps
     - 0, worst 52.0 ps
   * - detailed route
     - setup WNS / TNS, hold (ps)
     - -12.5 / -21.6, -0.8
     - -31.0 / -619, -3.6
   * - detailed route
     - router markers
     - 0
     - 0
   * - timing ECO
     - setup WNS / TNS, hold (ps)
     - +7.5 / 0, +6.9
     - +7.9 / 0, +6.3
   * - timing ECO
     - clock pins over 60 ps at SS, worst
     - 117, 138.7 ps
     - 0, 52.4 ps
   * - timing ECO
     - flop skew at SS (ps)
     - 56.4
     - 23.7
   * - timing ECO
     - area (um2)
     - 152,153
     - 152,188

The left column is the flow before R61 on the same placement: its tree and route stages as the build
folder holds them, and R57's ECO. The ECO was run four times on R61's routed layout, and each added
step was kept:

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Clock pins over 60 ps
   * - as before R61
     - -16.8 / -50
     - +6.3
     - 7, worst 96.0 ps
   * - with the clock split
     - -33.1 / -859
     - +6.3
     - 0
   * - and the hold buffers taken out
     - -16.5 / -16.5
     - +6.3
     - 0
   * - and the SLVT swap
     - +7.9 / 0
     - +6.3
     - 0

The setup repair's own steps decide much of the spread between these rows. In the second pass of
the last run it buffered 2,083 nets and reached +7.9 ps, while in the first pass it took the same
kind of step back. The final slack is therefore a single draw, not a margin that holds between runs.

One further ECO run stopped on an error of its own script, because the list of locked cells still
held the hold buffers taken out, and was run again after the fix.

Not run or not checked: sign-off and its clock, slack and electrical checks, equivalence of the
ECO's netlist, flat timing with the slices, GDS and pictures, the scan shift test, and the clock
report's figures before the ECO other than those above. The three ECO steps were tried only on this
layout. Taking out hold buffers leaves those endpoints at the flow's hold margin at FF, and sign-off
has read hold below the flow's figure before (R59, -4.3 ps against the flow's +6.9 ps).

With R60's ECO (R64)
--------------------

R64 is R61's tree and route with the timing ECO of R60 and R61 together: the M6 straps across the
slices' middles, the channel repeaters and the fenced data pads of R60, and the clock split, the hold
buffers taken out and the SLVT swap of R61. The first pass split one branch, took out 138 hold
buffers, buffered 21 channel crossings, swapped 57 gates and padded 309 fenced inputs. The second pass
took out 31 more hold buffers and padded 9 inputs. The router left no violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Clock pins over 60 ps at SS, worst
     - Cell area (um2)
   * - R60
     - +7.2
     - +11.8
     - 117, 138.7 ps
     - 152,159
   * - R61
     - +7.9
     - +6.3
     - 0, 52.4 ps
     - 152,188
   * - R64
     - +7.9
     - +11.5
     - 0, 52.4 ps
     - 152,202

``make DESIGN=ginan_gc eco`` built R64 from the committed scripts, and a second checkout gave the same
tree-stage, routed and ECO DEFs byte for byte. The project's clock report passes on R64 in both modes
at every corner (worst 52.4 ps at SS, 23.9 ps of flop skew, 407 to 431 ps of latency), and flat timing
with the slice of R41 passes in both modes (setup +9.2 ps at SS, hold +11.4 ps at FF).
