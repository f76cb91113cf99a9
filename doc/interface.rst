Lobsterpot-PHY interface
========================

This page gives what is seen at the ports and registers of ``lobsterpot_phy`` and of its
partition ``byte_lane``. Slots, halves, beats and the link coding are defined in the design plan.
Edges are counted in clk_phy periods, and E always stands for a clk_q edge (a multiple of 4).

Top ports
---------

The serializer, deserializer and DFI ports exist once per lane N (0 to 3), and the update and
oscillator ports once per channel x (``a`` for lanes 0 and 1, ``b`` for lanes 2 and 3). DFI ports
of lanes 0 and 1 and of channel a are timed against ``clk_dfi_a``, those of lanes 2 and 3 and of
channel b against ``clk_dfi_b``. Both forwarded clocks rise on the same clk_phy edge.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_phy``
     - 1
     - in
     -
     - 1.0667 GHz master clock from the PLL.
   * - ``clk_rst_n``
     - 1
     - in
     - async
     - Clears the divider counters and holds the core logic in reset until the divided
       clocks run again. May be asserted alone (see "Requests that meet").
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, asserted asynchronously and released through a synchroniser per domain.
   * - ``scan_clk``
     - 1
     - in
     -
     - Shift clock in test mode, 100 MHz.
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 puts ``scan_clk`` on all clocks and bypasses the dividers.
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - Shift enable.
   * - ``scan_in``, ``scan_out``
     - 40
     - in, out
     - scan_clk
     - Eight chains of the top and eight per lane.
   * - ``tx_dq_lN``
     - 64
     - out
     - clk_phy
     - DQ of eight beats, beat b in [8b +: 8].
   * - ``tx_dmi_lN``
     - 8
     - out
     - clk_phy
     - DMI of each beat (mask, DBI flag or copy flag).
   * - ``tx_par_lN``
     - 8
     - out
     - clk_phy
     - Link-ECC check bit c[b] in beat b, 0 with ECC off.
   * - ``tx_oe_lN``
     - 1
     - out
     - clk_phy
     - 1 in each cycle in which any beat carries data.
   * - ``tx_dly_lN``
     - 5
     - out
     - clk_phy
     - Delay-line code, bits [4:0] of the byte's effective write delay.
   * - ``rx_dq_lN``
     - 64
     - in
     - rdqs_divN
     - Received DQ of eight beats.
   * - ``rx_dmi_lN``
     - 8
     - in
     - rdqs_divN
     - Received DMI.
   * - ``rx_par_lN``
     - 8
     - in
     - rdqs_divN
     - Received check bits.
   * - ``rx_valid_lN``
     - 1
     - in
     - rdqs_divN
     - 1 when the word is to be written into the capture FIFO.
   * - ``rdqs_divN``
     - 1
     - in
     -
     - Divided read strobe, 1.0667 GHz, running only during reads.
   * - ``dfi_wrdata_lN``
     - 256
     - in
     - clk_dfi
     - Write data, one half per slot.
   * - ``dfi_wrdata_mask_lN``
     - 32
     - in
     - clk_dfi
     - Write mask, 1 masks the beat (raw coding only).
   * - ``dfi_wrdata_en_lN``
     - 4
     - in
     - clk_dfi
     - One bit per slot, 1 when the slot carries a half to write.
   * - ``dfi_rddata_en_lN``
     - 4
     - in
     - clk_dfi
     - One bit per slot, 1 requests one half.
   * - ``dfi_rddata_lN``
     - 256
     - out
     - clk_dfi
     - Read data, one half per slot.
   * - ``dfi_rddata_dbi_lN``
     - 32
     - out
     - clk_dfi
     - DMI bits of each half after correction and before decode.
   * - ``dfi_rddata_valid_lN``
     - 4
     - out
     - clk_dfi
     - One bit per slot, 1 marks a returned half.
   * - ``dfi_phyupd_req_x``
     - 1
     - out
     - clk_dfi
     - Update request of the tracking engine.
   * - ``dfi_phyupd_ack_x``
     - 1
     - in
     - clk_dfi
     - Update acknowledge from the controller.
   * - ``dfi_phyupd_type_x``
     - 2
     - out
     - clk_dfi
     - Always 0.
   * - ``dfi_osc_req_x``
     - 1
     - out
     - clk_dfi
     - One-cycle request to read the DRAM oscillator.
   * - ``dfi_osc_valid_x``
     - 1
     - in
     - clk_dfi
     - One-cycle strobe of a returned count.
   * - ``dfi_osc_count_x``
     - 16
     - in
     - clk_dfi
     - Oscillator count, valid with ``dfi_osc_valid_x``.
   * - ``dfi_init_complete``
     - 1
     - out
     - clk_dfi
     - 1 when the block accepts DFI transfers.
   * - ``clk_dfi_a``, ``clk_dfi_b``
     - 1
     - out
     -
     - clk_q forwarded from the lane 0 and lane 2 divider sets, 3.75 ns, 12.5% high.
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz.
   * - ``presetn``
     - 1
     - in
     - pclk
     - APB reset, resets the register file alone.
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - Byte address.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - pclk
     - APB controls.
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - Write data.
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - Ends the access phase.
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - Error, valid with ``apb_pready``.

Byte-lane ports
---------------

Every ``dfi_*`` and ``cfg_*`` input of the lane comes from a clk_q register in the top and
changes only on clk_q edges.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_phy``, ``clk_h``, ``clk_q``
     - 1
     - in
     -
     - The lane's three clocks from its divider set.
   * - ``rdqs_div``
     - 1
     - in
     -
     - Read strobe, muxed to ``clk_phy`` in test mode.
   * - ``rst_n``, ``clk_rst_n``
     - 1, 1
     - in
     - async
     - As the top's ports of the same names. The lane's core reset is their AND, synchronised
       inside the lane for each clock, the clk_phy synchroniser released behind the clk_q one.
       ``rst_n`` alone clears the FIFO write pointer and resets the FIFO read side.
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - static, clk_phy
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - clk_phy
     - Scan chains of the lane.
   * - ``rx_dq``, ``rx_dmi``, ``rx_par``, ``rx_valid``
     - 64, 8, 8, 1
     - in
     - rdqs_div
     - As the top's ``rx_*_lN``.
   * - ``tx_dq``, ``tx_dmi``, ``tx_par``, ``tx_oe``, ``tx_dly``
     - 64, 8, 8, 1, 5
     - out
     - clk_phy
     - As the top's ``tx_*_lN``, from the lane's output registers.
   * - ``dfi_wrdata``, ``dfi_wrdata_mask``, ``dfi_wrdata_en``
     - 256, 32, 4
     - in
     - clk_q
     - Write word from the top's DFI register.
   * - ``dfi_rddata_en``
     - 4
     - in
     - clk_q
     - Read enables from the top's DFI register.
   * - ``dfi_rddata``, ``dfi_rddata_dbi``, ``dfi_rddata_valid``
     - 256, 32, 4
     - out
     - clk_q
     - Read word, registered in the lane.
   * - ``cfg_wr_dly``
     - 13
     - in
     - clk_q
     - Effective write delay of the byte.
   * - ``cfg_rd_lat``
     - 6
     - in
     - clk_q
     - ``RD_LAT`` of the byte.
   * - ``cfg_ecc_en``, ``cfg_rd_code``, ``cfg_wr_code``
     - 1, 2, 2
     - in
     - clk_q
     - From ``CTRL``.
   * - ``cfg_train``
     - 1
     - in
     - clk_q
     - 1 while a training run is active, bypasses ECC and coding.
   * - ``cfg_rd_drain``
     - 1
     - in
     - clk_q
     - 1 while ``dfi_init_complete`` is 0, drains the capture FIFO.
   * - ``cfg_sts_clear``
     - 1
     - in
     - clk_q
     - One-cycle pulse that clears the status counters and flag.
   * - ``sts_ecc_corr``, ``sts_ecc_uncorr``
     - 16, 16
     - out
     - clk_h
     - Saturating counts of corrected and uncorrectable halves.
   * - ``sts_underrun``
     - 1
     - out
     - clk_phy
     - Sticky FIFO underrun flag.
   * - ``sts_wr_busy``
     - 1
     - out
     - clk_q
     - 1 while any half is in the lane's write path.

DFI timing
----------

E is the clk_q edge at which the top samples a DFI input, that is the edge at which the top's
DFI register loads it. The top has one register stage per lane in each direction.

Read
~~~~

A half requested by ``dfi_rddata_en_lN[p]`` sampled at E is read from the capture FIFO at edge

    R = E + 4 + p + RD_LAT

where RD_LAT is ``RD_LAT_N`` (0 to 63). Read at R means that the word enters the FIFO output
register at R. The half then appears at ``dfi_rddata_lN`` in slot R mod 4 of the word that the
top's output register presents from clk_q edge 4 floor(R/4) + 12, with the matching
``dfi_rddata_valid_lN`` bit set. Put another way, it appears from E + 16 + 4 floor((p + RD_LAT)/4)
in slot (p + RD_LAT) mod 4. Slots without a returned half have valid 0, and their data must be
ignored.

For example, with RD_LAT = 16 and ``dfi_rddata_en`` = 0010 sampled at E = 100, the half is read
at R = 121 and returns in slot 1 of the word presented from edge 132. With RD_LAT = 6 and slot 3,
R = E + 13 and the half returns in slot 1 of the word presented from E + 24.

The capture FIFO and the strobe follow these rules.

* Each ``rdqs_divN`` rising edge with ``rx_valid_lN`` = 1 writes {``rx_par``, ``rx_dmi``,
  ``rx_dq``} as one 80-bit word. The deserializer drives a word and ``rx_valid`` from one strobe
  edge, valid 375 ps later, and the FIFO captures them on the next rising edge. The strobe must
  therefore give at least one rising edge after the edge that launches the last word. It may stop
  right after that edge.
* The word must be in the FIFO by edge R, that is, its write pointer must have been seen in
  clk_phy through the two-flop synchroniser, so its capturing strobe edge must come before clk_phy
  edge R - 2. The controller trains RD_LAT so that it is.
* At most ``FIFO_DEPTH`` words may be written and not yet read.
* If the FIFO is empty at a scheduled read, the half is returned with valid 0 and the lane's
  sticky underrun flag (``LANE_ERR_N``) is set. The read pointer does not advance, so a word
  that arrives late is returned for the next scheduled read and every later read of the lane is
  one half behind. An underrun is a training fault: the controller must train RD_LAT again and
  reset the core (``rst_n``), whose drain empties the FIFO.
* While ``cfg_rd_drain`` is 1 (driven by the top while ``dfi_init_complete`` is 0), and while
  the lane's core is held in reset, the lane reads and discards every word in the FIFO and
  ignores ``dfi_rddata_en``.
* No word may be written (``rx_valid`` = 1) within 16 clk_phy cycles of ``rst_n`` rising. The
  strobe may toggle with ``rx_valid`` = 0.

Write
~~~~~

A half given in slot p of a write word sampled at E, with ``dfi_wrdata_en_lN[p]`` = 1, is sent on
``tx_dq_lN`` starting at global beat position

    8 (E + 12 + p) + D

where D = ``WR_DLY`` bits [12:5] (0 to 255 beats) of the delay in force in the lane when the
word enters it. The lane takes a new effective delay (``cfg_wr_dly``) into force only in a clk_q
cycle in which its write path is empty and no write enable arrives, so a change made with writes
in flight applies from the first word after the path has drained, and ``tx_dly_lN`` changes at
the same point. Global beat position 8c + b is beat b of the tx word presented by the
lane's output registers from clk_phy edge c. ``tx_oe_lN`` is 1 in each clk_phy cycle in which
any of the eight beats carries a valid beat, and beats that carry nothing are driven 0 on DQ, DMI
and parity. ``tx_dly_lN`` is bits [4:0] of the effective delay, registered on clk_phy.

For example, with D = 145 a half in slot 2 of the word sampled at E starts at beat position
8 (E + 14) + 145 = 8 (E + 32) + 1. It fills beats 1 to 7 of the tx word from edge E + 32 and beat
0 of the word from E + 33, and ``tx_oe`` is 1 in both cycles.

Byte-lane boundary
~~~~~~~~~~~~~~~~~~

The lane sees each DFI input word from the top's register from E on, and the same formulas hold
with that E. The lane's own read output register presents a half one DFI cycle before the top,
from clk_q edge 4 floor(R/4) + 8. The ``tx_*`` ports of the top are the lane's output registers.

Update, oscillator and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``dfi_osc_req_x`` is a one-cycle pulse every ``INTERVAL`` clk_q cycles while ``EN_x`` = 1 and
  ``INTERVAL`` is not 0. The count may return at any later time as a one-cycle
  ``dfi_osc_valid_x`` with ``dfi_osc_count_x``. Counts are filtered only while ``EN_x`` = 1,
  and ``TRK_FILT_x`` reads 0 while ``EN_x`` = 0.
* For a step, ``dfi_phyupd_req_x`` rises with ``dfi_phyupd_type_x`` = 0 and stays high until the
  step has been applied and its delay has reached the lanes. Clearing ``EN_x`` does not withdraw
  a request that has been raised. The block then waits for ``dfi_phyupd_ack_x`` to fall before it raises
  another request. While the acknowledge is high the controller must send no write data on the
  channel's lanes, as DFI requires. Reads are not affected by a step.
* ``dfi_init_complete`` is 0 from reset until start-up ends (see the plan). While it is 0 the DFI
  stage drops all enables it samples. Enables sampled at the first clk_q edge after it rises are
  accepted.

APB
---

The register file is an APB slave on ``pclk`` with wait states and error response. A transfer
ends in the access phase when ``apb_pready`` is 1, and ``apb_pslverr`` and ``apb_prdata`` are
valid only then. ``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 35 15 20

   * - access
     - completion
     - ``apb_pslverr``
     - read data
   * - configuration register, read
     - after one wait state, from the pclk register file
     - 0
     - register value
   * - configuration register, write, core out of reset
     - once the core has acknowledged the copy of the whole block
     - 0
     -
   * - configuration register, write, core in reset
     - after one wait state, copied when the core leaves reset
     - 0
     -
   * - core-side register, core out of reset
     - after the handshake with clk_q
     - 0
     - register value
   * - core-side register, core in reset
     - after one wait state
     - 1
     - 0
   * - unmapped address
     - after one wait state
     - 1
     - 0

The wait of a handshake is a few pclk cycles, set by the synchronisers in each direction. Bits
that a register does not define read 0 and ignore writes. A write to a read-only core register
completes without error and changes nothing.

Registers
---------

Configuration registers (side cfg) are held in pclk and reset by ``presetn``. Core-side registers
are reset by ``rst_n``. N is the lane (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 13 15 44 8 20

   * - address
     - name
     - bits
     - reset
     - side
   * - 0x000
     - ``CTRL``
     - [0] ECC_EN, [2:1] RD_CODE, [4:3] WR_CODE
     - 0x1
     - cfg
   * - 0x004
     - ``INIT_WAIT``
     - [15:0] clk_q cycles
     - 64
     - cfg
   * - 0x010 + 4N
     - ``WR_DLY_N``
     - [12:0] {beats[7:0], steps[4:0]}
     - 0
     - cfg
   * - 0x020 + 4N
     - ``RD_LAT_N``
     - [5:0]
     - 16
     - cfg
   * - 0x030
     - ``TRAIN_CFG``
     - [0] SOURCE (0 LFSR, 1 SRAM), [1] OP (0 write, 1 read), [7:4] LANE_MASK, [15:8] LENGTH
       (bursts - 1)
     - 0
     - cfg
   * - 0x034
     - ``TRAIN_SEED``
     - [31:0] LFSR seed, 0 is used as 1
     - 1
     - cfg
   * - 0x040
     - ``TRK_CFG``
     - [0] EN_A, [1] EN_B, [7:4] FILTER_SHIFT (0 to 8), [31:16] INTERVAL (clk_q cycles, 0 off)
     - 0
     - cfg
   * - 0x044
     - ``TRK_BASE_A``
     - [15:0]
     - 0
     - cfg
   * - 0x048
     - ``TRK_BASE_B``
     - [15:0]
     - 0
     - cfg
   * - 0x04C
     - ``TRK_LIMIT``
     - [15:0] THRESHOLD, [31:16] COUNTS_PER_STEP
     - 0
     - cfg
   * - 0x100
     - ``STATUS``
     - [0] INIT_COMPLETE, [1] TRAIN_BUSY, [2] TRAIN_DONE, [7:4] TRAIN_UNDERRUN per lane,
       [11:8] WR_BUSY per lane, [13:12] PHYUPD_ACTIVE a, b
     - state
     - core, read only
   * - 0x104
     - ``COMMAND``
     - write 1 to act: [0] TRAIN_START, [1] CLEAR_LANE_STATUS, [2] CLEAR_MISMATCH,
       [3] CLEAR_TRACKING
     - none
     - core, write only, reads 0
   * - 0x110 + 4N
     - ``LANE_ECC_N``
     - [15:0] corrected halves, [31:16] uncorrectable halves, saturating
     - 0
     - core, read only
   * - 0x120 + 4N
     - ``LANE_ERR_N``
     - [0] FIFO underrun, sticky
     - 0
     - core, read only
   * - 0x130 + 4N
     - ``TRK_OFFSET_N``
     - [15:0] signed delay-line steps added to ``WR_DLY_N`` by tracking
     - 0
     - core, read only
   * - 0x140
     - ``TRK_FILT_A``
     - [15:0] filtered oscillator count
     - 0
     - core, read only
   * - 0x144
     - ``TRK_FILT_B``
     - [15:0] filtered oscillator count
     - 0
     - core, read only
   * - 0x200 + 0x40N + 4P
     - ``MISMATCH_N_P``
     - [15:0] saturating mismatch count of pin P (0 to 7 DQ, 8 DMI)
     - 0
     - core, read only
   * - 0x300
     - ``PAT_ADDR``
     - [7:0] pattern SRAM address
     - 0
     - core
   * - 0x304 + 4W
     - ``PAT_DATA_W``
     - [31:0] bits [32W +: 32] of the staged 128-bit pattern word (W = 0 to 3)
     - 0
     - core
   * - 0x320
     - ``LOG_SEL``
     - [7:0] address, [9:8] lane
     - 0
     - core
   * - 0x324 + 4W
     - ``LOG_DATA_W``
     - [31:0] bits [32W +: 32] of the capture-log word read
     - 0
     - core, read only

Side effects of accesses:

* Every configuration write, and the end of either reset, copies the whole configuration block
  into the core. A copy that changes ``TRK_BASE_x`` reloads channel x's internal BASE from it and
  clears ``TRK_OFFSET_N`` of both bytes of that channel in the same clk_q cycle, so a new baseline
  always starts from the programmed delays. Copies that leave ``TRK_BASE_x`` as it is leave BASE,
  and the steps already taken, alone.
* A write to ``WR_DLY_N`` clears ``TRK_OFFSET_N`` when its copy lands. The effective delay of
  byte N is clamp(``WR_DLY_N`` + ``TRK_OFFSET_N``, 0, 8191) steps.
* ``CTRL`` and ``RD_LAT_N`` take effect for the halves that pass after the copy lands. Software
  changes them only while the lanes carry no traffic, because halves in flight around the copy
  can be coded either way or be read at the wrong edge (read latency). ``WR_DLY_N`` may be
  written at any time: the new delay takes effect at the first write word after byte N's write
  path has drained (see Write).
* ``TRAIN_CFG`` and ``TRAIN_SEED`` are sampled by ``TRAIN_START``. A write during a run applies
  to the next run.
* ``TRAIN_START`` starts a run when ``TRAIN_BUSY`` is 0 and is ignored otherwise. It sets
  ``TRAIN_BUSY``, clears ``TRAIN_DONE`` and ``TRAIN_UNDERRUN`` and seeds the LFSR. It does not
  clear the mismatch counts, so software sets CLEAR_MISMATCH in the same write when it wants
  fresh counts. At the end of the run ``TRAIN_BUSY`` falls and ``TRAIN_DONE`` rises.
* While ``TRAIN_BUSY`` is 1, every lane, inside ``LANE_MASK`` or not, sends and receives raw:
  no ECC, no DBI, no data copy, parity 0 on writes, and no error counting on reads. Lanes outside
  the mask must therefore carry no traffic during a run.
* At full rate the lanes of a write run must stay at most two phases apart, and those of a read
  run at most four phases (one DFI cycle) apart. A lane that needs a pattern half its queue does not hold sets
  its ``TRAIN_UNDERRUN`` bit, and that half is neither inserted nor compared, but still counts
  towards the end of the run.
* ``CLEAR_LANE_STATUS`` clears ``LANE_ECC_N`` and ``LANE_ERR_N`` of all lanes. The clear lasts
  one clk_q cycle, and events in that cycle are not counted.
* ``CLEAR_MISMATCH`` clears all ``MISMATCH_N_P``. ``CLEAR_TRACKING`` clears all
  ``TRK_OFFSET_N`` and both ``TRK_FILT_x``, reloads both internal BASE values from
  ``TRK_BASE_A`` and ``TRK_BASE_B``, and the next count of each channel loads its filter.
  Several ``COMMAND`` bits in one write act in the same clk_q cycle.
* A write to ``PAT_DATA_3`` writes {``PAT_DATA_3``, ``PAT_DATA_2``, ``PAT_DATA_1``,
  ``PAT_DATA_0``} into the pattern SRAM at ``PAT_ADDR`` and then increments ``PAT_ADDR``
  (255 wraps to 0). ``PAT_DATA_W`` reads return the staged word. The pattern SRAM cannot be read
  back over APB.
* A write to ``LOG_SEL`` reads that capture-log word into ``LOG_DATA_0`` to ``LOG_DATA_3`` and
  completes once they hold it. The capture-log word k of a lane holds the received 128 DQ bits of
  burst k of the last read run, half 0 in bits [63:0].
* ``STATUS.INIT_COMPLETE`` follows ``dfi_init_complete``, and ``STATUS.WR_BUSY`` follows each
  lane's ``sts_wr_busy``. ``PHYUPD_ACTIVE`` is 1 while a channel's update handshake is open.
* SRAM contents have no reset and survive ``rst_n`` and ``presetn``.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows. "Free" means
that either order may be seen and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - APB write to ``WR_DLY_N`` while tracking steps byte N
     - The copy clears ``TRK_OFFSET_N``. A step applied in the same clk_q cycle as the copy is
       lost for byte N; the channel's other byte keeps it. A step in an earlier cycle is cleared with the rest of the offset, and a step in a
       later cycle adds to the cleared offset.
   * - ``CLEAR_TRACKING`` while tracking steps
     - As above. A step in the clear's cycle is lost, and an open handshake still completes.
   * - APB read of a capture log (``LOG_SEL`` write) while a read run writes it
     - The run's log write has priority. The APB read waits for a free SRAM cycle, at most until
       the run ends, and returns the word as it is then. Whether that is the old or the new word
       is free.
   * - APB write of the pattern SRAM (``PAT_DATA_3``) during a run
     - Completes with ``apb_pslverr`` = 1. Neither the SRAM nor ``PAT_ADDR`` changes. Writes to
       ``PAT_ADDR`` and ``PAT_DATA_0`` to ``PAT_DATA_2`` are accepted.
   * - ``dfi_phyupd`` handshake against DFI traffic
     - Write halves already in flight leave with their old delay, and the step waits until both
       bytes' ``sts_wr_busy`` is 0. Write data sampled from the first clk_q edge at which the
       acknowledge is low leaves with the new delay. Reads continue unaffected. If the controller keeps sending writes while the
       acknowledge is high, the step waits for as long as the bytes stay busy.
   * - Oscillator counts against requests
     - Each count is filtered when it arrives, whatever request it answers. Which count a
       request returns is up to the controller.
   * - ``COMMAND.TRAIN_START`` during a run
     - Ignored. The run goes on.
   * - ``COMMAND.CLEAR_MISMATCH`` during a run
     - The counts become 0 at one clk_q edge. A mismatch compared in that cycle may be counted
       or not (free).
   * - ``COMMAND.CLEAR_LANE_STATUS`` during traffic
     - Events in the clear's clk_q cycle are not counted, later events are.
   * - ``rst_n`` during a DFI read
     - Halves not yet presented are dropped, ``dfi_rddata_valid`` is 0 from the first clk_q
       edge after ``rst_n`` falls, and stale words arriving after ``rst_n`` rises are drained
       until ``dfi_init_complete`` rises.
   * - ``rst_n`` during a DFI write
     - The tx outputs (including ``tx_oe``) are 0 from the first clk_phy edge after ``rst_n``
       falls. A burst that was partly sent is not completed.
   * - ``rst_n`` during an APB access to a core-side register
     - The access completes with ``apb_pslverr`` = 1 and read data 0 if the reset asserts
       before ``apb_pready`` rises.
   * - ``rst_n`` during an APB configuration write
     - The write completes without error. The value stays in the register file and is copied
       when the core leaves reset.
   * - ``rst_n`` during a training run
     - The run stops. ``TRAIN_BUSY``, ``TRAIN_DONE``, the counts and ``PAT_ADDR`` return to 0.
       The SRAMs keep their contents.
   * - ``rst_n`` during an update handshake or oscillator request
     - ``dfi_phyupd_req_x`` and ``dfi_osc_req_x`` are 0 from the first clk_q edge after
       ``rst_n`` falls. Offsets and filters are cleared, and counts or acknowledges that arrive
       during reset are ignored.
   * - ``presetn`` during an APB transfer
     - The transfer is abandoned together with the bus.
   * - ``presetn`` during DFI traffic
     - Traffic goes on. The default configuration is copied in when ``presetn`` rises, so
       ``WR_DLY``, ``RD_LAT`` and ``CTRL`` return to their reset values under traffic, with the
       hazards listed under side effects. ``TRK_OFFSET_N`` is kept unless the default copy changes ``TRK_BASE_x``.
   * - ``presetn`` during a training run
     - The run goes on with the configuration sampled at its start.
   * - ``clk_rst_n`` with ``rst_n``
     - As ``rst_n``. In addition clk_h, clk_q and the forwarded DFI clocks stop until
       ``clk_rst_n`` rises.
   * - ``clk_rst_n`` alone during traffic
     - clk_h, clk_q and the forwarded DFI clocks stop within four clk_phy cycles; clk_phy and
       the strobes run on. The core logic of the top and the lanes is held in reset until the
       divided clocks run again, as under ``rst_n``: the tx outputs are 0 from the first clk_phy
       edge after ``clk_rst_n`` falls, and reads and writes in flight are lost. DFI outputs keep
       their last values while the forwarded clocks are stopped. At the first clk_q edge after
       they restart every core register is at its reset value: ``dfi_init_complete`` is 0 from
       that edge, and a transfer sampled at that edge is dropped. The capture FIFOs are not
       reset; they drain every word that arrives until ``dfi_init_complete`` rises again, so read
       data may go on arriving after ``clk_rst_n`` rises. A core-side APB access while the core is
       held completes with ``apb_pslverr`` = 1; one that starts more than two pclk cycles after
       ``clk_rst_n`` rises waits until the core runs and completes normally. The configuration is
       copied in again as after ``rst_n``.
   * - Write-delay change (APB write of ``WR_DLY_N``, the default copy after ``presetn``, or a
       tracking step) with write words in flight
     - Words already in the lane keep the delay they entered with; the lane takes the new delay
       into force once its write path is empty, and every later word leaves with it. No word
       is split between two delays and no two words collide.
   * - Configuration write during ``rst_n``
     - Completes after one wait state without error. The last value written is copied when the core leaves
       reset and is in effect before ``dfi_init_complete`` rises.
   * - Two configuration writes in a row
     - Cannot overlap, because the first does not complete before its copy is acknowledged.
   * - First DFI transfer after ``rst_n``
     - Enables sampled at the first clk_q edge after ``dfi_init_complete`` rises are accepted and
       follow the timing above. Earlier ones are dropped.
   * - First APB access after ``rst_n``
     - A core-side access that starts once the release has been synchronised into pclk (two
       pclk cycles) completes normally. One that starts earlier may still get ``apb_pslverr``
       (free). A configuration write completes after the copy that follows the reset.
   * - First APB access after ``presetn``
     - A configuration read returns the default. A configuration write completes after the
       default block and then its own copy have been acknowledged. A core-side access completes
       normally, with wait states while the handshake leaves reset.
