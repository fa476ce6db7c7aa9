RTL freeze
==========

The RTL is frozen at the content of commit cad0642, the last commit that changed ``rtl/``. From here on an RTL
change needs a reason from a report, a run or a failing test, and its commit states that reason. Benches,
constraints, flow scripts and documents are not frozen.

Coverage
--------

Coverage was measured by ``signoff run signoff/marlin_xc.toml --only coverage`` on commit 2cdf1c3, whose RTL
is that of cad0642. It counts every run of the top-level testbench, with the partition's modules counted once
for their eight instances::

    lines      98.599 % (at least 90), 2886 of 2927 covered
    branches   97.878 % (at least 90), 1107 of 1131 covered
    note: 27 points in constant functions, or in code that constants switch off, are not counted

.. list-table:: Line and branch coverage of the top-level testbench
   :header-rows: 1

   * - Measure
     - Covered
     - Bar
   * - lines
     - 98.6% (2,886 of 2,927)
     - 90%
   * - branches
     - 97.9% (1,107 of 1,131)
     - 90%

The 24 branches that are not reached fall into a few groups. The test arm of ``clock_mux`` is never selected
by a functional run. OTN lane-lock recovery in ``rx_lock`` (a missed FAS while locked, a candidate without
FAS) is not reached, because the loss-of-lock run uses Ethernet lanes. A lane dropped during deskew in
``rx_deskew`` and the register clamp of ``apb_regs`` for a marker spacing below 64 need inputs that no run
gives. The memory path of ``timestamp_fifo`` is not reached, because no run holds more than one stamp in it.
The full list is ``coverage/uncovered.txt`` in the run's output folder. None of them is excluded, and no
``coverage_off`` pragma is used.

Coverage is part of continuous integration from this commit on (``make ci-bench``, which runs lock, design,
bench, mutants and coverage).

Changes after the freeze
------------------------

Register copies for the widest setup groups of the routed top
  Reason: the flat timing of the routed top at SS (``runs/marlin_xc_rebuild_route.rst``, ``make flat-groups``)
  grouped the failing endpoints by start and end register. The worst groups each start at one flip-flop that
  fans out across its unit: ``u_reorder_a/otn`` to 252 output bits (-310.3 ps, 1,160 ps of it in fourteen
  buffers), ``u_egress/scheduler/pace_held`` to the forty lane counts (-140.0 ps, 240 endpoints),
  ``u_egress/scheduler/otn_held`` to ``pace_held`` (-266.7 ps), ``u_egress/scheduler/issue_client`` to the
  departure unit's ``latest`` (-133.4 ps, 50 endpoints).

  Changes, each with the same behaviour at every port:

  - ``lane_reorder``: four copies of the mode register (``otn_output``), one for each quarter of the output
    register.
  - ``egress_scheduler``: each lane's fill is compared with both marks, and the mode picks between the two
    results last. The forty lane counts count from registered copies of the decision (``count_send``,
    ``count_client``, ``count_group``) one cycle later; a count is read only by its own client's decisions,
    which come every other cycle. Four copies of the issue client (``issue_client_copy``) go to the departure
    unit, one for each lane of the group.
  - ``ingress_pipeline``: four copies of ``take_client`` (``take_select``) drive the group data's select, one
    for each 66-bit block.

  Each copy is a process of its own with ``keep``: a ``keep`` on a variable, or on a process that writes
  several equal bits, did not stop Yosys from merging equal flip-flops.

  Checks run on the change: the unit benches of the reorder, ingress and egress (pass), and
  ``signoff run signoff/marlin_xc.toml --only lock,design,bench`` (bench 23 of 23). Coverage and mutants were
  not run again on this change.

- 57a5a6f and 29dbbcc, three faults of the PTP path, each mended where it arises and shown by a unit-bench
  test that fails on the earlier RTL (``ptp_fixes_rebuild.rst``):

  - ``egress_classifier``: each client keeps the PTP enable with its frame state from the start block.
  - ``egress_correction``: the open frame's record applies only when that frame has words in the block.
  - ``ingress_tod_convert``: the arrival time moves to the first bit after the SFD before its rounding.

  Checks run on 29dbbcc: the unit benches (pass), ``signoff run signoff/marlin_xc.toml --only
  lock,design,bench,mutants,coverage`` (bench 23 of 23, coverage 3 of 3, mutants 25 of 30) and ``xcheck``
  (pass).

- ac6ce48, the core reset through a register beside each unit (``marlin_xc_reset_copies.rst``). In the whole
  ``signoff`` run on the 2200c8a layout, 1,262 of the 2,092 failing setup endpoints at SS started at the
  core reset synchroniser's output (worst -267.5 ps), which reached every unit of the band through wire
  buffers. ``reset_copies`` gives each top unit, and each of the egress pipeline's eight sub-units, a kept
  register of the synchronised reset. The core logic therefore leaves reset one core_clk edge later, which the
  interface manual and the specification now state. A first form, copies of the synchroniser's second stage
  with the first working edge unchanged, failed sign-off's crossings check (stage 1 of a synchroniser must
  feed one flip-flop), and was not kept.

  Checks run on ac6ce48: the egress unit bench (pass), ``signoff run signoff/marlin_xc.toml --only
  lock,design,bench,coverage`` (bench 23 of 23, coverage 3 of 3: 98.6% lines, 97.9% branches), ``xcheck``
  (pass) and ``signoff run --only crossings`` on the placed top of ac6ce48 (16 of 16). The top bench's
  resets test failed on the change until its row start moved to the new first working edge. Mutants were not
  run again on this change.

- 838f7af, two setup groups of the 28b6be9 layout (``marlin_xc_band_registers.rst``). Flat at SS, reorder A's
  ready flags failed by 279.1 ps from a mode register that synthesis had merged with one of the four output
  copies, and 270 endpoints of the egress departure unit's lane registers failed by up to 246.1 ps from the
  partitions' departure pairs. ``lane_reorder`` keeps its own mode registers for the read plan, the lane
  judgement and the group stamp, and eight output copies. ``egress_departure`` registers the departure pairs
  and the usable state once before it sorts them to the lane registers, so a pair is used one cycle later,
  as the specification now states.

  Checks run on 838f7af: the unit benches (pass; the egress bench's prediction check takes pairs presented up
  to two cycles before the read, and failed the change with one), ``signoff run signoff/marlin_xc.toml --only
  bench`` (23 of 23), ``signoff run --only lock,design,mutants`` (25 of 30, the same survivors), ``xcheck``
  (pass) and ``rtl-equiv`` on its synthesized netlist. Coverage was not run again on this change.

- 0da793c, the partitions' scan_clk pins on the core tree (``marlin_xc_shift_latency.rst``,
  ``marlin_xc_shift_clock_grt.rst``). In shift on the de01cf7 layout, the partitions' scan_clk pins hung on
  the scan_clk port's own tree (partition 0's at 662.2 ps at SS) while the top's registers take the core tree
  at about 1,047 ps, so the partitions' lane registers launched long before their core registers and the
  top's: sign-off's shift output hold at the SerDes outputs missed by 304.4 ps at SS with the lane clock
  ports at their measured latency (631.8 ps at zero latency), and flat shift hold inside the partitions by
  412.5 ps on 28b6be9. Each partition's ``scan_clk`` pin now takes ``clk``, the core
  clock after the top's test clock multiplexer, as its ``core_clk`` pin does; in func the partition's own
  test clock multiplexers do not select it. The specification (Modes) and the interface manual (partition
  pins) state it.

  Checks run on 0da793c: ``signoff run signoff/marlin_xc.toml --only lock,design,bench`` (bench 23 of 23)
  and ``xcheck`` (pass). Mutants, coverage and ``rtl-equiv`` were not run again on this change; no layout
  carries it yet.
