Top-level testbench on the complete RTL
=======================================

The self-checking testbench (``tests/bench``) was run under ``signoff run signoff/marlin_xc.toml --only
design,bench`` as soon as the receive side of the partition existed. Its first complete run found five design
faults, which were fixed at their causes.

First run
---------

Eight runs built and executed. workload, skew, lockloss, errors and ppm passed; ptp, resets and apb failed::

    bench        20 of 23 items passed
    figures: bench_blocks_per_cycle=0.8739

.. list-table::
   :header-rows: 1

   * - Fault seen at the ports
     - Cause
     - Fix
   * - ``framer_map_a_fail`` stayed 0 after a lane reset of client A (``rx_rst_n1``), and later frames at the
       framer matched none sent
     - after an alignment loss the mapper's level fell to 0, the framer stopped taking data, and the fail flag,
       which changes only at a block boundary, never rose; seed 2 showed it on client A, seed 1 on client B
     - the level reads 32 while fail is high, so fail rises within 257 data bits
   * - a read of 0x040 and a write of 0x038 during ``core_rst_n`` never completed
     - the APB side had no view of the core reset
     - a reset synchronizer of ``core_rst_n`` in apb_clk; such accesses complete at once with ``pslverr``
   * - ``TOD_COMMAND`` with SET and ADJUST set applied the adjustment
     - the adjustment was not gated by SET
     - an ADJUST written with a SET is ignored
   * - status and time-of-day registers answered in the fifth access cycle
     - they were read through the core_clk crossing while the manual promised the first access cycle
     - the time-of-day registers now live in apb_clk; the manual allows up to 8 cycles for the status
       registers and counters
   * - a ``TOD_COMMAND`` of 0 had wait states
     - as above
     - the manual no longer promises a zero-wait answer

Present state
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Content
   * - workload
     - pass
     - both clients OTU4 on permuted lanes with 180 ns of skew and 100 ppm offsets; 0.876 blocks per cycle
   * - ptp
     - pass
     - every stamp and residence time within 2.6 ns at the SerDes pins (worst 1.50 ns); 16 marker rows between
       a UDP checksum and its reserved field, 12 at a low egress buffer level; 30 messages across a second
       boundary
   * - skew
     - pass
     - both Ethernet clients with 180 ns of skew
   * - lockloss
     - pass
     - lane break and restore, Local Fault at the framer
   * - errors
     - pass
     - short, truncated, errored and bad-FCS frames
   * - resets
     - pass
     - each domain's reset alone in mid-traffic with an access in the first cycle after it, nine phases
   * - ppm
     - pass
     - both Ethernet clients at 100 ppm with their transmit clocks the other way for 15 us
   * - apb
     - pass
     - every register, the answer bounds and the time-of-day commands

The eight runs take 22 to 26 s of CPU together (41 s before the bring-up was shortened). Every run passes
with seed 1 only. The bench was seen to fail on deliberately wrong expectations in each run. Gate-level
simulation and coverage were not run.
