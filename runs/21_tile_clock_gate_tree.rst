Tile clock tree: the clock gates' branch
========================================

Flat timing's clock-slew item counts every pin of the clock trees, and the
tile's own tree is over the kit's 60 ps at SS on ten leaf-buffer inputs
(62.6 to 75.4 ps, found in run 15). This run finds which branch they are
on and tries the clock-tree builder's settings on the tile's placement,
judged at global route. It starts from the release build's tile placement
(commit 918a9cb), in scratch folders, at 2 threads while the release build
ran. Nothing here is in the flow: the tile is signed off as it is, and a
new tile tree means a new tile, new views and a new engine.

Where the slew is
-----------------

The builder gives the tile two trees: the registers' (``clk_regs``, 2,534
sinks) and one for the 80 clock gates of the two lanes' scratchpads, which
it treats as macros (``clk``, 80 sinks). All ten pins over the limit on
the routed tile are inputs of the gate tree's leaf buffers. Two level-one
buffers drive ten leaf buffers each over about 25 um:

::

    clkbuf_1_1__f_clk/A        slew 17.6 ps  arrival 55.3
    clkbuf_1_1__f_clk/Y        slew 43.3 ps  arrival 79.7
    clkbuf_leaf_1_clk/A        slew 75.4 ps  arrival 101.8
    clkbuf_leaf_9_clk/A        slew 70.0 ps  arrival 99.3

    Net clknet_1_1__leaf_clk
     Pin capacitance: 16.88-22.58
     Wire capacitance: 9.42-9.42
     Number of loads: 10

The BUFx12f's own output is at 43.3 ps, and the net's wire adds up to
32 ps to its far loads.

Settings tried
--------------

Each line is the clock-tree stage from the tile's placement with one
change, then a global route with the flow's layer adjustments and the
tree's slew from the global-route parasitics at SS. The released tile's
tree reads 57.4 ps at the worst gate-tree leaf input this way against
75.4 ps routed and extracted, so the estimate is about 18 ps short on
this branch; it reads the registers' leaf inputs up to 67.0 ps, which
routed stay under 57.6 ps.

.. list-table::
   :header-rows: 1

   * - Change
     - Gate tree's worst leaf input (global route)
     - Worst pin of the whole tree (global route)
     - Skew at SS (placement estimate)
   * - none (the released tile's stage)
     - 57.4 ps
     - 67.0 ps, a register leaf input
     - 21.1 ps
   * - ``-distance_between_buffers 30``
     - 57.4 ps
     - 67.0 ps
     - 21.2 ps
   * - register clusters within 20 um (30 before)
     - 57.4 ps
     - 65.2 ps
     - 20.5 ps
   * - ``-macro_clustering_size 8`` (4 by default)
     - 36.4 ps
     - 67.0 ps, a register leaf input
     - 22.3 ps
   * - ``-macro_clustering_size 16``
     - 24.6 ps
     - 76.7 ps, at the clock gates' own ``CLK`` pins
     - 29.9 ps

With eight gates a leaf buffer, the gate tree has half the leaf buffers,
and its worst leaf input reads 36.4 ps, which with the 18 ps that the
estimate misses here comes to about 54 ps; with sixteen, the leaf nets
themselves go over. Insertion stays at 213.7 ps at SS (213.8 ps before).

Result
------

``-macro_clustering_size 8`` is the setting for the tile's next tree. It
was not routed: a tile route beside the release build's engine route does
not fit in memory. Its routed slew, and the engine's long fifth-level
nets, which are the larger part of flat timing's miss (127.0 ps at SS),
stay open.
