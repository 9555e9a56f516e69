Design review
=============

The plan was reviewed against the requirements before design work, a
second time later from the plan alone, and a third time for the changes to
the update link and the accumulate pipeline that R19 and R20 brought
(R21 to R24). Each finding below gives the failing
case, its severity, the fix taken into the specification, and the test or run
that covers it. Bench runs are named by their plusargs. The status column
says whether the covering test or run has been run on the design and what it
gave: "passed" for a bench run means that the run passed in the sign-off
command's bench check (``signoff run signoff/sae_engine.toml --only
lock,design,bench``) on the RTL of the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 17 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - A lane with an empty range ``r+1`` and a stalled drain of range ``r``
       lets records of range ``r+2`` into entries that range ``r`` has just
       emptied, so they drain under wrong keys. Starting range ``r+1`` reads
       before range ``r`` is fully added can fill a tile FIFO and deadlock
       the crossbar.
     - Reads of range ``r+1`` start only when range ``r`` is fully added in
       every lane and every lane has drained range ``r-1``. A record of range
       ``r+1`` waits until the drain of range ``r`` has passed its entry.
       The tile also holds back any record whose range is not its current
       range.
     - ``+test=drain`` (an empty range between full ones, ``drn_ready``
       held low in mid-drain, every key checked)
     - passed
   * - R2
     - medium
     - ``bank_limit`` crosses two register stages, so the read counter can
       see the previous range's limit, close the new range with no reads,
       and read its records under the next range.
     - ``bank_limit`` carries its range number, and the read counter starts
       a range only on a matching tag. Finished reads and drained ranges are
       tagged the same way.
     - ``+test=skew`` (ranges of 0 and 256 records in one lane)
     - passed
   * - R3
     - medium
     - With ``drn_ready`` registered and one output register, sums are
       duplicated or lost when ready falls, or the drain runs at half rate.
     - ``drn_ready`` is used in the cycle it arrives as the advance enable
       of the drain output register and its two-entry buffer (see R14).
     - ``+test=random`` and ``+test=drain`` (ready stalls),
       ``batch_cycles`` in ``+test=workload``
     - passed (1,376 cycles)
   * - R4
     - medium
     - Sums of three or more records depend on the order of addition, so
       "exact to within rounding" cannot be checked.
     - The specification states the checks: bit for bit for one or two
       records and for exact-sum workloads, an error bound otherwise, no
       check where a partial sum may overflow or infinities of both signs
       meet.
     - ``+test=random``, ``+test=workload``, ``+test=special``
     - passed
   * - R5
     - medium
     - ``LANE_COUNT`` rewritten during a batch changes a lane's count; a
       count above 256 wraps the bank address; START while busy and MBIST
       during a batch have no stated outcome.
     - Counts are copied at START. Counts above 256, START while a batch or
       MBIST runs, and MBIST start while a batch runs are refused and
       flagged in ``STATUS``.
     - ``+test=regs``, ``+test=mbist``, ``+test=pending``
     - passed
   * - R6
     - high
     - ``cfg_rst_n`` clears the held address and data while the ``clk`` side
       samples them, so a mix of old and cleared bits is written. The same
       holds for ``rst_n`` against read data and ``trst_n`` against TAP
       requests.
     - Holding registers of crossings have no reset. The requesting side
       comes out of reset waiting for the acknowledge to fall, and the
       ``clk`` side comes out of reset unarmed (see R16).
     - ``+test=reset_alone``, ``+test=reset_all``
     - passed
   * - R7
     - medium
     - In ``capture`` the ``cfg_clk`` flops run on ``clk``, where a 4 ns
       register port budget fails, and cutting the paths leaves them
       unbounded.
     - Register port budgets bind in ``func`` and ``mbist``. In ``shift`` and
       ``capture`` the SDC times the held register port against ``clk``,
       with its reason.
     - ``signoff run`` in ``capture`` at both corners
     - tile: passed in every mode (run 06); engine: the register port's
       inputs missed hold by 354.8 ps at SS in shift and capture, as the
       cfg_clk flops took clk from a leaf of the register tree (run 08);
       they pass since the mux takes its test clock from the root's delay
       chain, and a path from the port's request into its synchronizer
       misses hold by 43.4 ps at FF in those modes (run 09); that path
       passes after the ECO's scan-mode hold cells (run 10); hold passes
       at sign-off in every mode after the ECO's scan-mode flavour swaps
       (run 11), and again after the repair step (+7.7 ps at FF, runs 12,
       13 and 14)
   * - R8
     - medium
     - March C- with solid and checkerboard backgrounds leaves intra-word
       coupling untested, and the kit's SRAM model ORs writes, so MBIST
       fails every bank in simulation.
     - Seven data backgrounds and a walking phase (see R17). The project's
       simulations use a corrected model of the macro.
     - ``+test=mbist``, ``+test=mbist_fault``; ``scripts/mbist_sim`` on
       the final netlists
     - bench passed; ``scripts/mbist_sim`` passed on the synthesized and a
       placed engine netlist and failed as it should with a planted fault;
       passed on the final netlists, every bank passing (run 08)
   * - R9
     - medium
     - A synchronous reset behind a closed entry clock gate never reaches the
       scratchpad, so stale sums survive a reset.
     - The entry clock gate opens on reset and on the drain's clear.
     - ``+test=reset_alone`` (reset in mid-batch, then a full batch);
       sign-off gate simulation from random starts
     - bench passed; tile gate simulation passed (run 06)
   * - R10
     - high
     - 26,000 instances do not fit 57 x 92 um at 58%.
     - The tile is sized from its synthesized area at 58% and 1.6:1.
     - floorplan check in CI; tile utilization in the runs table
     - 57.3% placed (floorplan check passed); 65.8% after the clock tree
       and 3,453 hold cells (run 06)
   * - R11
     - high
     - With one feed point a bump, the SRAM columns' 4.3 W/mm2 gives an
       engine drop of 2.5 to 2.9% against a 1.9% share.
     - Shares of 0.5% in the tile and 1.9% in the engine, bump columns over
       the SRAM columns, sources on the M9 straps under each bump's pad, drop
       estimated at floorplan.
     - IR estimate at floorplan; ``signoff run`` (ir) at both levels
     - tile: sign-off's drop 0.12% on the workload (run 06); engine: VSS
       4.19% on a channel's edge rail that the grid reached only at its far
       end (run 08); with the straps run on to the rows beside the macros,
       VDD 0.74% and VSS 0.68%, passed (runs 09 and 11); VDD 0.73% and
       VSS 0.68% after the repair step (run 12), and the same with three
       of the grid's via stacks removed under router markers (run 13) and
       with the repair's extra hold cells (run 14); VDD 0.70% and
       VSS 0.76% with the thinner grid over the crossbar, passed (run 24)
   * - R12
     - medium
     - A clock pin at the bottom edge gives no margin under 595 ps with 300
       ps in the tile.
     - Clock pin at mid-height on the left edge. Each tile pin has a
       buffered branch of its own, balanced with the rest of the tree at
       the slow corner (about 280 ps to the tile pins and 150 to 195 ps in
       the tile).
     - insertion and skew script at every corner; ``signoff run`` (clocks)
     - tree built with a branch for each tile (run 05); routed, flat
       timing reads 390.5 to 488.7 ps and 98.2 ps of skew over every flop
       and SRAM at SS, and sign-off's latency and skew items pass; its slew
       items fail (run 08); every clocks item passes, flat timing reads
       98.0 ps of skew and 125.6 ps of slew at one leaf buffer's input
       (run 09); the ECO's moves of 28 clock buffers raised flat skew to
       127.3 ps (run 10); with the tree as built, flat timing reads 415.1
       to 505.1 ps and 90.0 ps of skew at SS, every clocks item passes, and
       flat timing's clock slew is 127.1 ps at a leaf buffer's input (run
       11); 89.8 ps of skew and the same slew after the repair step (run
       12), 89.7 ps and the same in runs 13 and 14, with 192 of the
       engine's 9,523 tree pins over 60 ps at SS; splitting the long tree
       nets on the ECO database in two passes left none over 60 ps by the
       placement estimate, not routed (run 14); the split in the repair
       step, routed, left 98 router markers beside the clock root, and
       flat timing on that layout read 103.4 ps of skew, hold -10.7 ps at
       FF behind split nets and 75.4 ps of slew inside the tile's own tree
       (run 15); on nets over 55 ps only the route was clean, skew
       91.3 ps, and a split buffer's input read 77.7 ps against the
       estimate's 54.6 ps (run 16); the split is off in the flow; ten
       changes inside the clock-tree stage, judged at global route, leave
       the worst tree pin at 96.1 ps at best, with 85.1 ps of skew (run 22,
       not routed); on the layout of run 24 every clocks item passes
       (85.1 ps of skew), flat timing reads 84.3 ps of skew and 160.4 ps
       of slew at a leaf buffer's input (open); tile clocks check passed
       (runs 06 and 24)
   * - R13
     - medium
     - Tiles on the die edge leave no rows for the port buffers.
     - 5 um channels on every die edge with a row of port buffers.
     - ``signoff run`` (electrical) at the engine; floorplan check
     - early check passed; electrical fails on 232 long top-level wires
       at SS, none of them at a port buffer (run 08), and on 56 pins after
       slew repair at placement and in the ECO (run 09), 83 pins after the
       ECO's route (run 10), 19 pins with the ECO's repair to 260 ps ahead
       of its route (run 11), 7 pins after the repair step on the routed
       database, whose buffers beside three of the largest drivers weakened
       them (run 12), none with those buffers halfway to the far loads
       (runs 13 and 14); 9 pins on two nets, worst 356.5 ps at SS, after an
       ECO in one route whose second round for its markers laid one of the
       nets again (run 17, taken out of the flow); none, worst 307 ps at
       SS, passed (run 24)
   * - R14
     - high
     - Registering ``drn_ready`` before use means the tile cannot know in
       the next cycle whether the sum on its outputs was taken, so a sum is
       sent twice or lost, and every later sum goes to a wrong key.
       Sending every second cycle instead misses the cycle budget.
     - ``drn_ready`` drives the advance enable of the output register and
       buffer in its own cycle. About 650 ps remain after the 560 ps input
       delay and the uncertainty.
     - ``+test=random`` and ``+test=drain`` (ready dropped in
       mid-drain, every key checked); the drain input path in the timing
       reports
     - passed
   * - R15
     - medium
     - Port delays measured from the ``clk`` pin rather than the balanced
       clock force hold padding on every update input, which then misses
       setup in the chip, where the fabric's flops launch equally late.
     - Update and drain delays are measured from the mean clock arrival at
       the port registers, at every corner (``at_mean_arrival``).
     - ``signoff run --early`` (sdc) in CI; port skew in the full run
     - early check passed; port skew 31.2 ps and every clocks item
       passes at sign-off (run 14); flat timing, which takes the port
       reference from a tile register, read the update inputs into
       ``u_tile_4`` 4.9 ps short of hold at FF (run 13), and passes them
       with 20 ps more hold margin at the tiles' inputs (run 14); port
       skew 34.4 ps and every clocks item passes, flat timing passes
       (run 24)
   * - R16
     - high
     - A debugger starts MBIST and stops ``tck``. A later ``rst_n`` pulse
       clears the ``clk`` side's record that the request was served, so it
       sees the still-high request and runs MBIST again, overwriting the
       banks.
     - The ``clk`` side of each crossing comes out of reset unarmed: it
       acknowledges a request that is high without executing it and arms
       when it sees the request low.
     - ``+test=pending`` (``tck`` stopped across an ``rst_n`` pulse)
     - passed
   * - R17
     - medium
     - March C- over the seven backgrounds switches every bit of a word at
       each write, so for most pairs of bits it never tests one bit changing
       while the other holds. A rise of bit 1 that sets bit 0 while it holds
       0 passes.
     - A walking phase at every address: one bit switched at a time over
       zeros and over ones, with a read after every write. This adds
       132,096 operations (0.17 ms). model/march_coverage.py counts the
       pairs missed without it (2,067 to 2,847 of 4,032 for each coupling
       type) and with it (none).
     - ``+test=mbist_fault`` (that fault planted in the SRAM model)
     - passed
   * - R18
     - high
     - A START write and an MBIST start leave their synchronizers in the same
       ``clk`` cycle. Neither is running, so both are accepted, MBIST takes
       the bank ports and the batch drains March patterns as sums.
     - Both are decided in one place in the ``clk`` domain. In a tie START is
       accepted and MBIST is refused and flagged.
     - ``+test=pending`` (sweep of offsets between the two requests)
     - passed
   * - R19
     - high
     - A lane with a count of 3 takes its first update, the sender leaves the
       next ready cycle empty, takes the second, and offers the third in
       cycle n+3, where ``upd_ready`` is low. Ready counted both ready cycles
       still on their way through the tile's output and input registers as
       taken updates, so it fell for one to three cycles whenever a ready
       cycle went unused with fewer than three updates left.
     - The ``upd_ready`` flop counts the port's transfer in its own cycle
       (``upd_valid`` and ``upd_ready``), with the compares against the
       count prepared in flops, so it stays high until the count is taken.
     - the update-ready check, on in every bench run; the ``one_key_gap``
       case in ``+test=skew`` (count 3, one idle cycle after the first
       transfer of each pass)
     - passed
   * - R20
     - high
     - The first record of the uniform batch, with no conflict, is read by
       its bank and reaches the adder's operand register 7 cycles later,
       where five are allowed: head buffer, crossbar output and pipeline
       registers, tile input register, a FIFO slot, the pick register and
       the operand register.
     - An arriving record is picked at once when no FIFO slot may go, and
       the pick, the hazard check and the entry read share c5. The key is
       split ahead of the tile input register to fit that cycle.
     - ``make latency`` (bank read to adder operand register of the uniform
       batch, held to 5 cycles)
     - passed, 5 cycles
   * - R21
     - medium
     - ``rst_n`` reaches the tile, whose reset register falls at edge a. The
       ``upd_ready`` flop is cleared by that register at edge a+1, so a
       transfer can complete at a+1 while the lane is in reset, and the
       update is dropped. ``drn_valid`` has the same one-cycle window.
     - The ``upd_ready`` and ``drn_valid`` flops are cleared from the
       tile's ``rst_n`` input, at edge a. The interface's reset table gives
       the second ``clk`` edge after the assertion as the last one at which
       a transfer can complete.
     - The bench's link check in every run (no transfer from edge a+1 until
       the next ``START``), and ``+test=reset_links`` (``rst_n`` at a random
       phase in each pass with ``upd_valid`` and ``drn_ready`` held high)
     - passed; on the RTL before the change the check failed in
       ``reset_alone`` and ``reset_links``
   * - R22
     - medium
     - The plan names no point at which the scratchpad is written to +0
       other than the drain, so after power-up or a reset in the accumulate
       pass the next batch would add to old sums.
     - No fault in the design: ``rst_n`` opens every entry's clock gate and
       clears it. The interface's reset table now says so.
     - ``+test=reset_alone`` (``rst_n`` in the accumulate pass, then a batch
       checked bit for bit)
     - passed
   * - R23
     - low
     - The update link said that an update sent after the count waits for
       the next batch. In the count pass it is taken as the first update of
       the scatter pass.
     - The interface says that it waits for the next pass.
     - not covered by a test; a wording fix
     - fixed in the document
   * - R24
     - low
     - The interface left the order of records to one entry unspecified,
       while the specification keeps the order in which one lane took its
       records, and the special run relies on it.
     - The interface states the order for records of one lane to one key.
       The FIFO's pass-by keeps it, since a waiting record of the same key
       is held alike.
     - ``+test=special`` (reaches -0 through a flushed negative partial sum)
     - passed

Of the second review's cases, the example given for R17 (a rise of bit 0
setting bit 1) is in fact caught by the change from the first background to
the second, but the class of fault holds, as the pair in the row shows.
