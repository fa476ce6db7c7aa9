Mutant survivors on the frozen RTL
==================================

The mutant check was run with ``signoff run signoff/marlin_xc.toml --only bench,mutants -j 2`` on commit
2cdf1c3, whose RTL is that of cad0642. It catches 24 of the 30 mutants drawn over all modules, against a bar
of 26, and 16 of the 20 drawn in control logic, against 14. The six survivors of the first draw are the same
as in the earlier runs::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large
    note: survivor 17 (all): rtl/top/egress_scheduler.sv:96: 'otn_held[c] ? OTN_MARK : ETHERNET_MARK' stuck at 1 in
          'tx_fill[100*c+5*n +: 5] > (otn_held[c] ? OTN_MARK : ETHERNET_MARK)', in the logic of
          u_egress.scheduler.pace_held (Yosys's $gt, pin B, bit 0 of 4)
    note: survivor 19 (all): rtl/partition/partition_receive.sv:222: g_partition[0].u_partition.receive.elastic.settled
          stuck at 1 in '!settled', in the logic of g_partition[0].u_partition.receive.rx_lane_id
    note: survivor 20 (all): rtl/top/ingress_stamp.sv:224: u_ingress.u_stamp.tail_here stuck at 0 in '~tail_here'
    note: survivor 24 (all): rtl/partition/rx_elastic.sv:132: g_partition[3].u_partition.receive.elastic.read_data[80]
          stuck at 0 (Yosys's $dff, pin Q, bit 80 of 101)
    note: survivor 27 (all): rtl/top/ingress_classifier.sv:172: the value after 'KIND_DATA: begin' stuck at 1 as the
          condition of 'if (walk_in_frame) begin', in the logic of u_ingress.u_classifier.block_beyond
    note: survivor 29 (all): rtl/partition/tx_fifo.sv:117: g_partition[0].u_partition.transmit.lanes[1].fifo.read_count[14]
          stuck at 1 (Yosys's $dff, pin Q, bit 14 of 16)

The check flattens the design, so a mutant in a module that is placed several times, or in a loop, changes one
instance or one iteration only. Each survivor was traced to its cell and judged by what it changes at the
ports of ``marlin_xc``. None of them changes a port in a way that the specification rules out, so no check or
run was added for them.

Pacing mark
-----------

The workload run's pacing check was written against a copy of the RTL in which ``OTN_MARK`` was 11, which moves
all forty comparators of both clients. Mutant 17 is a single ``$gt`` of the forty: its A input is
``g_partition[2].u_partition.tx_fill[14:10]``, lane 12 of client A. The tool repeats its run with
``+verilator+rand+reset+1`` (``mutants/runs/17.log.cmd``), and that run prints the same pacing figures as the
run without a mutant. Copies of the RTL with the change applied by hand give the same picture at seed 1.

.. list-table:: Pacing check of the workload run, seed 1, all-ones start
   :header-rows: 1

   * - RTL
     - Chunks timed (a, b)
     - Mean words waited (a)
     - Most words waited (a, b)
     - Result
   * - as frozen
     - 40, 24
     - 8.13
     - 9, 9
     - pass
   * - mark 11 on lane 12 of client A (mutant 17)
     - 40, 24
     - 8.13
     - 9, 9
     - pass
   * - mark 11 on every lane of both clients
     - 34, 16
     - 9.21
     - 11, 10
     - fail: ``client a: an OTN chunk waited behind 11 words of its lane``

An OTN block goes to the two lanes after the last two written, so in the paced state each lane is written once
in ten blocks and is at its lowest fill when its own block is decided. The relaxed comparator lets a block
leave only while lane 12 alone shows 11 entries, just after its own write. That block goes to two other lanes,
which are within the mark, so no chunk waits behind more than ten words and every lane keeps sending its
words back to back. What moves is the cycle of some egress reads, and with it the steps of
``framer_demap_a_level``. The specification does not fix that cycle, because ``tx_fill`` reaches the scheduler
through a synchronizer. A diagnostic copy of the bench that read the FIFO pointers found at most 10 entries in
lane 12's FIFO after any of its writes, with and without the mutant. It gave the same maximum when the LLM of
client A's demapped frames was advanced by 2 or 4 at frame boundaries, which moves the lane rotation.

Other survivors
---------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the chip's ports do not show it
   * - 19, ``partition_receive:222``
     - ``rx_lane_id`` of partition 0 is not held at zero for the seven cycles after the rx core reset
     - ``rx_lane_locked`` is held low in those cycles. The top enters a lane in ``STATUS_x`` only with its lock
       in the same cycle, and the lane reorder matches lane numbers only in its run state.
   * - 20, ``ingress_stamp:224``
     - ``fcs_here`` ignores ``tail_here``
     - ``tail_here`` follows a group that set ``fcs_here``, which cleared ``crc_active``. Stamping then needs a
       reserved field in a group whose first block ends a frame, and a reserved field lies at least four data
       blocks after its start block, so ``fcs_here`` is low either way.
   * - 24, ``rx_elastic:132``
     - bit 0 of partition 3's stamp (1/16 ns) is stuck at 0
     - A stamp of client A can move by one quarter nanosecond, within the 2.6 ns limit. The design without the
       mutant reaches nearly the same errors (table below), so no bound tighter than the specification's
       separates the two.
   * - 27, ``ingress_classifier:172``
     - the beyond flag is set for data blocks outside a frame
     - The flag is read only for blocks inside a frame, and every frame begins with a start block, which
       clears it.
   * - 29, ``tx_fifo:117``
     - bit 14 of partition 0 lane 1's block index is stuck at 1
     - The bit reaches ``tx_depart_index``, of which the top reads bits 5 to 0. The check's proof stops at the
       kept ``egress_departure`` instance, whose inputs it counts as outputs.

.. list-table:: Worst residence error of the ptp run, all-ones start
   :header-rows: 1

   * - Seed
     - As frozen (ns)
     - Mutant 24 (ns)
   * - 1
     - 1.421
     - 1.631
   * - 2
     - 1.489
     - 1.489
   * - 3
     - 1.385
     - 1.385
   * - 4
     - 1.393
     - 1.393
   * - 5
     - 1.581
     - 1.581

Not checked
-----------

The control survivors (93, 95, 96 and 107) were not analysed, since that bar is met. No other draw
(``--seed``) was run. The four modules under ``[[mutants.keep]]`` hold no mutant, and their unit testbenches
stand in.

Weaknesses found
----------------

The pacing check was committed (9ac87a7) with the claim that it catches mutant 17. It catches only the copy
with the mark moved on every lane. The check also times only the last 20 or so blocks after the demap stop.

The specification says that a slot sends nothing while an OTN lane holds more than 10 entries. The scheduler
acts on ``tx_fill`` as it stood about two cycles earlier, and in the frozen design a lane FIFO held 11
entries at 71 of the 2,376 sends of client A in the workload run. The rule should name the synchronized
``tx_fill``, as the interface manual does for the low mark. It is left as written.

The ptp run reaches a residence error of 1.58 ns at seed 5, above the 1.46 ns that the error budget leaves
without its Gray-bus term, probably because the run steers the transmit clock by up to about 450 ppm against
the budget's 200 ppm. It stays inside the 2.6 ns limit.

Partition survivors
-------------------

The mutant check of the partition (``signoff/lane_partition.toml``) runs the top-level bench through the top.
It catches 23 of the 30 mutants drawn over all modules, against a bar of 26. The tool flattens
``lane_partition`` into one mutated module and compiles it in place of the partition's RTL, so every one of the
eight instances in ``marlin_xc`` carries the mutant that ``+signoff_mutant`` selects (the build command in
``mutants/bench0/build.log.cmd`` lists ``mutated.v`` and no partition source, and the renamed copy in
``rtl19.sv`` is not instantiated). Within a partition, a mutant in a module that is placed several times
changes one instance only, for example lane FIFO 2 of five.

Mutant 14 inverts bit 10 of the synchronized ``cfg_marker_spacing`` on the receive side. Every bench run
sets a spacing of 64, which the mutant turns into 1,088. That is 17 spacings, so a lane still finds its own
marker where it looks and keeps marker lock, but it gains it 1,024 blocks (13.1 us) late. The Ethernet
bring-ups allowed 20 us for alignment and passed. The bench now requires the first alignment of an Ethernet
client after bring-up within 12.8 ns times (400 + 3 ``MARKER_SPACING``) of the receive reset release, 7,578 ns
at a spacing of 64. Marker lock follows block lock within two spacings and the first marker row within one
more, and the 400 blocks leave room for the block lock hunt over 66 offsets and the latency to the framer.
The check fails in every Ethernet run on a copy of the RTL with the bit inverted by hand in partition 0 alone.
The skew run of that copy gives::

    client a: aligned 17535 ns after the receive reset, limit 7578 ns
    BENCH ERROR 17665.611 ns: client a: aligned more than 7578 ns after the receive reset

.. list-table:: First alignment after the receive reset, limit 7,578 ns
   :header-rows: 1

   * - Run
     - Without mutant, clients a and b (ns)
     - Mutant 14 in partition 0, client a (ns)
   * - skew (a only)
     - 4,427
     - 17,535, fail
   * - errors
     - 4,279 and 4,333
     - 17,389, fail
   * - lockloss
     - 4,294 and 4,289
     - 17,402, fail
   * - ptp
     - 4,317 and 5,103
     - 17,427, fail
   * - resets
     - 5,103 and 5,127
     - 17,395, fail
   * - ppm
     - 4,310 and 5,127
     - 17,413, fail

Partition 0 serves client A, and client B aligns in time with the mutant. The tool's mutated module, compiled
with the bench as the check does it, puts the mutant in all eight partitions. It fails the skew run at
17,535 ns and the errors run at 17,389 and 17,441 ns. ``signoff run signoff/marlin_xc.toml --only bench -j 2`` passes all eight runs with the
check in (23 of 23 items, 276 s). The workload and apb runs have no Ethernet bring-up and are not affected.
The partition's mutant check was not run again. It should now catch 24 of 30, still short of the bar.

The other six change nothing that the specification fixes at the ports, so no check was added for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the chip's ports do not show it
   * - 0, ``rx_window:80``
     - the FAS search misses a FAS that starts at window bit 24 or 32, so an OTN lane whose word boundary
       falls there never gains frame lock
     - The offset is set by the bit skew of the SerDes lane and by the group phase, which is free after the
       receive reset, and the five logical lanes of a SerDes lane take offsets within one bit of each other.
       The workload and skew runs give 12 OTN SerDes lanes, and since they pass, none of them lands on the
       two offsets. A run that is sure to hit them would need the group phase, which no port shows.
   * - 2, ``tx_gearbox:130``
     - an OTN block with ``tx_marker`` set would restart the lane's BIP
     - The interface manual requires ``tx_marker`` low for OTN, and the egress distributor sets it only for
       marker slots of an Ethernet client. The BIP is used only in Ethernet markers, and a transmit reset
       restarts it before the protocol can change.
   * - 3, ``tx_fifo:51``
     - lane FIFO 2 takes a block while full, which overwrites its oldest entry
     - The interface manual says that the egress never offers a block to a full FIFO in normal operation. A
       slot sends nothing while a lane holds more than 11 blocks (10 for OTN), and a lane takes about one
       block in ten core cycles, so the few blocks in flight leave the 16-entry FIFO short of full. The pacing
       analysis above saw 11 entries in an OTN lane FIFO.
   * - 17, ``two_port_ram:14``
     - the deskew memory writes in every cycle without a store and in no cycle with one
     - The write address and data registers load in every cycle, and the elastic buffer's read register
       already shows the next entry in the cycle before it is popped. So each block is written one cycle
       early, into its own lane's next free word, and the other writes go to free words. Two pops in a row
       would lose the second block, but the elastic buffer takes at most one entry per rx_clk cycle, more
       than two core cycles. A full lane would lose its oldest word, but its lane is then unlocked and its
       entries are discarded.
   * - 22, ``tx_gearbox:182``
     - the transmit reset does not clear ring entry 3, so one lane's first Ethernet word after the reset
       carries the bits left from before it
     - The word leaves a few tx_clk cycles after the reset, before the egress has written any block. The
       interface manual gives what the lanes carry from the egress's first block after the reset and not
       before it, and the block boundaries and departure times are unchanged. The bench's receiver locks
       after the reset and reads only the blocks that follow.
   * - 27, ``rx_deskew:247``
     - the lane-cycle position of an OTN entry read after its lane's newest entry has wrapped past 2,039 is
       64 low (1,952 to 1,975 instead of 2,016 to 2,039)
     - ``rx_head_position`` is used only by the lane reorder in its align state. A head shown 64 low is
       judged behind and popped until the lane's entries are past the wrap, which then sets the target, and
       the client aligns at a common position after the wrap. The alignment can only come later, by up to
       about 25 words, and the specification does not give its latency to the word.

Not checked
~~~~~~~~~~~

The control survivors of this check (96, 97, 102 and 104) were not analysed. No other draw was run. The
statements on mutants 0, 17, 22 and 27 rest on the RTL and on the tool's passing runs, and no diagnostic run
read the lane offsets, the elastic buffer's pops or the reorder's target. The new alignment check covers only
the first alignment of each Ethernet client after bring-up, and none after a mid-traffic receive reset.
