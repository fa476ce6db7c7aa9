Marlin-XC design review
=======================

The plan of the block was reviewed against the requirements before design work. Each fault below was shown
with a concrete failing case, and the specification carries the fix. A second review of the changed plan gave
S1 to S4. The bench runs named in the last column are those of the top-level testbench (workload, ptp, skew,
lockloss, errors, resets, ppm, apb).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - OTL4.4 rotates the lanes every frame, so a lane sees its FAS once in 20 frames. Lane 1's marker comes
       102 words after lane 0's and lane 19's 1,938 words after, but a lane FIFO holds 25 entries. The heads
       never show markers together and an OTU4 client never aligns.
     - high
     - Each OTN lane counts its position in the 2,040-word lane cycle from its FAS and LLM. The client is
       released when all heads stand at the same position. A 257-bit block takes two words from each of two
       lanes.
     - ``tests/unit/run_reorder.sh``, 20 permuted lanes with up to 180 ns of skew, the stream starting at a
       frame of the lane cycle set by the seed (passes). The workload run carries two OTU4 clients on permuted
       lanes with 180 ns of skew and checks every 16-byte chunk at the framer and at serdes_tx (passes). The
       skew run gives both Ethernet clients 180 ns (passes).
   * - R2
     - With the far client at +100 ppm and tx_clk at -100 ppm the egress must shed about 78,000 blocks per
       second, but no 257-bit block at line rate is all idle, so 64 entries overflow in 0.8 ms. OTU4 has no
       idles and slips within 3.7 ms at 40 ppm. On ingress the framer set its count without seeing the fill.
     - high
     - The ingress fill drives the framer's justification (``framer_map_level``) and the egress fill its
       client clock recovery (``framer_demap_level``). Overflow and underflow are counted faults.
     - ppm run: both Ethernet clients arrive 100 ppm off the core clock with their transmit PLLs 100 ppm the
       other way, the framer follows the map level and tx_clk the demap level. Over 15 us no frame is lost,
       all eight fault counters stay at zero, and the egress buffer of client A moves by 5 blocks (passes).
       The workload run carries both OTU4 clients in the same arrangement, with their fault counters checked
       after the first 1.5 us (passes).
   * - R3
     - The egress time was taken at the partition port. A block then waits in the transmit FIFO for its
       lane's slot, one every 12.8 ns, whose phase drifts against core_clk, so the residence time was off by up
       to 15 ns while a bench timing the port would still pass.
     - high
     - Each partition stamps departures in tx_clk and returns each lane's latest index and time. The egress
       predicts the departure at the SerDes pins.
     - ptp run, every stamp and correction checked against 2.6 ns at the SerDes pins (worst 1.50 ns), with
       the transmit FIFO fill varied by about 4.5 blocks per lane, as measured from the blocks given to the
       demapper less the egress level and the blocks seen at serdes_tx (passes)
   * - R4
     - The marker slots fall between blocks n+1 and n+2 of a UDP Sync. Block n+1 holds the checksum and n+2
       the reserved field, so the checksum patch waits 12 cycles, and either the checksum is wrong or the
       latency is no longer fixed.
     - high
     - The memory is idle in the marker slot, and the next block is read into the hold stage as look-ahead
       (widened by S2).
     - ptp run, with UDP messages started so that the egress marker row falls after the UDP checksum and
       before the end of the reserved field, in 16 messages, checksum and correction checked (passes)
   * - R5
     - The FCS of a 90-byte UDP Sync sits at bytes 86 to 89, split over 257-bit blocks n+2 and n+3. When the
       stamp stage learns where the FCS is, block n+2 has already left.
     - medium
     - The ingress holds each client's newest block until its next block is classified.
     - ``tests/unit/run_ingress.sh`` with the directed cases ``r5_udp_sync_90`` and
       ``r5_l2_delay_req_slot3`` (passes), and the ptp run with both cases at serdes_tx (passes)
   * - R6
     - Both clients shared one ping-pong pair. A lane reset of client B stops B's writes, so client A's mapper
       runs dry for 82 of every 164 cycles, and about 64 blocks of both clients are lost when B returns.
     - high
     - One ``fakeram7_64x256`` per client and direction, used as a circular buffer whose port alternates
       between writing and reading.
     - resets run, a lane reset of each client in mid-message with the other client checked exact in both
       directions (passes)
   * - R7
     - A lane reset just after a frame's start block leaves that frame's time in the timestamp FIFO. After
       realignment the next PTP message takes it and is about 13 us wrong, and every later message takes the
       previous frame's time.
     - high
     - The FIFO is popped at a decision, a frame end, an error block or a new start. Alignment loss clears
       the client's reorder, pipeline state and FIFO.
     - resets run, each lane reset cutting a PTP message, and the following messages checked against 2.6 ns
       (passes)
   * - R8
     - An IPv4/UDP Sync with UDP length 24, padded to 64 bytes, has its FCS at bytes 60 to 63. The stamp
       written at bytes 58 to 61 overwrites the FCS, and with a VLAN tag it reaches the terminate block.
     - high
     - A message is stamped only with IPv4 total length at least 72 and messageLength at least 44, and a
       field is written only when it lies wholly before the FCS.
     - ``tests/unit/run_ingress.sh`` with the directed case ``r8_short`` (passes), and the errors run, which
       sends the short and truncated cases twice through both directions (passes)
   * - R9
     - At depth 12 the pointers count modulo 24, and the wrap from Gray 11100 to 00000 changes three bits.
       A sample in between can read 8, and about 20 stale blocks enter the deskew FIFO.
     - medium
     - The pointers use 2 x depth codes from the middle of the reflected Gray sequence, so every step changes
       one bit.
     - ``tests/formal/run_gray_proof.sh``, a proof for every depth from 12 to 20 (passes in ``make ci``); ``formal-selftest`` fails a pointer that counts from zero
   * - R10
     - The framer's count arrived 450 ps into the cycle and fed the offset add directly, and a block advance
       enabled all 514 window flip-flops on the same path. About 28 ps were left at LVT and the path missed by
       110 ps at RVT.
     - medium
     - The count is registered at the pin and given two cycles ahead, a third block is held ready, and the
       count pins sit beside the mapper. The demapper is built the same way.
     - placed timing of the mapper and demapper loops at SS in the run record (not yet run)
   * - R11
     - With 595 ps of insertion and about 100 ps shared, 5% OCV on the unshared 495 ps takes 50 ps of the
       100 ps skew target before any imbalance.
     - medium
     - Insertion aims at 450 ps and the skew is split as 35 ps OCV, 20 ps partition tree, 30 ps top matching
       and 15 ps margin. The top's tree is given each partition's measured pin-to-flip-flop latency.
     - the skew script on flat timing at SS with OCV, reporting each share (not yet run, no tree at the top);
       the partition's share is checked by ``make clocks-lane_partition``, which fails it at 43.7 ps
   * - S1
     - The demapper took its block alignment once, after its own reset. After a reset of the far end's mapper,
       or of the framer, the payload stream restarts at an arbitrary block position, and every block the
       demapper recovers afterwards is misaligned until the near end is reset too.
     - high
     - The mapper drives its offset (``framer_map_x_offset``) at every row start, and the demapper loads
       ``framer_demap_x_offset`` at every row start, so either end recovers at the next row after any reset.
       The row-start word is placed by its own offset, so only the block in progress at the row start is
       lost.
     - ``tests/unit/run_mapper.sh``, the demapper released while the mapper stands at offset 100, then a
       skipped row and a corrupted row offset, exact from the first whole block of the next row (passes),
       and the resets run, the far end restarting in mid-block on both clients (passes)
   * - S2
     - Look-ahead was read only in the first marker slot. If the buffer then holds no more than the two
       blocks after the current one, the read rule bars the look-ahead, the four later marker slots read
       nothing, and block n+2 reaches the checksum patch of block n+1 one slot late.
     - high
     - The next block is read as look-ahead in every client slot that consumes no block, marker slots and
       inserted idles alike.
     - ptp run, in which client B's framer delivers only while the egress buffer holds 3 blocks or fewer.
       8 of the marker rows inside UDP headers fall there, at an average level below 4 blocks (passes).
   * - S3
     - The ingress wrote the arrival time into the reserved field without touching a non-zero UDP checksum.
       The egress patch is differential, so a UDP Sync arriving with checksum 0x1234 leaves the far end with
       its checksum off by the stamp.
     - high
     - Ingress updates a non-zero UDP checksum by RFC 1624 for the reserved field, using the value as
       received. Egress updates it for both correctionField and the reserved field. A zero checksum stays
       zero.
     - ``tests/unit/run_ingress.sh``, non-zero reserved fields with non-zero and zero checksums and four
       frames whose new checksum is sent as 0xFFFF, each checked by full recomputation (passes), model
       self-test of RFC 1624 (passes), and the ptp run, every UDP checksum at serdes_tx recomputed (passes)
   * - S4
     - The reserved field had no defined time format, and a message that enters at 999,999,990 ns and leaves
       400 ns later, at 390 ns of the next second, got its correction reduced by 999,999,600 ns.
     - high
     - The reserved field holds the nanoseconds within the second and two fraction bits. A negative residence
       has 10\ :sup:`9` ns added.
     - ``tests/unit/run_ingress.sh``, arrivals in the last 330 ns of a second converted after it, with a
       fraction that rounds up (passes), model self-test of the residence across a second boundary (passes),
       and the ptp run, with 30 messages in flight across a second boundary (passes)

None of the faults was left without a fix. The unit testbenches in ``tests/unit`` cover the top's units
alone.
