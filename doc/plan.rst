Lobsterpot-PHY design plan
==========================

Lobsterpot-PHY is the controller-side data slice of an LPDDR5X PHY on ASAP7. It serves two
x16 channels at 8533 MT/s as four byte lanes and moves one 16-beat burst per lane per clk_h
cycle in each direction. The analog serializers, receivers and delay lines sit south of the
block and are not part of it. The block is to sign off at 1.0667 GHz at SS (0.63 V, 100 C) and FF.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - routing
   * - top
     - ``lobsterpot_phy``
     - 1
     - 16,000 of its own, five SRAMs
     - M1 to M7, power on M8 and M9
   * - partition
     - ``byte_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 26,000 each
     - M1 to M5

Lanes 0 and 1 serve channel A (bytes 0 and 1), lanes 2 and 3 channel B. The lane is hardened
once and placed four times without rotation, so about 120,000 cells are placed, 42,000 of them
unique. The only sizing parameter is the capture FIFO depth ``FIFO_DEPTH`` (even values from 6
to 16 are legal). It was planned at 8. The first synthesis counted 21,716 lane cells at depth 8,
and each two entries add about 500, so the depth is set to 16, the value nearest to the 26,000
cells of the plan. The lane then synthesizes to 23,887 cells (run ``lane-synth`` in the run
table), which stays below the estimate without padding.

Halves, slots and beats
-----------------------

Everything in the lane works on halves. A half is eight beats of one byte (64 DQ bits, 8 DMI
bits and 8 parity bits, 80 bits in all) and takes one clk_phy cycle on the link. A BL16
burst is two consecutive halves. We number the clk_phy rising edges E\ :sub:`k`. clk_q rises on
E\ :sub:`4m` and clk_h on E\ :sub:`2m`, and the cycle [E\ :sub:`k`, E\ :sub:`k+1`) is slot
(DFI phase) k mod 4. A DFI word carries one half per slot.

.. list-table::
   :header-rows: 1

   * - bus
     - bits of slot p
   * - ``dfi_wrdata``, ``dfi_rddata`` (256 bits)
     - [64p +: 64], beat b in [64p + 8b +: 8]
   * - ``dfi_wrdata_mask``, ``dfi_rddata_dbi`` (32 bits)
     - [8p +: 8], bit b belongs to beat b
   * - ``dfi_wrdata_en``, ``dfi_rddata_en``, ``dfi_rddata_valid`` (4 bits)
     - [p]
   * - lane link word (``tx_*``, ``rx_*``)
     - DQ beat b in [8b +: 8], DMI and parity bit b with beat b, beat 0 first in time

The enables and valids are per half. A burst that starts in slot 3 sets ``dfi_rddata_en[3]``
in one word and ``dfi_rddata_en[0]`` in the next. The lane never needs to know where a burst
begins, because no unit waits for the partner half of a burst.

This gives the rule that keeps order on both paths. Every half has a fixed latency counted from
its own slot. A read half is taken from the capture FIFO a fixed number of edges (set by
``RD_LAT``) after its enable slot and lands in its output slot 12 edges after that read.
A write half leaves the lane a fixed number of edges after its slot, plus its delay in beats.
Since no half ever waits for another, halves leave in the order they came in, and two halves
can never compete for one slot. The exact port timing is in the interface specification.

Byte lane
---------

The lane receives clk_phy, clk_h and clk_q from its own divider set in the top, and
``rdqs_div`` from the deserializer. The read path runs south to north and the write path north
to south.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - unit
     - module
     - register clocks
     - function
   * - phase tracking
     - ``phase_track``
     - clk_q, clk_phy, clk_h
     - A clk_q toggle is sampled twice by clk_phy and clk_h, giving ``phy_phase`` (slot of the
       clk_phy cycle) and ``h_phase`` (0 in the clk_h cycle that starts on a clk_q edge).
   * - capture FIFO
     - ``capture_fifo``, ``fifo_pointer``
     - ``rdqs_div`` write, clk_phy read
     - 80-bit words, ``FIFO_DEPTH`` entries, mirrored Gray pointers through two-flop
       synchronisers.
   * - read schedule
     - ``rd_schedule``
     - clk_q input, clk_phy
     - Turns each enable bit into one FIFO read at a fixed edge. Drains the FIFO while
       ``cfg_rd_drain`` is 1.
   * - gearbox 1
     - ``rd_gearbox_h``
     - clk_phy holding register
     - Collects the words of slots (0, 1) or (2, 3) into one pair for the burst stage.
   * - read burst stage
     - ``rd_burst_stage``
     - clk_h in and out
     - Link-ECC syndrome and correction, DBI and data-copy decode of both halves of a pair.
   * - gearbox 2
     - ``rd_gearbox_q``
     - clk_h holding register, clk_q output
     - Places both pairs into the DFI read word at their slots. A word is released at every
       clk_q edge, half full if need be.
   * - coarse delay
     - ``wr_coarse_delay``
     - clk_q
     - Eight-entry slot buffer. A word is written D[7:5] entries ahead and comes out that many
       DFI cycles later.
   * - gearbox 2W
     - ``wr_gearbox_h``
     - clk_q to clk_h
     - Splits the DFI write word into the pairs (0, 1) and (2, 3).
   * - write burst stage
     - ``wr_burst_stage``
     - clk_h in and out
     - DBI or data-copy encode, then link-ECC encode of both halves.
   * - gearbox 1W
     - ``wr_gearbox_phy``
     - clk_h to clk_phy
     - Gives one half per clk_phy cycle.
   * - fine delay
     - ``wr_fine_delay``
     - clk_phy
     - 0 to 3 whole cycles, then a 0 to 7 beat shift, then the tx output registers.
   * - status
     - ``lane_status``
     - clk_h, clk_phy, clk_q
     - Saturating corrected and uncorrectable counts of halves, sticky underrun flag, clear.
   * - resets
     - ``reset_sync`` (three)
     - clk_phy, clk_h, clk_q
     - Asynchronous assertion, release after two edges of the domain's clock.
   * - strobe select
     - ``clock_mux``
     - none
     - Puts clk_phy on the strobe domain in test mode.

Read path
~~~~~~~~~

Each ``rdqs_div`` rising edge with ``rx_valid`` = 1 writes ``{rx_par, rx_dmi, rx_dq}`` into the
FIFO. The deserializer launches a word on one strobe edge (valid 375 ps later) and the FIFO
captures it on the next edge, which also advances the write pointer and its Gray copy. The
deserializer therefore gives one more strobe edge after the edge that launches the last word of
a read, and may stop the strobe right after it. The FIFO storage has no reset. The write pointer
and its Gray copy are cleared asynchronously by ``rst_n`` itself, because the strobe runs only
during reads and a synchronous reset would never see an edge.

The write pointer runs through 2N Gray codes of k = ceil(log2(2N)) bits, taken from the middle
of the reflected code, from gray(2\ :sup:`k-1` - N) to gray(2\ :sup:`k-1` + N - 1). Every
step flips one bit, the wrap included. The storage index is the position in that sequence
modulo N. At depth 6 the pointer counts 0011 0010 0110 0111 0101 0100 1100 1101 1111 1110 1010
1011 and wraps back to 0011 by flipping bit 3 alone. At depth 8 it is the plain 4-bit reflected
code. The FIFO is empty when the synchronised write Gray code equals the read Gray code.

The read schedule takes the enable word from the top's DFI register and schedules a read of one
word for each set bit. Gearbox 1 pairs words by slot, not by burst. The even-slot word waits one
clk_phy cycle in a holding register, and the burst stage's input register loads the pair on the
next clk_h edge. Gearbox 2 keeps the (0, 1) pair in a clk_h holding register until the (2, 3)
pair arrives, and its clk_q register loads both. A half read at edge R = 4m + s moves as follows.

.. list-table::
   :header-rows: 1

   * - slot s
     - FIFO output register
     - burst stage in (clk_h)
     - burst stage out (clk_h)
     - gearbox 2 (clk_q)
     - top DFI register (clk_q)
     - edges from R
   * - 0
     - 4m
     - 4m + 2
     - 4m + 4
     - 4m + 8
     - 4m + 12
     - 12
   * - 1
     - 4m + 1
     - 4m + 2
     - 4m + 4
     - 4m + 8
     - 4m + 12
     - 11
   * - 2
     - 4m + 2
     - 4m + 4
     - 4m + 6
     - 4m + 8
     - 4m + 12
     - 10
   * - 3
     - 4m + 3
     - 4m + 4
     - 4m + 6
     - 4m + 8
     - 4m + 12
     - 9

Counted in slot time, each half reaches its output slot 4m + 12 + s = R + 12, so the read path
has the same latency for all halves. The table is one schedule that meets the port contract,
and only the port timing is checked.

Write path
~~~~~~~~~~

The write path mirrors the read path. The lane keeps the delay in force in a register of its
own, and loads ``cfg_wr_dly`` into it only in a clk_q cycle in which the write path is empty: no
half anywhere in it and no write enable at its input. The coarse delay stage samples the delay in
force once as the word enters the lane. The word goes into the slot buffer D[7:5] entries ahead of
the current one, and the five lowest beat bits D[4:0] travel with it as a tag to the fine delay
stage. A change of delay therefore never splits a word between two delays, never mixes the DFI
cycles of one delay with the beats of another, and never lets two words collide: a change made
while writes are in flight takes effect at the first word after the path has drained. Gearbox 2W forms the pairs, the burst
stage codes them (see below), gearbox 1W gives one half per clk_phy cycle, and the fine delay
adds D[4:3] whole clk_phy cycles and a D[2:0] beat shift before the tx output registers. The
lane drives ``tx_oe`` = 1 in each clk_phy cycle in which any beat carries data, and drives
beats that carry nothing to 0. ``sts_wr_busy`` is 1 while any half is anywhere in the write path.

Write delay
~~~~~~~~~~~

The byte's write delay ``WR_DLY`` has 13 bits. Bits [4:0] are the delay-line code, 32 steps per
beat, and leave on ``tx_dly`` for the analog delay line. Bits [12:5] are the delay D in beats
(0 to 255). We split D between a slow and a fast timer, as in Event Driven Data Processing
Architecture, section 3, where a slow timer runs on clk/32 with the upper bits and a fast one
uses the five lowest. Here one clk_q cycle is exactly 32 beats, so the split falls at the same
place.

.. list-table::
   :header-rows: 1

   * - ``WR_DLY`` bits
     - D bits
     - unit
     - applied by
   * - [12:10]
     - [7:5]
     - DFI cycle (32 beats)
     - coarse delay, clk_q
   * - [9:8]
     - [4:3]
     - clk_phy cycle (8 beats)
     - fine delay, clk_phy
   * - [7:5]
     - [2:0]
     - beat (117.2 ps)
     - fine delay beat shift, clk_phy
   * - [4:0]
     - none
     - delay-line step (3.66 ps)
     - ``tx_dly`` port, analog

For example ``WR_DLY`` = 0x1234 gives D = 145 beats (4 DFI cycles, 2 clk_phy cycles and 1 beat)
and a delay-line code of 20. The largest delay is 255 beats plus 31 steps, about 30.0 ns. The
effective delay of byte N is clamp(``WR_DLY_N`` + ``TRK_OFFSET_N``, 0, 8191) in steps, so a
tracking step carries into the beats.

A delay change while halves are in flight would make two halves collide (32 beats changed to
31 puts the next word on top of the last one) or, applied in two parts, give a word 63 beats.
The lane therefore applies a new delay, and the delay-line code on ``tx_dly`` with it, only once
its write path is empty (see the write path above), whatever its source: an APB write, the
default copy after ``presetn`` or a tracking step. A change made under continuous writes waits
until a gap of the path's length. The tracking engine in addition steps only inside an
acknowledged ``dfi_phyupd`` window once ``sts_wr_busy`` of both bytes of the channel is 0.

Link ECC, DBI and data copy
---------------------------

The link ECC is a Hsiao SEC-DED (80,72) code over each half. The 72 data bits are d[i] = DQ bit
(i mod 8) of beat (i div 8) for i < 64, and d[64 + b] = DMI of beat b. Check bit c[j] goes out on
the parity pin in beat j. The column h(i) of data bit i is, for i < 56, the i-th 8-bit value with
exactly three ones in ascending order, and for 56 <= i < 72 the (i - 56)-th value with exactly five
ones in ascending order. c[j] is the XOR of all d[i] whose column has bit j set. For example
h(0) = 0000_0111 and h(56) = 0001_1111.

The table below is derived from that column rule by a short script, and matches the function
``ecc_column`` of the RTL package. Each cell lists the DQ bits of that beat that feed the check
bit.

.. list-table::
   :header-rows: 1

   * - check bit
     - beat 0
     - beat 1
     - beat 2
     - beat 3
     - beat 4
     - beat 5
     - beat 6
     - beat 7
     - DMI of beats
     - bits
   * - c[0]
     - 0 1 2 4 5 7
     - 2 3 5
     - 0 4 5 7
     - 2 6
     - 3 4 6
     - 1 5
     - 2
     - 0 1 2 3 4 6 7
     - 0 1 3 4 5 7
     - 34
   * - c[1]
     - 0 1 3 4 6
     - 0 2 4 6
     - 1 4 6
     - 0 3 7
     - 3 5 7
     - 2 6
     - 3
     - 0 1 2 3 5 6 7
     - 0 2 3 4 6 7
     - 34
   * - c[2]
     - 0 2 3 5 6
     - 1 3 4 7
     - 2 5 6
     - 1 4
     - 0 4 5
     - 0 3 7
     - 4
     - 0 1 2 4 5 6 7
     - 1 2 3 5 6
     - 33
   * - c[3]
     - 1 2 3 7
     - 0 1 5 6 7
     - 3 7
     - 0 1 5
     - 1 6 7
     - 0 4
     - 0 5
     - 0 1 3 4 5 6
     - 0 1 2 4 5 6
     - 33
   * - c[4]
     - 4 5 6 7
     - 0 1
     - 0 1 2 3
     - 2 3 4 5
     - 2
     - 1 2 3 4
     - 1 6
     - 0 2 3 4 5 7
     - 0 1 2 7
     - 31
   * - c[5]
     - none
     - 2 3 4 5 6 7
     - 0 1 2 3
     - 6 7
     - 0 1 2
     - 5 6 7
     - 0 1 7
     - 1 2 3 4 5
     - 3 4 5 6 7
     - 31
   * - c[6]
     - none
     - none
     - 4 5 6 7
     - 0 1 2 3 4 5 6 7
     - 0 1 2
     - none
     - 2 3 4 5 6 7
     - 6 7
     - 0 1 2 3 4 5 6 7
     - 31
   * - c[7]
     - none
     - none
     - none
     - none
     - 3 4 5 6 7
     - 0 1 2 3 4 5 6 7
     - 0 1 2 3 4 5 6 7
     - none
     - none
     - 21

The decoder forms the syndrome s[j] = par[j] XOR (the same XOR over the received bits).

.. list-table::
   :header-rows: 1

   * - syndrome
     - action
     - counted as
   * - 0
     - none
     - no error
   * - equal to a column h(i)
     - flip d[i]
     - corrected
   * - exactly one bit set
     - none (the error is in a check bit)
     - corrected
   * - anything else (even weight, or odd weight matching no column)
     - data passed on uncorrected
     - uncorrectable

For example, a half of zeros with DQ0 of beat 0 set sends parity 1 in beats 0, 1 and 2. If the
link then flips DQ3 of beat 1 (i = 11), the syndrome is h(11) = 0010_0101 and the bit is
corrected. Two flipped bits give an even, non-zero syndrome and are counted as uncorrectable.

``CTRL.WR_CODE`` and ``CTRL.RD_CODE`` select the coding per direction: 0 raw, 1 DBI, 2 data copy,
3 treated as raw. A write half is coded first and the check bits are then computed over the
coded DQ and DMI. With ECC off the parity pins carry 0.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - mode
     - write encode
     - read decode
   * - raw
     - DQ = data, DMI[b] = mask[b] (1 masks the beat).
     - data = DQ.
   * - DBI
     - A byte with more than four ones is inverted and sent with DMI = 1. The mask is not sent.
     - byte b is inverted where DMI[b] = 1.
   * - data copy
     - If every byte of the half is 00 or FF, DQ bit 0 of beat b carries that byte's bit 0, DQ
       bits 7 to 1 are 0 and DMI = FF. Otherwise DQ = data and DMI = 0. The mask is not sent.
     - If DMI = FF, byte b = eight copies of DQ bit 0 of beat b. Otherwise data = DQ.

In DBI, byte F7 goes out as 08 with DMI = 1, while 0F goes out unchanged. In data copy, the
bytes 00 FF FF 00 00 00 FF 00 (beats 0 to 7) go out as 00 01 01 00 00 00 01 00 with DMI = FF.
Since DBI and copy do not carry the mask, masked writes are only possible in raw mode. On reads
the correction runs first (when ECC is on) and the decode second. ``dfi_rddata_dbi`` carries the
DMI bits after correction and before decode, which in raw mode are the received mask bits.

Training bypasses all of this in both directions. While ``cfg_train`` is 1 a write half goes out
raw with parity 0, and a read half is passed on raw, without correction and without counting.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - unit
     - module
     - register clocks
     - function
   * - clock and reset unit
     - ``clock_reset_unit``
     - clk_phy taps
     - Root and test muxes, five divider sets, reset synchronisers, clk_rst_n pipeline.
   * - divider set (five)
     - ``divider_set``
     - its tap of clk_phy
     - Three identical ICGs, a two-bit counter and the enable registers. The lane 0 and lane 2
       sets have a fourth ICG for ``clk_dfi_a`` and ``clk_dfi_b``.
   * - APB register file
     - ``apb_regfile``
     - pclk
     - Configuration registers and the pclk end of the req/ack handshake.
   * - core registers
     - ``core_regs``
     - shared clk_q
     - Core copy of the configuration, status, commands, counters, pattern and log access.
   * - DFI pipeline
     - ``dfi_pipe``
     - clk_q_lN
     - One register stage each way per lane. Inserts training patterns and drops enables while
       ``dfi_init_complete`` is 0.
   * - training
     - ``training``
     - shared clk_h and clk_q, clk_h_lN, clk_q_lN
     - Pattern source (LFSR and pattern SRAM), per-lane queue of 12 expected halves, compare,
       mismatch counters and capture logs.
   * - tracking engine
     - ``tracking_engine``
     - shared clk_q
     - Oscillator requests, filter, write-delay steps inside ``dfi_phyupd``.
   * - memories
     - ``sram_256x128`` (five)
     - shared clk_h, clk_h_lN
     - Pattern SRAM and one capture log per lane.

Configuration reaches the lanes from clk_q registers, so only the APB register file crosses from
pclk. Paths from the shared logic in the west to lanes 2 and 3 are up to 350 um long and are
registered on the way at clk_h or clk_q.

The plan counted 16,000 cells for the top's own logic. Synthesis of the RTL of 8102482 (the
second pass) gives 48,651, three times that, with no unit sized in the estimate beyond the
total. Counted by unit (cells without the SRAMs and lanes, area in um2):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - unit
     - cells
     - area
     - why it is this large
   * - training, four lane slices
     - 26,430
     - 3,713
     - Each slice holds a queue of twelve expected 80-bit halves, compares 72 DQ and DMI bits a
       half with a mismatch counter per pin, and stages a 128-bit capture-log word. The estimate
       had no per-lane training logic.
   * - DFI pipeline, four slices
     - 7,684
     - 1,084
     - One register stage each way is about 590 flops a lane, with the pattern insertion muxes in
       front of the write side.
   * - core registers
     - 5,548
     - 618
     - The core copy of every configuration register, the status and mismatch read paths and
       the 128-bit pattern and log words.
   * - tracking engine
     - 3,640
     - 420
     - Two channels of count filters, baselines and 16-bit offsets for four bytes.
   * - APB register file, sequencer, log reader, clock and reset unit
     - 5,349
     - 627
     - Close to what the estimate allowed for them.

Training
~~~~~~~~

A run is started by ``COMMAND.TRAIN_START`` and uses ``TRAIN_CFG``. The controller issues the DFI
writes or reads itself. In a write run the DFI stage replaces each half written on a lane in
``LANE_MASK`` by the next pattern half, and puts the pattern's DMI bits on the mask (raw coding
carries the mask on DMI). In a read run each valid half returned on a lane in the mask is
compared with the next pattern half on all eight DQ pins and the DMI pin. A mismatching beat adds
one to that pin's ``MISMATCH`` count, and the received 128 DQ bits of burst k go into the lane's
capture log at address k. The run ends when every lane in the mask has passed 2 x (LENGTH + 1)
halves.

Burst k carries 128 DQ bits P\ :sub:`k` (half 0 in bits [63:0]) and 16 DMI bits, where the DMI of
each beat is the even parity of its eight DQ bits. The SRAM source reads P\ :sub:`k` from pattern
SRAM word k. The LFSR source is a 32-bit Galois LFSR shifting right with the tap mask 0x80200003
(x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1), seeded from ``TRAIN_SEED`` (0 is used as 1).
P\ :sub:`k` = {s4, s3, s2, s1}, where s1 to s4 are the next four states. With the seed 1,
P\ :sub:`0` = B02C0003_60180001_C0300002_80200003, and the DMI of half 0 is 1C and of half 1 is
C1.

One pattern source feeds all lanes through a queue of twelve halves per lane, kept in four
banks of a front and two back registers, whose fronts always hold the lane's next four halves, so each phase of a DFI word takes
its half through a 4:1 select. Read words are compared and logged one pair of phases per clk_h
cycle. At full rate the lanes of a run must stay as close together as the interface
specification allows (section "Registers", side effects of accesses). A lane that needs a half
its queue does not hold skips that compare and sets its ``TRAIN_UNDERRUN`` bit.

Tracking
~~~~~~~~

Per channel, with ``EN_x`` = 1 and ``INTERVAL`` not 0, the engine pulses ``dfi_osc_req_x`` every
INTERVAL clk_q cycles. The command path outside reads the DRAM oscillator and returns the count
on ``dfi_osc_valid_x`` and ``dfi_osc_count_x``. The filter keeps F = F + ((count - F) >>>
FILTER_SHIFT) in 18-bit signed arithmetic, and the first count after enable or reset loads F.
F is compared with the band once after each count, when no handshake is open. When
F > BASE + THRESHOLD the channel's two bytes step their delay by -1 step, and when
F < BASE - THRESHOLD by +1. After each step the internal BASE moves COUNTS_PER_STEP in the
direction that made the step: up after a step of -1, down after a step of +1. For example,
with BASE 1000, THRESHOLD 20 and COUNTS_PER_STEP 8, F = 1025 gives one step of -1 and moves BASE
to 1008, after which F is inside the band again. BASE is loaded from ``TRK_BASE_x`` after reset
and whenever a configuration copy changes ``TRK_BASE_x``, and that load clears both offsets of
the channel. Other configuration writes leave BASE alone, so they never repeat a step.

A step raises ``dfi_phyupd_req_x`` (type 0), waits for the acknowledge, then waits until
``sts_wr_busy`` of both bytes is 0, adds the step to both ``TRK_OFFSET`` registers in one clk_q
cycle, and holds the request for two more clk_q cycles while the new delay passes the core and
DFI registers to the lanes. It then drops the request and waits for the acknowledge to fall, so
a controller that answers at once sends its next write data into an empty path that already has
the new delay. Clearing ``EN_x`` stops new requests, but an open handshake runs to its end. A step that comes due during an
open handshake waits for it, and one handshake carries at most one step.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - clk_phy
     - port, southwest corner
     - 0.9375 ns
     - master
   * - clk_h_l0 to clk_h_l3, clk_h
     - divide by 2, one divider set per lane and one shared
     - 1.875 ns, 25% high
     - synchronous to clk_phy, timed both ways
   * - clk_q_l0 to clk_q_l3, clk_q
     - divide by 4, same divider sets
     - 3.75 ns, 12.5% high
     - the DFI clock, synchronous to both
   * - clk_dfi_a, clk_dfi_b
     - clk_q of the lane 0 and lane 2 sets, forwarded
     - 3.75 ns
     - generated clock on the output port
   * - rdqs_div0 to rdqs_div3
     - deserializer, south edge
     - 0.9375 ns
     - mesochronous, treated as asynchronous
   * - pclk
     - port, west edge
     - 10 ns
     - asynchronous
   * - scan_clk
     - port, southwest corner
     - 10 ns
     - shift mode only

Only clk_phy crosses the block, as a balanced trunk from the southwest corner along the north
strip. It ends in five taps of equal latency (within 20 ps), one above the middle of each lane's
north edge and one for the shared logic in the west, which is delayed to match the others.

Each tap feeds a divider set of three identical ICG cells. The first has its enable held high by
a register and gives the lane's clk_phy. The second passes every second edge and gives clk_h, the
third every fourth edge and gives clk_q. A two-bit counter on the tap sets the enables one clk_phy
cycle ahead of the edge they pass. All three clocks of a lane therefore leave the top through the
same cell type at every corner, and clk_h and clk_q rise on clk_phy rising edges. The
always-on gate's enable comes from a register rather than a tie, because the timer passes no edge
through a gate whose enable is tied high. The lane sets drive the lane's clock pins and the top's
flops of that lane's slice (DFI pipeline, compare, capture log). The shared set drives the shared
logic.

``clk_rst_n`` clears the five counters, which stops clk_h and clk_q. It is synchronised to
clk_phy once and carried to every set through the same number of clk_phy flops, so all five
counters leave reset on one edge and every clk_h and clk_q rises on the same clk_phy edge.
``rst_n`` does not touch the counters, and the divided clocks keep running through it.

``clk_dfi_a`` comes from the lane 0 set and ``clk_dfi_b`` from the lane 2 set, each through one
more identical gate enabled like clk_q, placed on the north edge between the channel's two lanes.
The controller times DFI against that clock, so it follows our phase whatever the reset history.

In test mode the root mux puts ``scan_clk`` on the clk_phy trunk, the test enable of each gate
passes all edges, each lane's ``clock_mux`` puts clk_phy on its strobe domain, and pclk is muxed
to the scan clock as well. Every flop then shifts on ``scan_clk`` (100 MHz). Chains stay inside
one level and one former clock domain, with a lockup latch where they cross trees. ASAP7 scan
flops have no asynchronous reset, so registers use synchronous resets. Only the reset
synchronisers and the FIFO write pointers have asynchronous ones, and the write pointer flops
are kept out of the chains.

The flow swaps each flop for its scan twin after the floorplan and stitches the chains by
location after global placement. Each former clock domain gets whole chains, in proportion to
its flops, and each chain runs in columns from its ports into the core and back. A
synchroniser's two stages stay next to each other in a chain, so the first stage drives only the
second. Where a chain passes from one tree to another of the same domain (in the top, from one
divider set's clk_h tree to the next), a DLLx1 lockup latch on the launching tree holds the bit
for half a cycle. The chains of the placed levels are:

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - flops per chain
     - lockups
   * - byte_lane
     - clk_phy, clk_h, clk_q, rdqs_div
     - 1, 1, 4, 2
     - 839, 973, 752 or 753, 640
     - none
   * - lobsterpot_phy
     - clk_h, clk_q, pclk, clk_phy
     - 3, 3, 1, 1
     - 1,729, 1,167, 317, 39
     - 8

The top's bits 8 to 39 of ``scan_in`` and ``scan_out`` run straight to the lanes' chains. The
chain report of each level lists every chain in shift order, and the scan shift simulation
(``scripts/scan_shift_sim.sh``) shifts a random stream through every chain of both levels.

Top register trees
~~~~~~~~~~~~~~~~~~

The lanes are hardened, so their registers see each clock at a fixed offset after their pins:
the lane's own tree. From the flat timing of the routed lanes (flat-timing-1, at SS), the lane
registers' mean arrival lies 120 ps after the lane pins for clk_phy, 127 ps for clk_h and 175 ps
for clk_q, each within about 25 ps. Every top register tree is aimed inside its domain's lane
window, and never at the latest top tree, which would lift the top above the 714 ps insertion
limit and move the top-into-lane crossings away from their 59 ps. Each tree aims at its lanes'
mean. The top's own registers cross between clk_h and clk_q by the thousand, and the two lane
means lie about 50 ps apart, so those crossings keep their 100 ps only if the top's trees end
within about 25 ps of their targets. Aiming the two 20 ps towards each other was tried and
lifted the late ends of the trees with them (top-early-1).

After the tree builder has built the tree below each gate, the clock step brings each tree to
its target (``flow/scripts/top_clock_balance.tcl``). It first trims the twelve lane pins to the
latest of them, then puts a chain of buffers at the head of each tree as far as its latest leaf
allows, and then a chain at each leaf that is still early. A lone register that comes well
after its tree, such as a lockup latch that opens on the falling edge, gets a buffer of its own
from the top of its tree first. A chain can only make a tree later, so every tree must be able
to reach its target from its gate. The tree stage therefore runs with the slow corner alone,
where the targets are set (with both corners loaded a divided clock's arrival at SS reads about
38 ps early), and the tree builder's buffers are SLVT. The structure below the gates serves that
aim:

* The synthesis clock gates below a divider gate are fed from an early branch of their own, a
  buffer beside the divider gate, and are sized to ICGx4 in SLVT. On the divider gate's register
  tree they came about 180 ps after the registers beside them. The branch has no tree of its
  own: its buffer drives the gates, and each group of gates more than 60 um away gets a chain of
  repeaters, one for every 90 um. A copy of a branch buffer that the tree builder makes stands
  beside the gate, never at the far end of a wire hung on the divider gate.
* A divider gate with more than 400 registers drives them through parts of at most 250, each
  on a buffer beside the gate with a tree of its own. The registers are cut across x or y where
  the larger half's box is smallest, so that no part spans the die's height. The parts of one
  gate are one clock, so scan chains cross them without lockups, and hold between them is
  repaired with the rest.
* Every divider gate drives the same three buffers beside it, to its lane pin, its register tree
  and its gate branch, with an unloaded buffer where a gate has no lane pin or no branch. The
  repeaters toward far synthesis gates are BUFx16f in SLVT, grouped by 40-um square, and their
  spacing of 90 um was set on the M5 estimate of the clock wires.

The tree stage balances at SS alone. The tree report (``scripts/clock_report.tcl``) and the
trunk report check both corners afterwards, the forwarded DFI clocks within 30 ps of their DFI
registers' mean at SS and at FF, and hold is repaired at FF in both modes after global routing
and again on the routed top's extracted parasitics. One tree cannot reach its target from its
gate: the capture-log reader (``u_training/u_log_read``) stands about 296 um from the shared tap,
and its clk_q to clk_h crossings read 106.6 ps at SS after the tree of top-final-6.
* Each divider set's counter, enables and clear pipeline, and the ``clk_rst_n`` synchroniser with
  the shared set, hang on a branch off the tap with a delay chain, so that they land with the
  lanes' clk_phy registers rather than on the tap 200 ps earlier. The clock step gives every set
  the same chain; the ECO stage then trims each chain on the routed top's extracted arrivals,
  like a register tree, since routing moves the taps apart (below). Their enables then change
  while the gate's clock is high, and the gate's latch holds them.
* Each SRAM clock pin has a buffer of its own fed from the net above its register leaf, so its
  pin load no longer slows that leaf's registers.
* In test mode the APB mux takes scan_clk from the trunk's first buffer through a delay chain,
  so the pclk registers see it with the clk_q registers (pclk tree depth included), not 250 ps
  before them. The mux's function is unchanged, since the root mux also passes scan_clk then.
* Each forwarded DFI clock leaves through a delay chain that brings its port arrival to its
  channel's DFI registers' mean clk_q arrival, which the DFI port budgets count from.

Routed taps and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock step matches the five taps on the placement estimate, with every clock wire on M5.
Routed and extracted, the lanes' path along the crowded north strip is slower than that estimate
(its first horizontal run leaves the straight line over the west region's SRAM and mixes M4, M6
and M7), and the shared branch, straight M5 runs in the sparse west band, is faster: on
top-final-7 the shared tap came 58 to 64 ps before the lane taps at SS. The shared trees were
built below that tap on the same estimate and sit on their targets all the same, and the shared
clk_q tree has no delay stage at its head, so moving the shared tap onto the lanes' would leave
that tree about 60 ps late. The tap spread therefore stays a listed miss. What hangs on a tap
with no tree of its own, each divider set's register branch, is trimmed instead.

On the routed top, the ECO stage (``make -f flow/flow.mk top-eco``) first trims every register
tree and every divider set's register branch onto its target on the extracted arrivals at SS
(``flow/scripts/top_eco_trim.tcl``), moves each register that lies well outside its clock's
band onto a nearby leaf of the same gate that sits on the clock's median, splits the clock
leaves whose far pins see edges slower than 55 ps at TT, then repairs hold at FF and SS and
setup at SS, each pass in a session of one mode and one corner. Each pass times the nets that
an earlier pass added or changed on placement estimates and every other net on the routed
top's SPEF. It then routes every signal net again but keeps the wires
of the clock nets that the passes left alone, so that the arrivals that the passes measured are
the ones the layout keeps. A second round (``make -f flow/flow.mk top-eco2``) works on the ECO'd
layout's own SPEF and keeps every wire that it does not change: it first splits each net of 16
loads or more whose far loads see edges slower than the kit's 320 ps behind a buffer, at FF and
SS, then repairs hold at FF and SS and setup at SS.

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 38 18

   * - target
     - limit
     - budget
     - margin
   * - clk_phy insertion
     - 595 ps
     - 320 top to lane pin + 250 lane tree = 570
     - 25 ps
   * - divided clock insertion
     - 714 ps
     - clk_phy insertion + 30 (same gate type) = 625 at most
     - 89 ps
   * - skew in one domain, partition
     - 80 ps
     - lane tree
     - none
   * - skew in one domain, hierarchy
     - 100 ps
     - 20 between taps + 80 lane tree = 100
     - none
   * - ratio crossing (clk_phy, clk_h, clk_q at one flop)
     - 100 ps
     - 15 between the lane pins + 60 between lane trees = 75
     - 25 ps
   * - Gray pointer bit arrival
     - 300 ps
     - strobe tree and pointer routing of one lane
     - from the run
   * - DFI ports (clk_q)
     - 1.9 ns outside
     - 3750 - 1900 - 112.5 uncertainty = 1737.5 ps inside
     - from the run
   * - TX ports (clk_phy)
     - 330 ps outside
     - 937.5 - 330 - 28.1 = 579.4 ps from the mean register arrival
     - from the run
   * - RX ports (rdqs_div)
     - valid 375 ps after the pin
     - 937.5 - 375 - 28.1 = 534.4 ps
     - from the run
   * - APB ports (pclk)
     - 5 ns outside
     - 10000 - 5000 - 300 = 4700 ps inside
     - from the run

The lane pins arrive at 357 to 370 ps at SS after the tree of top-final-6, up to 50 ps over the
320 planned, and the lane windows move up with them. The top's own trees are aimed inside those
windows, so the skew and crossing rows hold through the hierarchy only as far as the top's trees
sit within about 25 ps of their targets. Flat timing of the routed levels measures both.

Setup uncertainty is 3% of each period (28.1 ps on clk_phy and rdqs_div, 56.3 ps on clk_h,
112.5 ps on clk_q, 300 ps on pclk and scan_clk). Hold uncertainty is 10 ps. The SDC adds 5% OCV
derates on cells and nets and 10% on the SRAMs, which have only a typical view. The gearboxes'
72 to 160 bit paths between clk_phy and clk_h are setup-bound at one clk_phy period and
hold-bound where edges coincide, so the ratio-crossing budget is what keeps them closable at both
corners. Port budgets count from the mean clock arrival at the port registers, so the 330 ps TX
budget does not include the clk_phy insertion.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - port
     - domains
     - effect
   * - ``clk_rst_n``
     - the five divider counters, and every core reset that ``rst_n`` holds except the capture
       FIFOs
     - Stops and re-aligns clk_h and clk_q. It also holds the core logic of the top and the
       lanes in reset until the divided clocks run again (see below).
   * - ``rst_n``
     - every clk_phy-derived domain and the strobe domains
     - Asserted asynchronously and released through one synchroniser per domain: shared clk_phy,
       clk_h and clk_q in the top, clk_h_lN and clk_q_lN of each lane slice in the top, and
       clk_phy, clk_h and clk_q in each lane. The FIFO write pointers are cleared by ``rst_n``
       directly, and the FIFO read side has a clk_phy synchroniser of its own.
   * - ``presetn``
     - pclk
     - Resets the APB register file alone.

The req/ack handshake between pclk and clk_q is reset at both ends by either ``rst_n`` or
``presetn``, each reset being synchronised into the other domain.

A reset of one domain alone does the following.

* ``rst_n`` alone in mid-traffic returns all core registers of the top and the lanes to their
  reset values. Data in flight in both directions is dropped, and the tx outputs go to 0.
  ``dfi_init_complete`` falls at the first clk_q edge after ``rst_n`` falls, since the
  synchroniser asserts at once and the register resets on that edge. It rises again through the
  start-up steps below, with the configuration held in the pclk register file copied in again.
  Tracking offsets and status counters are cleared. APB keeps working, and core-side accesses
  return ``apb_pslverr``. Stale read data that arrives after ``rst_n`` rises is drained.
* ``presetn`` alone returns the register file to its defaults and resets the handshake. When
  ``presetn`` rises the default configuration is copied into the core as after any reset. DFI
  traffic is not stopped, and the defaults take effect once copied.
* ``clk_rst_n`` alone in mid-traffic stops clk_h, clk_q and the forwarded DFI clocks within four
  clk_phy cycles, while clk_phy and the strobes keep running. The core reset is ``rst_n`` AND
  ``clk_rst_n``, so every core synchroniser of the top and the lanes asserts at once, as under
  ``rst_n``, and releases only once its own clock runs again. In each lane the clk_phy
  synchroniser is released behind the lane's clk_q synchroniser, so no clk_phy register of the
  lane runs while the gearboxes are stopped with words in them. The tx outputs are 0 from the
  first clk_phy edge after ``clk_rst_n`` falls. Reads and writes in flight are lost. The capture
  FIFOs are not held: their write pointers run on the strobe, their read side on clk_phy under
  ``rst_n`` alone, and they drain every word that arrives while the lane's core is held and
  then until ``dfi_init_complete`` rises, so no pointer is released under a running strobe.
  DFI outputs keep their last values while the forwarded clocks are stopped. At the first
  clk_q edge after the clocks restart every core register is at its reset value, so
  ``dfi_init_complete`` is 0 from that edge, a transfer sampled at that edge is dropped, and
  start-up goes on from step 4 below with the configuration copied in again. Read data may
  arrive at any time, since the FIFOs were not reset. A core-side APB
  access while the core is held completes with ``apb_pslverr``. The pclk copy of the core reset
  is released two pclk cycles after ``clk_rst_n`` rises, and an access that starts after that
  waits until the core's clocks run again.

Start-up runs in this order:

#. clk_phy and pclk run, and ``presetn`` is released at any time.
#. ``clk_rst_n`` is released, and the divided clocks start on one clk_phy edge.
#. ``rst_n`` is released at least 16 clk_phy cycles later, so each domain sees clock edges
   while it is held in reset.
#. Each domain leaves reset two edges of its own clock later, a lane's clk_phy domain two
   clk_phy edges after the lane's clk_q domain.
#. The configuration is copied from the pclk register file into the core.
#. The lanes drain their capture FIFOs for ``INIT_WAIT`` clk_q cycles (64 by default, 240 ns).
#. ``dfi_init_complete`` rises, and the DFI stage starts to accept enables.

With the default ``INIT_WAIT`` this takes about 0.3 us from ``rst_n`` rising, an estimate that
rests on the handshake taking a few pclk cycles. The drain drops any word of a read that was
enabled before the reset. Read data must not arrive within 16 clk_phy cycles of ``rst_n``
rising, so that the write pointer leaves its asynchronous reset with the strobe idle.

Floorplan
---------

The outline is about 3:1. The lanes sit in a row along the south edge, lane 0 in the west next to
the clock entry and lane 3 in the east, so all data paths run straight north and south. The
lane's serializer pins face the south edge, its DFI-side pins face the north strip, and its three
clock pins sit together at the middle of its north edge. ``rdqs_div`` enters at the middle of its
south edge.

Each lane's capture-log SRAM stands upright east of the lane, pins facing west into an 8 um
routing channel, with its control end in the north strip. The north strip holds each lane's DFI
pipeline right above the lane and the DFI ports above that. The west region holds the clock and
reset unit at the southwest corner, the APB register file on the west edge, and the training
sequencer, pattern SRAM and tracking engine.

The sizes below are estimates until the first synthesis gives real cell areas. The floorplan
script derives them from the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - quantity
     - arithmetic
     - result
   * - lane cell area
     - 26,000 cells x 0.10 um\ :sup:`2`
     - 2,600 um\ :sup:`2`
   * - lane area at 58% utilization
     - 2,600 / 0.58
     - about 4,480 um\ :sup:`2` (56 x 80 um)
   * - SRAM (``fakeram_256x128``)
     - 16.72 x 84 um
     - 1,404 um\ :sup:`2`
   * - die width
     - 45 west region + 4 x (56 lane + 8 channel + 17 SRAM + 4 gap)
     - 385 um
   * - die height
     - 80 lane + 35 north strip + 6 edge margins
     - 121 um (3.2:1)
   * - die area
     - 385 x 121
     - 46,585 um\ :sup:`2`
   * - overall density
     - (120,000 x 0.10 + 5 x 1,404) / 46,585
     - 41%
   * - north-edge pins
     - 4 x 588 DFI data, enable and valid + 2 x 22 channel + 3
     - 2,399 pins
   * - north-edge pin pitch
     - 385 um / 2,399
     - 0.16 um, one pin in 3.3 M5 tracks

The first synthesis and placement replaced these estimates (runs ``lane-place-2`` and
``top-place-3`` of the run table). The lane synthesizes to 23,887 cells (3,405 um\ :sup:`2`,
0.14 um\ :sup:`2` a cell, since a quarter of them are flops) and the floorplan script gives it a
die of 68.04 x 103.14 um at 58%. The top's own logic synthesizes to 48,872 cells (44,609 without
buffers and ties), three times the estimate, most of it in training. The die is 434.2 x 144.7 um
(3.00:1), set by the row of lanes and SRAMs, and the top's cells fill 30% of its free core.

Channels between partitions are at most 12 um wide. The static IR-drop limit of 3% is shared
between the levels, since their drops add, as 1% inside a lane (from its own pins) and 2% in the
top (from the M8 and M9 mesh to the lane pins and SRAMs). IR analysis uses 3 mW per SRAM.

Read latency
------------

The requirement is at most 5 DFI cycles (20 clk_phy edges, 18.75 ns) from the capture FIFO read
to ``dfi_rddata``, counted for the last half of a burst. By the path table above a half read at R
appears at the port from clk_q edge 4 floor(R/4) + 12, so the count depends only on the slot in
which the burst's first half is read.

.. list-table::
   :header-rows: 1

   * - start slot
     - reads (first, last half)
     - last half at the port
     - edges
     - ns
   * - 0
     - 4m, 4m + 1
     - 4m + 12
     - 12
     - 11.25
   * - 1
     - 4m + 1, 4m + 2
     - 4m + 12
     - 11
     - 10.31
   * - 2
     - 4m + 2, 4m + 3
     - 4m + 12
     - 10
     - 9.38
   * - 3
     - 4m + 3, 4m + 4
     - 4m + 16
     - 13
     - 12.19

The worst case is a burst that starts in slot 3, whose last half falls into the next DFI word.
Its 13 edges are 1 to read the last half, 2 to reach the burst stage's input register, 2 through
the burst stage, 4 to the next clk_q edge of gearbox 2 and 4 through the top's DFI register. That
is 12.19 ns (3.25 DFI cycles), which leaves 7 edges (6.56 ns) against the limit. Gearbox 2 never
waits for a second burst, so a lone burst sees the same count.

Seen from the DFI ports, the whole read takes 16 + ``RD_LAT`` clk_phy cycles from the enable's
slot to the data's slot, which is 8 DFI cycles at the reset value of ``RD_LAT``.

Throughput
----------

Each lane carries one burst of 16 bytes per clk_h cycle each way, so the slice moves 16 bytes x
533.33 MHz x 4 lanes = 34.13 GB/s per direction. The DFI side agrees, with 256 bits per lane per
clk_q cycle (32 bytes x 266.67 MHz x 4 = 34.13 GB/s), and so does the link (8 bytes per lane per
clk_phy cycle). The figure does not depend on ``FIFO_DEPTH``, because the FIFO is written and
read at the same rate. The sustained workload run of the testbench measures it.

Capture FIFO depth
------------------

The strobe and clk_phy run at the same frequency with an unknown, slowly drifting phase, so the
depth is set by the spread of arrival rather than by rate. A word captured on a strobe edge is
seen by the read side after the two-flop synchroniser, which takes two to three clk_phy edges
depending on the phase. ``RD_LAT`` must place the read after that, and the read must come before
the entry is written again, since at most ``FIFO_DEPTH`` words may be written and not yet read.
The window for the read point is therefore about ``FIFO_DEPTH`` - 3 clk_phy cycles.

.. list-table::
   :header-rows: 1

   * - depth
     - read window (estimate)
     - storage flops per lane
   * - 6
     - 3 cycles (2.8 ns)
     - 480
   * - 8
     - 5 cycles (4.7 ns)
     - 640
   * - 16
     - 13 cycles (12.2 ns)
     - 1,280

At the planned depth of 8, training can place the read in the middle of the window and leave
about two clk_phy cycles of drift on either side. ``RD_LAT`` moves in whole clk_phy cycles. The
depth is fixed once the first synthesis has been counted, and only even depths are legal because
the mirrored Gray sequence needs 2N codes.
