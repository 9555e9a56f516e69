A build from a clean checkout, and the router markers' escaped net names
=======================================================================

Synthesis splits the crossbar's buses into single bits, so their nets carry
escaped names, which the database holds as ``u_xbar.selected\[580\]`` and
the router's marker report writes the same way (``srcs:
net:u_xbar.selected\[580\] net:VDD``). The flow reads those reports in the
repair step (the nets whose wires it takes off), the trim and the mend
stage. Since commit 92168e1 all three read them through one procedure,
``router_markers`` in ``flow/backend.tcl``, which splits the ``srcs`` field
at spaces and keeps the backslashes; the repair step's ``rip_nets`` and
the mend stage stop with an error on a name that the database lacks. This
record covers a build of that commit from a clean clone with an empty
``build/``, and probes on its engine databases. The build did not reach the
mend stage.

The build
---------

``make signoff`` ran in a clean clone of commit 92168e1 from 14:24 UTC and
stopped with the session at 19:12, in the tenth round of the engine's main
route. ``make build/sae_engine/6_final.gds`` then went on at 20:08 in the
same clone and ``build/``; the main route started again from global
routing, since the router keeps no state between rounds. Times on this
machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
   * - Tile, synthesis to ``6_final.gds``
     - 14:24
     - 15:35 (route 14:36 to 15:30 at 14 threads)
   * - Tile sign-off and timing views
     - 15:35
     - 16:00
   * - Engine, synthesis to the clock tree
     - 15:57
     - 16:47
   * - Engine main route (second start)
     - 20:08
     - 22:44 (9,345 s at 12 threads)
   * - The ECO's extraction, hold per test mode, cells
     - 22:44
     - 22:52
   * - The ECO's route
     - 22:52
     - 01:12 (8,390 s at 12 threads, 45 markers)
   * - The ECO's swaps, the repair step
     - 01:12
     - 01:22
   * - The repair's route
     - 01:22
     - stopped with the session, in its first round

The tile's route took 3,310 s against run 24's 1,718 s, and the
engine's main route 9,345 s against its 4,199 s: on this machine the
routes ran at about half run 24's speed.

The tile signed off as in run 24, to the same figures and a picture
byte for byte the same as run 24's::

    figures: ... cell_area_um2=4302.1 ... setup_slack_ns=0.007533 hold_slack_ns=0.015 ...
    SIGNOFF PASS sae_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The engine did not repeat run 24. Its clock tree gave 494.3 ps of
insertion and 59.3 ps of skew at SS over 8,069 sinks (run 24: 493.3 ps,
57.2 ps), its main route left 21 markers (run 24: 8), and the ECO put in
1,278 hold cells at 866 endpoints (run 24: 762 at 522). The main route's
report::

    instances              66134 (+0 in repair)
    overflow               0 gcells after global route
    global_setup_SS               -103.3 ps, TNS -12162.8 ps
    global_hold_FF                -17.3 ps, TNS -933.3 ps
    drc_violations         21
    antenna_violations     0
    run_time               9345 s

Where the engine's build first parts from run 24's was not looked for.

.. image:: img/sae_engine_groute_run25.png
   :alt: the engine's global-route congestion in this build

The probes
----------

Each probe is an OpenROAD session of its own on the build's databases. It
takes the procedure from the committed file (``router_markers`` from
``flow/backend.tcl``, ``rip_nets`` from ``flow/eco.tcl``) and compares it
with the former reading, which took the ``srcs`` field as a Tcl list.

The main route's 21 markers name 27 nets, none escaped; both readings find
all 27 in ``6_route.odb``::

    probe new: 21 markers, 27 nets, 0 escaped, 27 found, 0 missing
    probe old: 27 nets, 27 found, 0 missing

The first of those markers, with its sources changed to the escaped net of
the clean checkout's stop (``srcs: net:u_xbar.selected\[580\] net:VDD``),
against the same database::

    probe new: 1 markers, 2 nets, 1 escaped, 2 found, 0 missing
    probe old: 2 nets, 1 found, 1 missing {u_xbar.selected[580]}

The former reading gives the name of the clean checkout's stop,
``u_xbar.selected[580]``, which the database does not hold. ``rip_nets``
given that name and then the escaped one::

    probe: 1 no net u_xbar.selected[580] in the database
    probe: 0 1

The first call fails; the second finds the net and takes its wires off (in
the probe's session only; nothing was written).

The ECO's route left 45 markers on 33 nets, none escaped; both readings
find all 33 in ``6_eco_routed.odb``::

    probe new: 45 markers, 33 nets, 0 escaped, 33 found, 0 missing
    probe old: 33 nets, 33 found, 0 missing

The repair step of the build read the same report through the committed
procedure, and ``rip_nets``, which stops on a name that the database
lacks, took the wires off all but the two supply nets::

    repair: 33 nets in the route's markers, 31 taken off
    repair: 6 delay cells at 6 endpoints, 101 drivers upsized, 32 slew buffers, 5 upsized after, 539 nets to route

What did not run
----------------

The build stopped with the session in the repair's route. The repair's
route, the trim, the mend stage, the finish, the engine's sign-off and the
project's own checks did not run on this build, so no marker of the
repair's route was read by the committed procedure, and ``make signoff``
from an empty ``build/`` has still not run to its end in one go.
