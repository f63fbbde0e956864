Interface
=========

The engine is one hard macro, ``doa_engine``, with two clocks, two streams and a register port. Every port is registered at its edge of the block.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - west
     - s_axis_tdata
     - in
     - 128
     - clk
     - snapshot beat, four channels
   * - west
     - s_axis_tvalid, s_axis_tlast
     - in
     - 1
     - clk
     - beat valid, last beat of a snapshot
   * - west
     - s_axis_tuser
     - in
     - 16
     - clk
     - cell tag
   * - west
     - s_axis_tready
     - out
     - 1
     - clk
     - beat accepted when valid and ready are both 1
   * - east
     - m_axis_tdata
     - out
     - 64
     - clk
     - result beat
   * - east
     - m_axis_tvalid, m_axis_tlast
     - out
     - 1
     - clk
     - beat valid, last beat of a result
   * - east
     - m_axis_tuser
     - out
     - 16
     - clk
     - cell tag of the result
   * - east
     - m_axis_tready
     - in
     - 1
     - clk
     - beat taken when valid and ready are both 1
   * - south
     - reg_req, reg_we
     - in
     - 1
     - reg_clk
     - request and write select of the four-phase handshake
   * - south
     - reg_addr
     - in
     - 14
     - reg_clk
     - word address
   * - south
     - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - south
     - reg_ack, reg_err
     - out
     - 1
     - reg_clk
     - acknowledge, and error with the acknowledge
   * - south
     - reg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack is 1
   * - south
     - irq
     - out
     - 1
     - clk
     - interrupt, level
   * - south
     - clk, reg_clk
     - in
     - 1
     -
     - core clock and register clock
   * - south
     - rst_n, reg_rst_n
     - in
     - 1
     -
     - active-low asynchronous resets of the two domains
   * - south
     - scan_en, test_mode
     - in
     - 1
     -
     - scan shift enable, test mode
   * - south
     - scan_in
     - in
     - 8
     -
     - scan chain inputs
   * - south
     - scan_out
     - out
     - 8
     -
     - scan chain outputs

Snapshot stream
---------------

A snapshot is four beats of 128 bits. Beat b carries channels 4b to 4b+3, and channel c occupies bits 32(c mod 4)+31 down to 32(c mod 4), with the 16-bit I sample in the low half and the 16-bit Q sample in the high half. Samples are two's complement. s_axis_tlast is 1 on the fourth beat and 0 on the others. The cell tag is taken from the first beat.

A tlast on any of the first three beats, or a fourth beat without tlast, is a framing error, and STATUS.framing_error is set at the second clk edge after the one that transfers the offending beat. A beat that carries an early tlast ends its packet, which is dropped, and the next beat starts a new snapshot. After a fourth beat without tlast, the ingest drops every beat up to and including the next beat with tlast and then waits for a new first beat. The same rule resynchronizes the ingest after a core reset in the middle of a snapshot.

Every s_axis input goes straight into a port register, and s_axis_tready comes from a flop, so it never depends on s_axis_tvalid in the same cycle. The ingest holds two snapshots. Because tready is decided a cycle before the beat it admits is seen, it falls as soon as the buffers have room only for the beat that may already be in flight, and it stays 0 while both buffers are full. With both buffers full and none released, the ingest takes exactly eight beats.

Result stream
-------------

A result is 129 beats of 64 bits, m_axis_tlast on the last, and m_axis_tuser carries the cell tag on every beat. Beat 0 is the header and beats 1 to 128 hold bins 0 to 127 in order. The bit layout of the header and of a bin beat is given in the arithmetic section of the specification. m_axis_tvalid never depends on m_axis_tready in the same cycle, and once raised it stays 1 with the same data until the beat is taken. Without back-pressure the 129 beats leave on 129 consecutive cycles. The result bank stays locked until the last beat has been taken.

Register port
-------------

The port uses a four-phase handshake on reg_clk. The host sets reg_addr, reg_we and reg_wdata and raises reg_req, and holds all of them until reg_ack rises. reg_rdata and reg_err are valid while reg_ack is 1. The host then lowers reg_req, and the engine lowers reg_ack. A new request may start once reg_ack is 0, so requests are executed one at a time and in the order they are made. Requests are executed in the clk domain. A register access takes about five reg_clk cycles from reg_req to reg_ack and a DICT access about six. While the core is out of reset, reg_ack rises at most 8 reg_clk cycles after reg_req rises and falls at most 3 reg_clk cycles after reg_req falls. For a write, reg_rdata has no defined value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x444F4103
     - [31:8] 0x444F41, [7:0] number of lanes, 3 (0x444F4104 in a four-lane build)
   * - 0x0001
     - CTRL
     - RW
     - 0x0
     - [0] enable, [1] dict_lock
   * - 0x0002
     - STATUS
     - RO, W1C
     - 0x0
     - [0] busy, [1] dict_loaded, [2] result_pending (RO); [8] cell_done, [9] framing_error, [10] pivot_clamped, [11] saturated, [12] batch_done (sticky, write 1 to clear)
   * - 0x0003
     - IRQ_ENABLE
     - RW
     - 0x0
     - [12:8] enables for the sticky STATUS bits; [15] irq_test, written only by a keyed write
   * - 0x0004
     - ITERATIONS
     - RW
     - 0x4
     - [3:0] iterations per cell, 0 to 15
   * - 0x0005
     - LOADING
     - RW
     - 0x0040
     - [15:0] diagonal loading, as a fraction of the covariance bound in units of 2^-16
   * - 0x0006
     - PIVOT_FLOOR
     - RW
     - 0x0004
     - [15:0] pivot floor in covariance LSBs; 0 acts as 1
   * - 0x0007
     - CELL_COUNT
     - RO
     - 0x0
     - [15:0] cells completed, wrapping
   * - 0x0008
     - DICT_PEAK
     - RO
     - 0x0
     - [15:0] largest magnitude of any I or Q value written to the dictionary since dict_lock was set
   * - 0x0009
     - BATCH
     - RW
     - 0x0
     - [7:0] cells in a batch; 0 turns the batch count off
   * - 0x1000 to 0x17FF
     - DICT
     - RW
     - kept
     - dictionary entry of bin k, channel c at 0x1000 + 16k + c; [15:0] I, [31:16] Q

Release 1.2 adds BATCH, STATUS.batch_done and its enable IRQ_ENABLE[12] to release 1.1 as an ECO on the 1.1 layout, and release 1.4 adds irq_test at IRQ_ENABLE[15] as an ECO on the 1.3 layout. Every other register, port and timing is as in 1.1.

Unused bits read as 0 and ignore writes. Writes to RO registers are ignored without an error. An access to an address outside the table is acknowledged with reg_err = 1, reads 0 and changes nothing.

A register is read and written in the clk cycle in which the request is executed. A write takes effect at the end of that cycle, and a read returns the value held during it.

A sticky STATUS bit is set by its event and cleared by writing 1 to it. CELL_COUNT counts the same event as STATUS.cell_done, and only rst_n clears it.

A cell is done when its result is posted. At the clk edge that posts it, STATUS.result_pending rises and the cell's snapshot leaves the ingest. One cycle later STATUS.cell_done is set, CELL_COUNT counts, and STATUS.pivot_clamped and STATUS.saturated are set if the cell clamped or saturated. The result's header is valid on m_axis from the fifth clk edge after the edge that posts it. A result is posted only once the previous one has been taken, so results leave in the order of their cells. STATUS.result_pending falls one clk cycle after the edge at which the last beat of the result is taken on m_axis. DICT_PEAK holds magnitudes, so a value of -32768 gives 0x8000.

The batch count lets the host take one interrupt for a batch of cells. It counts the cells whose STATUS.cell_done is set while BATCH is not 0. STATUS.batch_done is set in the same cycle as STATUS.cell_done for the cell that completes BATCH cells since the count last restarted, and the count restarts at that cell. The count also restarts at every write to BATCH, whatever the value written, and at rst_n. reg_rst_n alone leaves both BATCH and the count as they are. While BATCH is 0 the count stays at 0 and batch_done is never set. With BATCH at 1 every cell sets batch_done, and with BATCH at 255 every 255th cell does. The count itself cannot be read.

irq is 1 while irq_test is 1, and while any of STATUS[12:8] is set together with its bit in IRQ_ENABLE[12:8]. It is registered on clk, so it follows the STATUS bits, the enables and irq_test by one cycle, and it falls one cycle after the write that clears the last such bit, enable or irq_test.

irq_test lets the SoC test the interrupt line from the engine's irq flop onwards without waiting for a cell event. It is written only by a keyed write, which is a write to IRQ_ENABLE whose bits 31:24 hold the key 0xA5. A keyed write loads irq_test from bit 15 and leaves the enables as they are. Any other write to IRQ_ENABLE loads the enables from bits 12:8 and leaves irq_test. The enables and irq_test therefore need no read-modify-write, and a write of all ones sets every enable and leaves irq_test at 0. The key has no meaning in a read or in a write to another address. irq_test resets to 0 with rst_n and keeps its value through a reset of reg_rst_n alone. It sets no STATUS bit and changes no other register.

A keyed write executed in clk cycle N loads irq_test at the end of cycle N, and irq takes the new value at the end of cycle N+1. That is the edge at which irq follows a write to the enables or a write-one-to-clear executed in cycle N, and a sticky bit set at the end of cycle N.

Cells and the dictionary
------------------------

A cell starts when a whole snapshot is buffered, CTRL.enable is 1, CTRL.dict_lock is 0, STATUS.dict_loaded is 1 and the previous cell has posted its result. It starts at the first clk edge after all of these hold, and a snapshot counts as buffered from the clk edge after the one that transfers its last beat. Otherwise snapshots wait in the ingest and s_axis_tready falls once both buffers are full. The snapshot of a cell stays in its buffer until the cell's result is posted, so while a cell runs the ingest has room for one more snapshot. The cell samples ITERATIONS, LOADING, PIVOT_FLOOR, DICT_PEAK and the snapshot's tag at its start and keeps them to its end.

STATUS.busy is 1 from the start of a cell until its last bin is written. A cell whose result bank is still locked by the previous result computes until it would write that bank, and waits there with STATUS.busy at 1. With ITERATIONS = 1 or more that is before the solve of its first iteration. With ITERATIONS = 0 the cell never writes the locked bank, so it finishes, STATUS.busy falls, and the cell waits with STATUS.busy at 0 until the previous result has been taken and its own can be posted.

The dictionary is written only while it is locked. Setting CTRL.dict_lock from 0 to 1 clears STATUS.dict_loaded and DICT_PEAK one cycle later, and a cell in progress still finishes with the dictionary and DICT_PEAK that it sampled at its start. A DICT access while dict_lock is 0 or STATUS.busy is 1 is refused with reg_err = 1, so a write changes nothing (the staging register and DICT_PEAK included) and a read returns 0. Clearing dict_lock from 1 to 0 sets STATUS.dict_loaded one cycle later. The host must then have written all 2,048 entries, because DICT_PEAK is formed from the writes alone.

Writes pass through a staging register of three 32-bit lanes. A write to channel c with c mod 4 below 3 places its data in lane c mod 4 of the staging register, whatever its bin and word. A write to a channel with c mod 4 = 3 stores the three lanes of the staging register and its own data as word c div 4 of bin k. The host therefore writes the four channels of a word in order, ending with the one whose c mod 4 is 3. The staging register is not reset and keeps its contents across cells. Every accepted write counts for DICT_PEAK, also one whose word is never stored. A DICT read returns the stored entry, not the staging register.

Bin k lives in dictionary bank k mod 2 (u_dict0 or u_dict1) at word address 4(k div 2) + (c div 4).

Concurrent requests
-------------------

Register requests are executed one at a time, so two of them never meet. The table gives the outcome wherever a request meets a cell, a stream or another event on one register or memory.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to ITERATIONS, LOADING or PIVOT_FLOOR while a cell runs
     - The register reads back the new value at once. The running cell keeps the value it sampled at its start, and the next cell takes the new one. A write executed in the clk cycle in which a cell starts is not seen by that cell.
   * - write to CTRL while a cell runs
     - The cell finishes and posts its result. Clearing enable, or setting dict_lock, only keeps the next cell from starting. A write executed in the cycle in which a cell starts does not stop that cell.
   * - DICT access while a cell runs
     - Refused with reg_err = 1 while STATUS.busy is 1, with or without dict_lock. With ITERATIONS = 0 a finished cell waiting to post its result has STATUS.busy at 0, and a DICT access is then accepted if dict_lock is 1. The waiting cell no longer reads the dictionary, and no cell can start while dict_lock is 1.
   * - write-one-to-clear of a STATUS bit in the cycle of its event
     - The bit stays set.
   * - keyed write that sets irq_test, executed in the clk cycle at whose end a sticky STATUS bit is set
     - The bit is set, and irq is 1 from the end of the next cycle, whether the bit is enabled or not.
   * - keyed write that clears irq_test, executed in the clk cycle at whose end an enabled sticky STATUS bit is set
     - irq stays 1 without a gap. If the bit is set one cycle later instead, irq is 0 for exactly one cycle.
   * - keyed write and a write-one-to-clear
     - They never meet in one cycle, because requests are executed one at a time. A write-one-to-clear while irq_test is 1 acts as usual, so a bit whose event comes in the same cycle stays set, and irq stays 1.
   * - read of STATUS or CELL_COUNT in the cycle of an event
     - The value from before the event.
   * - CELL_COUNT at 0xFFFF when a cell is done
     - It wraps to 0x0000, with no flag or interrupt.
   * - write to BATCH executed in the clk cycle at whose end STATUS.cell_done is set
     - That cell is judged against the old BATCH and the old count, so it sets STATUS.batch_done if it completes the old batch. The count then restarts at 0 with the new BATCH, and the cell does not count towards the new batch.
   * - write-one-to-clear of STATUS.batch_done in the cycle that sets it
     - The bit stays set, as for every sticky bit.
   * - write to BATCH of a value at or below the count reached
     - The count restarts at 0, so batch_done is not set by the write, and the next batch ends after the new BATCH cells.
   * - read of STATUS or BATCH in the cycle in which batch_done is set, or of BATCH in the cycle of its own write
     - The value from before the event or the write.
   * - snapshots while the engine cannot start a cell
     - They wait in the ingest, whose two buffers include the snapshot of the running cell. Once both are full, s_axis_tready stays 0 until a cell posts its result and frees a buffer.
   * - m_axis_tready held at 0
     - The beat on m_axis stays valid with the same data, and the result bank stays locked. The next cell waits as given in Cells and the dictionary, the ingest fills, and s_axis_tready falls. When the sink takes beats again, the stream fetches again the beats that met the full output buffer, so m_axis_tvalid can be 0 for a few cycles between beats.
   * - back-pressure on both streams
     - Each stream behaves as above. No beat is lost or repeated on either, and results leave in the order of their cells.
   * - rst_n and reg_rst_n
     - As given in Resets, in either order and with either release first.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Behaviour
   * - rst_n alone
     - The cell in progress is abandoned. Snapshot buffers empty, s_axis_tready and m_axis_tvalid fall, irq falls, and every clk-domain register except the register handshake takes its reset value. CELL_COUNT, BATCH, the batch count and irq_test return to 0. irq falls at the third clk edge after rst_n falls, as given below, even while irq_test is 1. SRAM contents are kept, but STATUS.dict_loaded falls and DICT_PEAK returns to 0, so the dictionary must be written again under dict_lock before the next cell. A register request that the core had already taken completes with its own acknowledge and data. A request that the core has not executed when the reset takes effect waits without an acknowledge until the core's reset has been released.
   * - reg_rst_n alone
     - Only the reg_clk front end and the clk-domain half of the handshake reset, and the engine keeps running. BATCH, the batch count, STATUS and IRQ_ENABLE with irq_test keep their values. A request already taken by the core completes there and its acknowledge is dropped. A request not yet taken is discarded. A request that the host still holds on reg_req when reg_rst_n is released is executed as a new request, a second time if the core had already executed it.
   * - both
     - Either order of release is legal and ends in the reset state of both domains.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its domain, followed by two plain flops, so that every register sees both edges of its reset synchronously. The registers of a domain therefore take their reset values at the third edge of its clock after the port falls, and the first edge at which they run again is the fifth after the port rises, or the sixth where the rising port meets the synchronizer's setup window. Each reset port must stay low for at least four cycles of its clock, so that reg_rst_n is low for at least 20 ns. The clk-domain half of the handshake takes reg_rst_n through a third synchronizer in the clk domain. In test_mode the reset ports drive the reset nets directly past the synchronizers.

A register access is taken when the clk-domain half executes it, which happens only while the core is out of reset. A register read returns the value at that cycle and a write takes effect in it, so a write taken before a core reset is then overwritten by the reset value. A DICT access stays in the core until the core answers. If rst_n is asserted before that answer, the access is acknowledged with reg_err = 1 and reads 0, and the dictionary is marked unloaded by the reset in any case. A write cut in this way may or may not have changed its entry and the staging register. A DICT access in the core across a reset of reg_rst_n alone is completed by the core, and the next request waits until it has been.

s_axis_tready is 0 and m_axis_tvalid falls from the clk edge at which the core reset takes effect. Every snapshot beat transferred up to and including that edge is lost with the buffers, and the remaining beats of an interrupted packet are dropped as a framing error. A result cut by the reset ends without m_axis_tlast, and the next beat on the stream is the header of a later result.
