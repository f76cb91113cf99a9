signoff-lane-6: the lane's release run
======================================

``signoff run --release -j 1 signoff/byte_lane.toml`` on the lane of lane-rebuild-2 (commit
8086227's flow, rebuilt on this machine), the configuration of commit f250002. It ran beside the
top's ECO routing step, one check at a time, and took 99 minutes (5,941 s; drc 5,253 s, gatesim
5,583 s and mutants 5,941 s were the last to end). Its verdict::

    SIGNOFF PASS byte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The release bars added nothing that the whole runs before it had not passed: every group
passes, record included (18 of 18 figures within 2% of runs/signoff.csv, which the run did not
rewrite). The figures line::

    bench_read_gbytes_per_s=34.13 bench_write_gbytes_per_s=34.13 bench_read_latency_edges=13
    synth_cells=23953 die_area_um2=7073.3 core_area_um2=6707.1 cell_area_um2=4648.1
    wire_length_um=1.2546e+05 power_mw=7.6673 period_ns=0.9375 setup_slack_ns=0.029699
    hold_slack_ns=0.005394 timed_endpoints=25480 exceptions=12 excepted_endpoints=294
    max_delays_ns=1.1875

These equal signoff-lane-3, -4 and -5. The top's release run has not been made: the top is not
signed off.
