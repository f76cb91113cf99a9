bench-1: first runs of the testbench on the whole RTL
=====================================================

Commit 374f412 with the bench of commit 23781b6 before its reset change,
``scripts/run_bench.sh`` (Verilator 5.046).

All eleven runs failed. Every write beat, every register and reset check and every read valid
bit matched the specification, but every returned read half carried zero data and zero DBI::

    BENCH FAIL workload: 10241 errors, first: lane 0 read slot 0 of the word from edge 588:
    expected data 323d132d3cec579e dbi 47, seen 0000000000000000 dbi 00

A probe of one lane showed the capture FIFO's one-hot write select at 00000000. Its flops are
cleared asynchronously by rst_n, and rst_n was 0 from time 0, so a two-state simulator never saw
a falling edge and the clear never acted; the ring then rotated zeros. The bench now lets the
resets fall 100 ps after time 0, as at power-on, which also serves the sign-off gate simulation
from random starts.

The tracking run also failed: with FILTER_SHIFT 3, counts below the filter stepped the delay at
every sample and TRK_FILT read FFFF. The signed shift stood in an unsigned sum and became a
logical shift. The correction got its own signed net (commit 0ce2cda).

============================  ==========  ===========
figure                        bench-1     after fixes
============================  ==========  ===========
runs passing                  0 of 11     11 of 11
read throughput, workload     0.00 GB/s   34.13 GB/s
write throughput, workload    34.13 GB/s  34.13 GB/s
worst read latency            (none)      13 edges
============================  ==========  ===========
