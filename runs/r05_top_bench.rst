R05: top-level bench and the slot count
=======================================

The top bench, written from the specification with one reference model per lane, ran its ten runs in
Verilator on the RTL with CORE_SLOTS = 8. Nine passed, and the workload run printed
``FIGURE lane_rate_pct 100`` over 6,220 to 6,408 payload words a lane, more than ten times the 576
entries of buffering, so the bank write bandwidth case (S1) holds. The ``flush`` run failed:

    lane 0 STATUS after a framing error at 404 read 00210027, expected 00210026

A stopped lane still reported IN_PATTERN. The specification says a stopped lane ignores every word, so
no pattern is being received; STATUS now reports IN_PATTERN only while the lane is not stopped.

With CORE_SLOTS = 10, as the sizing rule of R01 asks, every run failed. The bench placed its layouts
eight rows apart, so layouts of ten rows overlapped in the table; with that fixed (layouts 16 rows
apart), records of one slot were still filed under another (``lane 3 slot 6 record core 6 ... came, 1
earlier records missing, first core 0``), which points at the scoreboard rather than the design, since
the partition bench passes all runs at 10. The slot count stays at 8 until that is found.

In the four-state simulator every run of the top bench fails: ``fail_valid`` becomes unknown when the
first records leave the fail logs, and records differ from the two-state run. This is an open item of
the four-state check (no control output unknown after reset), which is not built yet.
