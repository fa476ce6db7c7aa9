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
