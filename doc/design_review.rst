.. ----------------------------------------------------------------------------
.. design_review.rst: faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=======================================================
Voxel Collision Checker Prototype: Design Review
=======================================================

The plan (Voxel Collision Checker Prototype: Architecture) was reviewed before
any design work by working concrete cases through it. Rows R1 to R12 come from
the first review and rows S1 to S5 from a second review of the plan. Rows D1
to D3 were found while the specification was written, and rows M1 to M3 by
its protocol models (Voxel Collision Checker Prototype: Specification, section
11). Rows T1 to T12 come from a review of the trace readback change, which
moved the read records from a direct SDRAM-to-host crossing into the core's
response writer. Rows N1 to N4 come from a review of the per-link inflation
margin (specification, sections 3.1, 6.1 and 9.3), and row M4 from the link
protocol model with that margin. Rows B1 to B5 come from a review of the
plan for release 1.2, which adds the lock qualification of every PLL, the
host PLL's lock loss, the model's agreement with the RTL, the host library
and a margin of 10% on every clock and interface. Rows C1 to C4 come from a
review of the plan for release 1.3, which streams the host library through a
host round trip of a millisecond and adds the link echo, the shell
registers, the SDRAM memory test and the trim of the forwarded SDRAM clock's
phase. Every row has a fix in the
plan or the specification, or
the reason why it needs none. A high fault can lose a hit or stop the
checker, and a medium one costs rate, closure or the cycle-for-cycle match
with the ASIC. The make targets named in the last column run in CI (make
test), except make model, make model-rates, make rate-run, make tb-long, make
gather-ooc, make fpga-seeds, make host-budget, make host-rate, make
tb-sweep and make tb-memtest-full.

1 Findings
==========

The findings are given in the following table. A covering test is named by
its make target and its case names.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flag flipped on every host clock is a 50 MHz wave sampled at 50 MHz.
       With crystals 100 ppm apart it holds for about 5,000 core cycles, so
       the 64-cycle watchdog drops a healthy link about every 100 us.
     - high
     - The host domain flips the flag every eight host cycles. The watchdog
       stays at 64 core cycles.
     - make fpga-tb: watchdog_exact, watchdog_fast, watchdog_slow (2 ms
       each), clock_stop. make tb: r1_clock_exact, r1_clock_fast,
       r1_clock_slow (2 ms each), r1_clock_stop. make tb-long: r1_clock_long
       (20 ms)
   * - R2
     - A 24-voxel box yawed 1 degree has a 24.4-voxel AABB and was reported
       oversize. At 45 degrees over a brick corner it needs 600 words, and
       240 M words a second exceed four one-word lanes.
     - high
     - The cap applies to the box's edges and fields hold a 44-voxel AABB.
       Empty words and separated bricks are skipped, each bank arbitrates on
       its own and evaluators give two words a cycle per lane.
     - make lane-test: 24-voxel box at 45 degrees in free space, box just
       over the cap. make tb: r2_size_cap. make model-rates. make rate-run on
       the core alone and make rate-top at the top-level ports, recorded in
       runs/2026-12-21-rate-runs.md and runs/2026-12-22-rate-top.md
   * - R3
     - A new box with nothing issued retired clear before its first brick
       arrived, a miss. A box that hit on its first word never retired and
       stalled every later pose.
     - high
     - An end-of-box marker follows the last brick. A box retires when the
       marker is seen and every issued word has returned, and a hit flushes
       the box to its marker.
     - make lane-test: hit in the first word, box after a first-word hit,
       hit in the last word, hit after a six-level descent. make tb:
       hit_first_word, hit_last_word, r3_deep_descent, r3_hit_then_same_lane
   * - R4
     - At a 3 cm pitch the centre can be rounded down by e. A face at
       18 + d voxels with 0 < d < e drops voxel 18, and an occupied voxel 18
       is missed.
     - high
     - The transform's total error is bounded, and every half extent and
       AABB half width is enlarged by it in the RTL and the model.
     - make model-test: grazing voxel faces, grazing box faces, random
       boxes against exact overlap
   * - R5
     - Poses 200 to 215 were queued when a load clearing region R arrived.
       Poses 205 to 215 ran on the new map and a box in R was reported clear.
     - high
     - LOAD_BEGIN enters the pose queue as a barrier, and dispatch stops when
       it reaches the head.
     - make core-test: load barrier. make tb: r5_load_barrier
   * - R6
     - An SDRAM reset in mid-readback left the response open, so no later
       response was sent. After a link loss the next readback began with
       stale words.
     - high
     - The readback is aborted at the SDRAM side and the bridge pads the
       response with filler, under status ABORTED if its header is not yet
       sent. A read during an SDRAM reset gets IN_RESET.
     - make tb: r6_sdram_reset_readback, r6_link_loss_readback
   * - R7
     - With half a pose packet in the host FIFO, a core reset of its read
       side alone made the reader take old slots, and the parser could take a
       payload word as a register write.
     - high
     - Every asynchronous FIFO is reset on both sides together. During a core
       reset the bridge stops at a packet boundary and answers IN_RESET.
     - make fpga-tb: core_reset. make tb: r7_core_reset_mid_packet, whose
       payload words read as register writes, then every register read back
       and compared with its value before the reset or with its reset value.
       The same register check follows the reset in s4_core_reset_reads,
       core_reset_mid_map_brick, reset_core_alone, reset_board,
       reset_core_first_word, reset_board_first_word and reset_start_lock.
       make core-test: core_reset_first_request
   * - R8
     - Results 100 to 130 were in the bridge chip when the link dropped. The
       host resent from 131, and poses 100 to 130 were never answered.
     - high
     - The host resends from the first pose whose result it has not itself
       received. The core's count is kept for diagnosis only.
     - make tb: r8_resend
   * - R9
     - TXE seen two edges late through I/O registers let two words be
       written into a full chip and lost at every USB service gap. RXF had
       the same loop on reads.
     - high
     - The bridge resends the words written while TXE was high and stops
       reading with room left for the words in flight.
     - make fpga-tb: stream. make tb: stalls_txe_rxf
   * - R10
     - A flop-made divided clock edges a simulation step after the core
       flops, so the ASIC-side build took a core request two cycles before
       the FPGA build did.
     - medium
     - The ASIC-side divider passes the core clock through the clock-gate
       model on the alternating phase.
     - make gather-test: lockstep_asic_fpga, lockstep_catches_flop_divider.
       make tb-lockstep
   * - R11
     - The gather read path summed to 18.6 ns of 20, and a bank-only
       out-of-context run could not see the return across the die.
     - medium
     - The read path is timed as one slice of crossbar, banks and
       accumulators, and the floorplan puts each decode beside its EBRs
       and each lane's result bits for a bank beside that bank. The code's
       weight-five columns make the error class one LUT, and the class is
       kept off bank_hit.
     - make gather-ooc, recorded in runs/2026-12-21-gather-slice-ooc.md
       (70.96 MHz at best, short of the 75 MHz target), and make
       fpga-seeds, recorded in runs/2026-12-21-full-pnr-read-path.md, where
       the read path takes 14.5 to 15.8 ns of the 20 ns period
   * - R12
     - Two EBRs per lane gave one 144-bit span entry every two cycles, so a
       400-word box needed 800 cycles of its 500.
     - medium
     - No span table. Span coefficients per box feed evaluators that make
       two words' spans a cycle.
     - make model-rates, make rate-run and make rate-top, recorded in
       runs/2026-12-21-rate-runs.md and runs/2026-12-22-rate-top.md
   * - S1
     - Poses 1 to 16 for map A were queued when the origin of map B was
       written. Pose 10's box at x = 200 was looked up at x = 100 and
       returned free.
     - high
     - Pitch and origin travel in LOAD_BEGIN and take effect at the barrier
       with every lane idle. The frame registers are read-only.
     - make core-test: load barrier. make tb: s1_frame_barrier
   * - S2
     - Poses 8 to 10 for map A were resent after map B was committed. Pose 9
       collides only in A and was returned free.
     - high
     - Maps are numbered in LOAD_BEGIN, poses and results. A pose for another
       map is an all-hit error (map mismatch), and the host reloads before it
       resends.
     - make core-test: map number mismatch. make tb: s2_map_mismatch
   * - S3
     - After a drain timeout at word 30 of 82, 52 words stayed in the bridge
       chip, and word 31 was taken as a header.
     - high
     - The FPGA resets the chip through its reset pin and discards input
       until 96 sync words and a SYNC header. The SYNC response is sent
       first. The chip reset is assumed to empty its buffers, and words of
       the old stream that reach the chip later from the host's pipe are
       discarded by the same rule, because the host sends no run of 96 sync
       words outside a resynchronization.
     - make fpga-tb: drain_timeout. make tb: s3_drain_sync,
       s3_old_words_after_reset (the rest of the cut packet in the chip's
       receive buffer at the loss, then a header of every opcode and a
       95-word sync run from the host's pipe after the chip reset, the first
       read answered in turn, every register compared before and after)
   * - S4
     - A core reset deleted R1 and R2 from the FIFO, and R3's IN_RESET
       answer was taken as R1's.
     - high
     - The host domain lists unanswered requests with their lengths. On a
       core reset it completes a cut response with filler and an error
       status and answers every other request with IN_RESET.
     - make fpga-tb: core_reset. make tb: s4_core_reset_reads
   * - S5
     - The error bound was added before the cap, so a legal 24-voxel box
       measured 24 + 2e and was reported oversize.
     - medium
     - The cap applies to the half extent before the bound, with 8/256 voxel
       of tolerance for the host's rounding.
     - make model-test: 24-voxel box at 45 degrees clear, box just over the
       cap is oversize. make lane-test: box at the cap. make tb: r2_size_cap
   * - D1
     - A response status travels in the header, ahead of the data. A
       256-record read sent under OK and cut by an SDRAM reset after 100
       records carried 156 filler words as records. A pose result cut by a
       core reset read 0xDEADDEAD, whose hit bits 0xAD show boxes 1, 4 and 6
       clear. Filler after an OK header cannot mark the cut either, because a
       pose sequence number or a REG_READ data word can be 0xDEADDEAD.
     - high
     - The bridge gathers every core answer but a trace read whole in the
       host domain before it sends the header, so a core reset cuts only
       answers not yet started, and those are answered IN_RESET. A trace
       read can still be cut after its header, and its filler is told from
       records because no record can equal the filler word.
     - make fpga-tb: core_reset, core_reset_cut. make tb:
       s4_core_reset_reads, trace_core_reset_readback
   * - D2
     - The plan's worst case of 600 words a box is exceeded. A cube at 176.5
       degrees about (-0.382, 0.924, -0.015) issues 672 words, and randomly
       rotated cubes examine up to 831 slices.
     - medium
     - None needed. The worst orientation loads the banks to 67% and the
       largest random box loads the evaluators to 83%, both within the
       budget.
     - make model-rates
   * - D3
     - With host_clk on a global net straight from its pin, the FIFO bus
       inputs kept 0.09 ns of hold margin on four routed seeds, and that
       figure rests on a default of 50 ps a pip for the global network,
       which the timing data does not give. Any insertion delay above
       1.41 ns makes the hold negative.
     - medium
     - A PLL on host_clk with its feedback through the global network
       cancels the insertion delay, and its bus clock runs 1.25 ns ahead of
       the pin (specification, section 7.9).
     - make host-budget on seeds 1 and 2, recorded in
       runs/2026-12-22-host-budget.md. make fpga-tb: lock_loss
   * - M1
     - A box has words for banks 0 and 1, another lane holds bank 1, and the
       marker reaches the window. The box retired when the bank-0 word
       returned, and a hit in the bank-1 word was lost.
     - high
     - A box retires only when no window slot holds a word of it and every
       issued word has returned.
     - make model (gather model). make lane-test:
       retire_with_word_in_window
   * - M2
     - A pose was in a lane when the link was lost, and the link came back up
       before it finished. Its result followed the SYNC response and answered
       a later request.
     - high
     - Results of poses in a lane at the loss are dropped, and the core takes
       no request until every such pose has finished.
     - make model (link model). make core-test: link loss with poses in
       flight, link_loss_with_pose_in_lane. make tb: r8_resend
   * - M3
     - The host received IN_RESET after sending half of a MAP_BRICK and paused
       to resend. The packet never completed and the link stalled.
     - high
     - The host completes a packet that it has begun before it pauses for
       anything else. A packet cut by a core reset is discarded to its end
       and answered IN_RESET, also when its rest arrives after the reset.
     - make model (link model). make tb: core_reset_mid_map_brick (brick
       completed while the core is in reset), m3_brick_after_core_reset
       (brick completed after the reset has ended, the rest of the load
       answered NOT_LOADING as the model gives it)
   * - T1
     - A status snapshot held for eight SDRAM cycles lasts exactly three core
       cycles, so a core that loads it on a synchronized toggle can take the
       number of one snapshot and the ended bit of the next. A capture armed
       behind an end marker then stops before it records anything.
     - high
     - The SDRAM side holds each snapshot from before its request until the
       core has answered it, and the core accepts ended only after it has
       offered its own end marker.
     - make core-test: tb_trace snapshot lag, trace_rearm_stale_snapshot. make
       model (trace model)
   * - T2
     - The interface still had the bridge pad a read cut by an SDRAM reset,
       while the core's writer pads it, so both would pad and every later
       response would be shifted.
     - high
     - Only the core pads a read cut by an SDRAM reset. The bridge pads only
       after a core reset.
     - make tb: r6_sdram_reset_readback
   * - T3
     - The reason given for filler never equalling a record was wrong (the bank
       2 code of 0xDEADDEAD is 2), and a read of unwritten space can return any
       word.
     - medium
     - The reason is the bank 3 code of 7 in a word that is not a mark record.
       Filler is told from records only within the written part of the buffer.
     - make core-test: tb_trace fails on a bank code of 6 or 7 in any cycle
       record. make tb: every trace case rebuilds each record from the
       gather banks and lanes and compares it at the capture port and on
       readback
   * - T4
     - With only the level trace_up to see, a writer stalled across a whole
       SDRAM reset, or a drain after a link loss followed by an SDRAM reset,
       waited for ever for records that never came.
     - high
     - The core latches a cut whenever it sees trace_up low while records are
       owed, and an SDRAM reset ends the drain of a lost read.
     - make core-test: tb_trace read cuts, trace_drain_sdram_reset. make tb:
       r6_link_loss_readback. make model (trace model)
   * - T5
     - A read command still offered when the SDRAM side is reset was taken once
       it came back, and its records answered the next read.
     - high
     - The core withdraws a command not yet taken when it sees trace_up low,
       and drops a record that arrives while none is owed.
     - make core-test: tb_trace read cuts. make tb: r6_sdram_reset_readback
   * - T6
     - After a core reset, an SDRAM-side read engine that learned of the reset
       late could push the rest of an old read into the freshly reset record
       FIFO.
     - low
     - The SDRAM side's capture state and read engine are reset by the signal
       that holds its side of the trace FIFOs.
     - make tb: trace_core_reset_readback. make core-test:
       trace_arm_after_core_reset
   * - T7
     - An arm while trace_up is low could leave capture armed with every record
       dropped, or idle with the host waiting for a trigger.
     - low
     - An arm while trace_up is low leaves capture idle and sends no marker.
     - make tb: trace_sdram_reset_capture
   * - T8
     - With ended set after an SDRAM reset, a capture armed as number 0 could
       stop at the first snapshot.
     - low
     - The SDRAM side reports number 0 with ended clear after a reset, and an
       arm clears a pending trigger flag.
     - make core-test: trace_number_15_sdram_reset
   * - T9
     - TRACE_STATUS bit 3 (readback in progress) could never be read, because
       the dispatcher takes no request during a read.
     - low
     - The bit is removed.
     - make core-test: tb_trace checks that bit 3 stays clear
   * - T10
     - A trigger record that was dropped and one that was written gave the same
       TRACE_TRIGGER_ADDR, so the host could not tell whether the address held
       the trigger record.
     - low
     - Bit 30 of TRACE_TRIGGER_ADDR flags a dropped trigger record.
     - make core-test: tb_trace register checks after each stop
   * - T11
     - The outcome of an arm and a stop in one write, of two trigger sources in
       one cycle and of a post count written while triggered was not stated.
     - low
     - The arm wins, every source seen is shown, and the post count is taken
       when the trigger fires (interface, section 5.5).
     - make core-test: tb_trace arm and stop in one write, sequence and pattern
       in one cycle
   * - T12
     - The control-path sections still described the unbuilt trace unit, and
       the crossing and reset tables lacked the trace FIFOs.
     - low
     - Sections 6, 9.2 and 9.3 describe the built unit.
     - None needed (documents)
   * - N1
     - LINK_MARGIN0 is set to 2 voxels, and poses, LOAD_BEGIN, the map and a
       pose of the new map follow. The core PLL loses lock while early poses
       are in the bridge, so they are answered IN_RESET, but LOAD_BEGIN and
       the last pose arrive after the reset. With margins reset to zero, a
       link-0 box 1.5 voxels from an occupied voxel was answered clear with
       status OK.
     - high
     - Every margin resets to 0xC00 (12 voxels), which brings every box to
       the cap, so a pose checked before the host writes the margins again
       never has less margin than the host set.
     - make tb: n1_margin_core_reset, margin_after_resets,
       margin_write_in_reset
   * - N2
     - LINK_MARGIN0 is 2 voxels. The host sends POSE 100, a graze at 1.5
       voxels, then a write of 0 to LINK_MARGIN0, then POSE 101. POSE 100
       hits, its result reaches the bridge chip and the link drops. Resent
       from POSE 100, the pose bound margin zero and came back clear.
     - medium
     - Before it resends, the host writes back the margins in force when the
       first resent pose was first sent, and resends the margin writes in
       their order among the other requests (specification, section 7.2).
     - make tb: n2_margin_resend, margin_write_queued, margin_links,
       margin_graze. make model-test: margin registers and binding. make
       model (link model, with a margin write on which a pose's result
       depends). make mutants: planted faults in the link select and the
       binding
   * - N3
     - With S = 256,000 and A = 197, q = 3,079, and the plan's exact
       inflated half extent 3,078.125 + (3,072 - 3,079) = 3,071.125 was
       smaller than the host's box. A transform computing min(q + m, 3,072)
       left out voxel 113 of an axis-aligned box at c_x = 25,851, and a
       no-miss test against that exact box passed it.
     - medium
     - The added margin is min(m, 3,072 - q) below 3,072 and zero otherwise,
       never negative, so the inflated box contains the host's box. The
       no-miss test checks against both.
     - make model-test: margin cap, margin no-miss (q from 3,060 to 3,090,
       links 0 to 255, random margins, grazing voxels at the inflated
       faces), which must both fail on a model built with
       h = min(q + m, 3,072). make tb: margin_cap. make mutants: the same
       fault planted in the lane transform
   * - N4
     - VERSION changes, and 0x018 to 0x01F were read as unmapped by a
       first-release core bench case, so a rerun of the first release's
       tests with every margin zero failed on those reads.
     - low
     - The equality with the first release at zero margins excludes VERSION
       and the eight new addresses, and the unmapped-address probes move to
       0x029.
     - make tb: margin_registers, and every first-release case with every
       margin written to zero first. make tb-lockstep with nonzero margins on
       several links
   * - M4
     - LINK_MARGIN0 is 0xC00. The host sends POSE 0, a graze, then a write of
       0 to LINK_MARGIN0. A core reset answers POSE 0 IN_RESET, but the write
       arrives after the reset has ended and is carried out. The host resends
       POSE 0, which binds margin zero and comes back clear with status OK.
       The recovery rule of N2 wrote the margins back after a link loss only.
     - high
     - Before every resend, after a link loss, an IN_RESET answer, a failed
       load or a pose with reason bit 3 or 4, the host writes back the
       margins in force when the first resent pose was first sent
       (specification, section 7.2).
     - make model (link model, planted variants without the write-back and
       with it after a link loss only). make tb: n2_margin_resend_core_reset
   * - B1
     - host_clk keeps running and the host PLL's lock falls. The beat stops,
       but the watchdog declared the loss only after 64 core cycles (73 in
       the bridge bench, about 1.46 us), and RD_N and WR_N strobed on CLKOS
       of an unlocked PLL for about 140 host cycles outside the budget of
       specification section 7.9. A result word sampled wrongly by the chip
       is kept by the host, which resends only results not received, so a
       flipped hit bit is a miss.
     - high
     - The lock's fall, seen in host_pin_clock, sets RD_N, WR_N and OE_N
       inactive within two host cycles and starts the link loss at once.
       The beat and the link return after 4,096 host_pin_clock cycles of
       steady lock (specification, sections 7.5 and 9.3). The simulated host
       PLL keeps host_clock running after its lock falls.
     - make fpga-tb: lock_strobes. make tb: host_lock_loss. make mutants:
       a fault in the lock-loss path of the bridge
   * - B2
     - A host runs with every LINK_MARGIN at zero and exits. The next host
       forces a link loss, which keeps the margins, sets LINK_MARGIN0 only
       and relies on the documented 0xC00 for link 6. A link-6 box 5 voxels
       from an obstacle comes back clear.
     - high
     - At session start, after the forced link loss and the sync run, the
       host library writes every LINK_MARGIN (0xC00 for any that the caller
       did not give) and reads them back before the first pose.
     - make host-test: new_session_margins_rtl, new_session_margins_model.
       make host-unit: the session's start order
   * - B3
     - The model answered a trace arm with OK, but nothing moved
       TRACE_STATUS, so a session waiting for a stopped capture hung. A model
       that kept every written trace register would read back values from
       read-only registers that the RTL ignores.
     - medium
     - The model keeps only the read-write trace registers and answers
       reads of the read-only ones with a full don't-care mask. Its
       TRACE_READ answer is marked as not modelled (specification, section
       11.5). Capture and readback run on the RTL transport only, and the
       two transports are compared on pose results and register answers
       outside the masks.
     - make tb: trace_registers_model, word_streams. make host-test:
       two_transports, trace_model
   * - B4
     - The host arms a capture and sets DRAIN_TIMEOUT, and the core lock
       chatters. The reset returns capture to idle and the registers to
       their reset values. The host resends only unanswered poses, so the
       arm is never sent again, and a readback in the idle state returns an
       empty or stale capture as good.
     - medium
     - The host library applies doc/interface.rst section 5.6. After an
       IN_RESET answer every register that the host set is written again
       and a capture in progress is lost, and a readback is refused unless
       TRACE_STATUS shows a stopped capture with a valid trigger address.
     - make host-test: core_reset_capture. make host-unit: the core reset
       cases. make mutants: a fault in the library's recovery
   * - B5
     - nextpnr's maximum frequency does not time the pins. The host inputs
       kept 0.88 ns of setup (8.8% of 10 ns) and the SDRAM read 0.35 ns (4.7%
       of 7.5 ns), so every clock with its 10% would have been signed off
       while both budgets fell short.
     - medium
     - Each interface budget keeps 10% of its period where the assumed
       figures allow it, the host's by the host PLL's fine phase. The SDRAM
       read window cannot, so its best balance is listed as not met with
       its limiting figures.
     - make host-budget on the four release seeds with its 1.0 ns bar, and
       the SDRAM budget of specification section 8.9
   * - C1
     - The parser checked for room in the request list on every word, and
       an entry is pushed only at a packet's end. With 60 or more poses in
       flight and a host that stops reading, the list reached its limit
       after the next pose's header had gone to the core. The core took it
       once its pose slots freed, about 0.27 ms later, and PACKET_TIMEOUT
       expired 1 ms after that, so every pause in reading of about 1.3 ms
       became a link loss and a resend of the whole window. DRAIN_TIMEOUT
       cannot fire on a pose stream, because the list keeps the answers far
       below the response FIFO's 512 words.
     - high
     - The parser checks for room only before it takes a header and
       finishes every packet that it has started, and a simulation check
       fails if the list overflows (specification, section 7.4). The
       transport takes or refuses whole requests, the session reads
       whenever answers wait, and the pause that the streaming calls
       tolerate is derived from the timeouts that can still fire.
     - make host-rate: the 20 ms pause with a full window. make fpga-tb:
       c1_reader_pause. make mutants: a fault in the header-only stop
   * - C2
     - The budget of specification section 8.9 passes forwarded-clock lags
       of about 2.7 to 4.1 ns (steps 15 to 21). A harness with ideal pins
       and an ideal capture flop, adding only the SDRAM's access and hold
       times and one board delay, catches read data from about 4.0 to
       8.8 ns, so a simulated sweep would pass steps 22 to 35 and fail the
       released phase. The budget's two edges come from opposite corners,
       so one set of delays gives a window about ten steps wider at one
       edge, and tuning the model to agree would make the check circular.
     - high
     - The harness models the FPGA's clock to pad, the board delays and
       the input flop's setup and hold at an early and a late corner. The
       hold edge found at the early corner and the setup edge found at the
       late corner are each compared with the budget within one step, for
       the assumed part and a slower part. In a sweep the SDRAM model
       corrupts what it takes on a violation instead of stopping the case.
     - make tb-sweep: sweep_corners. make tb: the short form around each
       predicted edge
   * - C3
     - The PLLs' reset is tied off and the dynamic phase ports step only
       from the present phase. A sweep stopped by the button at step 35
       left CLKOS at step 35 while a reset SDRAM_PHASE read the default of
       18, so every later capture read back wrong and every step of a
       later sweep was off by the same amount.
     - medium
     - The shell register block, SDRAM_PHASE and the step count are cleared
       by configuration only, so SDRAM_PHASE always names the PLL's phase.
       The button ends a running memory test as aborted. Whether the offset
       survives a relock of the SDRAM PLL is not known for the device and
       is listed.
     - make tb: sweep_button
   * - C4
     - A memory test of the whole 64 MB takes about 0.26 s. A core PLL lock
       loss during it asks the SDRAM side for a trace reset, which empties
       the request queue and the read data on their way from the pins
       (specification, section 9.3). The test then waited for reads that
       never came with trace_up held low, or compared words never written
       and reported failing DQ bits on a good part.
     - medium
     - A trace reset or an SDRAM reset during a test ends it with status
       aborted and releases trace_up (specification, section 9.4).
     - make tb: memtest_resets
