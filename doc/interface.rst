Marlin-XC interface
===================

This manual gives what is seen at the ports of ``marlin_xc`` and ``lane_partition`` and at the registers. The
conventions for lanes, blocks, stamps and times are those of the specification.

Timing conventions
------------------

Every output changes only after the rising edge of its clock and comes from a flip-flop. Every input is
sampled at the rising edge of its clock. A cycle is the interval that begins at a rising edge, and a value
"in cycle n" is driven from the edge that begins cycle n and sampled at the edge that ends it.

A reset input is active low and asynchronous. The domain's logic enters reset as soon as the input falls. The
reset ends at the second rising edge of the domain's clock at which the input is high, and the next edge is
the domain's first working edge. An input sampled at that edge is accepted, and no transfer is accepted
before it. An output with a reset value in the tables below holds that value while its domain is in reset.
The top's core logic takes its reset through a register beside each unit, so its registers take their reset
values from the second core_clk edge after ``core_rst_n`` falls, and its first working edge is one edge later
than the rule above gives.

Ports of marlin_xc
------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, which also resets both sides of every partition
   * - ``rx_clk0`` to ``rx_clk7``
     - in
     - 1
     - recovered clock of SerDes lane N
   * - ``rx_rst_n0`` to ``rx_rst_n7``
     - in
     - 1
     - receive reset of partition N, both sides
   * - ``tx_clk_a``, ``tx_clk_b``
     - in
     - 1
     - transmit clock of client A (partitions 0 to 3) and client B (partitions 4 to 7)
   * - ``tx_rst_n_a``, ``tx_rst_n_b``
     - in
     - 1
     - transmit reset of the client's four partitions, both sides
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     - register interface clock (100 MHz) and reset
   * - ``scan_clk``
     - in
     - 1
     - shift clock, mode ``shift`` only
   * - ``test_mode``
     - in
     - 1
     - selects scan_clk at every clock root and releases every reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 80
     - chain inputs, chain 8p + c is chain c of partition p, chains 64 to 79 the top's own
   * - ``scan_out``
     - out
     - 80
     - chain outputs, numbered as ``scan_in`` (tied to zero in the RTL, stitched in the flow)

SerDes
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``serdes_rx_data0`` to ``7``
     - in
     - 64
     - ``rx_clkN``
     - received word, bit 0 first on the wire, one word every cycle
   * - ``serdes_tx_data0`` to ``7``
     - out
     - 64
     - ``tx_clk_a`` (0 to 3), ``tx_clk_b`` (4 to 7)
     - transmitted word, bit 0 first on the wire, one word every cycle

There is no valid signal. A received word is taken at every rx_clk edge outside the lane's reset. The
transmitted words carry no defined content while the lane's transmit side is in reset. After it, a lane whose
transmit FIFO has no block to give sends an idle control block (Ethernet, not scrambled) or a word of zeros
(OTN) in that block's place.

Framer, ingress direction
~~~~~~~~~~~~~~~~~~~~~~~~~

The ports exist once per client, with x = a or b. All are in core_clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Reset
     - Description
   * - ``framer_map_x_count``
     - in
     - 9
     -
     - payload bits (0 to 257) that the framer takes in the word two cycles later
   * - ``framer_map_x_row_start``
     - in
     - 1
     -
     - the count belongs to the first word of an OPU row
   * - ``framer_map_x_data``
     - out
     - 257
     -
     - payload word, bits [count-1:0] are payload with bit 0 first
   * - ``framer_map_x_offset``
     - out
     - 9
     - 0
     - in a row-start word, position (0 to 256) of data bit 0 within its 257-bit block
   * - ``framer_map_x_level``
     - out
     - 7
     - 0
     - fill of the client's ingress superblock buffer, blocks (0 to 64), or 32 while the replacement signal
       is pending or sent
   * - ``framer_map_x_fail``
     - out
     - 1
     - 1
     - the replacement signal is being sent

A count driven by the framer in cycle n applies to the word that the block drives in cycle n + 2, and a row
start in cycle n marks the word of cycle n + 2. The framer must move at most 257 bits of a client in any two
consecutive cycles (count in cycle n plus count in cycle n + 1 at most 257). The payload bits of successive
words form one continuous stream of 257-bit blocks, block bit 0 first. Bits of ``framer_map_x_data`` at and
above the count, and ``framer_map_x_offset`` outside row-start words, have no meaning.

``framer_map_x_fail`` is high from reset until the client is aligned and its first aligned block has reached
the mapper, and again from the first block boundary after an alignment loss. While it is high every block
sent is the replacement block (four Local Fault blocks for Ethernet, all zeros for OTN). The change between
data and replacement takes place at a block boundary, so the framer sees whole blocks of either kind.
``framer_map_x_fail`` changes in the word that carries bit 0 of the first block of the new kind.

An alignment loss is taken to happen in cycle n, the first cycle in which a lane of the client shows
``rx_lane_locked`` low at its partition port or the lane reorder finds a broken marker row. For a lane reset,
cycle n begins at the first core_clk edge at which ``rx_rst_nN`` is low. The block in progress is completed,
and the words from cycle n + 4 on carry at most 257 payload bits of data before the first replacement block
starts. ``framer_map_x_fail`` rises in the word that carries bit 0 of that block.

Fail can only rise if the framer keeps taking payload, so ``framer_map_x_level`` reads 32, the middle of the
buffer, in every cycle in which ``framer_map_x_fail`` is high, and after an alignment loss from cycle n + 3
until fail rises. The justification then runs at its nominal rate of about 100 payload bits per cycle, and
fail is high by cycle n + 8 unless the framer has overhead columns in that time. In every other cycle outside
reset the level is the fill of the buffer one cycle earlier.

Framer, egress direction
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Reset
     - Description
   * - ``framer_demap_x_data``
     - in
     - 257
     -
     - payload word, bits [count-1:0] are payload with bit 0 first
   * - ``framer_demap_x_count``
     - in
     - 9
     -
     - payload bits (0 to 257) in this cycle's word
   * - ``framer_demap_x_row_start``
     - in
     - 1
     -
     - this word is the first of an OPU row
   * - ``framer_demap_x_offset``
     - in
     - 9
     -
     - with row start, position (0 to 256) of data bit 0 within its 257-bit block
   * - ``framer_demap_x_level``
     - out
     - 7
     - 0
     - fill of the client's egress superblock buffer, blocks (0 to 64)

All four inputs of a word are sampled in the same cycle. The same limit of 257 bits in two consecutive cycles
applies. The demapper discards payload until the first row start after its reset, loads its offset there, and
writes a block to the egress buffer only once all 257 of its bits have arrived. The part of a block before
that first row start is dropped, so the first block written is the first whole block. At every later row
start the offset is checked against the demapper's own count. When they differ (the far end restarted), the
partial block is dropped and the demapper continues from the framer's offset. ``framer_demap_x_level``
behaves as the map level.

APB
~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Reset
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     -
     - APB (AMBA 3 APB) control
   * - ``apb_paddr``
     - in
     - 12
     -
     - byte address of a 32-bit register
   * - ``apb_pwdata``
     - in
     - 32
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - 0
     - read data, valid with pready in a read
   * - ``apb_pready``
     - out
     - 1
     - 0
     - completes the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - 0
     - error, valid with pready

An access follows the AMBA 3 APB protocol: a setup cycle with psel high and penable low, then access cycles
with both high until pready is high. ``ID``, ``CONTROL`` and ``MARKER_SPACING`` (0x000 to 0x008) answer in
the first access cycle, and so do the time-of-day registers (0x020 to 0x034), which are kept in apb_clk. The
status registers, ``TOD_COMMAND`` and the counters (0x010, 0x014, 0x038 and 0x040 to 0x084) cross to core_clk
and answer within 8 apb_clk cycles of the setup cycle.
pready is low while the APB domain is in reset.

An address that is not in the register map, or that is not a multiple of 4, completes with pslverr high and
prdata zero and has no effect. A write to a read-only register is ignored without an error. Unused bits read
as zero and ignore writes.

Ports of lane_partition
-----------------------

The core-side ports are in core_clk and registered at the boundary: a flip-flop drives every output, and
every input goes to a flip-flop after little logic. Local lane l (0 to 4) of a packed vector is at
[l W +: W] for a field of width W.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Reset
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock, already through the top's test clock multiplexer, and core reset
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - receive lane clock and reset, multiplexed with scan_clk inside the partition
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
     - transmit lane clock and reset, multiplexed with scan_clk inside the partition
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock of the lane registers: the top's core clock after its test clock multiplexer, the net of
       ``core_clk``, which carries scan_clk in shift
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - 
     - the partition's eight chains (tied off in the RTL)
   * - ``serdes_rx_data``
     - in
     - 64
     -
     - received word (rx_clk)
   * - ``serdes_tx_data``
     - out
     - 64
     -
     - transmitted word (tx_clk)
   * - ``time_gray``
     - in
     - 16
     -
     - Gray copy of ``time_count``, registered at the top
   * - ``cfg_otn``
     - in
     - 1
     -
     - client protocol, 1 for OTU4, static
   * - ``cfg_marker_spacing``
     - in
     - 15
     -
     - Ethernet marker spacing in blocks per lane, static, at least 64
   * - ``lane_base``
     - in
     - 5
     -
     - logical lane of local lane 0 on transmit (0, 5, 10 or 15), tied at the top
   * - ``rx_block_lock``
     - out
     - 5
     - 0
     - block lock (Ethernet) or frame lock (OTN) per local lane
   * - ``rx_lane_locked``
     - out
     - 5
     - 0
     - marker lock: the lane's logical number is known. It is also held low after a dropped block (Receive
       heads).
   * - ``rx_lane_id``
     - out
     - 25
     - 0
     - logical lane number (5 bits) per local lane, valid with ``rx_lane_locked``
   * - ``rx_head_valid``
     - out
     - 5
     - 0
     - the lane's head entry is present
   * - ``rx_head_more``
     - out
     - 5
     - 0
     - a second entry is waiting behind the head entry
   * - ``rx_head_data``
     - out
     - 330
     - 0
     - head entry per lane (66 bits): Ethernet block with the sync header in [1:0], or OTN word in [65:2] with
       [1:0] zero
   * - ``rx_head_marker``
     - out
     - 5
     - 0
     - the head entry is an alignment marker (Ethernet) or holds the first word of a FAS (OTN)
   * - ``rx_head_stamp``
     - out
     - 90
     - 0
     - arrival stamp (18 bits) of the head entry per lane
   * - ``rx_head_position``
     - out
     - 55
     - 0
     - OTN lane-cycle position (11 bits, 0 to 2039) of the head entry per lane, zero for Ethernet
   * - ``rx_pop``
     - in
     - 5
     -
     - the top takes the lane's head entry in this cycle, driven from a register of the top
   * - ``tx_ready``
     - out
     - 1
     - 0
     - both sides of the transmit lane are out of reset
   * - ``tx_valid``
     - in
     - 5
     -
     - a block for local lane l in this cycle
   * - ``tx_marker``
     - in
     - 5
     -
     - with tx_valid, the slot is a marker slot (Ethernet only)
   * - ``tx_block``
     - in
     - 330
     -
     - block per lane (66 bits), already scrambled: Ethernet block with the sync header in [1:0], or OTN word in
       [65:2] with [1:0] zero
   * - ``tx_fill``
     - out
     - 25
     - 0
     - entries (0 to 16) in each lane's transmit FIFO as seen in core_clk
   * - ``tx_depart_strobe``
     - out
     - 1
     - 0
     - a new departure pair is presented in this cycle
   * - ``tx_depart_lane``
     - out
     - 3
     - 0
     - local lane of the pair
   * - ``tx_depart_index``
     - out
     - 16
     - 0
     - index of the block, counted modulo 2\ :sup:`16` from 0 for the first entry after transmit reset
   * - ``tx_depart_time``
     - out
     - 18
     - 0
     - departure of that block's first bit at the ``serdes_tx`` pins (stamp format)

Receive heads
~~~~~~~~~~~~~

A lane's head holds up to two entries in flip-flops. Its oldest entry is shown whenever ``rx_head_valid`` is
high, and ``rx_head_more`` is high while a second entry waits behind it. Pulling ``rx_pop`` in a cycle takes
the shown entry, and the second entry, if there is one, is shown from the next cycle. The refill of the heads
from the memory never reorders entries, so a pop and a refill in one cycle are independent and the top sees
the lane's blocks in arrival order. A head loses an entry only by a pop.

``rx_pop`` is driven from a register of the top and is decided from the head outputs of the previous cycle,
which are registers of the partition. The top keeps every pop on a present entry by the following rules.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven from
     - Rule
   * - ``rx_head_valid``
     - partition register
     - at least one entry is in the head
   * - ``rx_head_more``
     - partition register
     - two entries are in the head, never high without ``rx_head_valid``
   * - ``rx_pop``
     - top register
     - may be high in cycle n + 1 only if ``rx_head_valid`` was high in cycle n and either ``rx_pop`` was low
       or ``rx_head_more`` was high in cycle n

A lane can therefore be popped in consecutive cycles while it shows a second entry. The partition applies
``rx_pop`` to its heads without a register, and its budget for the port is 350 ps of outside delay (the
clock-to-output of the top's register and the wire across the band). A pop of a lane whose head is not valid
is ignored.

``rx_head_stamp`` is the arrival of the entry's first bit at the SerDes pins. For Ethernet, markers are
presented like other blocks and flagged by ``rx_head_marker``. A block that arrives at a full lane FIFO is
dropped. ``rx_lane_locked`` is held low until the lane's FIFO and head are empty and then rises again; the lane
keeps its marker lock. The top treats the low ``rx_lane_locked`` as an alignment loss. While ``rx_lane_locked``
is low the lane's entries carry no lane number, and the top pops them only to discard them. While
``rx_lane_locked`` is low, ``rx_head_stamp`` and ``rx_head_position`` have no meaning.

Each lock (``rx_block_lock``, ``rx_lane_locked``) crosses to core_clk on its own, so at the port the two may
differ for up to four core cycles around a change.

Transmit lanes
~~~~~~~~~~~~~~

While ``tx_ready`` is low the partition ignores ``tx_valid``. A block offered with tx_valid enters the lane's
FIFO in that cycle. A block offered to a full FIFO is dropped, which the egress never does in normal operation.
With ``tx_marker`` set, the lane sends its alignment marker with its BIP in that slot and ignores the block's
data. For OTN ``tx_marker`` must be low.

Every entry, marker slots included, counts towards the block index. Departure pairs are presented for every
local lane in turn, each lane at least once in 64 core cycles, and a pair gives the latest block that the
lane's gearbox has taken. ``tx_fill`` lags the FIFO by its synchronizer, so the fill seen is at least the real
one from the writing side.

Register map
------------

All registers are 32 bits wide and all addresses are byte addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``ID``
     - RO
     - 0x4D580001
     - constant
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000030
     - [0] client A protocol, [1] client B protocol (0 Ethernet, 1 OTU4), [4] PTP enable A, [5] PTP enable B
   * - 0x008
     - ``MARKER_SPACING``
     - RW
     - 0x00004000
     - [14:0] Ethernet marker spacing in blocks per lane, the marker included. A value below 64 is stored,
       used and read back as 64.
   * - 0x010
     - ``STATUS_A``
     - RO
     - 0
     - [19:0] marker lock of logical lanes 0 to 19, [31] client aligned
   * - 0x014
     - ``STATUS_B``
     - RO
     - 0
     - as STATUS_A for client B
   * - 0x020
     - ``TOD_INC_FRAC``
     - RW
     - 0
     - [31:0] fraction of a nanosecond added per core cycle
   * - 0x024
     - ``TOD_INC_NS``
     - RW
     - 0x00000001
     - [3:0] nanoseconds added per core cycle
   * - 0x028
     - ``TOD_SEC_HI``
     - RW
     - 0
     - [15:0] seconds [47:32] for SET. Reads return the snapshot.
   * - 0x02C
     - ``TOD_SEC_LO``
     - RW
     - 0
     - seconds [31:0] for SET. Reads return the snapshot.
   * - 0x030
     - ``TOD_NS``
     - RW
     - 0
     - [29:0] nanoseconds for SET, below 10\ :sup:`9`. Reads return the snapshot.
   * - 0x034
     - ``TOD_ADJUST``
     - RW
     - 0
     - signed nanoseconds added once by ADJUST, magnitude below 10\ :sup:`9`
   * - 0x038
     - ``TOD_COMMAND``
     - WO
     - 0
     - [0] SET, [1] ADJUST, [2] SNAPSHOT. pready stays low until the command has taken effect. Reads return 0.
   * - 0x040
     - ``PTP_STAMPED_A``
     - RO
     - 0
     - messages stamped at ingress, client A
   * - 0x044
     - ``PTP_STAMPED_B``
     - RO
     - 0
     - as above, client B
   * - 0x048
     - ``PTP_CORRECTED_A``
     - RO
     - 0
     - messages corrected at egress, client A, counted when a message's first field is written, also if a fill
       cuts it later
   * - 0x04C
     - ``PTP_CORRECTED_B``
     - RO
     - 0
     - as above, client B
   * - 0x050
     - ``LAST_SEQUENCE_A``
     - RO
     - 0
     - [15:0] sequenceId of the last message corrected for client A, undefined for a message whose sequenceId
       does not lie wholly before its FCS
   * - 0x054
     - ``LAST_EGRESS_A``
     - RO
     - 0
     - egress time of that message (reserved-field format)
   * - 0x058
     - ``LAST_SEQUENCE_B``
     - RO
     - 0
     - as above, client B
   * - 0x05C
     - ``LAST_EGRESS_B``
     - RO
     - 0
     - as above, client B
   * - 0x060
     - ``MAP_OVERFLOW_A``
     - RO
     - 0
     - blocks dropped at a full ingress buffer
   * - 0x064
     - ``MAP_UNDERFLOW_A``
     - RO
     - 0
     - blocks that the mapper needed from an empty ingress buffer
   * - 0x068
     - ``DEMAP_OVERFLOW_A``
     - RO
     - 0
     - blocks dropped at a full egress buffer
   * - 0x06C
     - ``DEMAP_UNDERFLOW_A``
     - RO
     - 0
     - fill blocks sent by the egress because its egress buffer ran short
   * - 0x070 to 0x07C
     - ``MAP_OVERFLOW_B`` to ``DEMAP_UNDERFLOW_B``
     - RO
     - 0
     - as above, client B
   * - 0x080
     - ``ALIGN_LOSS_A``
     - RO
     - 0
     - changes of client A from aligned to not aligned
   * - 0x084
     - ``ALIGN_LOSS_B``
     - RO
     - 0
     - as above, client B

The counters (0x040 to 0x04C, 0x060 to 0x084) count in core_clk, saturate at 0xFFFFFFFF and are cleared by a
read. The counters, the last-message registers and the time of day are reset by the core reset. Every RW
register is reset by the APB reset. The snapshot read through ``TOD_SEC_HI``, ``TOD_SEC_LO`` and ``TOD_NS``
is held in the APB domain and reset by the APB reset.

Configuration
~~~~~~~~~~~~~

``CONTROL`` and ``MARKER_SPACING`` reach the core and the partitions through synchronizers and are used as
static values. Software changes a client's protocol or the marker spacing only while the lanes that use it are
in reset. A PTP enable bit may change at any time, and it takes effect at the next frame start of the client.

Time of day
~~~~~~~~~~~

Every core cycle the time of day adds ``TOD_INC_NS`` nanoseconds and ``TOD_INC_FRAC`` fraction, carrying into
the nanoseconds and from 999,999,999 ns into the seconds. The two increment registers reach the core
separately, so for a few core cycles after a write the time may advance by a mix of the old and new values.

A write to ``TOD_COMMAND`` crosses to core_clk, where the command takes effect in one core cycle.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect in that core cycle
   * - SET
     - the time of day becomes ``TOD_SEC_HI``, ``TOD_SEC_LO``, ``TOD_NS`` as written and fraction 0, with no
       increment in that cycle
   * - ADJUST
     - the time of day advances by the increment plus ``TOD_ADJUST``, with carry or borrow in the seconds
   * - SNAPSHOT
     - the seconds and nanoseconds of the next cycle, after any SET or ADJUST of the same write, are held for
       reading
   * - no bit set
     - nothing

The set values and the adjustment are stable during the command, because pready holds the bus until the
command has taken effect. A ``TOD_NS`` of 10\ :sup:`9` or more or an adjustment of magnitude 10\ :sup:`9` or
more leaves the time of day unspecified.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - counter event in the core cycle in which a read clears the counter
     - The read returns the count without the event, and the counter holds 1 afterwards. No event is lost.
   * - counter event at 0xFFFFFFFF
     - the counter stays at 0xFFFFFFFF until it is read
   * - write to a counter
     - ignored, the counter is not cleared
   * - reads of ``LAST_SEQUENCE_x`` and ``LAST_EGRESS_x`` with a correction between them
     - Both registers change in the same core cycle, but the two reads are separate, so they may come from
       different messages. The order is free. Software reads the sequence again to confirm the pair.
   * - write to ``TOD_COMMAND`` while a command is in progress
     - cannot occur, because pready is held low until the first command has taken effect
   * - SET and ADJUST in one write
     - SET takes effect and ADJUST is ignored
   * - SNAPSHOT with SET or ADJUST in one write
     - the snapshot shows the time after the SET or ADJUST
   * - write to ``TOD_INC_NS`` or ``TOD_INC_FRAC`` while the time runs
     - takes effect within a few core cycles, the two registers independently
   * - ingress buffer written when it holds 64 blocks
     - the block is dropped and ``MAP_OVERFLOW_x`` counts it
   * - mapper needs a block from an empty ingress buffer
     - the replacement block (four Local Fault blocks for Ethernet, all zeros for OTN) is sent in its
       place with ``framer_map_x_fail`` low, and ``MAP_UNDERFLOW_x`` counts it
   * - read and write of one superblock buffer
     - never in the same cycle, since the write and read slots alternate. An entry freed by a read slot can be
       written in the next write slot, and a block written in a write slot can be read in the next read slot.
   * - egress buffer written when it holds 64 blocks
     - the block is dropped and ``DEMAP_OVERFLOW_x`` counts it. The egress never reads a dropped block, so the
       blocks after it continue the frame that was open, which leaves with a bad FCS.
   * - egress slot of a client with a transmit lane at 4 blocks or fewer (``tx_fill`` of the previous cycle)
       and no block that may leave the egress buffer
     - A fill block is sent in the slot. A block may leave once the two blocks after it are written, or, for
       the last blocks written, once the look-ahead read of the next slot has shown that no frame is open at
       its end. An OTN block may leave once it is written. The fill block is an idle block between frames and,
       inside a frame, a block of four error control blocks (all characters /E/), so that the receiver
       discards the frame. For OTN it is an all-zero block without frame flag. A fill block counts in
       ``DEMAP_UNDERFLOW_x`` when the buffer held fewer than three blocks in its slot (OTN: none).
       Before every lane has returned its first departure pair, fill counts by the same rule.
   * - pop of a partition lane and refill of its head in one cycle
     - both take place, and the entries stay in arrival order
   * - block arrives at a full deskew FIFO
     - the block is dropped, and ``rx_lane_locked`` is held low until the lane's FIFO and head are empty and
       then rises again; the lane keeps its marker lock. Its client loses alignment.
   * - block offered to a full transmit FIFO
     - the block is dropped
   * - alignment loss of a client while the other client runs
     - the other client's reorder, pipeline state and buffers are not touched

Resets of one domain
--------------------

Each reset below is applied alone, with the other domains running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core-domain unit is reset, and so are both sides of every partition, because every partition
       reset includes the core reset. ``time_count``, the time of day, the counters, the last-message
       registers and the status return to zero. Both mappers send replacement blocks with fail 1, level 0 and
       offset 0, and the demappers ignore the framer. Every transmit lane is in reset. The APB registers keep
       their values. An APB access to a core-side register (0x038, 0x040 to 0x084) while the core is seen in
       reset completes with pslverr high and prdata zero and has no effect. The APB side sees the core in
       reset until the second rising apb_clk edge at which ``core_rst_n`` is high. An access during which the
       APB side's view of the core reset changes may complete either way.
   * - ``rx_rst_nN``
     - Partition N's receive side is reset in rx_clk and in core_clk. Its lanes lose block and marker lock,
       their FIFOs are emptied and ``rx_head_valid`` is low. The client of partition N loses alignment
       (``ALIGN_LOSS_x`` counts it): its reorder, ingress state, timestamp FIFO and ingress buffer are
       cleared and its mapper sends the replacement signal. The client realigns once every lane has marker
       lock again, at the next marker row for Ethernet and at the next common lane-cycle position for OTN. The
       other client and both transmit directions are not affected.
   * - ``tx_rst_n_x``
     - The transmit side of the client's four partitions is reset in tx_clk and in core_clk. ``tx_ready`` is
       low, the transmit FIFOs are emptied, ``serdes_tx_data`` carries nothing defined and no departure pairs
       are presented.
       While any of the client's partitions is not ready, the egress empties the client's egress buffer and
       drops the demapper's writes to it without counting them, so ``framer_demap_x_level`` stays at 0 or 1.
       A frame that was open is abandoned. When all four are ready again, the egress starts with a marker row
       (Ethernet) and sends idle blocks, or all-zero blocks for OTN, until the first block read that holds a
       frame start or the frame flag. In that block the 66-bit blocks before the start are sent as idle
       blocks. Block indices restart at 0. The receive direction and the other client are not affected.
   * - ``apb_rst_n``
     - Every APB register returns to its reset value, including the snapshot, and pready is low while the APB
       domain is in reset. The core sees the reset values of ``CONTROL``, ``MARKER_SPACING`` and the
       increment through its synchronizers as if software had written them. The counters, status and time of
       day are kept. A command or counter read that was waiting when the reset came may or may not take effect
       in the core.

After every reset the first access is accepted at the domain's first working edge: an APB setup cycle there is
answered normally, a framer count sampled there is used, and a partition takes a pop or a block in the first
cycle in which its head is valid or ``tx_ready`` is high.
