Engine clock tree: changes tried on the fifth-level nets
========================================================

Flat timing fails on clock-tree slew alone, and the larger part of the
miss lies on the engine's own tree: fifth-level nets from one BUFx12f to up
to 17 leaf buffers, the clock port's net behind the SDC's driving cell and
the TAP's INVx1 (runs 13 to 16). This run tries changes to the tree inside
the clock-tree stage, ahead of the tiles' balancing, so that everything
after it is built on the changed tree. Each change runs the stage from the
release build's placement (commit 8ebd213, fifth part of run 19) in a
scratch folder at 2 or 3 threads beside the release build, then a global
route with the flow's layer adjustments, and the tree's slew is read on
the global-route estimate at SS over every pin of every clock tree, as
flat timing walks them. Nothing here is in the flow.

The estimate reads the release build's own tree at 133.3 ps at the worst
leaf-buffer input, against 127.0 ps routed and extracted on run 14's tree,
so on these long nets it is close to the routed figure.

Where the slew is
-----------------

The tree has 285 leaf clusters fed by 32 fifth-level nets. The worst nets
are of two kinds:

* Four clusters of four lockup latches each stand at the die's corners and
  edges, beside the tiles' scan ports (``scan_lockup_*`` at x = 6 and
  x = 220 um). Their leaf buffers are fed from fifth-level drivers in the
  spine about 90 um away, and the global router takes those wires around
  the tiles, 138 um for a 70 um span.
* Fifth-level drivers stand off the middle of their loads, and some nets
  carry up to 17 leaf buffers (``clknet_5_12_0_clk``, ``clknet_5_11_0_clk``
  with its driver at y = 130 um and its loads at 157 to 190 um).

::

    clknet_5_5_0_clk  DRV clkbuf_5_5_0_clk (97,77)
                      load clkbuf_leaf_283_clk (6,117)  4 sinks: scan_lockup_4_0 ...
    clknet_5_2_0_clk  DRV clkbuf_5_2_0_clk (127,34)
                      load clkbuf_leaf_173_clk (220,4)  4 sinks: scan_lockup_19_0 ...

Every change below also puts a BUFx12f beside the clock port for its nine
loads, upsizes the TAP's inverter ``u_tap.c2706_`` to INVx4, and (from C
on) spreads the root's delay chain evenly from the clock pin to the tree's
root, whose last buffer otherwise drives 120 um to ``clkbuf_0_clk``.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - Change to the stage
     - Tree pins over 60 ps
     - Worst tree pin
     - Register skew at SS
     - Hold at FF
   * - none (the release build's stage)
     - 251 of 9,523
     - 133.3 ps, a leaf buffer's input
     - 101.9 ps
     - -15.0 ps
   * - A: every feed net's leaf buffers in groups of 4 within 30 um, each
       group behind a BUFx12f (one stage more for every leaf)
     - 50
     - 118.0 ps, a group buffer's input
     - 117.2 ps
     - -13.7 ps
   * - B: as A, groups of 6 within 40 um
     - 51
     - 118.0 ps
     - 115.4 ps
     - -13.9 ps
   * - C: a chain of buffers, one every 60 um at most, to every load over
       45 um from its driver
     - 190
     - 109.7 ps, inside a chain
     - 162.5 ps
     - -14.6 ps
   * - D: as C, loads over 40 um, a buffer every 45 um
     - 168
     - 109.7 ps
     - 187.4 ps
     - -12.6 ps
   * - E: no buffer added; a leaf buffer over 60 um from its feed's driver
       moves halfway there, and each feed's driver to the centre of its
       loads' box
     - 189
     - 96.1 ps, on a feed net with 17 leaf buffers
     - 85.1 ps
     - -2.8 ps
   * - F: copies of each feed's driver on the net above, one for each group
       of 8 leaf buffers within 60 um
     - 109
     - 222.0 ps, on the net above the copies
     - 131.2 ps
     - -48.5 ps
   * - G: as F, groups of 6 within 45 um
     - 125
     - 310.5 ps
     - 161.9 ps
     - -81.2 ps
   * - H: copies only where a feed has more than 12 leaf buffers, then E
     - 190
     - 175.1 ps, at flop clock pins of a moved leaf buffer
     - 139.4 ps
     - -37.0 ps
   * - I: E with BUFx6f leaf buffers
     - 652
     - 93.8 ps; 8,230 pins over 45 ps
     - 110.0 ps
     - -21.8 ps

   * - J: E, with chains of buffers (one every 60 um at most) only to the
       four lockup-latch clusters
     - 196
     - 109.8 ps, inside a chain around a tile
     - 165.1 ps
     - -5.6 ps

Skew and hold are the global-route estimate's, at SS and FF, over the
engine's 8,069 register and SRAM sinks. Run 14's routed tree, from the
same kind of stage, read 89.7 ps of flat skew against the estimate's
101.9 ps here.

Reading
-------

A stage more under every leaf (A, B) cuts the count of pins over the limit
by four fifths but not the worst nets, whose length is between the
fifth-level driver and the group buffers, and the extra stage does not
arrive evenly: skew rises by 15 ps. Chains to the far loads (C, D) add one
or two buffer delays to those loads only, and skew rises by 60 to 85 ps.
Copies of the drivers (F, G, H) move the load onto the net above, which
the builder had sized for two to four loads. Moving the buffers without
adding any (E) is the one change that improves skew (85.1 ps) and hold
(-2.8 ps at FF), and it takes the worst pin from 133.3 to 96.1 ps, still
well over 60 ps. Weaker leaf buffers (I) halve the load on the fifth-level
nets but put the leaf nets over the limit. Chains to the lockup latches
alone (J) show that the latches count among the skew's sinks: they arrive
80 ps late behind the chains, and the chains' own 60 um steps, laid around
the tiles, still read 110 ps.

What limits these changes is the builder's topology: it stops dividing
the die at 15 sinks a region, a figure that only a fanout limit on the
whole design can lower, and that limit also caps the leaf clusters, which
at 20 flops within 20 um gave 122 ps of skew at the engine (the comment on the leaf clusters in the flow's back-end settings). The
lockup latches at the die's edges need their own branches, and the spine
a tree of its own along the strip (a trunk with taps, the builder run on
the tap nets), balanced as the tile branches are. None of that was built
here, and no change was routed.
