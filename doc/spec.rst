Scatter-add engine specification
================================

The engine sorts a batch of FP32 updates by destination key and adds every
update into its destination's sum. Sixteen lanes receive updates, partition
them by key range into their own SRAM bank, and then read the banks back range
by range through a 16x16 crossbar to the lane that owns each destination. The
owning lane adds the record into a scratchpad held in flops and drains the
finished sums. The engine is built in ASAP7 at 800 MHz as eight copies of one
hardened tile (``sae_tile``, two lanes each) around a top-level spine
(``sae_engine``) that holds the 16 banks, the crossbar, the pass sequencer, the
register port, MBIST and the TAP. The ports and registers are specified in the
interface document.

Batches
-------

Before a batch, you write each lane's update count (0 to 256) into
``LANE_COUNT0`` to ``LANE_COUNT15`` and then write ``CTRL.START``. Each lane
copies its count at ``START``, so the counts of the next batch can be written
while a batch runs. The upstream fabric streams the batch twice, once for the
count pass and once for the scatter pass. ``STATUS.BUSY`` is high from the
accepted ``START`` until the last sum has left the drain links, and
``STATUS.BATCH_DONE`` is then set.

Key decomposition
~~~~~~~~~~~~~~~~~

With E scratchpad entries per lane (``SCRATCH_ENTRIES``), one accumulate pass
covers 16E destinations. A 13-bit key ``k`` is taken apart as follows:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Bits at E = 40
   * - owner lane
     - ``k mod 16``
     - 4
   * - range
     - ``(k div 16) div E``
     - 4 (0 to 12)
   * - entry
     - ``(k div 16) mod E``
     - 6 (0 to 39)

There are R = ceil(512 / E) ranges. E is a parameter of the package. It was
planned at 32 and set to 40 after trial synthesis, the value in 16 to 48
that brings the tile nearest its estimate of 26,000 instances (see the
README). At E = 40 there are 13 ranges. The top range has entries with no
key (keys 16 x 520 and up do not exist), which drain as zeros.

Passes
~~~~~~

#. Count pass. Each lane counts its updates per range in a pointer file of R
   counters of 9 bits. A counter is read, incremented and written in one
   cycle, so updates to one range back to back never stall.
#. Prefix sum. Each lane turns its counts into exclusive bucket bases, one
   range a cycle (R cycles). A lane starts its scatter pass when its own
   prefix sum is done, since its bank is its own.
#. Scatter pass. Each update is written to the lane's bank at its bucket
   pointer, which is incremented in the same cycle. After the pass the
   pointer file holds the end address of every bucket. Bucket ``r`` of a lane
   spans addresses from the end of bucket ``r-1`` (0 for ``r`` = 0) up to,
   not including, its own end.
#. Accumulate pass. It starts when every lane has finished its scatter pass
   and every bank write has reached its bank. For each range ``r`` in order,
   each lane's read counter in the spine walks its bank over bucket ``r``.
   The crossbar delivers each record to its owner lane, which adds it into
   its entry. When every record of range ``r`` has been added in every lane,
   each lane drains its E sums in entry order, clearing each entry to +0 as
   it reads it.

Record formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Record
     - Bits
     - Layout
   * - bank word
     - 64
     - key in 44:32, value in 31:0, 63:45 written as 0
   * - crossbar record
     - 42
     - valid, key bits 12:4 (9), value (32)
   * - drained sum
     - 32
     - FP32 sum, no key

The crossbar routes on key bits 3:0 from the bank word. The owner lane finds
the range and entry from key bits 12:4.

Range order and barriers
~~~~~~~~~~~~~~~~~~~~~~~~

The drain of range ``r`` overlaps the reads of range ``r+1``, and never more
than that. The sequencer starts the reads of range ``r+1`` only when every
record of range ``r`` has been added in every lane and every lane has finished
draining range ``r-1``. In the tile, a record of range ``r+1`` for entry ``e``
waits until the drain of range ``r`` has read and cleared entry ``e``. A lane
has finished draining a range when its last sum of that range has left the
drain link.

The barrier "every record of range ``r`` added" is taken from the crossbar's
credits. The allocator holds one credit counter per output lane, equal to the
depth of the tile's record FIFO (8). A credit is spent when a record is
granted and returned when the tile writes the record's sum back into its
entry. Every read counter reports the range that it has finished (all reads
issued, none in flight, head buffer empty). When every read counter has
finished range ``r`` and every credit counter is full, every record of range
``r`` has been added.

Each status that crosses between the tiles, the read counters and the
sequencer carries the number of its range (finished reads, drained ranges,
bank limits), so that a register stage on the way can never make an old
status look new. After reset and at ``START`` these tags hold R-1.

FP32 addition
~~~~~~~~~~~~~

Addition follows IEEE 754 binary32 with round to nearest even, with these
rules:

* A subnormal input is taken as zero of the same sign.
* A result whose exact value is nonzero and smaller in magnitude than
  2\ :sup:`-126` is replaced by zero of the same sign. (The sum of two normal
  numbers that lands there is exact, so rounding never decides this.)
* An exact zero sum of operands of opposite sign is +0. (-0) + (-0) is -0.
* A result that rounds above the largest finite number is infinity of its
  sign.
* Every NaN result is 0x7FC00000: any NaN operand, or infinities of both
  signs.

Every entry starts at +0, so a single record ``x`` gives 0 + ``x``. That is
``x`` for a normal or infinite ``x``, +0 for either zero or a subnormal, and
0x7FC00000 for a NaN.

What the testbench checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The order in which records meet in one entry is free. Addition is
commutative, so an entry with one or two records has exactly one possible
result, which is checked bit for bit. So is every entry of a workload whose
partial sums are all exact, such as small integers. Other entries of ``n``
finite records are held to ``|s - x| <= (n-1) u S + n 2^-126``, where ``x``
is the exact sum, ``S`` the sum of magnitudes, ``u = 2^-24``. An entry whose
records include an infinity or a NaN has one result (infinity or
0x7FC00000) unless a partial sum may overflow, and entries where a partial
sum may overflow, or infinities of both signs meet, are not checked.
An entry of three or four records whose sum is zero in every order is
checked bit for bit, since the bound cannot tell -0 from +0. Records of one
lane reach their entry in the order the lane took them, which the special
run uses to reach -0 through a flushed negative partial sum.

Lanes
-----

Each lane of a tile holds these units, in data-flow order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``upd_in``
     - The ``upd_ready`` flop, which counts the port's transfer in its own
       cycle, and the count of updates taken in the pass.
   * - ``bucket_ptr``
     - Pointer file of R 9-bit counters, the count and scatter loop, the
       prefix sum, the scatter write and the bucket limit for the read
       counter.
   * - ``xbar_in``
     - Record FIFO of 8 from which the oldest record that may go is picked.
       An arriving record is picked at once when no slot may go.
   * - ``acc``
     - Scratchpad of E x 32 flops, a clock gate per entry, entry read,
       three-stage FP32 adder, write back, credit return and the drain
       reader.
   * - ``drn_out``
     - Two-entry buffer and the drain link's output register, advanced by
       ``drn_ready`` in its own cycle.

Accumulate pipeline
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Action
   * - c0
     - spine, beside the bank
     - bank read, address from the read counter's register
   * - c1
     - spine, beside the bank
     - read data captured in the head buffer
   * - c2
     - spine centre
     - allocation, 16:1 select, crossbar output register
   * - c3
     - spine, beside the tile
     - pipeline register
   * - c4
     - tile, spine edge
     - tile input register, key split into range and entry
   * - c5
     - tile
     - hazard check and pick from the FIFO or the input register, entry
       read, adder operand register
   * - c6 to c8
     - tile
     - adder stages, the last writes the entry

Bank read to adder input takes five cycles. A record that can't be picked in
c5 is written into the FIFO and picked from there in a later cycle. A record
picked in cycle ``t`` writes its entry at the end of cycle ``t+3``. A record
may be picked when its range is the lane's current range, its entry is not in
one of the three adder stages, and the drain (if it runs) has passed its
entry. No forwarding is needed. The checks read only the key, so a record
waiting in the FIFO and an arriving record of the same key are held alike,
and the records of one key keep their order. The head buffer has four
entries, so a bank can be read every cycle while its grants take four cycles
to return.

Pointer loop
~~~~~~~~~~~~

The key of an update is registered with its range computed (c0 of the pass).
In the next cycle the lane reads the pointer of that range, writes the
incremented pointer back and, in the scatter pass, sends the old pointer as
the bank address. Updates to one range in consecutive cycles never stall.

Spine
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``sae_bank`` (x16)
     - SRAM, write register, functional and MBIST port mux, read data
       capture for MBIST, fail flag and first failing address
   * - ``rd_issue`` (x16)
     - Read counter, tagged limit compare, four-entry head buffer
   * - ``xbar``
     - 16 round-robin output arbiters, credit counters, 16:1 muxes of 41
       bits, output and pipeline registers, the range-added barrier
   * - ``tile_link`` (x8)
     - Spine-side registers of one tile's command, count and status ports
   * - ``seq``
     - Pass sequencer and the barriers between passes and ranges
   * - ``regs``
     - Register port (``cfg_clk``), register file and TAP command receiver
       (``clk``), the ``START`` and MBIST start decision
   * - ``mbist``
     - March controller broadcasting to all banks
   * - ``tap``
     - IEEE 1149.1 TAP

Tile boundary
~~~~~~~~~~~~~

Every tile port is registered on both sides, except two inputs that the links
use in the cycle that they arrive. ``drn_ready`` is the advance enable of the
drain link's output flops. ``upd_valid`` reaches the ``upd_ready`` flop
through two gates, since the compare with the lane's count is prepared in
flops. The crossbar key is split into range and entry ahead of the tile's
input register. The tile receives a synchronous reset ``rst_n`` from the
engine's synchronizer and registers it once more for the lanes. The
``upd_ready`` and ``drn_valid`` flops are also cleared from the ``rst_n``
input itself, a cycle ahead of the rest of the lane, so that neither link
completes a transfer at the edge that clears the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock and synchronous reset (active low)
   * - ``upd_valid[1:0]``, ``upd_key[25:0]``, ``upd_value[63:0]``
     - in
     - Update links
   * - ``upd_ready[1:0]``
     - out
     -
   * - ``drn_valid[1:0]``, ``drn_data[63:0]``
     - out
     - Drain links
   * - ``drn_ready[1:0]``
     - in
     -
   * - ``bank_wr_valid[1:0]``, ``bank_wr_addr[15:0]``, ``bank_wr_data[89:0]``
     - out
     - Scatter writes (45-bit records)
   * - ``bank_limit[17:0]``, ``bank_limit_range[2*RANGE_W-1:0]``
     - out
     - End of the bucket of the range being read, with its range
   * - ``xbar_valid[1:0]``, ``xbar_key[17:0]``, ``xbar_value[63:0]``
     - in
     - Crossbar records
   * - ``xbar_credit[1:0]``
     - out
     - One pulse for each record written back
   * - ``seq_cmd[1:0]``, ``seq_range[RANGE_W-1:0]``
     - in
     - Sequencer command: 1 ``START``, 2 ``READ`` range, 3 ``DRAIN`` range
   * - ``seq_scattered[1:0]``
     - out
     - The lane has finished its scatter pass of the batch
   * - ``seq_drained_range[2*RANGE_W-1:0]``
     - out
     - Last range that the lane has finished draining
   * - ``cfg_count[17:0]``
     - in
     - The lanes' counts copied at ``START``, held through the batch
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - Scan
   * - ``scan_out[3:0]``
     - out
     - Scan

A command is a pulse of one cycle. ``START`` clears the lane and starts its
count pass with the count on ``cfg_count``. ``READ r`` makes the lane present
the end of bucket ``r`` on ``bank_limit`` with ``r`` on ``bank_limit_range``.
``DRAIN r`` starts the drain of range ``r``; the lane's current range then
becomes ``r+1``. ``seq_scattered`` is cleared by ``START``, and stays low for
at least R cycles after it (the prefix sum), which gives the sequencer a fixed
guard of 8 cycles in which the old status clears.

Sequencer
~~~~~~~~~

#. On an accepted ``START``: copy the counts, send ``START`` to the tiles,
   wait 8 cycles, then wait until every lane reports ``seq_scattered``.
#. Wait 8 cycles more, so that every bank write has left its write
   register.
#. Send ``READ 0`` to the tiles and start the read counters on range 0.
#. For ``r`` = 0 to R-1: wait until every record of range ``r`` has been
   added and (for ``r`` > 0) every lane has drained range ``r-1``; send
   ``DRAIN r``; then, unless ``r`` = R-1, send ``READ r+1`` and start the
   read counters on range ``r+1``.
#. Wait until every lane has drained range R-1. The batch is done.

Cycle budget
~~~~~~~~~~~~

A uniform batch has 256 updates in every lane, keys spread evenly and drain
ready held high. It is measured in ``clk`` cycles from the rise of
``reg_req`` of the ``CTRL.START`` write to the last drain transfer, and must
take at most 1,800 cycles. The write's handshake takes 8 ``cfg_clk`` cycles
(64 ``clk`` cycles) of that. The estimate below is for
E = 40.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - count pass
     - 256 + 4
   * - prefix sum
     - 13 + 2
   * - scatter pass and write guard
     - 256 + 14
   * - accumulate: 13 ranges of about 20 reads a bank, each taking the
       longer of its reads with the pipeline and barrier, and the drain of
       the range before (40 + 4)
     - 13 x 45 = 585
   * - last drain
     - 40 + 4
   * - total
     - about 1,180

Clocks, resets and modes
------------------------

``clk`` runs the whole datapath, the banks and MBIST. ``cfg_clk`` runs only
the register port's interface, whose request and acknowledge cross to
``clk`` through two-flop synchronizers while address and data are held.
``tck`` runs the TAP, whose requests cross to ``clk`` the same way. Each reset
is asserted asynchronously at its pin, released through a synchronizer of its
own domain, and applied synchronously to the control flops of that domain.
Scan flops have no asynchronous reset. The TAP uses ``trst_n`` directly. The
interface document gives each reset's minimum length and effect.

A request that crosses to ``clk`` is executed once. The ``clk`` side of each
crossing comes out of reset unarmed: it acknowledges a request that it sees
high without executing it, and arms once it sees the request low. A request
that was pending when ``rst_n`` fell, even with ``tck`` stopped, is so never
run twice. Its own side of each crossing comes out of reset waiting for the
acknowledge to be low before it sends a new request.

A register request made in the first ``cfg_clk`` cycle after ``rst_n`` is
released is first sampled one ``cfg_clk`` period (10 ns) after the release,
later than the 3 ns after which the interface document has every request
executed, so such a request is executed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - Notes
   * - ``func``
     - 1.25 ns
     - 0
     - 0
     - MBIST idle
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - ``cfg_clk`` flops clocked by ``clk`` through a clock mux
   * - ``capture``
     - 1.25 ns
     - 0
     - 1
     - at-speed launch and capture, ``cfg_clk`` flops still on ``clk``
   * - ``mbist``
     - 1.25 ns
     - 0
     - 0
     - MBIST owns the bank ports

``test_mode`` is 1 while the TAP's instruction is ``SCAN``. In ``test_mode``
each reset synchronizer passes its pin straight through, so the tester
controls reset. The clock gates of the scratchpad entries are transparent
while ``scan_en`` is high. The update and drain port delays are measured from
the clock's mean arrival at the port registers, which is where the gather
fabric's balanced clock arrives, so the constraints set them against that
arrival at every corner.

Test
----

Scan
~~~~

Scan uses 32 chains. Each tile holds four segments of equal length (within
one flop), and the top holds 32 segments of equal length. Chain ``c`` runs
from ``scan_in[c]`` through top segment ``c`` and a lockup latch into
segment ``c mod 4`` of tile ``c div 4``, and out to ``scan_out[c]``. Chains
are ordered by placement at each level. A lockup latch goes wherever a chain
crosses a partition or moves between top-level branches of the clock tree.
Flops are swapped to ``SDFH`` cells and stitched by the project's own
scripts. ``SDFH`` has only an inverting output, so chains invert. The TAP's
flops, the reset synchronizers and the ``cfg_clk`` crossing's first stages are
not scanned.

MBIST
~~~~~

MBIST runs on ``clk`` at 800 MHz on all 16 banks in parallel. The controller
broadcasts one operation a cycle, and each bank compares its read data and
keeps a fail flag and its first failing address. The algorithm is March C-
with the seven standard data backgrounds (log2(64)+1) followed by a walking
phase:

#. For each background ``D`` of 0x0000000000000000, 0x5555555555555555,
   0x3333333333333333, 0x0F0F0F0F0F0F0F0F, 0x00FF00FF00FF00FF,
   0x0000FFFF0000FFFF and 0x00000000FFFFFFFF: up (w D); up (r D, w ~D);
   up (r ~D, w D); down (r D, w ~D); down (r ~D, w D); up (r D). That is
   2,560 operations a background.
#. At every address: write 0 and read it, then for each bit ``i`` write the
   word with only bit ``i`` set, read it, write 0 and read it. Then write all
   ones and read it, and for each bit ``i`` write the word with only bit
   ``i`` clear, read it, write all ones and read it. That is 516 operations
   an address, 132,096 in all.

Within a background, March C- switches every bit of a word at each write, so
a bit changes while another holds its value only where one background gives
way to the next. Of the 4,032 ordered pairs of bits in a word, 2,067 are then
never tested for a rise of one bit setting the other while it holds 0 (a rise
of bit 1 setting bit 0 is one), and 2,847 for each of the other three
coupling types (model/march_coverage.py counts them). The walking phase switches one bit at a time over a
background of zeros and then of ones, and reads after every write, which
covers all four types for every pair. In all, 150,016 operations, about
0.19 ms. MBIST owns the bank ports while it runs.
A start is refused while a batch runs. The project's own simulations use a
corrected model of ``fakeram_256x64``, since the kit's model ORs every
write.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - tile
     - 1.6:1, long edge vertical, 58% utilization, routed M1 to M6
   * - tile pins
     - spine ports on the long edge facing the spine, update and drain
       ports on the outer long edge, configuration and scan on the bottom
       edge
   * - tile placement
     - left column ``u_tile_0`` to ``u_tile_3`` in R0 (lanes 0 to 7), right
       column ``u_tile_4`` to ``u_tile_7`` mirrored (MY), bottom to top
   * - channels
     - at most 10 um between tiles and between each column and the spine,
       and a row of port buffers along every die edge
   * - spine
     - two SRAM columns of eight, each macro beside its own lane's tile with
       its pins facing the central logic strip
   * - central strip
     - read counters, head buffers, crossbar and pipeline registers, with
       the allocator at its vertical centre
   * - spine bottom
     - ``seq``, ``regs``, ``mbist``, ``tap``, beside the die's bottom edge
       where the clock, reset, register, TAP and scan pins stand

Clocking
--------

The ``clk`` pin stands at mid-height on the left die edge, between
``u_tile_1`` and ``u_tile_2``. Each tile's clock pin, at the middle of its
spine edge, has a branch of its own: a chain of ``BUFx12f`` buffers, one
every 40 um or less, that runs from the clock pin along the channel beside
it and then along the channel between the tile column and its SRAMs. The
rest of the tree is built by the clock tree builder from the same pin, with
the engine's flops in clusters of at most 30 within 30 um. Each SRAM's clock
pin has a buffer of its own beside it, fed from the net that feeds the
nearest leaf buffer, so that the SRAM is clocked with the flops around it
and its 25 fF pin loads no leaf net.

Both parts are balanced at the slow corner. Buffers beside each tile pin
bring every tile pin to the latest one, and buffers at the clock pin delay
the builder's tree until the mean arrival at the engine's flops equals the
tile pins' arrival plus the tile's own insertion delay, taken from its
timing view. The limits are 595 ps of insertion delay to every flop and
SRAM, inside the tiles too, and 100 ps of skew, at the slow corner. Inside
the tile the tree is built by the clock tree builder alone.

Power grid
----------

The tile has M1 and M2 rails and M5 and M6 straps, and exposes its supplies
on M6. The engine adds M5 straps over the SRAMs' M4 supply pins, M7 straps
across the die, and M8 and M9 straps fed from a bump array at 50 um pitch,
with bump columns over the two SRAM columns. In the spine, each M2 rail
meets every M5 strap of its net through a via stack. Where the router leaves
a signal wire too close to a stack's M3 pad, the ECO's trim step removes
that stack, and the rail keeps the stacks at the next straps of its net,
1.35 um away. The static drop is 3% per rail at 1.25 times the accumulate
pass's power, so 2.4% at the measured power, shared as 0.5% in the tile and
1.9% in the engine.
