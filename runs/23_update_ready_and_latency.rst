Update ready and the five-cycle accumulate pipeline
===================================================

Two faults against Requirement 2 were found on the signed-off tile's RTL.
``upd_ready`` fell inside a pass, so the second of two back-to-back
updates to one bucket could stall, and a record took seven cycles from its
bank read to the adder's operand register, where five are allowed. Both
are mended in the tile's RTL (commits 5805d1d and 028b20d), and both
levels are laid out again from it. This record covers the tests, the RTL
trials judged at the tile's placement, and the tile's new layout.

The tests first
---------------

The bench gained a check, on in every run, that ``upd_ready`` stays high
from the first ready cycle of a pass until the lane has taken its count,
and a case at the end of the skew run (``one_key_gap``: three updates a
lane to one key, one idle cycle after the first transfer of each pass).
``make latency`` wraps the bench with a probe of the banks' SRAM ports and
the lanes' operand registers, and holds the first record of the uniform
batch to 5 cycles. On the RTL before the mend both failed::

    fail run/test=random,seed=1: ... lane 13 count pass of case random_a: upd_ready fell with 1 of 38 updates still to take
    ERROR at 18913.495 ns: lane 0 count pass of case one_key_gap: upd_ready fell with 1 of 3 updates still to take
    BENCH FAIL: skew
    latency: bank read to adder operand register 7 cycles
    LATENCY FAIL: 7 cycles from the bank read at 2248.495 ns to the operand register load at 2257.245 ns, over the limit of 5

The check fired in the random, skew, special, reset_alone and reset_all
runs, 230 times in all when the runs were let go on past the error limit,
each time with one or two updates left and an unused ready cycle just
before.

The mends
---------

``upd_ready`` was the output register of a lane flop that counted both
ready cycles still on their way through that register and the tile's
input register as taken updates. The ready flop now sits in ``upd_in``
and drives the port itself. It loads "pass open, and the transfers so far
plus this cycle's ``upd_valid`` and ``upd_ready`` below the count", with
the two compares against the count made from flops, so ``upd_valid``
passes two gates to it. The skid buffer behind it could no longer fill
and was taken out.

The seven cycles were the head buffer, the crossbar's output and pipeline
registers, the tile's input register, a FIFO slot, the pick register and
the operand register. An arriving record is now picked at once when no
FIFO slot may go, and the pick, the hazard check and the entry read share
c5, so the pick register is gone and the hazard check covers the three
adder stages.

Closing c5 took four more trials, each judged at the tile's placement
with ideal clocks (``make tile-place``, 8 threads):

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS at placement
     - Worst path
   * - pick and read in c5, drain checked by a compare with the drain's entry
     - +2.0 ps
     - drain entry compare, pick, 40:1 entry read
   * - drain's hold as a mask of entries
     - +2.1 ps
     - slot entry into the mask's 40:1 mux, pick, entry read
   * - a hold bit per slot kept a cycle ahead, the arriving entry one-hot, the key split ahead of the input register by a divider by 40
     - -7.0 ps
     - the divider, from ``xbar_key``'s 500 ps input budget
   * - the low three key bits passed through, the upper six divided by 5
     - +1.8 ps
     - the same divider, 500 ps deep for six bits
   * - the upper six bits split by a table (commit 5805d1d)
     - +16.0 ps
     - pick and entry read, from the current-range compare
   * - each slot's range and adder-stage checks kept a cycle ahead as well (commit 028b20d)
     - +40.6 ps
     - the adder's last stage into the scratchpad entries

Commit 5805d1d gave -1.3 ps at SS after the tree and -7.2 ps at global
route after the repair, worst on operand registers from the current
range. Commit 028b20d gives +5.5 ps after the tree, and -35.3 ps before
and -15.3 ps after the repair at global route, where the worst endpoints
are the scratchpad entries behind the adder's rounding. That path is the
same RTL as before the mend.

The tile of commit 028b20d
--------------------------

The release build laid the tile out on commit 028b20d (``make -k -j4
signoff SIGNOFF_FLAGS=--release`` from an empty ``build/``). The detailed
route ended with 0 violations in 1,806 s, and the finish read setup
+5.2 ps at SS and hold +8.3 ps at FF on the extracted layout. A whole
sign-off run with ``--record`` failed two checks::

    FAIL  electrical   13 of 25 items passed, 324 s
            fail slew/func/FF: 96 pins over; worst _42055_/A 0.4027 ns (at most 0.32), _39548_/A 0.4027 ns (at most 0.32)
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 7113.2 (at most 7100)
    SIGNOFF FAIL sae_tile (not signed off): 24 passed; failed: electrical, goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The slew pins are entry-read gates on nets of up to 137 loads behind one
BUFx10. The tile's slew repair at placement still ran on the kit's
wire-load models, which the engine left in run 09 for the same reason,
so it now runs on estimated wires with the engine's margins. The die grew
with the cells: the floorplan sizes the core for 58% utilization, and the
synthesized cell area rose to 3,904.8 um2, much of it in a 40:1 mux of
the drain's next mask for each FIFO slot. Each slot's drain
bit is now set by a drain's start and cleared when the drain reads its
entry, from a 6-bit compare (commit 2c7aea7):

.. list-table::
   :header-rows: 1

   * - Commit
     - Instances, cell area at the floorplan
     - Die
     - After the tree, SS setup and FF hold
   * - 028b20d
     - 26,802, 3,904.8 um2
     - 66.528 x 106.920 um, 7,113.2 um2
     - +5.5 ps, +13.7 ps
   * - 2c7aea7
     - 25,748, 3,816.0 um2
     - 66.096 x 105.300 um, 6,960.0 um2
     - +4.7 ps, +11.2 ps

The tile of commit 2c7aea7
--------------------------

The release build laid the tile out again. At global route the repair
took setup at SS from -62.1 ps to -11.3 ps on the estimate, the detailed
route ended with 0 violations in 1,419 s (7,301, 843, 581, 16, 1, 1 and
0 in its rounds), and the finish read setup +19.9 ps at SS and hold
+9.3 ps at FF, with no slew, capacitance or fanout violation. A whole
sign-off run with ``--record`` wrote the tile's figures to
``runs/signoff.csv``::

    PASS  electrical   25 of 25 items passed, 362 s
    PASS  slack        60 of 60 items passed, 363 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sae_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

.. image:: img/sae_tile_run23.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (RTL before the mend)
     - This run (commit 2c7aea7)
   * - setup slack, SS
     - +44.6 ps
     - +19.9 ps
   * - hold slack, FF
     - +4.7 ps
     - +9.3 ps
   * - clock insertion, SS (flow's report)
     - 211.1 ps, skew 26.7 ps
     - 213.1 ps, skew 27.7 ps
   * - synthesized instances, die
     - 25,891, 7,041.3 um2
     - 25,747, 6,959.9 um2
   * - cells placed, utilization at the end
     - 28,906, 65.8%
     - 28,863, 66.0%
   * - power on the accumulate pass, IR drop
     - 4.47 mW, 0.12%
     - 4.56 mW, 0.13%
   * - SLVT share
     - 2.6%
     - 2.8%
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass

After the figures were committed, the release build's own sign-off run
with the release bars passed too (``signoff run signoff/sae_tile.toml -j 8
--release``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sae_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup at SS is 24.7 ps thinner than before the mend. The five worst
paths in the finish's report run from a FIFO slot's entry through the
operand-stage compare, the pick and the entry read to the adder's operand
registers.

The paths that the mends put behind the tile's inputs meet their budgets
with room, read with OpenSTA on the extracted tile at SS in the functional
mode: ``upd_valid`` to the lane's ready flop +368.4 ps behind the 650 ps
input delay, and ``xbar_key`` through the split to the one-hot entry
register +302.0 ps behind 500 ps. At the engine they are judged when its
layout ends.

The tile's own tree keeps the slew that flat timing counts against it.
Read with OpenSTA on the extracted tile at SS in the functional mode, 10
of the 603 inputs of its clock buffers and gates are over 60 ps, worst
75.8 ps at ``clkbuf_leaf_12_clk/A`` on the clock gates' branch (75.4 ps
in run 15), so the tile's part of flat timing's miss stands as before.

Function
--------

On commit 028b20d with the drain run's new holds (commit 6cd3ebe), the
sign-off command's bench passes 17 of 17, the uniform batch takes 1,376
cycles (1,454 before), ``make latency`` reads 5 cycles, and coverage and
mutants give:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, control mutants
   * - ``sae_tile``
     - 100%, 100%
     - 30 of 30, 20 of 20
   * - ``sae_engine``
     - 99.6%, 99.6%
     - 30 of 30, 20 of 20

On commit 5805d1d one tile mutant in control logic survived: the report
of a drained range held set, so a lane reports range ``r`` drained about
6 cycles after ``DRAIN r``. Every lane drained in step, so the others hid
it. The drain run now holds one lane at a time (lanes 0, 1 and 10) in
mid-drain ahead of an empty range, and the mutant's early report lets
``DRAIN r+1`` cut that lane's drain, which the sum check sees.

The review of the changes from the plan alone found two faults in the
documents and one in the design that the change did not bring (a
transfer can complete in the cycle the lane's reset takes hold, as
before); they stand in the design review as R21 to R24.
