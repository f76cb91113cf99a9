lane-cts-0: the stock clock-tree step on the placed lane
========================================================

Commit f65f4e3, the placed lane of lane-place-2 copied to a scratch folder, ORFS ``do-cts``
with the lane's configuration and no hook of our own after the tree, at 6 threads.

The tree builder found the expected roots (841 clk_phy register sinks behind the always-on gate
of the top's divider set, the strobe mux with the write pointer and one clock gate per FIFO
entry of 80 flops). Timing repair after the tree then stopped::

    final |       0 |    5051 |            0 |    +9.1% | -98.129 | -5918.617 | u_wr_path/u_coarse_delay/entry_data[251]$_DFFE_PP_/D
    [WARNING RSZ-0066] Unable to repair all hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

Before that, setup repair showed -102 ps on the output ``sts_underrun``. Both come from port
budgets that still count from an ideal clock: the stock step does not read the SDC again once
the tree is built, so the DFI inputs (min delay 0) see the full insertion delay as hold, and the
status outputs lose it from setup. The next run needs the project's own step after the tree
(``set ::clock_tree_built 1``, the SDC read again so that ``at_mean_arrival`` takes the
reference pin, then timing repair), as the sign-off notes on closing describe. Nothing of this
run is kept.
