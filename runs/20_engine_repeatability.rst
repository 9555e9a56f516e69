Engine stages that repeat, by thread count
==========================================

The release build's engine (run 19) did not repeat run 09's layout: its
placement differed in three cells' orientations, and its clock-tree stage,
run twice from one placement at 8 threads, ended three orientations apart.
Run 19's record put this down to the mirroring step (``optimize_mirroring``),
as the differences were orientations alone. This run tests that, and which
thread count makes the engine's placement and clock-tree stages repeat.
Every run here starts from the release build's own databases (commit
918a9cb's flow), in scratch folders beside the release build, at low
thread counts while the release build's ECO route ran.

The mirroring step alone
------------------------

The release build's ``4_place.odb`` was read, every seventh movable cell
flipped, and ``optimize_mirroring`` run, at 8 threads three times and at 1
thread four times:

::

    set_thread_count $threads
    optimize_mirroring
    [INFO DPL-0020] Mirrored 8925 instances
    [INFO DPL-0022] HPWL after           615345.1 u

All seven lists of instance orientations were the same byte for byte. The
mirroring step repeats from one database, so run 19's record was wrong to
name it as the step that does not repeat.

The clock-tree stage
--------------------

``flow/cts.tcl`` was run from the release build's ``4_place.odb``, twice at
each setting, and each ``5_cts.odb`` written out as DEF:

.. list-table::
   :header-rows: 1

   * - Threads
     - Wall time
     - The two runs
     - Against the release build's stage (8 threads)
   * - 1
     - 1,286 s
     - the same byte for byte, database and DEF
     - one orientation apart (``wire15849``)
   * - 2
     - 1,199 and 1,210 s
     - one orientation apart (``wire15849``)
     - two and one orientations apart
   * - 2, with the mirroring step at 1 thread
     - 1,091 and 1,087 s
     - one orientation apart (``u_tap.c3276_``)
     - two and one orientations apart

The release build's stage took 818 s at 8 threads. With the mirroring
step held at 1 thread the runs still differ, so the difference arises in
an earlier step of the stage that runs on several threads, and shows only
in the orientations that the mirroring step then gives. Which step it is
was not found.

The placement stage
-------------------

``flow/place.tcl`` (legalization and repair after global placement) run
twice at 1 thread from the release build's ``4_2_stitch.odb`` gave the
same database byte for byte, in 294 and 300 s (250 s at 8 threads in the
release build). Both differ from the release build's placement in one
orientation, ``wire15849`` again.

The ECO's cells step
--------------------

The ECO's cells step (setup and hold swaps, delay cells, upsizing, slew
buffers) was run twice at 2 threads from the release build's main route
and extraction. Both databases are the same byte for byte as the release
build's at 12 threads, in 169 and 164 s against 97 s. This step repeats
at any of these counts.

Change
------

The Makefile pins the engine's placement and clock-tree stages at 1
thread, which adds about 50 s and 470 s to the build. It also gives the
tile's route 14 threads instead of 8, since run 19 found its database the
same byte for byte at both counts, in 2,757 s against 4,437 s; that saves
about 28 minutes.

Not tested: whether the engine's global placement, main route, ECO route
and repair route repeat at their pinned counts from one database (the
release build's placement has run 09's positions, so its global placement
repeated once), and whether the engine's layout built at 1 thread in
these stages meets timing as the release build's does. Release 1.0 is the
release build's layout, made at 8 threads in these stages; a build from
this commit on gives a layout that differs from it in a few orientations
from the placement on.
