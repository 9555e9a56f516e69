Release build of release 1.0
============================

The release build is one ``make -k -j4 signoff SIGNOFF_FLAGS=--release``
and one ``make handoff`` from an empty ``build/`` on a clean checkout of
commit 918a9cb. Its stages add up to about 9.2 hours, longer than a
working session on this machine, so it runs in parts: make is started
again on the same folder and goes on from the first target that is not
built. The thread count of every stage is pinned in the Makefile, so a
part that starts again repeats the stage that was stopped.

First part
----------

The build was first started on commit cb5f094 with
``SIGNOFF_FLAGS="--release --record"``. The tile's sign-off stopped at
once:

::

    signoff run signoff/sae_tile.toml -j 8 --release --record --out build/signoff/sae_tile
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 918a9cb passes ``--release`` alone and changes nothing else but the
Makefile's comment and the README. The checkout was moved to it and make
started again during the engine's clock-tree stage, which ran again from
its start. The first part was stopped at the start of the ECO's route,
which could not have ended within the working session, so the next part
starts there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Tile synthesis to clock tree (engine synthesis beside it)
     - 7 min
   * - Tile route, 8 threads
     - 4,437 s
   * - Tile finish and timing views
     - 3 min
   * - Engine floorplan, grid, placement
     - 15 min
   * - Engine clock tree, 8 threads (after the restart)
     - 818 s
   * - Tile sign-off with the release bars, beside the engine's clock tree
     - 15 min
   * - Engine main route, 12 threads
     - 6,747 s
   * - Engine extraction, scan-mode hold lists, ECO cells
     - 5 min

The tile
--------

The tile's netlist, abstract and three timing views come out byte for
byte the same as those of the signed-off tile (run 06). Its sign-off with
the release bars passed, and its figures agree with ``runs/signoff.csv``:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sae_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup is +44.6 ps at SS and hold +4.7 ps at FF in every mode, as in run
06. The lock check has nothing to compare with in a checkout outside the
project's folder.

The engine
----------

The engine does not repeat run 09's layout exactly. Its placement,
written out as DEF, differs from run 09's in the orientation of three
cells (two flops of lane 9's bank port and one repair buffer), which the
mirroring step after legalization set the other way:

::

    <     - g_lane\[9\].u_bank.port_data_q\[11\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 127062 62640 ) FN ;
    >     - g_lane\[9\].u_bank.port_data_q\[11\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 127062 62640 ) N ;
    <     - wire15849 BUFx4f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 152658 119070 ) FS ;
    >     - wire15849 BUFx4f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 152658 119070 ) S ;

The clock-tree stage then ends with one instance fewer (65,940 against
65,941), and the tiles' clock pins at FF reach 171.4 ps against 171.3 ps.
The flow's code for these stages is unchanged since run 09. The
clock-tree stage was also run a second time from the release build's own
placement, at the same 8 threads. It flipped three other cells
(``u_tap.c3276_``, ``u_tile_7_clock_7`` and ``wire15849``) and moved the
tiles' clock pins at FF by 0.1 ps, so the stage does not repeat from one
run to the next at 8 threads, and the pinned thread counts alone do not
make the engine's rebuild exact. (This record first named the mirroring
step, ``optimize_mirroring``, as the step that does not repeat; run 20
found that step repeats on its own, and that the placement and clock-tree
stages repeat at 1 thread.) The
release engine is therefore a layout of its own, and its figures will come
from this build, not from run 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09's main route and run 11's ECO
     - Release build
   * - Main route time
     - 7,707 s
     - 6,747 s
   * - Router markers after ten rounds
     - 79
     - 71
   * - Setup at SS on the main route's extraction
     - -185.1 ps
     - -177.8 ps
   * - Hold at FF on the main route's extraction
     - -14.6 ps
     - -26.6 ps
   * - ECO cells step
     - 2,534 setup swaps, 1,274 hold swaps, 359 hold cells at 297 endpoints
     - 2,469 setup swaps, 1,525 hold swaps, 652 hold cells at 504 endpoints

Tile route and thread count
---------------------------

While the first part was stopped, the tile's route was run again from the
release build's clock-tree database at 14 threads instead of the 8 that
the Makefile pins. It took 2,757 s against 4,437 s, and its database,
written out as DEF, is byte for byte the same as the 8-thread route's, so
this router's result does not depend on its thread count here. The
Makefile keeps 8 threads for the release build.

Not run yet: the engine's ECO route, repair, finish and sign-off, the
project's own checks on the release netlists, ``make handoff`` and its
trial.
