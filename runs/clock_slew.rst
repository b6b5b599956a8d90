Clock slew at the pass-through stages, runs R48 to R54
======================================================

The top's clock report of R47 fails on slew: 117 of 39,345 clock pins are over the 60 ps limit at SS,
all of them clock pins of the pass-through stages' flops, the worst 138.7 ps at
``u_pass_bus.wbus_out[507]``. Each stage is fenced into its bus channel, an exclusive region of 6 um
that runs the full height of the die between two slice columns. The tree builder places each leaf
buffer at the middle of its cluster, which lies in the channel, and legalization then carries it out
of the fence to the nearest free row. Between the slices that row is far away: the leaf buffer of
``wbus_out[507]`` sat 114 um from its only flop.

Four attempts moved the tree's buffers into the fences. None gave a layout that routes clean, meets
timing and passes the clock report together, so the top stays at R47 and the miss stays in
``signoff/pending`` (``top-clock-slew``).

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
