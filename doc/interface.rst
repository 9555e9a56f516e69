Interface
=========

The engine has sixteen update links, sixteen drain links, a register port on
``cfg_clk``, an IEEE 1149.1 TAP and the scan ports. Every link is a valid/ready
handshake: a transfer takes place at a rising edge of ``clk`` where valid and
ready are both high. Lane ``l`` uses bit ``l`` of each valid and ready vector
and slice ``[W*l +: W]`` of each data vector of width ``W``.

Engine ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Datapath, bank and MBIST clock, 800 MHz
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - async
     - Reset of the ``cfg_clk`` domain, active low
   * - ``upd_valid[15:0]``
     - in
     - ``clk``
     - Update valid, one bit a lane
   * - ``upd_ready[15:0]``
     - out
     - ``clk``
     - Update ready, from a flop
   * - ``upd_key[207:0]``
     - in
     - ``clk``
     - 13-bit destination key a lane
   * - ``upd_value[511:0]``
     - in
     - ``clk``
     - FP32 value a lane
   * - ``drn_valid[15:0]``
     - out
     - ``clk``
     - Drain valid, from a flop
   * - ``drn_ready[15:0]``
     - in
     - ``clk``
     - Drain ready, used in the cycle that it arrives
   * - ``drn_data[511:0]``
     - out
     - ``clk``
     - FP32 sum a lane, from flops
   * - ``reg_req``
     - in
     - ``cfg_clk``
     - Register request (four-phase)
   * - ``reg_write``
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read, held while ``reg_req`` is high
   * - ``reg_addr[5:0]``
     - in
     - ``cfg_clk``
     - Word address, held while ``reg_req`` is high
   * - ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Write data, held while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - ``cfg_clk``
     - Register acknowledge (four-phase)
   * - ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``tck``
     - in
     -
     - TAP clock, 50 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``tms``
     - in
     - ``tck``
     - Test mode select, sampled on the rising edge
   * - ``tdi``
     - in
     - ``tck``
     - Test data in, sampled on the rising edge
   * - ``tdo``
     - out
     - ``tck``
     - Test data out, changes on the falling edge
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable
   * - ``scan_in[31:0]``
     - in
     - ``clk``
     - Scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - ``clk``
     - Scan chain outputs

``tdo`` is driven at all times. Its value is defined only in the Shift-IR and
Shift-DR states, since the engine sits inside the chip and needs no
three-state output.

Update link
-----------

Each lane takes exactly the count that ``LANE_COUNT`` held at ``START`` in
each of the two passes of a batch. ``upd_ready`` is low outside a pass, while
the lane computes its bucket bases between the passes, once the lane has taken
its count in a pass, and in reset. Within a pass it stays high until the
lane has taken its count, whatever cycles the sender leaves empty, so updates
sent back to back are never stalled. The sender streams the same updates in
the same order in both passes. The key and value are sampled at the transfer.

A lane with a count of 0 takes no update. The lane has no end marker: an
update sent after the count is not taken, and waits for the next pass.

Drain link
----------

For each range ``r`` in order, each lane sends its E sums in entry order on
its drain link. The sum of entry ``e`` of lane ``l`` in range ``r`` belongs
to key ``16 (r E + e) + l``, where E is ``SCRATCH_ENTRIES``. Every entry is
sent, zeros too, so a batch sends ``16 R E`` sums, where R is the number of
ranges. ``drn_valid`` and ``drn_data`` come from flops. ``drn_ready`` is used
in the cycle that it arrives as the advance enable of those flops, so the
link never repeats or loses a sum when ready falls. A sum stays on
``drn_data`` with ``drn_valid`` high until it is taken.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
#. The engine raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
#. The master drops ``reg_req``.
#. The engine drops ``reg_ack``. The master starts the next transfer only
   after ``reg_ack`` is low.

Request and acknowledge cross to ``clk`` through two-flop synchronizers.
``reg_ack`` rises at the third ``cfg_clk`` edge after the one that first
samples ``reg_req``. A master that samples ``reg_ack`` on ``cfg_clk`` edges
and answers at the next edge sees it high 5 cycles after it raised
``reg_req``, and low 8 cycles after, so a transfer takes 8 ``cfg_clk``
cycles. Registers are 32 bits wide.
Reserved bits read as 0 and are ignored on write. Undefined addresses read as
0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``CTRL``
     - W
     - Bit 0 ``START``: writing 1 asks for a batch. Reads as 0.
   * - 0x01
     - ``STATUS``
     - R, W1C
     - See the table below
   * - 0x02
     - ``MBIST_FAIL``
     - R
     - Bit ``b`` is 1 when bank ``b`` failed the last MBIST run
   * - 0x10 to 0x1F
     - ``LANE_COUNT0`` to ``LANE_COUNT15``
     - R/W
     - Bits 8:0, updates of lane ``l`` in each pass, 0 to 256. Reset 0.
   * - 0x20 to 0x2F
     - ``MBIST_ADDR0`` to ``MBIST_ADDR15``
     - R
     - Bits 7:0, first failing address of bank ``b`` in the last MBIST run

``STATUS``:

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Bit
     - Name
     - Access
     - Description
   * - 0
     - ``BUSY``
     - R
     - A batch runs, from its accepted ``START`` to its last drain transfer
   * - 1
     - ``MBIST_BUSY``
     - R
     - MBIST runs
   * - 2
     - ``MBIST_DONE``
     - R
     - The last MBIST run has finished; cleared when MBIST starts
   * - 3
     - ``MBIST_PASS``
     - R
     - Every bank passed the last MBIST run (valid with ``MBIST_DONE``)
   * - 4
     - ``BATCH_DONE``
     - R, W1C
     - A batch has finished since this bit was last cleared
   * - 8
     - ``COUNT_REFUSED``
     - R, W1C
     - A ``LANE_COUNT`` write above 256 was refused
   * - 9
     - ``START_REFUSED``
     - R, W1C
     - A ``START`` was refused
   * - 10
     - ``MBIST_REFUSED``
     - R, W1C
     - An MBIST start was refused

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two updates to one bucket in consecutive cycles
     - Both are taken without a stall. The pointer is read, incremented and
       written in one cycle.
   * - Records to one scratchpad entry
     - They are added one after the other. Records of one lane to one key
       are added in the order that lane took them, and records of different
       lanes in an order that is not specified. A record waits while an
       earlier one for the same entry is in the adder.
   * - A record of range ``r+1`` and the drain of range ``r``
     - The record waits until the drain has read and cleared its entry.
   * - ``LANE_COUNT`` write during a batch
     - Accepted. It takes effect at the next ``START``, since each lane's
       count is copied at ``START``.
   * - ``LANE_COUNT`` write above 256
     - Refused: the register keeps its value and ``COUNT_REFUSED`` is set.
   * - ``START`` while a batch or MBIST runs
     - Refused, ``START_REFUSED`` is set.
   * - MBIST start while a batch runs
     - Refused, ``MBIST_REFUSED`` is set.
   * - MBIST start while MBIST runs
     - Accepted: the run starts again from its first operation.
   * - ``START`` and MBIST start decided in the same ``clk`` cycle
     - ``START`` is accepted, MBIST is refused and ``MBIST_REFUSED`` is
       set. Both are decided in one place in the ``clk`` domain.
   * - Register access during a batch or MBIST
     - Served normally. ``STATUS``, ``MBIST_FAIL`` and ``MBIST_ADDR`` show
       the state at the time of the access.
   * - TAP status read during a batch
     - Served normally, from a snapshot taken in the ``clk`` domain.
   * - A register or TAP request near the release of ``rst_n``
     - A request whose ``reg_req`` ``cfg_clk`` sampled high before
       ``rst_n`` was released, or whose TAP Update came before it, is
       acknowledged without effect, and its read data is undefined. One first
       sampled, or updated, 3 ns or more after the release is executed. In
       between, either can happen, since the ``clk`` side leaves reset at the
       first or second ``clk`` edge after ``rst_n`` reaches its synchronizer
       and executes only a request that it sees rise after that edge.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary-scan register, because the engine's ports are internal to the chip,
so ``EXTEST`` and ``SAMPLE/PRELOAD`` are not provided. ``trst_n`` and five
``tck`` cycles with ``tms`` high each put it in Test-Logic-Reset, where the
instruction is ``IDCODE``. Capture-IR loads ``0001``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 0001
     - ``IDCODE``
     - 32
     - ``0x15AE0001``: version 1, part ``0x5AE0``, manufacturer field 0 to
       be set at chip integration, bit 0 set
   * - 0010
     - ``SCAN``
     - 1
     - A bypass bit. While ``SCAN`` is the current instruction,
       ``test_mode`` is 1.
   * - 0011
     - ``MBIST``
     - 1
     - Capture loads ``MBIST_DONE``. Update with 1 asks for an MBIST start,
       with 0 for a snapshot.
   * - 0100
     - ``STATUS``
     - 160
     - Capture loads the last snapshot; Update asks for a new one
   * - 1111 and all others
     - ``BYPASS``
     - 1
     - Capture loads 0

The snapshot holds, from bit 0: ``STATUS`` bits 15:0, ``MBIST_FAIL`` bits
15:0, then ``MBIST_ADDR0`` to ``MBIST_ADDR15`` at 8 bits each. A snapshot is
also taken when Update-IR loads ``STATUS`` or ``MBIST``. Shift-DR sends bit 0
first.

TAP requests cross to ``clk`` by a four-phase handshake. After an Update that
asks for a snapshot or a start, wait at least 8 ``tck`` cycles (in
Run-Test/Idle, say) before the next Capture-DR or Update. A request made
while the previous one is still in its handshake is dropped.

To run MBIST: load ``MBIST``, shift 1 and update, then wait about 150,000
``clk`` cycles (0.19 ms) and read ``MBIST_DONE`` with a further ``MBIST``
scan, or the results with ``STATUS``.

Resets
------

Each reset is asserted asynchronously at its pin and released through a
two-flop synchronizer of its own clock. A reset of one domain clears only
that domain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Ends the batch and MBIST and clears the ``clk`` domain: the lanes
       with their scratchpads, sequencer, register file, MBIST results. It
       clears the lanes at the third ``clk`` edge after it is asserted. A
       transfer on an update or drain link can still complete at the second
       edge, and none completes from the third edge until a new ``START``.
       Bank contents are kept.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Clears the register port's ``cfg_clk`` side. A transfer that it cuts
       ends on the ``clk`` side without a second effect. ``reg_ack`` stays
       low until the ``clk`` side has ended the cut transfer. The master is
       reset with it: a ``reg_req`` still high after ``cfg_rst_n`` is taken
       as a new transfer.
   * - ``trst_n``
     - 1 ``tck`` cycle, or none with ``tck`` running
     - Clears the TAP. A request that it cuts ends on the ``clk`` side
       without a second effect.

Holding registers for address, data and read data across a crossing have no
reset, so a reset on one side never changes what the other side samples. A
register transfer may start in the first ``cfg_clk`` cycle after any reset
ends.
