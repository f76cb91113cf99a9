Integration notes
=================

Lobsterpot-PHY is placed as one hard block between the analog column in the south and the memory
controller in the north. The serializer and deserializer ports are on the south edge in lane
order, DFI is on the north edge, APB on the west edge, and clock, reset and test enter at the
southwest corner. The outline is about 385 x 121 um, an estimate until the first synthesis (see
the design plan).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - clock
     - dir
     - frequency
     - notes
   * - ``clk_phy``
     - in
     - 1.0667 GHz
     - From the PLL at the southwest corner. Every DFI and TX timing of the block derives from
       it, and it must run before any reset is released.
   * - ``rdqs_div0`` to ``rdqs_div3``
     - in
     - 1.0667 GHz
     - From each lane's deserializer, at the middle of the lane's south edge. Same frequency as
       clk_phy with an unknown phase, and running only during reads.
   * - ``pclk``
     - in
     - 100 MHz
     - APB clock, asynchronous to everything else.
   * - ``scan_clk``
     - in
     - 100 MHz
     - Shift clock, used only with ``test_mode`` = 1.
   * - ``clk_dfi_a``, ``clk_dfi_b``
     - out
     - 266.67 MHz
     - clk_q of channels A and B, forwarded on the north edge (see below).

clk_h and clk_q are made inside the block by clock gates from clk_phy. Nothing outside needs to
supply or align them.

Reset sequence
--------------

#. Assert ``clk_rst_n`` and ``rst_n`` together. (Asserted alone, ``clk_rst_n`` stops the
   divided clocks and holds the core in reset until they run again; the interface specification
   states what it does to traffic in flight.)
#. With clk_phy running, release ``clk_rst_n``.
#. Release ``rst_n`` at least 16 clk_phy cycles later.
#. Keep ``rx_valid_lN`` at 0 for 16 clk_phy cycles after ``rst_n`` rises. The strobe may toggle.
#. Wait for ``dfi_init_complete`` before any DFI read or write. Enables sent before it rises are
   dropped, and read data still arriving from before the reset is drained.

``presetn`` is independent of this sequence and resets only the APB register file. The
configuration it holds survives ``rst_n`` and is copied into the core before
``dfi_init_complete`` rises, so software may program the block while ``rst_n`` is asserted. What
each reset does alone to traffic in flight is specified in the design plan and the interface
specification.

DFI forwarded clocks
--------------------

The controller times DFI against ``clk_dfi_a`` (lanes 0 and 1, channel A update and oscillator
ports, ``dfi_init_complete``) and ``clk_dfi_b`` (lanes 2 and 3, channel B). Each is clk_q of the
lane 0 or lane 2 divider set, passed through one more clock gate of the same type, and leaves on
the north edge between the channel's two lanes. Both rise on the same clk_phy edge as every clk_q
in the block, whatever the reset history, so the controller's DFI phase follows the block.

The forwarded clocks are high for 12.5% of the period (469 ps), so the controller must use their
rising edges only. The block's SDC gives the DFI inputs and outputs 1.9 ns of external delay,
counted from the mean clk_q arrival at the channel's DFI registers. Each forwarded clock leaves
through a delay chain that brings its port arrival onto that mean, so the same budgets hold
against the forwarded clock as the controller sees it, within the offset below. The project's
trunk report measures the offset at SS and FF and holds it to 30 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - offset at SS
     - offset at FF
     - run
   * - ``clk_dfi_a``
     - -27.6 ps
     - -29.7 ps
     - top-final-1, after the clock tree, placement estimate
   * - ``clk_dfi_b``
     - -21.4 ps
     - -28.0 ps
     - top-final-1, after the clock tree, placement estimate

A negative offset means the clock leaves before the registers' mean. The routed and extracted
figures follow with the signed-off top. The clocks stop while ``clk_rst_n`` is asserted and
carry ``scan_clk`` in test mode.

Serializer clock and TX timing
------------------------------

TX outputs have an output delay of 330 ps on clk_phy, counted from the mean clk_phy arrival at
the TX output registers of all four lanes. The serializer's capture clock must be matched to that
arrival.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - figure
     - value
     - source
   * - mean clk_phy arrival at the TX registers, SS
     - not yet measured
     - top-level sign-off timing run
   * - mean clk_phy arrival at the TX registers, FF
     - not yet measured
     - top-level sign-off timing run
   * - clk_phy insertion budget to the lane registers
     - 570 ps (estimate)
     - clock budget of the design plan

The measured figures will come from the sign-off timing run of the top, and every TX register
lies within the sign-off window of the mean. Until then only the budget figure, which is an
estimate, is known. RX data must be valid 375 ps after each ``rdqs_divN`` edge at the pin, and
the deserializer must give one more strobe edge after the edge that launches the last word of a
read.

Hand-off set
------------

The block is handed off as a black box. ``make handoff`` brings both levels to their final
layout and views, runs the ratio-crossing report and copies the set into ``build/handoff``, with
a folder for each level (``byte_lane``, ``lobsterpot_phy``), the analog parts' views in
``analog`` and the report in ``reports``. The lane is taken from its hold ECO and the top from its
routed database, signed off or not. ``make -f flow/flow.mk handoff-views`` copies the set from
layouts and sign-off runs that already exist and runs no stage.

The chip places only ``lobsterpot_phy``. The top's netlist and SPEF stop at its four
``byte_lane`` instances, so flat simulation and timing read the lane's netlist and SPEF with
them. In the table, ``LEVEL`` stands for the level's name.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - file
     - source
     - use in the chip
   * - ``LEVEL.gds``
     - ``6_final.gds`` of the layout
     - Layout of the block in the chip's GDS. The top's already contains the four lanes.
   * - ``LEVEL.lef``
     - abstract of the routed layout, written by the flow
     - Placement and routing around the block. The top's has pins and routing blockages up to
       M7 and power pins on M8 and M9.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model of the routed layout with the flow's own extraction, one session a corner
     - Timing of the chip with the block as one cell, at SS (0.63 V, 100 C), FF (0.77 V, 0 C)
       and TT (0.70 V, 25 C).
   * - ``LEVEL.v``
     - ``6_final.v`` of the layout
     - Gate-level simulation and flat timing.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extraction of the level's sign-off run, ``build/signoff/LEVEL/parasitics``
     - Parasitics of the netlist for flat timing. The kit has a single extraction rule deck, so
       the sign-off run extracts once and the three files are the same.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``constraints/`` at the commit of the manifest
     - Timing of the netlist in functional and scan-shift mode. The top's external delays are
       the port budgets given above.
   * - ``analog/``
     - ``views/verilog``, ``views/liberty``
     - Black boxes of the analog parts, described below under Analog part views.
   * - ``reports/crossing_report.log``
     - log of ``make -f flow/flow.mk crossing-report``
     - Timing of every ratio crossing, for the chip's timing review.

``build/handoff/MANIFEST`` is plain text, written by ``scripts/handoff_manifest.py`` once every
file is in place. It names the commit (``git rev-parse HEAD``) and whether the working tree had
changes, then for each level the layout database and the sign-off run with its verdict line
(``SIGNOFF PASS`` only for a signed-off level), and then every file with its size, SHA-256 and
the file it was copied from. A folder without a manifest is not a hand-off.

The hand-off fails before anything is copied when a file of the set is missing (a SPEF corner,
say), when a level has no sign-off report, or when a level's sign-off run did not read the layout
database and GDS that are handed off, because its SPEF would then belong to another layout.
``HANDOFF_CROSSINGS=no`` leaves the crossing report out, and the manifest says so.

The SRAMs have only a typical view, so timing figures through them and the Liberty models that
contain them are estimates. The analog serializers, receivers and delay lines are outside the
block. The block is timed against them through the port budgets above, and the delay-line code
``tx_dly_lN`` (5 bits, 32 steps per beat) is the only control it sends them besides the data.

Static IR drop inside the block is limited to 3% of the supply in all (1% in a lane and 2% in the
top), and the chip grid must budget its own drop on top of that. The block's supply pins are its
M9 straps, 1.6 um wide at a pitch of 21.6 um, VDD and VSS side by side. The drop figures assume
that the chip feeds each rail onto every second one of its straps at three heights (an array of
43.2 x 48.24 um), and a sparser feed must be checked again.

Analog part views
-----------------

The serializer, deserializer and delay line of each lane come with the block as black boxes, so
that the chip can be linked, simulated and timed before the parts have views of their own. Each
box has exactly the lane's south-edge ports, seen from the part, and its clock. The Verilog
modules are in ``views/verilog``. The Liberty views at SS and FF are in ``views/liberty`` and are
written by ``scripts/analog_views.py`` from the block's port budgets and the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - module
     - ports, seen from the part
     - timing in the Liberty view
   * - ``lp_serializer``
     - in: ``clk_phy``, ``tx_dq[63:0]``, ``tx_dmi[7:0]``, ``tx_par[7:0]``, ``tx_oe``
     - setup 330 ps and hold 0 ps to the rising edge of ``clk_phy``
   * - ``lp_delay_line``
     - in: ``clk_phy``, ``tx_dly[4:0]``
     - as the serializer
   * - ``lp_deserializer``
     - out: ``rdqs_div``, ``rx_dq[63:0]``, ``rx_dmi[7:0]``, ``rx_par[7:0]``, ``rx_valid``
     - every output changes on the rising edge of ``rdqs_div`` and is valid 375 ps later

In lane N, ``tx_dq`` meets ``tx_dq_lN``, ``rdqs_div`` meets ``rdqs_divN``, and so on, while
every part takes ``clk_phy`` from the chip. Setup and hold are counted at the part's own clk_phy
pin, so the chip must match its arrival there to the mean arrival at the TX registers. A Liberty
arc carries a single clock-to-output, so the deserializer's view gives the latest change only.
The interface lets the word change at the strobe edge itself, and timing runs check that side
with an early cell derate of 0 on the deserializer. The strobe rule is no timing arc. The view
states it in a comment, and its arcs launch every word on a rising edge for capture on the next.

Nobody has measured the parts' pins yet, so the views assume what the port budgets assume. Every
input pin of the serializer and delay line, clock pins included, is 10 fF, and every data output
of the deserializer drives like a BUFx4_ASAP7_75t_R, with the kit's transitions for that cell at
5 ps input transition. The views mark these figures as assumptions.

``make check-analog-views`` links a Liberty view of the block with the three parts of every lane
(``scripts/analog_views_check.tcl``). At SS and FF it checks that the parts' Liberty, their
Verilog and the block's south edge agree port by port, reports setup and hold slack of TX and RX
in every lane and the strobe edges of every received bit, and fails on any miss. The top has no
Liberty abstract yet, so the target runs the check on a stand-in of the block that sits 1 ps
inside every port budget. It then runs a serializer 15 ps over its setup budget and a delay line
with a 4-bit code, which must both fail. With the top's abstract, the check is run on its views
(``ANALOG_BLOCK_LIB_SS``, ``ANALOG_BLOCK_LIB_FF``) and on the mean clk_phy arrival at the TX
registers from the sign-off run (``ANALOG_TX_ARRIVAL_SS``, ``ANALOG_TX_ARRIVAL_FF``, in ps).

Test mode
---------

With ``test_mode`` = 1 and ``scan_en`` = 1 every flop of the block shifts on ``scan_clk``. The
root mux puts ``scan_clk`` on the clk_phy trunk, every divider gate passes every edge, each lane
puts clk_phy on its strobe domain, and ``pclk`` is muxed to the scan clock as well. There are 40
chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, eight in the top and eight in each lane. The
capture FIFO write pointers keep an asynchronous reset and are not in the chains. Only the shift
mode is timed in test mode, at 100 MHz. Each chain holds one former clock domain, and the
longest (a clk_h chain of the top) has 1,729 flops, so a full load takes 1,729 shift cycles.
