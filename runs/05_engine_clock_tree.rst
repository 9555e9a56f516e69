Engine clock tree
=================

The engine's clock tree was built three times on the placed engine, with
the tile's timing views written from the tile after its own clock tree
(``flow/views.tcl`` on ``5_cts.odb`` with placement parasitics), since the
routed tile was not finished. Each trial stopped after the tree and its
report, before timing repair. Figures are at the slow corner (SS) unless
marked FF, midway between early and late arrival.

Trial A: the builder's own tree
-------------------------------

``clock_tree_synthesis`` on the whole net, the SRAM clock pins hung on the
nearest leaf net of the register tree afterwards. The builder put the eight
tile pins on a macro tree of three levels and balanced it against the
register tree with seven delay buffers at the root. Its leaf nets each
joined a left and a right tile pin across the spine::

    u_tile_3/clk  slew 486.3 ps   arrival 342.5 ps
    u_tile_7/clk  slew 484.3 ps   arrival 341.8 ps
    u_tile_2/clk  slew  77.3 ps   arrival 286.7 ps
    clknet_1_1_1_clk: driver clkbuf_1_1_1_clk, 161.1 ps of wire to u_tile_3/clk (FF)

The SRAMs' 25 fF clock pins on leaf nets raised the flops' clock-pin slew
on those nets to 100 ps. The tile pins differed by 64 ps, and the tree left
a hold miss of 10.6 ps at FF on ``u_tile_3/drn_ready[1]`` that repair could
not reach.

Trial B: one macro to a cluster
-------------------------------

``-macro_clustering_size 1 -macro_clustering_max_diameter 10
-distance_between_buffers 50``, and each SRAM behind a clock buffer of its
own beside its pin, fed from the net that feeds the nearest leaf buffer.
The flops' clock-pin slew fell to 42.7 ps, but three tile pins still had
226 to 309 ps of slew, as the builder's repair buffers (``max_length*``,
``wire*``) drove a tile pin and a distant delay buffer from one net. Tile
flops spread from 422.4 to 512.6 ps and the engine's flops reached
535.8 ps, 113 ps apart.

Trial C: a branch for each tile
-------------------------------

The tile pins are taken off the net before the builder runs. Each gets a
chain of ``BUFx12f`` from the clock pin, one every 40 um or less, along the
channel beside the pin and down the channel between its tile column and
the SRAMs (5 to 9 buffers). Then, at the slow corner, buffers beside each
tile pin bring it to the latest tile pin, and buffers at the clock pin
delay the builder's tree until the engine's flops meet the tile pins'
arrival plus the tile's own insertion delay (``flow/cts.tcl``)::

    cts: round 0, tile pins at 281.0 ps, registers' mean at 454.9 ps, 27 delay buffers
    cts: round 1, tile pins at 279.5 ps, registers' mean at 454.9 ps, 4 delay buffers
    cts: round 2, tile pins at 279.5 ps, registers' mean at 454.9 ps, 0 delay buffers
    clock_SS               496.8 ps, skew 62.8 ps over 8069 sinks
    clock_FF               324.4 ps, skew 55.3 ps over 8069 sinks
    clock_pin_slew         42.8 ps
    tile_clock_SS          275.6 to 279.5 ps at the pins, tile flops 429.2 to 467.1 ps
    tile_clock_FF          165.8 to 171.3 ps at the pins, tile flops 257.4 to 287.7 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Trial A
     - Trial B
     - Trial C
   * - slew at the tile pins
     - 77 to 486 ps
     - 19 to 309 ps
     - 19 to 20 ps
   * - tile pins' arrival
     - 279 to 343 ps
     - 269 to 325 ps
     - 275.6 to 279.5 ps
   * - engine flops' latest arrival
     - 514.3 ps
     - 535.8 ps
     - 496.8 ps
   * - flops and tiles together
     - about 430 to 531 ps
     - 422.4 to 535.8 ps
     - 429.2 to 496.8 ps
   * - worst clock-pin slew at a flop
     - 100 ps
     - 42.7 ps
     - 42.8 ps

Trial C is the flow's tree. The tile flops' figures add the tile view's
insertion delay (153.7 to 187.6 ps at SS) to the pin arrival; they are
estimates until the flat timing of the routed levels measures every flop.
The tree was not rebuilt on the routed tile's views in this record.
