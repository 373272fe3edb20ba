R04: partition bench on the first RTL
=====================================

The partition bench, written from the specification with the reference model as scoreboard, ran ten
runs on the first RTL through ``signoff run --only bench``. Seven passed.

=========== =========================================================================================
Run         First failure
=========== =========================================================================================
resets      ``after core_rst_n: 12 record(s) of the model never came, first of slot 1``
flush       ``header before the shadow set: STATUS 0x00000036, expected 0x03120012``
framing     ``STATUS after flush (0x04) reads 0x030f0021, expected 0x030f0020``
=========== =========================================================================================

Causes: the pattern tracker sat in the elastic buffer's read side and was reset only by ``lane_rst_n``,
so a flush or a core reset inside a pattern left the lane inside it, and the next patterns were
misframed. The schedule engine was not held during a flush, so a header right after it was accepted
against a stale shadow set. The elastic write side dropped idle-valued payload words while above its
upper level, because it did not know where patterns were: a fault of the specification, which now has
the write side track patterns from the header's word count.

After the RTL fix, two runs still failed on assumptions of the bench: it told its model of a flush at the
end of the APB handshake, about 58 words after the lane acts on it, and it required zero drops where a
round-robin merge can drop. The bench now brackets the counters between the lane's request and
acknowledge edges and lets the model mark, per record, whether any round-robin order could drop it.
All ten runs then passed, on seeds 1 to 20. The mutant check (``signoff run --only mutants``, K = 8
RTL) caught 28 of 30 mutants over all modules and 19 of 20 in control logic. The three survivors are a
reset synchronizer's first stage that is never reset, ``scan_mode`` stuck at 0 at the rate B test mux,
and the reset of the elastic buffer's overflow synchronizer. None of them is reached by a functional run
that starts from reset with ``scan_mode`` at 0; they stand as known gaps of the bench.
