Engine repair with the clock tree's long nets split
===================================================

Run 14's layout passes sign-off, and flat timing over both netlists passes
setup, hold and skew in every mode, but reads clock-tree slew of 127.0 ps
at SS and 121.2 ps at FF against the kit's 60 ps. Run 14 traced these
misses to fifth-level nets of 106 to 191 um from one BUFx12f to 8 to 17
leaf buffers, the clock port's net behind the SDC's BUFx4 driving cell and
the TAP's INVx1, and split those nets in a trial on the ECO database that
was not routed.

This run puts the split into the repair step (commit 35212b7), ahead of
the hold repair, so that hold is repaired on the new arrivals, and runs
the step on run 11's ECO database as runs 13 and 14 did. The route ended
with 98 markers around the clock root, and the layout is not signed off.
Run 16 follows from it.

The split in the repair step
----------------------------

On every clock net with an input pin over 45 ps:

* a net driven from a port gets a BUFx12f beside the port;
* a driver that is not a BUFx12f is upsized by one step;
* otherwise the loads over 45 ps are grouped, halving along the longer
  side until each group spans at most 30 um, and each group goes onto a
  BUFx12f halfway from the driver to the group's centre.

Each pass is timed again before the next one. The routed extraction is
read back over every net that the split left alone, and the placement
estimate stands on the new nets and the nets that lost loads. Reading a
SPEF drops the estimate of every net that the file does not hold
(``report_parasitic_annotation`` counted 21 unannotated drivers after the
estimate and 63 after the reduced SPEF was read over it). So the step
writes the estimate (``estimate_parasitics -spef_file``), takes the
sections of the changed nets into a copy of the extraction with the
extraction's units, and reads that copy. The network is marked changed
with ``sta::network_changed_non_sdc``: ``sta::network_changed`` drops the
constraints as well, and every slack read infinite. A fresh session on
the first pass's layout read the same arrivals at every clock pin, to
0.0 ps, as the session that made the pass. The insertion refuses a netlist with
pending parasitics after a resize (EST-0104), so each pass upsizes first
and estimates again before its buffers go in. The copy's two checks, a
net to drop that the SPEF lacks and a net to add that the estimate lacks,
were each seen to fail on a made-up net name, with the two procedures run
alone in tclsh on the ECO database's SPEF and an estimate.

How good the estimate is on these nets was measured on the ECO database
before any split: with the 42 nets over 45 ps estimated and the rest
extracted, the clock pins below them moved by -33.0 to +15.3 ps against
the extraction at SS, most of them 5 to 30 ps early. Scaling the estimate's
clock-wire capacitance by 1.3 moved the range to -11.2 to +35.0 ps, and
by 1.6 to -6.9 to +60.8 ps, so no single scale fits these nets. The
extraction and the estimate agree on the total wire capacitance of the
large fifth-level nets (0.88 to 1.07 of the estimate), but not on that of
the short nets near the root (1.38 to 1.88). The hold repair below was
timed with this error and no margin for it.

::

    repair: 42 nets in the route's markers, 40 taken off
    repair: clock slew 185 of 9002 tree inputs over 60 ps, worst 127.1 ps, extracted
    clock split pass 1: 42 nets over 45 ps, 120 buffers, 1 drivers upsized
    clock split pass 2: 5 nets over 45 ps, 126 buffers, 2 drivers upsized
    repair: 152 hold endpoints, 22 of them tile inputs under the tile margin alone, 0 short of setup slack
    repair: 155 delay cells at 152 endpoints, 40 drivers upsized, 8 slew buffers, 1 upsized after, 1466 nets to route

After the split no tree input was over 60 ps by this timing (0 of 9,128,
worst 44.5 ps). The tiles' clock pins moved from 274.6 to 313.5 ps (run
14's final layout) to 262.2 to 299.2 ps at SS, and fewer tile inputs
needed the tile margin's delay cells (22 against 130).

Route
-----

The route of the 1,466 touched nets took 5,958 s at twelve threads and
ended with 98 markers, against 1 in run 14:

.. list-table::
   :header-rows: 1

   * - Markers after round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Run 14
     - 3,467
     - 565
     - 329
     - 151
     - 110
     - 77
     - 59
     - 56
     - 56
     - 1
     - 1
   * - Run 15
     - 12,092
     - 2,132
     - 1,638
     - 751
     - 486
     - 289
     - 224
     - 212
     - 178
     - 140
     - 98

All 98 lie in a strip from x 110 to 122 um and y 215 to 292 um, the
column of the spine beside the clock root: 41 metal spacing, 29 shorts,
18 end-of-line keep-out, 6 cut spacing, 3 end-of-line spacing and 1 cut
short. ``clknet_0_clk``, the root's net, is in 37 of them, the grid in 23.
The strip holds the root's buffers and 1,059 of placement's buffers
(``place*``). The split had moved ``clknet_0_clk``
(47.0 ps at one load, under the limit) and ``clknet_1_1_0_clk`` (47.7 ps)
and put seven new buffers in the strip; the global router dropped the
clock rule for ``clknet_0_clk`` and one new net to reduce congestion
(GRT-0273). The trim step removed 21 of the grid's via stacks and left 56
markers.

.. image:: img/sae_engine_run15.png

The swaps then read setup at -1,200.1 ps at SS: the worst path crosses
``place10867``, a BUFx3 that drives 100.1 fF with 495.6 ps of slew
into the next gate, a net in the markers' strip. Timing on this layout
is not a figure of the split.

What it decided
---------------

Nets under the limit keep their wires: the split now takes only nets with
a load over 55 ps, 5 ps under the limit, and still moves their loads over
45 ps. On the same database that leaves the root's nets alone and splits
29 nets instead of 42 (run 16). After the flat timing below, the split is
off in the flow (no passes), so that the repair step builds run 14's
signed-off layout: with the passes set to 0 it found the same 215 hold
endpoints and put in the same 216 delay cells, with 671 nets to route, as
in run 14.

Flat timing on this layout
--------------------------

Flat timing over both netlists and their parasitics (``scripts/flat_timing``):

::

    func     SS  setup -983.0 ps  hold -5.1 ps   insertion 421.7 to 525.1 ps skew 103.4 ps over 48803 sinks  clock slew 75.4 ps  FAIL
    func     FF  setup -544.7 ps  hold -10.7 ps  insertion 258.9 to 333.8 ps skew 74.9 ps  clock slew 72.8 ps  FAIL
    shift    FF  setup 621.0 ps   hold -10.7 ps  FAIL
    capture  FF  setup -544.7 ps  hold -10.7 ps  FAIL

Three things in it bear on the split beyond this layout's markers:

* No engine net is the worst tree pin any more. The worst is inside the
  tile: 75.4 ps at SS at ``u_tile_0/clkbuf_leaf_1_clk/A``. The tile's own
  layout, timed alone with its SDC and extraction, reads the same: 10 of
  its leaf buffers' inputs are at 62.6 to 75.4 ps at SS, the worst on the
  net of ``clkbuf_1_1__f_clk``, which drives 10 leaf buffers. Run 14's
  127.0 ps at an engine net hid this. The tile has been built this way
  since its sign-off, whose clocks check reads the registers' clock pins,
  not the tree's buffers. Flat timing's clock-slew check cannot pass
  until the tile's tree is built or repaired to the limit too.
* Skew at SS is 103.4 ps against 100 ps (89.7 ps in run 14). The port's
  new buffer brings the eight tile branches and the root's delay chain
  forward alike, the tile pins by 6 to 13 ps, while sinks behind split
  nets gain a buffer's delay: the latest spine sinks are at 525.1 ps
  (505.5 ps in run 14) and the earliest tile flops at 421.7 ps. The split
  needs a balance step after it.
* Hold at FF misses by 10.7 ps on 78 endpoints in func. The worst runs
  from ``u_tile_6/bank_wr_data[44]_reg`` into
  ``g_lane[12].u_bank.port_data_q[44]_reg``, whose clock now passes
  ``eco_clock_9020971`` on a split fifth-level net. The repair saw this path
  with the split nets estimated, which, as measured above, puts such
  sinks early; it was under-repaired by about the estimate's error.

Setup at -983.0 ps is the markers' strip, as above.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Repair cells, with the split
     - 477 s
   * - Repair route, 1,466 nets, 12 threads
     - 5,980 s
   * - Trim and its check
     - 725 s
   * - Extraction
     - 69 s
   * - Swaps, then the shift and capture sessions
     - 613 s

Not run
-------

``signoff run`` was not run on this layout, which has router markers and
shorts. ``make signoff`` from an empty ``build/`` was not run.
