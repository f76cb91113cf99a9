Design review
=============

The plan was reviewed against the requirements before any design work. Each finding below was
worked through as a concrete failing case, and the plan was fixed before the RTL was written.
Bench runs are those of the top-level testbench ``lobsterpot_tb`` (``+test=NAME``). The table
names the test or run that covers each case. It does not record a result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The strobe runs only during reads, so a synchronous reset never reaches the FIFO write
       pointer. After ``rst_n`` between reads the read side sees stale words, the first strobe
       edges of the next read are lost and the pointer then jumps several Gray bits at once. At
       power-on the pointer is unknown.
     - high
     - The write pointer and its Gray copy are cleared asynchronously by ``rst_n`` and released
       with the strobe idle. No read data may arrive within 16 clk_phy cycles of ``rst_n``
       rising. These flops are kept out of scan.
     - Bench run ``reset_core``. The four-state simulation ``scripts/four_state_sim.sh`` checks
       that the pointer is known after reset.
   * - R2
     - Dividers reset by ``rst_n`` stop clk_q during reset and restart it at any of four phases
       against the controller. Two clk_phy cycles off, the 1.74 ns DFI window becomes -0.14 ns,
       and no DFI clock leaves the block.
     - high
     - The dividers have their own ``clk_rst_n``. clk_q is forwarded as ``clk_dfi_a`` and
       ``clk_dfi_b``. ``dfi_init_complete`` rises after the last domain leaves reset.
     - Bench run ``reset_core``, which samples DFI on the forwarded clocks. Sign-off timing of
       the DFI ports and the forwarded clocks.
   * - R3
     - The ends of the pclk to clk_q handshake sit on different resets. ``presetn`` alone after
       an odd number of writes leaves req 0 and ack 1, so the core writes reset values into live
       configuration or APB hangs. An APB write during ``rst_n`` is lost or hangs.
     - high
     - Both ends are reset by either reset, each synchronised into the other domain. Core-side
       accesses get ``apb_pslverr`` while the core is in reset. The configuration is copied again
       after ``rst_n``.
     - Bench runs ``reset_apb`` (odd and even write counts, first access after ``presetn``) and
       ``reset_core`` (APB write during ``rst_n``).
   * - R4
     - A write-delay change from 31 to 32 beats is applied at two points about 6.6 ns apart, so
       words in between get 0 or 63 beats and corrupt the neighbouring burst.
     - medium
     - The delay is sampled once per word and its lower five beat bits travel with the word. The
       tracking engine steps only inside an acknowledged ``dfi_phyupd`` window after the byte's
       write path has drained.
     - Bench runs ``wrdelay`` (steps across a 32-beat boundary) and ``tracking`` (handshake with
       writes in flight, assertion that no step happens while a byte is busy).
   * - R5
     - At depth 6 the Gray pointer wraps from 1110 to 0000, flipping three bits. A clk_phy edge
       inside the 300 ps arrival spread reads 0110 or 1000 and sees false occupancy. Depths 10,
       12 and 14 fail the same way.
     - medium
     - Mirrored Gray sequence in which every step, the wrap included, flips one bit. Even depths
       only.
     - ``scripts/fifo_pointer_test.sh`` at every even depth from 6 to 16, walking the wrap with
       a random sample point.
   * - R6
     - With one enable and one valid bit per DFI cycle a lone BL16 burst cannot be carried.
       Gearbox 2 waits for a second burst that never comes, or pairs it with the next read and
       shifts all later data. Writes fail likewise.
     - high
     - Per-slot enables and valids, bursts starting in any slot, gearbox 2 releasing a word at
       every clk_q edge.
     - Bench run ``phases`` (lone reads and writes in each slot, bursts 2, 3, 5 and 6 CK apart
       with full-rate traffic between).
   * - R7
     - Flop dividers put clk_h and clk_q behind clk_phy by their clock-to-output delay (95 to
       122 ps at SS, 46 to 60 ps at FF). With 60 ps between lane trees the gearbox flops see
       155 ps against the 100 ps limit, and no fixed delay matches both corners.
     - high
     - Divider sets of three identical ICG cells. The test enable bypasses them.
     - ``scripts/clock_alignment_sim.sh`` from reset. The clock-arrival script after clock tree
       synthesis, at SS and FF, per level and flat.
   * - R8
     - The shared divider set sat at the trunk root (about 300 ps) while lane 3's sinks are near
       550 ps. The shared logic crosses into every lane, so its paths see 170 to 270 ps against
       100 ps.
     - high
     - Five taps of equal latency within 20 ps, with the shared tap delayed to match. A budget
       row for it.
     - Sign-off timing, whose ratio-crossing report lists the shared-to-lane paths. The
       hierarchy skew script, which includes the shared sinks.
   * - R9
     - Training compared data after correction and decode, so a one-bit eye edge was corrected
       away and passed. DMI was never compared, and a 160-bit burst did not fit the 128-bit log.
     - medium
     - Training bypasses the coding. The top compares raw DQ and DMI, the log keeps the 128
       received DQ bits, and per-pin mismatch counts are registers.
     - Bench run ``training`` (one DQ pin flipped in one beat, a DMI flip, a different set of
       beats of every pin flipped in one half, log read back).
   * - R10
     - The 3% IR-drop limit was not shared between the levels, so a lane at 2.5% inside a top
       at 2.0% would pass both runs at 4.5% in all.
     - medium
     - 1% in the lane and 2% in the top, locked in both limits files.
     - ``signoff run`` ir at each level.
   * - R11
     - The latency table counted gearbox 1 at its best phase and let gearbox 2 wait for a second
       burst.
     - low
     - Recounted at the worst phase, 13 clk_phy edges (12.19 ns) against 18.75 ns.
     - Bench run ``phases``, which measures the latency at every start slot and fails above
       5 DFI cycles.
   * - R12
     - The 330 ps TX output delay seemed to leave no room for 570 ps of insertion. This is not a
       fault, because the budget counts from the mean clock arrival at the TX registers. The
       serializer's clock must still match that arrival.
     - none
     - The integration notes give the TX registers' mean clk_phy arrival. The TX registers of
       all lanes lie within the sign-off window of their mean.
     - Sign-off timing of the ports at the top.

Second review
-------------

A later review of the revised plan worked four more cases through it. Each is handled by the
design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - case
     - failing case
     - status
     - covered by
   * - 1
     - Back-to-back reads whose bursts reach gearbox 2 half a DFI cycle apart are paired the
       wrong way round. With reads in slots 0, 2, 0, 2 leaving the burst stage at edges 2, 4, 6
       and 8, bursts B1 and B2 would share one word in swapped order.
     - Handled. Every half has the same latency through the read path, counted from its own
       slot, and is placed in the slot R mod 4 of its FIFO read. Gearbox 2 never pairs bursts,
       so order is kept.
     - Bench run ``phases`` (reads in slots 0, 2, 0, 2 arriving half a DFI cycle off).
   * - 2
     - The last word of a read has no strobe edge that is sure to capture it, so a lone read
       can hang.
     - Handled. The FIFO captures a word on the strobe edge after the one that launched it, and
       the write pointer moves on that same edge. The deserializer gives that one extra edge.
     - Bench run ``strobe`` (strobe stopped right after the last capturing edge).
   * - 3
     - The two lanes of a channel can return one read in different DFI cycles when their
       synchronisers catch the write pointer on different edges.
     - Handled. Each FIFO read is scheduled at a fixed edge, RD_LAT after the enable, whatever
       edge the synchroniser caught. The synchroniser only has to have seen the word by then.
     - Bench run ``strobe`` (lanes with different strobe phases).
   * - 4
     - Read data in flight across ``rst_n`` is matched with the next enable and shifts every
       later read by one burst.
     - Handled. The lanes drain their FIFOs until ``dfi_init_complete`` rises, which waits
       ``INIT_WAIT`` clk_q cycles after the configuration copy.
     - Bench run ``reset_core`` (stale data 20 cycles after ``rst_n`` rises).
   * - 5
     - A write-delay change (by APB, by the default copy after ``presetn`` or by tracking) while
       a word waits in the DFI-cycle delay combines the old DFI-cycle part with the new beat
       part. A delay of 32 beats changed to 31 gives that word 63 beats, and the next word
       collides with it.
     - Fixed. The lane keeps the delay in force in a register of its own and takes a new value
       only in a clk_q cycle in which its write path is empty and no write enable arrives.
       Every word leaves with the delay it entered with, and a change made under traffic
       applies from the first word after the path has drained.
     - Bench run ``wrdelay`` (delay 32 changed to 31 with a word in the DFI-cycle delay, and a
       change under continuous writes).
   * - 6
     - ``clk_rst_n`` asserted alone in mid-traffic. The requirements ask for every reset to be
       defined and tested alone, and the plan only said that it is never asserted alone.
       Asserted alone it stops clk_h and clk_q while clk_phy and the strobes run, so the
       gearboxes stop with words in flight and the clk_phy logic goes on working on them.
     - Fixed. The core reset is ``rst_n`` AND ``clk_rst_n`` in the top and in each lane, and the
       lane's clk_phy synchroniser is released behind its clk_q synchroniser, so no core
       register runs until the divided clocks do. The capture FIFOs stay out of this hold
       (case C4 below) and drain until ``dfi_init_complete``. Reads in flight are lost, as the
       interface states.
     - Bench run ``reset_clk`` (``clk_rst_n`` alone in mid-traffic, an access in the first
       cycle after it, read data still arriving after it).

Review of the revised plan
--------------------------

The revised plan (one (80,72) code per half, gearbox 1 pairing by slot, reads scheduled from
``RD_LAT``, the drain until ``dfi_init_complete``, a 16-entry FIFO and per-lane pattern queues)
was reviewed against the requirements in the same way. The read path table and its latency
(R + 12, at most 13 edges against 20), the read and write examples of the interface, the write
delay split, the (80,72) column table and its examples, the LFSR example, the Gray sequence and
read window at depth 16, throughput, start-up with the drain, and each reset with the first access
after it were worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A read run from the pattern SRAM on lanes 2 and 3 with ``RD_LAT_3`` = ``RD_LAT_2`` + 4,
       which the one-DFI-cycle rule allows, and reads in every slot. Lane 2 compares word j at
       edge T and lane 3 at T + 4. Just before T + 4, lane 3 still holds word j and lane 2 needs
       word j + 1, so lane 3's queue holds 8 halves and is full. Word j + 2 can enter only after
       lane 3's pop at T + 4 and must be in place before T + 8. The SRAM gives one burst per clk_h
       cycle, so that takes pushes at T + 4 and T + 6, and the source would have to see lane 3's
       pop on the edge at which it happens. The path between the west region and the lane 3
       slice is registered, so lane 2 misses words at full rate, skips compares and sets
       ``TRAIN_UNDERRUN``. The interface states neither the skew rule nor when
       ``TRAIN_UNDERRUN`` is set, nor whether a skipped half counts towards the end of the run.
     - medium
     - Size each queue as the allowed skew (4 halves) plus one DFI word (4) plus the halves that
       pass during the refill loop (credit return, SRAM read and push, 6 halves), so 16 halves,
       and derive it in the plan. State the skew rule, the setting of ``TRAIN_UNDERRUN`` and
       the counting of skipped halves in the interface.
     - Bench run ``training``
   * - V2
     - Every configuration write reloads the internal BASE of both channels from
       ``TRK_BASE_x``, but only a write to ``WR_DLY_N`` clears ``TRK_OFFSET_N``. With BASE 1000,
       THRESHOLD 20 and COUNTS_PER_STEP 8, channel B steps once at F = 1025 and BASE moves to
       1008. A later write to ``TRAIN_CFG`` before a training run, or to ``WR_DLY_0``, puts BASE
       back to 1000 while ``TRK_OFFSET_2`` and ``TRK_OFFSET_3`` stay at -1. The next count steps
       again, and the bytes sit at -2 for a drift worth -1. Each such write repeats every step
       taken since BASE was loaded, and the internal BASE cannot be read back to undo it.
     - high
     - Reload a channel's BASE only on a write to its ``TRK_BASE_x``, on ``CLEAR_TRACKING`` and
       after ``rst_n``, and clear that channel's offsets in the same clk_q cycle, so BASE and
       offsets always restart together.
     - Bench run ``tracking``
   * - V3
     - The depth is set to 16 because it brings the lane nearest to the 26,000-cell estimate.
       The plan's own depth section finds that depth 8 leaves about two clk_phy cycles of drift
       on either side, so the other eight entries (640 storage flops per lane and a wider read
       multiplexer on the clk_phy read path) serve no stated function. That is logic added to
       reach a size.
     - low
     - Choose the depth from the read window it must give (synchroniser, strobe drift, and the
       spread between lanes that share one ``RD_LAT``) and write that reason down, or return
       to 8. The cell estimate is then compared with the result, not used as a target.
     - none yet
   * - V4
     - ``cfg_train`` is 1 while a training run is active, and the interface does not say whether
       lanes outside ``LANE_MASK`` see it. In a run with ``LANE_MASK`` = 0011 while channel B
       carries traffic with ``ECC_EN`` = 1, lanes 2 and 3 either keep their coding or send
       parity 0 and pass reads uncorrected and uncounted for the whole run. A testbench written
       from the interface cannot tell which is right.
     - low
     - Drive ``cfg_train`` of lane N from ``TRAIN_BUSY`` and ``LANE_MASK[N]``, and state in the
       interface that lanes outside the mask keep their coding during a run.
     - none yet

Where the design stands on these rows:

* V1 is fixed. The bench run ``training`` reads back with lanes 2 and 3 one DFI cycle behind
  lanes 0 and 1, from the SRAM and from the LFSR, and writes with lanes one and two phases
  apart. On queues of eight halves the leading lanes set ``TRAIN_UNDERRUN`` and skipped three
  compares, as the row predicted. Each lane's queue now holds twelve halves (a front and two
  back registers in each of its four banks), and the run passes. The skew rule is stated in the
  plan and the interface.
* V2 is fixed. A channel's BASE is reloaded only when a copy changes its ``TRK_BASE_x``, and
  both offsets of that channel clear with it. The bench run ``tracking`` steps each channel once,
  writes other configuration registers and checks that no step repeats, then writes a new
  ``TRK_BASE_A`` and checks that only channel A's offsets clear. It failed on the old rule
  ("took 2 steps for one drift of 25 counts"). One case remains open: ``CLEAR_TRACKING`` clears
  the offsets but leaves BASE where the steps moved it, so the next count after it can repeat a
  step.
* V3 is kept as it is. The 16 entries widen the window in which a trained ``RD_LAT`` stays valid
  from about 5 to about 13 clk_phy cycles, which absorbs strobe drift between trainings and the
  spread between the two lanes of a channel. The plan asks for the depth nearest its cell
  estimate, and no logic outside the FIFO was added for size.
* V4 is answered in the interface. Every lane bypasses its coding while ``TRAIN_BUSY`` is 1, and
  lanes outside the mask must carry no traffic during a run. The bench run ``training`` now also
  runs with ``LANE_MASK`` = 0011 while lanes 2 and 3 stay idle, and checks that they send
  nothing, count nothing and carry coded traffic again after the run.

Review of the closure plan
--------------------------

After the first full pass the closure plan was reviewed against the requirements, the plan and
the run records. Each case below was worked through as a failing case, and the plan was changed
before the second pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Balancing every top tree up to the latest one, as a trial step and the tree builder's
       delay-only balancer do, lifts the shared clk_h tree to about 750 ps everywhere. That
       breaks the 714 ps insertion limit, leaves about 233 ps of skew against the lanes'
       registers at 517 ps, moves the top-into-lane crossings from 59 to about 237 ps and adds
       some 150 ps of hold to about 1,170 lane-to-top DFI paths.
     - high
     - Each top tree aims at the lanes' mean for its domain. Registers behind a synthesis clock
       gate are brought forward by feeding their gate from an early branch, the directly clocked
       trees are delayed only to the target, and no tree is lifted to the latest.
     - ``scripts/clock_report.tcl`` at the clock-tree stage against the lane windows; flat
       timing (skew, insertion and crossings at SS and FF).
   * - C2
     - With the root-side clk_phy registers moved onto the taps, they still see the clock at
       about 320 ps, while the lanes' registers see it up to 558 ps: 238 ps of clk_phy skew
       through the hierarchy.
     - high
     - The divider sets' registers and the ``clk_rst_n`` synchroniser hang on a branch of their
       own off each tap with the same delay chain in all five sets, and no gate. The enable to
       gate timing is checked with it.
     - Flat timing clk_phy skew; sign-off clock gating checks.
   * - C3
     - The integration notes said that DFI is timed against the forwarded clocks, while the SDC
       counts from the mean clk_q arrival at the DFI registers, and each forwarded clock left a
       tap gate with no tree, 150 to 350 ps earlier. A controller that meets its budgets against
       the forwarded clock then breaks the PHY's hold window, and no check saw it.
     - high
     - Each forwarded clock gets a delay chain that brings its port arrival to its channel's DFI
       registers' mean, and the offset is measured at SS and FF; the SDC and the notes say the
       same.
     - Clock and port report of the forwarded clocks at SS and FF; sign-off port budgets.
   * - C4
     - A ``clk_rst_n``-alone rule that also clears the FIFO write pointers releases them 8 to 10
       clk_phy edges after ``clk_rst_n`` rises, with reads from before still returning on the
       strobe. A recovery miss on one select bit then leaves the one-hot write select empty, and
       stale words return as valid.
     - high
     - The capture FIFOs stay out of the ``clk_rst_n`` hold and keep draining on the strobe and
       clk_phy until ``dfi_init_complete``. Reads in flight are lost, as the interface states.
     - Bench run ``reset_clk`` (read data arriving after ``clk_rst_n``, and an access in the
       first cycle after it).
   * - C5
     - A die-area goal of the outline plus 1% leaves the congested north strip about 1.5 um of
       extra height, and a band of port-buffer rows along the south edge alone costs about
       1,172 um2.
     - medium
     - The goal is the outline at freeze plus one band of port-buffer rows (64,500 um2). The
       strip's room comes from routing over the lanes on M6 and M7 and from moving logic out of
       it.
     - Sign-off goals; congestion by layer at global routing before and after.

Where the design stands on the closure review and cases 5 and 6:

* Cases 5 and 6, and C4, are fixed in the RTL of b81d385. The bench runs ``wrdelay`` and
  ``reset_clk`` failed on the RTL before it (halves left with the new delay while old ones were
  in flight, and the tx outputs kept sending while ``clk_rst_n`` alone held the divided clocks)
  and pass on it, together with the other ten runs. The V4 part of ``training`` passes.
* C1 and C2 are answered by the clock step of the top (the plan's "Top register trees"). After
  the tree of the first layout with it (top-early-1, placement estimate), the 41 clk_phy
  registers lie within 2.2 ps of each other on the lanes' mean, and skew in each domain is
  within 80 ps at SS; the crossings among the top's own registers still read 111 and 164 ps, on
  the spread inside the trees that the tree builder makes. No routed figure and no sign-off of
  the enable-to-gate checks exist yet.
* C3: each forwarded clock now leaves through a delay chain onto its DFI registers' mean. After
  the tree of top-early-1 they leave 27 and 29 ps before it at SS and 29 and 33 ps at FF
  (``scripts/trunk_report.tcl``, limit 30 ps, so ``clk_dfi_b`` misses at FF); the integration
  notes and the SDC count the DFI budgets from that mean. Not yet measured routed.
* C5: the die of top-early-1 is 64,470 um2 against the goal of 64,500, with the band of
  port-buffer rows; global routing by layer is in its record. The strip's own layout has not
  changed yet.

Review of the one-corner tree stage
-----------------------------------

The top's tree stage was changed after the rebuild of the lane (commit 8e03869, the plan's "Top
register trees"). The requirements, the architecture, the changed plan section, the flow change
and the trial record were then read afresh against each other. That read came after the change
had been tried and committed, and before the top built on it was routed. Its findings and what
was done with them:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - id
     - finding
     - severity
     - answer
   * - T1
     - The capture-log reader's clk_q to clk_h crossings still read 106.6 ps at SS after the
       tree, and nothing in the structure limits how far a register may stand from its tap.
     - high
     - Open. The plan names the miss; its routed figure and a fix (the block nearer the shared
       tap, or a wider rule on its clock wires) are still to come.
   * - T2
     - The budget rows count the taps and the lane trees only. With the lane pins at 357 to 370
       ps and the top's clk_q registers at 533 to 609 ps, clk_q through the hierarchy could read
       about 102 ps.
     - medium
     - The plan now says that the hierarchy rows hold only as far as the top's trees sit
       within about 25 ps of their targets, and flat timing of the routed levels measures it.
   * - T3
     - The insertion row plans 320 ps to the lane pins; the build measured 357 to 370.
     - low
     - Noted below the budget table; the 595 ps limit is measured flat.
   * - T4
     - The tree stage never loads FF, and the plan did not say where FF is checked.
     - medium
     - The plan now says that the tree and trunk reports check both corners afterwards and
       that hold is repaired at FF in both modes after global routing and on the routed top.
   * - T5
     - The forwarded DFI clocks are balanced at SS only and swing 29 ps between corners.
     - low
     - Both corners are within the 30 ps of the trunk report (+15.9 and -12.8 ps for
       clk_dfi_a); the plan states the corner and the tolerance.
   * - T6
     - A moved copy of a branch buffer adds a load to its divider gate that the other gates of
       the set lack, and the repeaters are placed along an L path with no regard to lanes or
       SRAMs before legalisation.
     - low
     - With the gate branches no longer given to the tree builder, the top of top-final-6 has
       no such copy. Its nine repeaters were read after legalisation: the capture-log reader's
       three stand in the north strip's first rows (y 112 um), about 14 um north of the planned
       x leg over the lanes, and the other six within 45 um of their branch buffers.
   * - T7
     - The ECO stage's clock pass puts a far clone's input on the original's input net, the
       pattern that the tree stage now avoids.
     - low
     - The clock pass is out of the ECO stage's default passes; it is to be changed before it
       runs again.
