Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the
plan. Each fault below was shown with a concrete case and fixed in the plan before the RTL.
Rows R13 to R17 come from a second reading of the plan against the same requirements. Rows R18
to R25 come from a reading of three later changes (the route table, the input FIFO's cut frames
and the reset rule of the APB handshakes) by a reader who had no part in them, with the
requirements and the plan alone. A test that has not run yet is marked as planned. Bench results are from the testbench at commit d33ef65 and
again at 2f30508, and other results name the run that gave them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With PDUs aligned to 32-byte rows, 33-byte PDUs at 3.0 Gb/s per partition need 20.3 M
       rows/s against a fixed share of 15.0 M/s, and the reader, tied to bank pairs, needs 162 M
       cycles/s of 120 M. Mode N falls short by the same ratio.
     - high
     - PDUs are stored at word granularity in word-interleaved banks that are arbitrated every
       cycle. The shortest PDU carried at full rate is stated with its budget.
     - ``workload_w`` carries 12,367 Mb/s and ``workload_n`` 6,396 Mb/s with every PDU delivered; ``labels`` carries 80-byte PDUs at the rated load in both modes
   * - R2
     - A three-fragment PDU with a 6-byte label needs 158 bits of context in a 128-bit entry,
       and the label has no path from the start fragment to the re-encapsulator.
     - medium
     - An 8-byte prefix word (protocol type and label) heads the PDU's first cell and its copy
       in the packet buffer. The router descriptor has two beats.
     - every delivered PDU's protocol type, label type and label are checked in all runs; ``labels`` passes
   * - R3
     - If a frame waits until it is full, 44-byte PDUs over eight beams hold the stream on one
       beam while the others fill the buffer, and the last PDU before a traffic stop never
       leaves.
     - high
     - A frame ends when it is full or when its beam's queue is empty, and the modulator pads
       it.
     - ``beams`` passes: eight beams at uneven load with a traffic stop, every frame length checked
   * - R4
     - A 3,000-byte continuation that starts shortly before the timeout keeps its old timestamp
       until its write-back. The scanner frees the entry and its cells mid-fragment, the
       write-back revives the entry, and a later PDU leaves with foreign bytes.
     - high
     - The scanner skips the index of a lookup, of the packet in flight and of a pending
       write-back, and a lookup cancels a pending free of its index.
     - the context pipeline model under ``make model`` passes and fails with the skip rule switched off; ``errors`` and ``contexts`` pass with a fragment straddling the timeout
   * - R5
     - An 8.3 ns event pulse is seen by a 20 ns ``apb_clk`` register with probability at most
       0.42, and coincident events of four partitions merge.
     - medium
     - One counter per partition and event in the core domain, read over APB as a held
       snapshot through a handshake.
     - ``idle`` passes with coincident events on all partitions and counters compared with the model
   * - R6
     - During a rate switch the core clock is flat for several periods. A router or modulator on
       its own clock takes a frozen beat several times and counts decisions that were never
       taken.
     - high
     - ``core_clk_out`` forwards the rate-muxed clock, so the router and the modulator pause
       with the engine.
     - ``switch`` passes with the router and modulator models on ``core_clk_out``. ``core_clk_out`` is a generated clock in func_w and func_n. In shift the functional clocks are held low ahead of the rate mux, so ``core_clk_out`` is constant and carries no clock to time. Its insertion on the routed top, 0.959 ns in func_w and 0.965 ns in func_n at the slow corner, is in the integration notes (engine-route-21, the clean build of ``make signoff`` with its clock pin move and metal patch, ``scripts/clock_out_latency.tcl``; 0.955 ns on engine-route-20, 0.946 ns on engine-route-19, 0.959 ns on engine-route-17, 0.966 ns on engine-route-13, 1.122 ns on engine-route-10, 1.684 ns and 1.941 ns on engine-route-07, before the clock root lost the tree buffers ahead of the muxes)
   * - R7
     - A fixed write rotation needs a phase counter in each partition. A partition that wakes
       from its idle gate, or leaves a core reset one cycle apart, writes into the wrong bank.
     - high
     - No phase, slot or counter is shared between the levels. Every transfer between them is
       a valid/ready handshake with registers on both sides.
     - ``idle`` (random wake phases) and ``reset_alone`` pass
   * - R8
     - In scan shift a 0 shifted into a reset synchronizer clears a partition, and a 0 shifted
       into a clock-mux flop stops the core tree.
     - high
     - Under ``test_mode`` each synchronized reset follows its pin. Synchronizer and clock-mux
       flops stay out of the chains. Test entry keeps ``core_fast_clk`` running.
     - the scan shift simulation passes on all 20 chains of the placed design with the resets held inactive (run scan-sim-01), and of the routed top on the routed partitions (scan-sim-02 on engine-route-01, scan-sim-04 on engine-route-07, scan-sim-08 on engine-route-19: 20 chains, 3,420 shift cycles; scan-sim-09 on engine-route-20 and scan-sim-10 on engine-route-21: the same, and the partition alone on its 4 chains in 2,509 shift cycles). The crossings check passes in shift on both levels' synthesized netlists, the only netlists that it searches in shift, and in func_w and func_n on the routed partition (reasm-route-04, reasm-route-05) and the routed top (engine-route-01, with the configuration of ac7d6ab); it passes again on the routed partition of reasm-route-06 (12 items) and the routed top of engine-route-07 (16 items), and in the whole runs of reasm-route-10, engine-route-19, reasm-route-11, engine-route-20 and engine-route-21 (12 items in the partition, 16 at the top). The reset-synchronizer and clock-mux flops are plain ``sg13g2_dfrbpq_1``, outside every chain
   * - R9
     - With the top and the carrier FIFOs clocked while idle, idle power is about 20% of the
       workload's against a limit of 15%.
     - medium
     - The top's logic is gated by group and the FIFO storage through per-entry gates, so an
       idle engine clocks only port registers, synchronizers and wake logic.
     - idle 7.9% of workload (22.35 mW against 282.15 mW of standard cells) on the final netlists of both levels with their extracted parasitics (run idle-power-06, on engine-route-19 and the partition of reasm-route-10; 22.31 of 281.95 mW, also 7.9%, on the clean build's engine-route-20 and reasm-route-11, idle-power-07, and 22.31 of 281.94 mW on engine-route-21, idle-power-08); 8.8% on engine-route-07 (idle-power-03), 8.6% on engine-route-01 (idle-power-02) and 9.4% on the synthesized netlists (idle-power-01)
   * - R10
     - The SRAM's clock-to-output at the slow corner leaves about 0.65 ns for 1.5 to 2.3 mm of
       wire from a bank to the re-encapsulator.
     - medium
     - Read data are registered beside each bank and take their own cycle.
     - placed slow-corner timing of ``gse_engine``: the bank read path meets (run engine-03); on the routed top of engine-route-07 setup meets in every mode and corner at sign-off (+0.060 ns worst)
   * - R11
     - A header in byte lane 6 or 7 puts its fragment ID in the next word three cycles later
       in W, which leaves no spare cycle in the 6-cycle bound, and a CRC verdict cannot fit at
       all.
     - medium
     - A word whose header runs on leaves the FIFO with the following words, the key goes from
       the FIFO read data into the hash, and the bound covers the lookup decision only.
     - RTL assertion on every lookup in every run; ``labels`` puts headers in every byte lane
   * - R12
     - A 4.5 x 2.25 mm die leaves the top at about 37% utilization for a realistic cell mix,
       and each partition at about 48%.
     - medium
     - The outline is derived from the first synthesis at 52% for both levels, about
       4.2 x 2.1 mm.
     - floorplan check: the partition starts at 52.2% and the top's own area at 52.5% (reasm-04, engine-04)
   * - R13
     - A page shared by consecutive PDUs of one partition returns to the free list when the
       first PDU is read, while the partition still writes the next PDU into it. Another
       partition then writes the same page, and the page is later freed twice.
     - high
     - Each PDU gets its own pages, and a page is freed once, after its PDU is read or
       dropped.
     - ``errors`` passes, with pages reused by other partitions and a double free caught by an assertion
   * - R14
     - Four partitions each copy a 6,000-byte PDU and take pages as they go. The buffer runs
       out with no PDU complete, so nothing is read and the engine deadlocks.
     - high
     - All pages of a PDU are reserved at once before its first word moves, and requests are
       served oldest first. PDUs are at most 4,096 bytes, 33 pages of 128.
     - ``errors`` passes with four 4,096-byte PDUs completing together
   * - R15
     - The bandwidth budget counted one writer. For 33-byte PDUs four writers and the reader
       need 4.05 of 4 bank words a cycle, and the reader alone 1.014 of its cycles.
     - high
     - The budget is rederived for four writers and the reader. The start bank rotates with the
       page, and the shortest PDU carried at full rate is 80 bytes in both modes.
     - ``workload_w``, ``workload_n`` and ``labels`` pass: 80-byte PDUs at the rated load in both modes, after the partition's egress queue grew to 32 PDUs
   * - R16
     - The idle gate stops the scanner while a context waits for its timeout. After a silence a
       good start fragment on the same index is taken as a collision. A ready that returns
       after the gate closes reaches a stopped register.
     - high
     - The entry gate stays open while any context is valid, any free is in progress, or any
       transfer to the top is outstanding.
     - ``errors`` (silence longer than the timeout before a start on the same index) and ``idle`` pass
   * - R17
     - The label type is kept nowhere. A 3-byte label and a 6-byte label that equals it after
       zero padding give the same prefix, and an all-zero label looks like none, so the rebuilt
       header can carry the wrong address.
     - high
     - The label type is kept in the context entry and carried on the egress request, the
       router descriptor and the beam descriptor.
     - ``labels`` checks labels with leading, trailing and all zero bytes (passes)
   * - R18
     - Mode N at the rated load with 7,274-byte frames of 84-byte packets, four partitions in
       phase: inside a frame each partition brings 6.67 bytes a core cycle, the reader holds two
       banks, and about 146 verified PDUs must wait in the partitions at the frame's end, 36 to
       37 each against a hold of 32. About 19 of 344 PDUs count ``cell_drop``.
     - high
     - The partition holds 64 verified PDUs (its 256 cells hold 85 of 80 bytes). The route
       table lets every PDU in the packet buffer be outstanding, and each partition has two
       descriptor records.
     - ``workload_n`` (frames of 7,274 bytes of 80-byte PDUs on all four partitions at once)
   * - R19
     - A handle is reused once its pages are freed, with no generation tag. A decision that the
       router repeats after the new descriptor's beat 0 is on the pins routes the new PDU, and a
       decision held across a core reset meets the handles given out again.
     - medium
     - None in the design: the router link has no field for a tag. The interface states that
       the router must not repeat a decision and must discard its held decisions at a core
       reset.
     - none (a rule for the router)
   * - R20
     - A frame that begins while a cut's end marker waits for a free entry is dropped whole, and
       the plan and the interface gave it different counts.
     - medium
     - Both documents now give one rule: the frame is dropped under the same marker and not
       counted.
     - ``errors`` (input FIFO overflow, followed by ordinary frames)
   * - R21
     - At a cut between two packets the parser cannot tell padding from a packet in the word
       that was not written, yet the rule counts only the latter.
     - low
     - The end marker's byte 0 records whether the first refused word began with padding.
     - ``errors`` (input FIFO overflow)
   * - R22
     - A fragment whose own header is cut leaves its context, so its PDU fails again at the end
       fragment and counts a second ``length_error`` for one cut.
     - low
     - The plan states it: such a PDU fails at its end fragment or at the timeout.
     - none beyond ``errors``
   * - R23
     - In mode W a frame of 8-byte continuation fragments never fills the FIFO, but its headers
       come 2 and 3 cycles apart, and a fragment that finds the write-back queue full counts
       ``cell_drop``, which the interface did not list.
     - low
     - The interface's ``cell_drop`` event names the full write-back queue and the full hold.
     - none
   * - R24
     - The 64-byte continuation row of the back-to-back budget assumes the segment word goes with
       a data word, which the plan does not state.
     - low
     - The specification (Shortest packet back to back) states it from the cell writer's RTL:
       the prefix or segment word is written in the packet's first cycle, beside the first data
       word.
     - ``workload_n`` and ``labels`` carry 64-byte and longer packets. No run sends 64-byte
       continuation fragments back to back in mode N.
   * - R25
     - Between the release of ``core_rst_n`` and the end of the field sweep the core-side copies
       of ``PAYLOAD_b``, ``TIMEOUT`` and ``TICK_*`` hold their reset values, and a frame taken 6
       ``dmd_clk`` cycles after release can reach the re-encapsulator about 1 us later, before
       ``PAYLOAD_b`` arrives about 1.7 us after the sweep starts.
     - medium
     - Open: frame planning and frees by the scanner are not held off until the sweep ends.
     - none
