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

The survivors were looked at again on 9e6ac58 (RTL of cad0642, bench of d22519e). Directed cases for mutant 17
were tried in scratch copies of the bench, and the stamp arithmetic of mutant 24 was worked through. No case
separates a survivor from the frozen design by a bound that the specification or the interface manual gives,
so the bench is unchanged. The tool's run on that commit, ``signoff run signoff/marlin_xc.toml --only
lock,design,bench,mutants -j 3`` with the default draw, ends with the same figure and the same survivors::

    PASS  bench        23 of 23 items passed, 228 s
    OPEN  mutants      5 of 6 items passed, 790 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

.. list-table:: Top-level mutant check
   :header-rows: 1

   * - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors over all modules
   * - 2cdf1c3
     - 24
     - 16
     - 17, 19, 20, 24, 27, 29
   * - 9e6ac58
     - 24
     - 16
     - 17, 19, 20, 24, 27, 29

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

The mutant does change what the scheduler decides. A scratch copy of the bench that compared each send of
client A with the frozen mark, applied to the same ``tx_fill``, found 228 sends in the 3 us of steady traffic
after the workload's throughput window that the frozen mark would have held back, out of about 1,330. At 73
of them lane 12's FIFO held 11 entries, and at the other 155 it held 10 while ``tx_fill`` still showed 11.
The same copy without the mutant found none in 50 us. Each such send is a block for two other lanes, taken
early by up to one word time (11.4 ns) while lane 12 alone stands above the mark.

None of this reaches a port in a form that the documents bound:

* Every lane of client A sends its words back to back in both designs, so the words at ``serdes_tx`` are the
  same and only their times move, with the transmit clock that follows the demap level.
* The reads themselves show only in ``framer_demap_a_level``. The scheduler moves the read pointer in the
  cycle in which the demapper writes, so a read and a write of one cycle cancel in the level, and the bench
  can count reads only after the framer has stopped. In the workload run the level fell about 3,300 times
  while the egress read about 23,500 blocks.
* The rule names the fill of the FIFO, while the bench sees each lane word when its first bit reaches the
  pins. The time from the FIFO to the pins is fixed by neither document, so a fill of 11 and a fill of 10 with
  a word held in the gearbox look alike.

A directed case was tried that leaves lane 12 alone above the mark just before the demap stop. Client A's far
end restarts after a whole frame with a frame of one block (LLM 11, lanes 11 and 12), one of nine blocks from
lane 12 (LLM 12) and one of six from lane 12 again, and the pacing bound was widened by two words for each
block of the same lane read in the 16 cycles before. The last block of the nine and the block that opens the
last frame are held back by lane 12 in both designs, and the mutant releases them 10 ns earlier. The opening
block's chunk on lane 12 then waits behind 10 words instead of 9, which the bound of 10 still allows, because
the bound keeps one word for the gearbox. In the same run the block of the one-block frame found 9 entries in
lane 12's FIFO and waited behind 10 words, so the frozen design uses that word too.

.. list-table:: Directed restart case, lane 12 chunk of the last frame's first block
   :header-rows: 1

   * - RTL
     - Entries ahead in the FIFO (diagnostic)
     - Word times waited
     - Words waited (bound 10)
   * - as frozen
     - 9
     - 9.79
     - 9
   * - mutant 17
     - 10
     - 10.67
     - 10

A tighter bound would rest on the time from the FIFO to the pins, which only the RTL gives, so the case was
not kept.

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
       in the same cycle, and the lane reorder matches lane numbers only in its run state. Every reset that
       starts the seven cycles also resets the rx side, so no lane regains lock until long after them.
   * - 20, ``ingress_stamp:224``
     - ``fcs_here`` ignores ``tail_here``
     - ``tail_here`` follows a group that set ``fcs_here``, which cleared ``crc_active``. Stamping then needs a
       reserved field in a group whose first block ends a frame, and a reserved field lies at least four data
       blocks after its start block, so ``fcs_here`` is low either way.
   * - 24, ``rx_elastic:132``
     - bit 0 of partition 3's stamp (1/16 ns) is stuck at 0
     - A stamp of client A can move by one quarter nanosecond, within the 2.6 ns limit. The design without the
       mutant reaches nearly the same errors (table below), so no bound tighter than the specification's
       separates the two. An exact comparison is not possible either, see below.
   * - 27, ``ingress_classifier:172``
     - the beyond flag is set for data blocks outside a frame
     - The flag is read only for blocks inside a frame, and every frame begins with a start block, which
       clears it.
   * - 29, ``tx_fifo:117``
     - bit 14 of partition 0 lane 1's block index is stuck at 1
     - The bit reaches ``tx_depart_index``, of which the top reads bits 5 to 0. The check's proof stops at the
       kept ``egress_departure`` instance, whose inputs it counts as outputs. Bits 15 to 6 of the index drive
       nothing in the top.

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

The specification gives the stamp as the count sampled in rx_clk, plus half a count, less the distance of the
block's first bit from that sample, and then less n block times at the head, rounded once to the quarter
nanosecond. The bench knows each block's pin time exactly, but not the rest. The sampling edge follows from the
block's window offset and the group phase, which the partition chooses freely after a lane reset, so the same
pin time has up to ten candidate edges one rx_clk period apart, each with its own quantisation of the count.
The count n of entries written behind the block depends on when the deskew memory grants its read. The mutant
lowers the stamp before the head by 1/16 ns, which changes the rounded stamp only for some values of n, and not
at all for the newest entry of a lane (n = 0), whose rounding depends only on the higher of the two extra bits.
No directed case can therefore predict to the quarter nanosecond which stamp is right.

Not checked
-----------

The control survivors (93, 95, 96 and 107) were not analysed, since that bar is met. No other draw
(``--seed``) was run. The four modules under ``[[mutants.keep]]`` hold no mutant, and their unit testbenches
stand in. The directed restart case was run at seed 1 only, and the scheduler counts above come from one run
of each copy.

Weaknesses found
----------------

The pacing check was committed (9ac87a7) with the claim that it catches mutant 17. It catches only the copy
with the mark moved on every lane. The check also times only the last 20 or so blocks after the demap stop.

The specification says that a slot sends nothing while an OTN lane holds more than 10 entries. The scheduler
acts on ``tx_fill`` as it stood about two cycles earlier, and in the frozen design a lane FIFO held 11
entries at 71 of the 2,376 sends of client A in the workload run. The rule should name the synchronized
``tx_fill``, as the interface manual does for the low mark. It is left as written.

The lag is longer than the documents give. By the interface manual a block enters its FIFO in the cycle in
which it reaches the partition port, 11 cycles after its read, so the scheduler should see it from 13
cycles after the read. In the frozen design the decision comes a cycle before the read and the FIFO writes a
cycle after the port, so the scheduler sees a block from 15 cycles after its decision. In a first form of the
restart case, with seven blocks in the middle frame, a block decided 14 cycles after another for lane 12 did
not see it, and its chunk waited behind 12 words.

The comment above the bench's demap level monitor says that every read of the egress buffer shows as a fall
of the level. That holds only while the demapper writes nothing, which is the only case in which the pacing
check uses it.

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

A later run of the check with the alignment-time check in caught 24 of 30. Two more survivors of that draw
change what the interface manual fixes at the ports, and the bench now catches both. With these checks
``signoff run signoff/lane_partition.toml --only mutants -j 2`` catches 26 of 30 over all modules (86.7%,
bar 85%) and 16 of 20 in control logic (bar 70%), and its baseline passes every run from zeros and from all
ones. The other four survivors change nothing that the ports show beyond what the specification allows::

    pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The run still ends in FAIL, only because the row ``lane_partition:mutants`` in ``signoff/pending`` now covers
nothing that fails.

.. list-table:: Survivors of the partition's draw
   :header-rows: 1

   * - Mutant
     - Before
     - After
     - Run that fails
   * - 0, ``rx_window:80``
     - survived
     - caught
     - workload
   * - 2, ``tx_gearbox:130``
     - survived
     - survived
     -
   * - 3, ``tx_fifo:51``
     - survived
     - survived
     -
   * - 17, ``two_port_ram:14``
     - survived
     - survived
     -
   * - 22, ``tx_gearbox:182``
     - survived
     - caught
     - skew from an all-ones start, as the check runs it, and resets from zeros
   * - 27, ``rx_deskew:247``
     - survived
     - survived
     -

Transmit restart
~~~~~~~~~~~~~~~~

Mutant 22 sends the reset's clear of ring entry 3 of the transmit gearbox to entry 7, which does not exist.
The entry keeps the bits that it held when the reset came, and the lane that takes it after the reset ORs
them into its second 64-bit word, over the end of its first idle block and the start of its second. The
interface manual says that after the transmit reset a lane whose FIFO has no block to give sends an
unscrambled idle control block, and the egress starts every restart with a marker row. Every block that a
lane sends between the reset and its first marker must therefore be that idle block. The earlier reason,
that the manual fixes nothing before the egress's first block, was wrong.

The bench's receiver now checks this after every transmit reset, the core reset included. It starts with the
second word launched after the reset ends (one word is left out because the bench may release the reset on a
clock edge), takes the block boundary from the lane's first marker, and requires every whole block before it
to be the idle block. Without the mutant every lane passes after every reset: 20 per client at bring-up and 80
per client in the resets run. From an all-ones start the mutant's entry holds ones at bring-up, and the skew
run fails at once::

    BENCH ERROR 187.492 ns: client a serdes_tx0 slot 0: block 0 after the transmit reset is not an unscrambled idle block, and the first alignment marker is 3 blocks later

From a start of zeros the bring-up passes, and the resets run fails at the transmit resets of both clients
in mid-traffic, first at 18,126 ns.

Frame alignment offsets
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 0 inverts the compare of OA2 at window bit 56, so the FAS search misses a FAS that starts at window
bit 24 or 32, which is 23 or 31 bits into the lane word. A lane whose FAS lies there never gains frame lock.
The specification rules that out, since the search covers every bit offset of each new word. The random
skews of the workload run had never put a lane there.

Every FAS starts a 128-bit chunk of its logical lane. A SerDes lane skew of 5a + 64w bits (mod 320), with w
the source's word count when the receive reset is released, therefore puts the FAS of all five logical lanes
of that SerDes lane a bits into the lane word at group phase 0, and each word of group phase moves it 13 bits
back. The group phase is the partition's choice, so the workload run now trims each skew by less than 320
bits to a = 23 + 13n on SerDes lanes 0 to 4 and a = 31 + 13(n - 5) on lanes 5 to 7. Whatever the phase, one
lane then has its FAS 23 bits into the word, and for three of the five phases another lane has it 31 bits in.
The release of the receive resets is moved by a few tenths of a nanosecond where needed to keep it clear of
every rx_clk edge, so that w is exact. The skews stay within 180 ns. With the mutant neither client aligns, at
seeds 1, 2 and 3::

    BENCH ERROR 60125.611 ns: clients not aligned within 60000 ns (fail a 1, b 1)

Without it the run aligns at 47,226 ns (47,276 ns before) and gives 0.874 blocks per cycle.

Survivors that the ports do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the chip's ports do not show it
   * - 2, ``tx_gearbox:130``
     - an OTN block with ``tx_marker`` set would be sent as an Ethernet marker and restart the lane's BIP
     - The interface manual requires ``tx_marker`` low for OTN, and the egress scheduler opens a marker slot
       only for an Ethernet client. The partition's protocol changes only while its transmit side is in
       reset, so the two never disagree while blocks are written.
   * - 3, ``tx_fifo:51``
     - lane FIFO 2 takes a block while full, which overwrites its oldest entry
     - The partition port rules this out, but no input at the chip's ports reaches it. Every egress slot,
       fill and marker slots included, waits while a lane's ``tx_fill`` is above 11 (10 for OTN). A lane
       takes one block in ten core cycles at most, so the 11-cycle latency and the synchronizer's lag leave
       at most two blocks in flight beyond the mark, short of the 16 entries. A stopped or slow tx_clk only
       holds ``tx_fill`` up.
   * - 17, ``two_port_ram:14``
     - the deskew memory writes in every cycle without a store and in no cycle with one
     - The write address and data registers load in every cycle, and the elastic buffer's read register shows
       the next entry at least two cycles before it is taken. Each block is therefore written one cycle early
       into its own lane's next free word, and the other writes go to free words. A block is lost only when
       two are stored in consecutive cycles, which needs two elastic buffer entries within one core cycle,
       while they are at least one rx_clk cycle (2.29 ns) apart. A stray write overwrites a waiting word only
       in a lane that holds all 25, and 180 ns of skew needs at most 16, while the Ethernet reorder stops
       waiting for a marker after 240 ns.
   * - 27, ``rx_deskew:247``
     - the lane-cycle position of an OTN entry read after its lane's newest entry has wrapped past 2,039 is
       64 low (1,952 to 1,975 instead of 2,016 to 2,039)
     - ``rx_head_position`` is used only by the lane reorder in its align state, whose target is the most
       advanced head. A head shown 64 low is judged behind and popped, and once a lane passes the wrap the
       target follows it, so the client aligns at a common position after the wrap with every lane in
       order. Only the time of alignment moves, by up to the 25 words of a lane FIFO, and the specification
       does not give it to the word.

Not checked
~~~~~~~~~~~

The control survivors of this check (96, 97, 102 and 104) were not analysed. No other draw was run. The
statements on mutants 17 and 27 rest on the RTL and on the passing runs, and no diagnostic run read the
elastic buffer's pops or the reorder's target. The restart check covers Ethernet lanes only, and the words of
zeros that an OTN lane sends after a reset are not checked. The workload tries eight FAS offsets for each
group phase, and the other offsets only where other runs' skews happen to put them. The alignment time check
covers only the first alignment of each Ethernet client after bring-up, and none after a mid-traffic receive
reset.

Kept-out modules, tried again
-----------------------------

The partition's configuration keeps ``rx_lane_demux`` out of the draw for the tool fault named there. On
56d01b0 with that entry removed (in a scratch copy of the configuration), ``signoff run
signoff/lane_partition.toml --only mutants -j 2`` (signoff 1.6d) ended in 141 s with the same baseline
failure::

    ERROR mutants      0 of 1 items passed, 141 s
            error run: with no mutant on, run test=workload of marlin_xc_tb does not pass on the RTL as Yosys
            reads it: BENCH FAIL: 5 errors, after: BENCH ERROR 60125.611 ns: clients not aligned within
            60000 ns (fail a 1, b 1)

The entry stays. The top's four kept-out modules were not tried again on this version, which is the one of
the earlier try.

On 069f184
----------

069f184 rewrote the scheduler's fill comparison (each fill against both marks, the mode applied last), so
the survivor at ``egress_scheduler.sv:96`` no longer exists in that form. ``signoff run signoff/marlin_xc.toml
--only lock,design,bench,coverage,mutants`` on 069f184 caught 25 of 30; the five survivors are those of
``partition_receive.sv:222``, ``ingress_stamp.sv:224``, ``rx_elastic.sv:132``, ``ingress_classifier.sv:172``
and ``tx_fifo.sv:117`` above (``runs/marlin_xc_register_copies.rst``). The bar of 26 stays unmet.
