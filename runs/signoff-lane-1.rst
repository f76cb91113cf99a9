signoff-lane-1: the first whole sign-off run of the lane
=========================================================

``signoff run signoff/byte_lane.toml -j 4 --record`` on the layout of lane-route-1 (commit
1c0ee6b for the flow, the configuration as committed with this record but for the entries
named below). It took 33 minutes and ended::

    SIGNOFF FAIL byte_lane (not signed off): 23 passed; failed: rtl, crossings, slack

Three checks failed.

``crossings`` found the strobe-domain chain's last flop driving ``scan_out[7]``, which the SDC
times on clk_phy::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rd_path.u_fifo.storage[0][175] (rdqs_div) to scan_out[7] (clk_phy)

The port moves only while shifting, when the strobe tree runs on the scan clock, so the
configuration now lists it as such.

``rtl`` could not pair the FIFO's storage flops with the RTL::

    fail registers: 160 of 6130 registers' next states differ from the RTL: u_rd_path.u_fifo.storage[1][0], ...
    note: 80 registers of the final netlist have no partner: u_rd_path.u_fifo.storage[0][100], ...

Yosys maps the storage array as a memory and names the flops by bank and bit
(``storage[0][468]``), while the RTL names them by entry and bit, so equal names pair unequal
flops. ``equiv``, which compares the final netlist with the synthesized one, passed. The
storage is now listed under ``[[retimed]]``, so its fan-out rests on the random runs.

``slack`` missed hold in both modes::

    fail hold/func/FF: -0.005072 ns, ...data_reg[51]... to ...dfi_rddata[243]...; 150 of 12255 endpoints miss
    fail hold/shift/SS: -0.20791 ns, scan_in[7] to u_rd_path/u_fifo/storage[1][92]$_DFFE_PP_/SI; 13 of 12260 endpoints miss
    fail hold/shift/FF: -0.13561 ns, ...; 1444 of 12260 endpoints miss

The flow repairs hold in functional mode only, on estimated parasitics. In shift mode the
lane's strobe tree hangs below the clk_phy pin through the strobe mux, and its flops are clocked
170 ps after the mean arrival that the port budgets count from, so inputs with a minimum delay
of 0 (``scan_in``, ``rx_``) miss hold there. The fix is a hold ECO on the routed lane in both
modes, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-1
     - limit
   * - setup slack, func SS / FF
     - +56.6 / +135.5 ps
     - 0
   * - hold slack, func SS / FF
     - +3.9 / -5.1 ps
     - 0
   * - hold slack, shift SS / FF
     - -207.9 / -135.6 ps
     - 0
   * - router violations, DRC markers judged
     - 0, 0 (13,756 stock-block markers not judged)
     - 0
   * - static IR drop
     - 0.48% (3.4 mV)
     - 1.0%
   * - power, workload
     - 7.92 mW
     -
   * - placed cells, utilization
     - 28,876, 67.4%
     -
   * - line and branch coverage
     - 100%, 100%
     - 90%
   * - mutants, all and control
     - 86.7%, 90.0%
     - 85%, 70%

Passed as well: lock, placement, size, structure, design, lvs (metal traced to cell pins, as
asap7 has no LVS deck), grid, equiv, electrical, parasitics, corners, routing, bench, power, ir,
coverage, exceptions, clocks, constrained, sdc, gatesim, drc and mutants. The DRC deck ran on 36
of the die's 77 windows.
