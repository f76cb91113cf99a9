top-tree-trial-1: balancing the gate trees against each other
=============================================================

A trial on the placement of top-cts-1, in a scratch copy of the flow (commit fd57798 with a
balancing step added to ``flow/scripts/top_post_cts.tcl``; the step is now committed there and
runs with ``TOP_TREE_BALANCE=1``, off by default), ORFS's clock step at 5 threads, then ``scripts/clock_report.tcl`` and ``scripts/trunk_report.tcl`` on
its database and a count of hold misses at FF alone in functional mode (a script of the session).

The step reads the mean register arrival of each gate's tree at SS and puts a chain of buffers
between each early tree's buffer and its tree, so that every tree's mean meets the latest one.
82 buffers brought the ten means together::

    Clock trunk: 82 delay buffers; mean register arrival at SS before/after (ps): clk_h_l0 545.1/616.5
    clk_q_l0 424.3/615.6 clk_h_l1 521.5/617.6 clk_q_l1 409.2/622.2 clk_h_l2 534.4/617.3
    clk_q_l2 415.9/614.7 clk_h_l3 529.5/616.0 clk_q_l3 474.8/619.2 clk_h 613.9/613.9 clk_q 550.0/618.1

Against top-cts-1, at SS::

    clk_h to clk_q arrival difference   170.4 -> 55.8 ps (limit 100)
    clk_q to clk_h arrival difference   193.2 -> 116.6 ps (limit 100)
    clk_h skew                          200.7 -> 159.3 ps (limit 80)
    clk_q skew                          239.9 -> 171.8 ps (limit 80)
    clk_q insertion, top registers      447 to 687 -> 593 to 765 ps (limit 714)

and the hold misses at FF did not fall (5,111 -> 5,495 endpoints under 0). Inside each tree the
spread stays: the tree below a gate has two branches, one to the registers that it clocks
directly and one to the gates below it, whose own trees are built apart. The tree builder puts
delay buffers on the first branch to meet the other branch's gate pins, not the registers
behind those gates, so registers behind a second gate come about 180 ps later. The worst miss
shows it, in the shared clk_h tree::

    15.0  573.5 ^ u_training/u_log_read/captured$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    84.2  635.3 ^ u_training/u_log_read/_2383_/GCLK (ICGx1_ASAP7_75t_R)
    45.0  754.4 ^ u_training/u_log_read/log_read_data[121]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
          -110.4   slack (VIOLATED)

So balancing the means alone does not serve; the gates inside each tree have to be fed early by
the length of their own trees, or their registers' trees balanced at the leaf level, before the
means are matched. The next pass of the top's clock step starts from this.
