Tile to GDS and its sign-off run
================================

The tile was taken from its stitched placement (run 03) through
``make THREADS=8 tile-final``: the clock tree, routing to the end and
finishing, then its timing views one corner a session (``make tile-views``)
and a whole sign-off run (``signoff run signoff/sae_tile.toml -j 4``, 28
minutes). Two changes went into this run after the back-end trial (run 04):
the kit's delay cells ``HB1xp67`` to ``HB4xp67`` were freed for hold repair,
and the hold margin of both repairs went from 10 to 15 ps, as flat timing is
known to lose 4 to 6 ps of hold against a block timed alone.

.. image:: img/sae_tile_final.png
   :width: 200

The first detailed route was killed by the kernel for memory at 45 minutes
(``Out of memory: Killed process 23448 (openroad.bin)``), while simulation
builds ran beside it, and was started again from the clock tree's database.
The second ran to the end, under a load of 15 to 19 on 15 cores::

    [INFO DRT-0199]   Number of violations = 7720.     (iteration 0, 16 min)
    [INFO DRT-0199]   Number of violations = 950.      (iteration 1, 23 min)
    [INFO DRT-0199]   Number of violations = 525.      (iteration 2, 19 min)
    [INFO DRT-0199]   Number of violations = 7.        (iteration 3, 12 min)
    [INFO DRT-0199]   Number of violations = 0.

Sign-off passed every check that judges the design; the one failure is the
``record`` check, which wants the run's figures in ``runs/signoff.csv``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sae_tile: run once with --record, and commit it
    SIGNOFF FAIL sae_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

A second whole run with ``--record`` (``-j 3``, 36 minutes) wrote the
figures to ``runs/signoff.csv`` and gave the verdict::

    PASS  drc          3 of 3 items passed, 2136 s
    PASS  mutants      2 of 2 items passed, 2159 s
    SIGNOFF PASS sae_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (route cut short)
     - This run
   * - setup slack, SS
     - +34.0 ps
     - +44.6 ps
   * - hold slack, FF
     - +4.5 ps
     - +4.7 ps
   * - clock insertion, SS (flow's report)
     - 196.7 ps, skew 22.5 ps
     - 211.1 ps, skew 26.7 ps
   * - clock-pin slew (flow's report, worst corner)
     - 28.9 ps
     - 38.9 ps
   * - router violations, DRC, LVS
     - 829, 69, 24 shorts
     - 0, 0, pass
   * - hold cells
     - 3,266 buffers
     - 3,453 ``HB4xp67``
   * - cells placed, cell area, utilization
     - 28,776, 4,231 um2, 64.1%
     - 28,906, 4,343 um2, 65.8%
   * - power on the accumulate pass, IR drop
     - 4.48 mW, 0.12%
     - 4.47 mW, 0.12%
   * - coverage (lines, branches), mutants
     - 89.9% branches, 19 of 30
     - 97.8%, 97.5%, 30 of 30 and 20 of 20

The coverage and mutant figures rose because the tile's configuration now
runs the seven bench runs that exercise the tile, in place of the workload
alone, and because the special run gained cancellation and negative-zero
cases for two adder mutants that survived every run.

Hold at the fast corner stays thin at +4.7 ps. The freed delay cells did not
cut the count of hold cells: nearly every scan link from one flop's output
to the next flop's scan input needs one, and one ``HB4xp67`` does it. The
hold cells take the placed utilization from 57.3% to 65.8%; the 58% target
is met at placement only. What flat timing at the engine reads at this
margin is recorded with the engine's run.

Not run on this database: the engine-level checks that see the tile from
above (flat timing, the scan shift through all 32 chains, MBIST through the
TAP), which need the routed engine. The tile's own four chains shift
correctly on the final netlist (``scripts/shift_sim sae_tile --netlist
build/sae_tile/6_final.v``: ``PASS: 4 chains of sae_tile in 81 s``), and its
SLVT share is 2.6% (``scripts/slvt_share.py``: 743 of 28,906 cells).
