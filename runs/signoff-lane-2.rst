signoff-lane-2: sign-off of the lane after its hold ECO
=======================================================

``signoff run signoff/byte_lane.toml -j 4 --record`` on the layout of lane-eco-2 (the
configuration of commit 8c3032a, which names the eco variant). It took 31 minutes and ended::

    SIGNOFF FAIL byte_lane (not signed off): 25 passed; failed: slack

Hold in functional mode and in shift mode at SS and TT now passes, and shift mode at FF misses
by 1.1 ps on 10 input ports::

    fail hold/shift/FF: -0.001118 ns (at least 0), dfi_wrdata[188] to u_wr_path/u_coarse_delay/entry_data[188]$_DFFE_PP_/D; 10 of 12260 endpoints miss, by 0.004144 ns in all

The run also failed the three pending rows of hold (func FF, shift SS and TT) that no longer
have a miss under them; they are taken out of signoff/pending, and the shift FF row now gives
the new figure. The ECO's own sessions had read +5.0 ps in shift mode before its legalisation
and full reroute, which took 6 ps of it.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-1
     - signoff-lane-2
     - limit
   * - setup slack, func SS / TT / FF
     - +56.6 / - / +135.5 ps
     - +33.3 / +93.4 / +125.7 ps
     - 0
   * - hold slack, func SS / TT / FF
     - +3.9 / - / -5.1 ps
     - +12.3 / +5.6 / +1.4 ps
     - 0
   * - hold slack, shift SS / TT / FF
     - -207.9 / -161.3 / -135.6 ps
     - +12.3 / +5.4 / -1.1 ps
     - 0
   * - static IR drop, VDD / VSS
     - 0.48%
     - 0.47% / 0.42%
     - 1%
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - DRC markers judged (deck on 36 of 77 windows)
     - 0
     - 0 (13,869 markers in 13 rules that stock blocks break too, not judged)
     - 0
   * - power, workload at TT
     - 7.92 mW
     - 7.82 mW
     - none set
   * - cell area
     - 4,453 um2
     - 4,528 um2
     - none set

Mutants passed with six survivors listed by the tool (two in ``reset_sync.sv``, one in
``phase_track.sv``, one in the coarse delay's slot valid bits, one in the burst stage's DBI
register, one in the read schedule's drain); they have no better test yet.
