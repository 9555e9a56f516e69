Integration notes
=================

The chip carries 24 copies of ``sae_engine``. Each copy is a hard macro of
225.072 x 455.220 um that holds its own eight ``sae_tile`` copies and 16
SRAM banks. You place it as a block, connect its supplies from the bump
array and balance its ``clk`` pin with the other engines' pins.

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/``, with a ``MANIFEST.sha256`` of every file. The figures
below are of run 24, whose tile and engine the sign-off command passes
(``SIGNOFF PASS`` at both levels). That layout was built on commits
48f1b8b, 395e1f0 and ccfebea; the engine that the committed flow builds
has not been signed off, so ``make handoff`` at the head does not give run
24's engine. Flat timing's clock-slew miss on run 24's layout is open, and
no release has been made; the README lists what is open.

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
   * - ``<level>/sdc/<mode>_<corner>.sdc``
     - constraints of the modes ``func``, ``shift``, ``capture`` and
       ``mbist`` at SS, TT and FF, written from the final database with every
       port delay resolved to a number, so that they source no other file
   * - ``<level>/sdc/<mode>.sdc``
     - the source constraints, which place the port delays against the
       mean clock arrival at the registers through ``at_mean_arrival``
   * - ``<level>/scan_chains.def``
     - chain definitions, described in the Scan document, section Chain
       definition
   * - ``interface.rst``, ``scan.rst``, ``test_guide.rst``
     - ports, register map, TAP instructions and data registers, scan
       chains, and the test guide

Use the written constraints of the corner that you time. The port delays
are offsets from the mean clock arrival at the registers, which differs by
corner. For the engine's ``clk`` the reference arrives at 436.1 ps early
and 509.9 ps late at SS, against 281.0 and 326.0 ps at FF (run 24), so one
corner's file gives wrong slacks at another. ``make handoff-trial`` loads each level in
OpenSTA from the hand-off folder alone and compares its worst slacks with sign-off's.

The kit's clock-gate cells time their falling ``CLK`` to ``GCLK`` arc only
under the condition ``(ENA) + (!ENA * SE)``, which OpenSTA does not take as
true with ``scan_en`` held high, so in shift mode the clock stops at every
gate. Remove that condition from the ten clock-gate cells of your copies of
the kit's SEQ Liberty before you time the shift mode, as sign-off does.

Supplies
--------

``VDD`` and ``VSS`` stand on M9 straps of 1.6 um at a 5.2 um pitch across
the whole block. The block's grid was designed and its drop judged with the
supplies entering at 16 um bump pads on a 50 um array whose columns stand
over the two SRAM columns, alternating ``VDD`` and ``VSS``. Keep that
array, or an equal one, over every engine. Sign-off puts the engine's power
on the accumulate pass at 134.7 mW (run 24, an estimate, as the SRAM's
power is not modelled), and its static drop at 0.70% on VDD and 0.76% on
VSS at 1.25 times that power.

Clock
-----

The insertion delay from the ``clk`` pin to every flop and SRAM, inside the
tiles too, is at most 595 ps at the slow corner, so that every engine can
balance to one root. ``cfg_clk`` and ``tck`` are asynchronous to ``clk``
and to each other, and have no insertion limit. Flat timing of run 24's
layout, both levels with their parasitics, reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` pin to flops and SRAMs
     - Skew
   * - SS
     - 439.6 to 523.9 ps
     - 84.3 ps
   * - FF
     - 268.9 to 342.4 ps
     - 73.4 ps

To balance the 24 engines, build the chip's tree to the 24 ``clk`` pins
with equal arrival and take the midpoint of the engine's insertion range
(about 482 ps at SS and 306 ps at FF) as the latency behind each pin. The
update and drain ports are timed against the mean arrival at the engine's
registers (560 ps of input and 500 ps of output delay at 800 MHz), so the
gather fabric's own clock must arrive with that mean.

Test
----

The engine has 32 scan chains, from ``scan_in[c]`` to ``scan_out[c]``,
shifted at 100 MHz with ``scan_en`` high while the TAP holds the ``SCAN``
instruction. MBIST and its results are reached through the TAP or the
register port, as the interface chapter describes.
