lane-cts-1: clock tree of the lane with the SDC read again
==========================================================

Commit of this record (flow), the placed lane of lane-place-2 in a scratch folder, ORFS
``do-cts`` at 6 threads with ``SKIP_CTS_REPAIR_TIMING`` 1, ``flow/scripts/pre_cts.tcl`` (clock
wires estimated on M5) and ``flow/scripts/post_cts.tcl`` (``::clock_tree_built`` 1, the SDC
read again, timing repair, detailed placement), hold margin 15 ps. It took 88 s.

With the port budgets counted from the clocks' real arrival, repair closed what lane-cts-0
could not. Worst slack per clock after repair::

    clock        setup (slow)  hold (fast)
    clk_phy             233.2          2.7
    clk_h               598.8          3.2
    clk_q               166.5          0.0
    rdqs_div            250.6          0.1

Hold repair inserted 1,764 buffers for 1,767 endpoints, most of them behind the DFI and
configuration inputs, whose minimum delay of 0 sits at the mean clock arrival.

The stock tree misses the skew target. ``report_clock_skew`` and ``report_clock_latency`` on
the result::

    Clock clk_phy
      99.99  249.25 latency
             149.26 skew

The insertion delay of 249 ps fits the 250 ps of the lane tree in the plan's clock budget, but
149 ps of skew is above the 80 ps allowed in a partition. The early sinks sit behind the FIFO
entry clock gates and the late ones at the tx output registers. Not done yet: the balanced tree
of the plan (gated branches balanced against the free ones), routing, extraction.
