A build from a clean checkout of the mend stage's pass-through
==============================================================

Commit 44335d2 changes one step of the flow: the mend stage
(``flow/mend.tcl``) no longer stops the build with "mend: no signal net in
the trim's markers" when the repair's route and the trim leave no marker on
a signal net. It then writes ``6_mend_routed.odb`` as it read it, reports
that no route ran, and stops only if a signal net of two pins or more has
no wires. This record covers probes of that step and a build of that
commit from a clean clone with an empty ``build/``, which did not finish.

The probes
----------

Each probe ran ``flow/mend.tcl`` (``STEP=route``) of commit 44335d2 in a
clone of its own, with the tile's routed database of this build copied in
as ``6_mend_start.odb`` and a trim report written by hand. The router's
report of a clean route is an empty file (the tile's ``6_route_drc.rpt`` in
this build, 0 violations, is 0 bytes), so an empty report stands for a
clean repair route.

.. list-table::
   :header-rows: 1

   * - Trim report
     - Database
     - Result
   * - empty
     - routed tile
     - exit 0, "no route run"; ``6_mend_routed.odb`` equal byte for byte to
       the input
   * - one marker on ``VDD`` and ``VSS`` only
     - routed tile
     - exit 0, ``trim_markers 1``, no route run; output equal to the input
   * - one marker on a net that the database lacks
     - routed tile
     - exit 1, "net no_such_net of the trim's markers is not in
       6_mend_start.odb"
   * - empty
     - the tile's clock-tree database, no wires
     - exit 1, "mend: 28997 nets without wires"

The step's report on the empty trim report::

    trim_markers           0
    nets_unwired           0
    rounds                 0
    nets_without_wires     0
    run_time               1 s
    mend: no signal net in the trim's markers, no route run

The pass-through was not reached by the build below, since the build did
not reach the mend stage.

The build
---------

``make -k -j4 signoff`` ran in a clean clone of commit 44335d2, with
``build/`` a link to an empty folder, from 06:33 UTC. Later commits change
only documents. Times on this machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
   * - Tile, synthesis to ``6_final.gds``
     - 06:33
     - 07:43 (route 06:42 to 07:38, 3,430 s at 14 threads)
   * - Tile timing views
     - 07:43
     - 07:44
   * - Tile sign-off
     - 07:44
     - 08:01
   * - Engine, floorplan to placement
     - 07:44
     - 08:05
   * - Engine clock tree (1 thread)
     - 08:05
     - 08:32 (1,597 s)
   * - Engine main route
     - 08:35
     - stopped with the session in its round 6; round 5 had ended
       with 24 markers by 11:56

The routes ran at run 25's speed (tile route 3,430 s against 3,310 s).

The tile signed off as in runs 24 and 25, its picture equal byte for byte
to run 24's::

    figures: ... cell_area_um2=4302.1 ... setup_slack_ns=0.007533 hold_slack_ns=0.015 ...
    SIGNOFF PASS sae_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The engine's clock tree gave run 25's figures, not run 24's::

    instances              66134 (+5088 in the tree and repair)
    clock_SS               494.3 ps, skew 59.3 ps over 8069 sinks
    clock_FF               322.9 ps, skew 53.0 ps over 8069 sinks
    setup_SS               3.7 ps, TNS 0.0 ps
    hold_FF                12.3 ps, TNS 0.0 ps

.. image:: img/sae_engine_groute_run26.png
   :alt: the engine's global-route congestion in this build

What did not run
----------------

The build was stopped with its session inside the engine's main route.
The ECO, the repair step, the repair's route, the trim, the mend stage,
the finish, the engine's sign-off and the project's own checks did not
run, so the engine has no sign-off on a layout of the committed flow and
``make signoff`` from an empty ``build/`` has not run to its end.
