Scan
====

Every flop of the engine except the TAP, the reset synchronizers and the
first stages of the synchronizers is an ``SDFH`` scan flop. The flops are
swapped in at the floorplan and stitched after global placement by
``flow/scan_stitch.tcl``, which writes the chains of each level to
``build/<level>/scan_chains.txt``. This page describes the chains, how to
shift them and that file.

Chains
------

Chain ``c`` (0 to 31) runs from ``scan_in[c]`` through top segment ``c``, a
lockup latch, segment ``c mod 4`` of tile ``u_tile_<c div 4>``, and out to
``scan_out[c]``. The lengths in the engine's placement of run 07 are:

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Scan flops
     - Flops each
   * - tile segments
     - 4 in each tile
     - 5,094 a tile
     - 1,274 (segments 0 and 1), 1,273 (segments 2 and 3)
   * - top segments
     - 32
     - 8,068
     - 252 or 253
   * - full chains
     - 32
     - 48,820
     - 1,525 or 1,526

The longer top segments go to the chains whose tile segment is shorter, so
that the full chains differ by one flop at most.

Chains are ordered by placement. In the tile, the flops are split into four
strips of equal count along the bottom edge, where the scan pins stand, and
each strip is walked up and down in an even number of bands, so that its
segment starts and ends at that edge. At the top, the flops on each side of
the die centre go to that column's tiles, cut by height in the order of the
tiles, and each tile's share is split into four strips walked the same way.
Each walk ends at the corner nearest the point it feeds.

Lockup latches
--------------

The lockup latches are ``DLLx1`` cells, transparent while their clock is
low. A latch passes the bit launched at a rising edge during the low phase
and holds it through the next rising edge, so it adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Where
     - Clock
     - Chains
   * - end of each top segment, beside the tile's ``scan_in`` pin
     - ``clk``
     - all
   * - ahead of the ``cfg_clk`` flops of a top segment
     - ``clk``
     - those that hold ``cfg_clk`` flops (3 and 16 at present)

The ``cfg_clk`` flops run on ``clk`` through the clock mux in test mode, but
on a branch of their own, so a segment that holds some takes them after its
``clk`` flops and crosses into them once.

Inversion
---------

``SDFH`` has only the inverting output ``QN``, so each flop inverts the bit
it passes on. Latches and buffers do not invert. Number the flops of a chain
from 1 at ``scan_in`` to L at ``scan_out``:

* A bit shifted in shows at ``scan_out`` after L rising edges, inverted when
  L is odd.
* To leave value ``v`` in flop ``i`` (the value its ``D`` input would have
  captured), shift in ``v`` inverted ``i-1`` times.
* A value captured in flop ``i`` leaves at ``scan_out`` inverted ``L-i+1``
  times.

Shifting
--------

#. Reset the TAP with ``trst_n``, or with five ``tck`` cycles with ``tms``
   high, and load the ``SCAN`` instruction (0010): from Run-Test/Idle, ``tms``
   1, 1, 0, 0 reaches Shift-IR, then shift ``tdi`` 0, 1, 0, 0 (bit 0 first)
   with ``tms`` high on the last bit, and ``tms`` 1, 0 through Update-IR.
   ``test_mode`` is then 1: the ``cfg_clk`` flops run on ``clk`` and each
   reset synchronizer passes its pin straight through.
#. Hold ``scan_en`` high and run ``clk`` at 10 ns. Set ``scan_in`` before
   each rising edge and read ``scan_out`` before the next one.
#. For capture, drop ``scan_en`` for the capture cycles, at speed, and raise
   it again to unload. ``test_mode`` stays 1 throughout.

Hand-off file
-------------

``scan_chains.txt`` is plain text, one item a line, words separated by
spaces. Lines starting with ``#`` are comments. A header gives the level and
the shift conditions, and one block follows for each chain, listing its
parts in shift order from ``scan_in``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``level <name>``
     - ``sae_tile`` or ``sae_engine``
   * - ``chains <n>``
     - number of chain blocks
   * - ``scan_enable scan_en 1``
     - port and value for shifting
   * - ``shift_clock clk``
     - shift clock port
   * - ``test_mode tap SCAN 0010``
     - engine only: the TAP instruction that sets ``test_mode``
   * - ``chain <c>``
     - starts the block of chain ``c``
   * - ``scan_in <port>``, ``scan_out <port>``
     - the chain's ports
   * - ``length <flops>``
     - flops in the chain, which is its shift length in cycles
   * - ``inversions <count> <true|inverted>``
     - inverting stages, and whether ``scan_out`` shows the ``scan_in`` bit
       true or inverted
   * - ``lockups <n>``
     - lockup latches in the chain
   * - ``wire <um>``
     - placement estimate of the stitch wire at this level, port to flop to
       latch, in Manhattan um
   * - ``segment top <flops>``
     - the level's own flops follow
   * - ``segment <tile> <flops> <in> <out>``
     - engine only: the tile segment entered at pin ``<in>`` and left at
       ``<out>``; its flops follow with the tile instance as prefix
   * - ``flop <i> <instance>``
     - the ``i``-th flop from ``scan_in``, by netlist instance name
   * - ``lockup <instance> <cell> <clock>``
     - a lockup latch between the flops around it
   * - ``end``
     - ends the block

The engine's file lists each full chain, its tile flops included, and is
written from the tile's file of the same netlist.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
   * - ``scripts/chain_lengths.py sae_engine``
     - each full chain's length from the engine's and the tile's files; the
       32 chains within 2% of each other, top and tile segments within one
       flop
   * - ``scripts/shift_sim sae_tile``, ``scripts/shift_sim sae_engine``
     - shifts a random pattern of the longest length plus 64 bits through
       every chain of a netlist written from the stitched database, with the
       kit's cell models in Icarus, and compares each ``scan_out`` with the
       length and inversion of the file; the engine run loads ``SCAN``
       through the TAP first
   * - ``scripts/xcheck``
     - four-state simulation from all flops unknown through the three
       resets at their minimum lengths; ``upd_ready``, ``drn_valid`` and
       ``reg_ack`` must be known from the release of their reset, ``tdo``
       while ``trst_n`` is low and through an IDCODE read in Shift-DR

Each command exits non-zero on a failure or on a file it cannot read.
