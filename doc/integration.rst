Integration notes
=================

The chip carries 24 copies of ``sae_engine``. Each copy is a hard macro of
225.936 x 457.380 um that holds its own eight ``sae_tile`` copies and 16
SRAM banks. You place it as a block, connect its supplies from the bump
array and balance its ``clk`` pin with the other engines' pins.

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/``, with a ``MANIFEST.sha256`` of every file. The tile's
views come from its signed-off layout. The engine's come from a routed
layout that is not signed off yet; its open items, among them hold in the
test modes at the register port and the VSS drop, are listed in the README.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>/6_final.gds``
     - layout; the engine's GDS holds the tile's layout and leaves the SRAM
       cells empty, as the kit has an abstract of ``fakeram_256x64`` and no
       layout
   * - ``<level>/<level>.lef``
     - abstract, with every routing layer up to the level's top obstructed
   * - ``<level>/<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session with only its own corner
       loaded
   * - ``<level>/6_final.v``
     - gate netlist without fillers and taps
   * - ``<level>/6_final.spef``
     - extracted parasitics
   * - ``<level>/sdc/<mode>.sdc``
     - constraints of the modes ``func``, ``shift``, ``capture`` and
       ``mbist``
   * - ``<level>/scan_chains.txt``
     - chain definitions, described in the scan chapter
   * - ``interface.rst``, ``scan.rst``
     - ports, register map, TAP instructions and data registers, scan chains

The constraints source ``/opt/signoff/sdc.tcl`` for the procedure
``at_mean_arrival``, which places the port delays against the mean clock
arrival at the registers. Give your timer that file, or replace the
procedure's result with ``-clock clk`` and the clock latency that your tree
gives the engine's pin.

Supplies
--------

``VDD`` and ``VSS`` stand on M9 straps of 1.6 um at a 5.2 um pitch across
the whole block. The block's grid was designed and its drop judged with the
supplies entering at 16 um bump pads on a 50 um array whose columns stand
over the two SRAM columns, alternating ``VDD`` and ``VSS``. Keep that
array, or an equal one, over every engine.

Clock
-----

The insertion delay from the ``clk`` pin to every flop and SRAM, inside the
tiles too, is at most 595 ps at the slow corner, so that every engine can
balance to one root. ``cfg_clk`` and ``tck`` are asynchronous to ``clk``
and to each other, and have no insertion limit.

Test
----

The engine has 32 scan chains, from ``scan_in[c]`` to ``scan_out[c]``,
shifted at 100 MHz with ``scan_en`` high while the TAP holds the ``SCAN``
instruction. MBIST and its results are reached through the TAP or the
register port, as the interface chapter describes.
