Mutant runs and the threshold write
===================================

Run: ``signoff run signoff/kde_engine.toml --only mutants`` on commit 0efac37's predecessor
(RTL of 03:35).

The run stopped before drawing any mutant::

    error run: with no mutant on, run test=workload of kde_engine_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL 22461.620 ns [workload frame 2] frame 0  THRESHOLD[1] reads
    00000000, expected 00000016

Every run failed the same way: every segment's threshold landed in segment 0. The RTL itself
passed the bench. The percentile unit wrote its result with an indexed part-select,
``thresholds[6*scan_seg +: 6] <= ...``. After the open synthesis front end and its Verilog writer,
that write became a shifted mask whose width Verilator evaluated differently, so the netlist that
the mutant runs use no longer matched the RTL. The unit bench of the smoothing engine, run on the
same front end's output of kde_pctl alone, showed 78 errors and located it.

The write is now a compare per segment (commit f9fe050), which gives the same logic. The unit bench
then matched the RTL on that output with no mismatch, and the next mutant run passed.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - before the change
     - error: the bench fails with no mutant
   * - after the change
     - mutants pass (2 of 2 items), 4 survivors out of 50 drawn, 516 s

The four survivors (a count bit after a re-read, a read return into buffer entry 6, the log code's
leading-one detection, and a write that also writes a breakpoint) are answered with better tests in
the bench; see the bench's run list.
