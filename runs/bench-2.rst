bench-2: four repairs of the top's RTL, each with a test that failed first
==========================================================================

``scripts/run_bench.sh`` (Verilator 5.046) with the bench of commit 434c87b, first on the RTL of
commit 35bcce1 and then on the repaired RTL (commits f6a6e12 to b0ac9d9). The four new checks sit
in existing runs, so the bench still has twelve.

On the old RTL each new check failed with these lines::

    wrdelay:   lane 3 tx_dly 29 at clk_q edge 25772 while WR_DLY_3 0x9D9 lands over TRK_OFFSET_3 +4:
               expected 4 (0xFA0 + 4) until the copy, then 25 (0x9D9 with the offset cleared)
    tracking:  lane 0 tx_dly 6 at edge 16049, the word carries delay-line code 5 (writes resumed at
               the first clk_q edge with the acknowledge low)
    tracking:  channel 0 update request dropped before it was acknowledged (TRK_CFG cleared EN_A
               while the request waited; it must stay high until the step has been applied)
    reset_apb: LOG_DATA_0 of lane 0 word 2 after presetn abandoned a LOG_SEL of lane 2 word 3 (324)
               reads 0bbfd85c, expected bbfd85c0

The second and third failures share the tracking run, whose first BENCH FAIL line shows the
second; the third was seen with the second skipped for one run and with ``+max_errors`` raised.
The expected capture-log word comes from the bench's own log model, whose LFSR seed differs
from run to run, so the words above are those of one seed.

Causes and repairs
------------------

- WR_DLY_N over an offset: the offset clear and the BASE reload were registered copies of the
  copy pulse, one clk_q edge behind the new WR_DLY_N. Both now come from the copy request
  itself, so the effective delay goes from old WR_DLY_N plus old offset straight to new
  WR_DLY_N.
- Write data after an update: the request fell in the cycle in which the step entered
  TRK_OFFSET, two clk_q edges before the lanes could see the new delay. It now falls two cycles
  later, on the edge at which ``dfi_pipe`` presents the new delay, so an acknowledge that falls at
  once meets empty write paths that already hold it.
- EN_x cleared under a request: the handshake's state was reset by EN_x = 0. Only ``rst_n``
  resets it now; EN_x = 0 stops new requests and clears the pending sample.
- LOG_SEL after presetn: the capture-log reader ignored a new request while an abandoned one was
  pending. A new request now replaces it (the lane's request drops for one clk_q cycle and the
  capture is cleared), and the core registers ignore a completion in the cycle in which they hand
  over the new request.

==============================  ==========  ==========
figure                          35bcce1     repaired
==============================  ==========  ==========
runs passing                    8 of 12     12 of 12
read and write throughput       34.13 GB/s  34.13 GB/s
worst read latency              13 edges    13 edges
==============================  ==========  ==========

All twelve runs on the repaired RTL took 36.9 s with the Verilator build, beside the top's
synthesis and a sign-off run; the runs alone take about 7 s. ``make check-xsim`` (Icarus, four-state) passes on the
repaired RTL. The repaired RTL has not been timed yet at the time of this record: the offset clear
and BASE reload now take a combinational path from the copy request, which the top's layout run
will time.
