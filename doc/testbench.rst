Testbench
=========

The top testbench ``gse_engine_tb`` drives ``gse_engine`` as the demodulator bank, the on-board
router, the modulator and the payload controller would, and checks everything that leaves the
engine against a reference model. It was written from the specification and the interface
description only. The model is the package ``gse_model_pkg`` (``tb/gse_model_pkg.sv``), and the
bench is ``tb/gse_engine_tb.sv``. Neither reads a file, and the bench reaches nothing inside the
design.

Structure
---------

The bench has these parts:

* Clocks at their specified periods: ``core_fast_clk`` 8.333 ns (or ``+period_ns``),
  ``core_slow_clk`` 16.666 ns, ``dmd0_clk`` to ``dmd3_clk`` 20 ns with four different phases,
  ``apb_clk`` 20 ns and ``scan_clk`` 40 ns. ``test_mode``, ``scan_en`` and ``scan_in`` stay low.
* One carrier driver per partition. It plays carrier frames word by word on consecutive
  ``dmd_clk`` cycles, with ``carP_tkeep`` short only on the ``tlast`` word, and paces the frames
  to an offered rate of GSE bytes. Frames come from a traffic source per partition, which sends
  every carrier's PDUs in order and fragments the PDU that does not fit the rest of a frame, or
  from a test that builds packets by hand.
* The reassembly model, one per partition. It reads every frame as it starts to play and applies
  the rules of the context table (hash, new, match, restart, collision, orphan), the length and
  CRC-32 checks, label re-use, padding, the 4,096-byte limit, timeouts and cell exhaustion. It
  keeps, for each event counter, the lowest and highest count the specification allows.
* The router model on ``core_clk_out``. It matches each two-beat descriptor with a PDU that the
  model passed to egress, checks the reserved bits and the label against the label type, checks
  that no handle is given twice, and answers with the beam or drop decision that the traffic
  source chose for that PDU, after a random delay and in random order.
* The modulator model on ``core_clk_out``. It collects the frames of ``mod_*`` and hands them to
  the output checker.
* The output checker, one state per beam. It parses every frame, reassembles fragmented PDUs and
  compares each delivered PDU (protocol type, label type, label, data) with the next one that
  the router queued for that beam.
* An APB master with single transfers, which reads the partition counters back to back (each
  setup phase directly behind the access phase before it), and a watchdog that ends a hung run
  with ``BENCH FAIL``.

Every router and modulator handshake is settled on the falling edge of ``core_clk_out`` from the
values seen and driven at the falling edge before, so that the models pause and change rate with
the engine. The bench drives its inputs on falling edges and so never races the design's
sampling edge.

Checks
------

Every run checks the following throughout:

* Each descriptor belongs to a PDU that the model passed, and each PDU arrives on the beam that
  the router named, in the order of the decisions for that beam, with unchanged protocol type,
  label type, label and data.
* Each frame is at most the beam's ``PAYLOAD_b`` bytes (the larger of the old and new value while
  a change is in flight), holds no padding and no label re-use, and has ``mod_tkeep`` and
  ``mod_tdest`` as specified. ``mod_tvalid`` and ``rtr_desc_valid`` hold their beat until it is
  taken.
* Each fragmented PDU on the modulator stream has one fragment ID, a Total Length equal to the
  reassembled length, a correct CRC-32 and at least one data byte in its last fragment. Its
  later fragments have LT=11, as clause 4.2 of ETSI TS 102 606-1 requires for packets with S=0.
  It continues in the next frame, which is for the same beam, and a frame that ends in a
  fragment other than the last is full (up to 4 bytes short when a continuation leaves one data
  byte for the end fragment).
* No PDU is fragmented that fits whole in the room left, and no frame ends with room for a PDU
  that was queued for its beam at least 200 core cycles before the frame's first beat was
  offered, while no beam queue could be full. A frame that continues a fragmented PDU is judged
  from the first beat of the frame before it, because its end fragment is planned together with
  the fragment before it. The second rule is not applied under modulator back-pressure, which
  lets the engine plan a frame long before it is sent.
* At the end every offered PDU is delivered, dropped by the router, or dropped by the model's
  rules, unless a reset or an ambiguous limit may have taken it. Most runs then read every
  counter and compare it with the model's range (partition events) or with what the bench saw
  (descriptors, route drops, route errors, frames and PDUs sent).

A PDU may be lost only when it was in flight in a domain that was reset, or when the model cannot
tell whether a limit was reached (a context whose idle time is within a tick and one scanner sweep
of the timeout, or cell use that depends on how fast egress drains). Such a PDU may be missing,
but if it arrives it must be intact. The model counts a PDU's cells from the start of its frame
until 64 core cycles after its descriptor, which bounds the engine's use from above.

Loads that the specification calls overload (whole frames of the shortest back-to-back packets,
whose PDUs arrive faster than egress takes them) may end PDUs in ``cell_drop``, but each packet
must still count once as ``pdu_ok`` or ``cell_drop``. The rated loads (both workloads and the
80-byte PDUs of ``labels``) are checked strictly: every offered PDU must be delivered.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic and checks
   * - ``workload_w``
     - Mode W, all 32 carriers at 3.06 Gb/s per partition, PDUs of 80 to 1,500 bytes with all
       label types, frames of 1,000 to 4,000 bytes, eight beams. Every PDU must be carried.
       Prints ``FIGURE throughput_w_mbps``. This run gives the activity for power.
   * - ``workload_n``
     - The same in mode N at 1.53 Gb/s per partition. Prints ``FIGURE throughput_n_mbps``. Then
       one 7,274-byte frame of 84-byte packets (80-byte PDUs, no label) on every partition, all
       four starting together at the full carrier rate, beams at 1,000 bytes and decisions within
       12 cycles: all 344 PDUs must be carried and no ``cell_drop`` counted.
   * - ``switch``
     - 1.3 Gb/s per partition. Mode W to N and back to W by ``CTRL`` writes, each made while a
       descriptor has sent beat 0 but not beat 1 and a modulator frame is half sent. The
       ``core_clk_out`` period is measured after each switch, and every PDU is checked.
   * - ``reset_alone``
     - 1.2 Gb/s per partition. A core reset with a route decision presented in the first cycle
       after it (a route error once the core is out of reset), a carrier reset with frames
       starting in the first cycle after it, and an APB reset in the middle of a write with a read
       of ``ID`` in the first cycle after it. Only PDUs in flight in the reset domain may be lost,
       and the configuration returns to reset values after the APB reset. First, with 64
       contexts a partition waiting for their end fragments, eight APB resets of 120 to 155 ns
       fall 45 to 80 ns after the setup phase of a ``PAYLOAD_b`` or ``TIMEOUT`` write: no
       ``timeout`` may be counted and every PDU must arrive.
   * - ``reset_min``
     - From a random start state, each reset alone and all three together at their minimum
       lengths (60 ns, 120 ns, 120 ns), 0 to 7 ``apb_clk`` cycles into a ``TIMEOUT`` write that
       crosses into the core and with a carrier frame crossing into the core. After each,
       ``ID`` and the write must read back correctly and one PDU per partition must be carried.
       When all three resets start from mode N, ``core_clk_out`` must run at the
       ``core_fast_clk`` period from one ``core_slow_clk`` period after the pins fall.
   * - ``errors``
     - A PDU chained through a page freed between held pages (65 pages filled from reset),
       CRC error, Total Length too long by one, a packet cut by the frame end, a packet without
       data, label re-use with no label before it, orphans, a collision, a restart, fragment ID
       re-use, a Total Length above 4,096 bytes (also on a live entry of another key and of its
       own key, where it must count neither collision nor restart and leave the live PDU), end
       fragments of one data beat with a complete packet before or behind them (one with a wrong
       CRC), an end fragment whose GSE_Length leaves no room for its CRC at the end of a frame
       (a length error that must leave the live context), a restart cut by the frame end behind
       its whole header (restart and length error, both PDUs lost), frames that end inside a
       header in every byte lane (one header byte, a start fragment short of its label, and an end
       fragment's header before its fragment ID, which must leave the live context), a timeout
       followed by a late end fragment, a 3,000-byte continuation that runs across the timeout
       (it must be delivered), cell exhaustion, four 4,096-byte PDUs completing together (more
       than the packet buffer holds) with short PDUs whose reservations wait behind them, 128
       one-page PDUs, 32 on each partition, that hold all 128 pages while their decisions are
       held, once with 3-byte labels and once without (every descriptor must come out with 128
       handles outstanding, and every PDU must keep its label type), a decision for an unknown handle and a second decision
       for one handle. Register map and ``pslverr`` responses. Counters compared. Last, frames
       that outrun the parser fill the input FIFO: in both modes a start fragment, 80 to 130 empty
       continuations and the end fragment back to back, and in mode N a 7,274-byte frame of 24-
       to 32-byte packets. Delivered PDUs must be exact, no descriptor may name a PDU that was
       not sent, a PDU lost ahead of a delivered one of the same frame must be counted, and a
       frame whose last PDU is lost must add a count (specification, Cut frames).
   * - ``backpressure``
     - 1.0 Gb/s per partition with ``mod_tready`` at 40%, ``rtr_desc_ready`` at 50%, decisions
       held back, delayed and reordered, 20% route drops, and stalls of each link for 0.8 to
       1.5 us. Then, with ``mod_tready`` held, twelve PDUs routed to beam 7 fill its queue, so
       its decisions wait at the head of the route port with decisions for beam 1 behind them.
       Last, twelve PDUs sent one at a time while the router presents, in every cycle, a decision
       for the handle it expects next, each naming another beam: the decision taken in the first
       cycle with beat 0 on the pins must route the PDU, and every earlier one counts a route
       error.
   * - ``beams``
     - Payload lengths 64 to 7,274 bytes, beam loads in the ratio 1 to 20, a traffic stop after
       which every PDU must leave, then the loads reversed.
   * - ``labels``
     - In mode W and then N: labels with leading, trailing and all zero bytes, a 3-byte label
       equal to a 6-byte one after zero padding, label re-use after 6- and 3-byte labels, headers
       starting in every byte lane, fragmented PDUs of each label type (in N every packet at least
       64 bytes), one whole carrier frame of the shortest back-to-back packet (16 bytes in W, 64
       in N), and 80-byte PDUs at the rated load in frames of 2,000 to 4,000 bytes.
   * - ``idle``
     - Short bursts on random partitions with random gaps and phases, so that partitions gate
       and wake, orphans on every partition in the same carrier cycle, and ``PAYLOAD`` writes
       under traffic. Counters compared.
   * - ``contexts``
     - The context pipeline cases below on every partition, in mode W and N where they say so.
       In mode N also two one-word start fragments two core cycles apart and a complete packet
       behind them, in every byte lane, so that the first write-back leaves its slot in the
       cycle in which the second is queued (both PDUs delivered).
       Then a write-back overrun in mode N, 253 of the 256 cells in use at once without a drop
       (so every cell of the overrun's dropped fragments must be free again), all 256 cells held
       by eight open PDUs whose end fragments fit their last cells, so the free list runs empty
       and the freed chains must come back onto it, frames that end
       exactly behind a packet header (four length errors), and a timeout on every partition
       with a tick of 8 core cycles: an end fragment 19.5 us after its start fragment is matched
       and one that comes 1 us after the latest time of its timeout is an orphan (``TIMEOUT``
       20 us). Counters compared. In mode W, with a tick of 3 core cycles and ``TIMEOUT`` 600
       ticks (15 us), an end fragment 1 us after the latest time of its timeout is an orphan on
       every partition; a tick of 7 cycles would keep the context until 34.9 us. Counters compared.

Context pipeline cases
----------------------

Each counterexample of the pipeline model is a case of the ``contexts`` run. The bench cannot
place a header on a given core cycle, because the input FIFO, the parser and the scanner's
position are not visible at the ports. Each case therefore sweeps the byte lane, the gap between
frames or the arrival time around the critical cycle, on all four partitions. In mode N the frames
of the first three cases are paced to about 1.3 Gb/s, below the rated load, so that egress is not
overloaded while the headers inside a frame still come at the carrier rate.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Stimulus
     - Expected
   * - ``ctx_write_back_burst``
     - 56-byte start fragment and its 8-byte end fragment, then a start fragment of another
       carrier on the same entry 0 to 2 carrier cycles behind (1 to 2 in mode N), in W and N
     - both PDUs delivered, no ``collision``, no ``cell_drop``
   * - ``ctx_headers_four_cycles``
     - 8-byte start and end fragments behind a lead-in packet of 40 to 47 bytes, so the headers
       are one to three words apart in every lane, in W and N. Two PDUs of 24 short continuations
       each (16-byte packets in W, 64-byte in N), alternating in one frame. In N also two PDUs
       of 12 continuations of 18 bytes each in random order in one frame, which the parser
       takes three core cycles apart, so a PDU's next fragment often ends while its write-back
       still waits behind the other PDU's
     - every PDU delivered, no ``orphan``, no ``cell_drop``
   * - ``ctx_end_after_long_start``
     - start fragments of 56, 57, 63, 64, 100 and 200 data bytes, each with its end fragment
       next in the same frame, in W and N
     - every PDU delivered, no ``orphan``
   * - ``ctx_late_fragment_races_timeout``
     - ``TIMEOUT`` 240 ticks of 4 cycles (8 us). 48 start fragments on random entries in one
       frame, then their end fragments one every 240 ns, so that their ages step by 122.5 ns
       from 0.3 us before the timeout to 5.5 us after it, which is more than a scanner sweep
       over these 48 contexts (at most 544 core cycles, 4.5 us). Three rounds at different offsets
     - per partition and round, the ``timeout`` and ``orphan`` counts both equal the raced PDUs
       that were not delivered, ``pdu_ok`` equals those delivered, and no PDU is altered
   * - ``ctx_write_back_meets_scan``
     - ``TIMEOUT`` 30 ticks of 4 cycles. 120 PDUs on random entries, each end fragment
       (239 data bytes) starting about 130 ns before its entry expires and ending about 190 ns
       after it
     - every PDU delivered intact, no ``timeout``, no ``orphan``
   * - ``ctx_fragment_straddles_timeout``
     - ``TIMEOUT`` 4 us. A 3,000-byte continuation that starts 2 us after its start fragment,
       its end fragment, then a complete packet of another carrier
     - PDU delivered, complete packet intact, no ``timeout``

The write-back overrun is the overload side of the write-back burst. In mode N, frames of
one-word packets put the headers two core cycles apart, and each group of three start fragments
followed by a middle fragment of the first holds back the first's write-back until the third
start finds both slots taken. The model lets every fragment of the overrun end in ``cell_drop``
and its later fragments be orphans, and the full-cell check that follows requires every cell of
the dropped fragments to be free again. With a probe on partition 0 in a debug build of the
``contexts`` run (seed 1), each of its eight groups ended in one ``cell_drop``, and the
random-order continuations in mode N came three core cycles apart, with 9 write-backs merged
into their slot while the other slot held the other PDU's pending write-back.

The two timeout races hit their critical cycles by chance, so we measured how often they do with
a probe on the scanner of partition 0 in a debug build of the ``contexts`` run (seed 1). Of the
144 raced end fragments, 6 had their lookup within 6 core cycles of a scanner read of their entry.
Of the 120 end fragments that meet the scan, 8 ended within 6 core cycles of such a read. The
other partitions see their own scanner phases.

Throughput figure
-----------------

The workload runs offer their load for a 3 us warm-up and then for a window of 40 us
(``+window_us`` changes it). The figure is the number of GSE bits (headers, data and CRC fields,
no padding) of the carrier packets that ended inside the window and whose PDUs were delivered
intact, divided by the window. It therefore equals the offered rate when every PDU is carried,
and falls with every PDU lost or corrupted. The limits ask for 12,000 Mb/s in W and 6,000 Mb/s
in N.

Mutants
-------

Sign-off's mutant check on the repaired RTL, in CI on a clean clone of 0e5d7ed, catches 27 of
30 mutants over all modules and 15 of 20 in control logic in ``gse_reasm``, and 28 of 30 and 20
of 20 in ``gse_engine``. One top survivor, bit 0 of a route table entry's label type stuck at 0,
is caught by ``errors`` since the bench gives every page of the packet buffer a PDU of its own
(checked with the mutant made by hand; the check's own draw has not run on that bench yet). The
other survivors change nothing that a port of the engine shows, so no short test can catch them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - scan-side clock of the carrier test mux inverted; its reset synchronizer's first stage
       without reset
     - The scan side of the mux runs only in test mode, which the bench never selects. The scan
       shift simulation covers test mode.
   * - unused lanes of a last data beat not zeroed (``reasm_parser``)
     - The CRC, the cell writes and egress take bytes by count, and the re-encapsulator packs
       by length, so the extra lanes never reach a valid byte lane of ``mod_tdata``.
   * - ``verdict_check_q`` loaded in every cycle but the completing one
     - A packet never completes in the cycle after its decision or after another packet's
       completion, so the value loaded a cycle early is the same.
   * - parser valid term inverted, and the egress queue's term of ``busy`` stuck at 1, in the
       entry gate's activity
     - Both keep the gate open while the partition is idle (or pause the gated domain for one
       cycle). The gated logic keeps its state, so only clock activity and the phase of the
       timeout tick change, and no port rule covers either.
   * - ``header_lookup`` stuck at 1 in the table request
     - It adds table reads at the scanner's index whose data no stage takes.
   * - ``cur_first_q`` without reset
     - It is cleared by the first clock edge after reset and acts only with ``cur_valid_q``,
       which is reset.
   * - egress read FIFO entries without reset (``gse_engine``)
     - Every entry is written before it is read, since the reset count gates each pop and each
       output.

The bench adds, for the mutants that a port does show, an end fragment too short for its CRC at
a frame end (a lookup would free the live context), Total Length above 4,096 bytes on a live
entry (a collision count), short PDUs whose reservations wait while a PDU of another length is
queued behind them (the request length must hold), continuations in random order three core
cycles apart (the merge slot of the write-back queue) and the write-back overrun with the
full-cell check (the chain free on a full queue). At the top it adds two cases:

* In ``reset_min`` all three resets together start from mode N. From one ``core_slow_clk``
  period after the pins fall, ``core_clk_out`` must run at the ``core_fast_clk`` period, which
  needs the rate mux's own reset on both pins (a mux that only followed the cleared
  ``CTRL.rate_n`` would pause for the handover).
* Near the end of ``errors``, 256 orphans on every partition wrap the low byte of each orphan
  counter once, and five reads of ``COUNT_TOP_2`` each meet the route error that wraps it, one
  core cycle later in each round. The carry of a wrapped low byte is then written from the cycle
  before the snapshot to the cycle after it, once through the forwarding branch of the
  snapshot's selection. A second grant of the served counter (``!serve[i]`` stuck at 1) loses
  256 from an orphan count.
* At the start of ``errors``, 65 pages are filled from reset with the decisions held, then a
  one-page PDU and a seven-page PDU come from partition 0. The first is dropped and a
  three-page PDU follows, so its chain runs from the freed page to a page above the held ones
  (pages 73, 65 and 74 as the store allocates them). A wrong link bit of the page table shows
  as foreign data in that PDU.

Coverage
--------

Sign-off's coverage check counts the RTL lines and branches (both arms of every ``if`` and
``?:``, every case item) that the eleven runs reach, with the instances of a module counted as
one. The partition is measured where it stands in the top, as ``dut.u_reasm0``. Both levels are
above the 90% bar:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``gse_reasm``
     - 99.32% (1,163 of 1,171)
     - 97.26% (461 of 474)
   * - ``gse_engine``
     - 99.52% (2,472 of 2,484)
     - 98.26% (959 of 976)

The figures come from ``signoff run --only coverage`` at both levels on a clean checkout of
the bench at 67b972e with the RTL of d33ef65. Four cases were added for branches that no run
reached before. They are frames that end inside a header (the parser's cut-header branch), all
128 pages in use (the spare page taken with the free map empty), counter reads back to back in
mode N (a request that waits for the acknowledge of the read before it to fall) and the
write-back that leaves its slot as the next is queued.

What is left is code that no input of the engine reaches:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Code
     - Why no input reaches it
   * - ``reasm_context.sv:811-813``, ``840``, ``850``, ``873``, ``874`` (second write slot)
     - The second slot writes the first data word beside the prefix or segment word in the
       packet's first cycle. The header reaches that cycle four cycles after the parser emits
       it, while the parser emits the first data beat at least one cycle after the header and
       the delay line adds four, so the beat always comes one cycle later.
   * - ``reasm_egress.sv:401`` (segment state behind the prefix)
     - It needs a PDU whose first fragment stored no data, but a start fragment or complete
       packet without data is a length error.
   * - ``reasm_egress.sv:407`` (segment word of zero bytes)
     - A later fragment without data stores no segment word.
   * - ``reasm_scanner.sv:78`` (a free that waits)
     - The context unit answers every free in the cycle of its request, with done or refused.
   * - ``gse_reencap.sv:349`` (a middle fragment that ends in the head word)
     - A middle fragment always opens a frame of at least 64 bytes (the smallest ``PAYLOAD_b``)
       and leaves at least 58 PDU bytes, so neither its data nor the rest of the PDU is within
       13 bytes.
   * - ``gse_reencap.sv:540`` (a prefix word alone)
     - The packet buffer reads the first two words of every PDU as one pair, and every PDU has
       a data word.
   * - ``gse_apb_regs.sv:373``, ``gse_reencap.sv:466``, ``reasm_egress.sv:448``,
       ``reasm_scanner.sv:84`` (default arms)
     - The state registers take only the listed codes.
   * - ``gse_reset_sync.sv:23`` (reset in test mode)
     - The bench holds ``test_mode`` low. The scan shift simulation covers test mode.

What is not checked
-------------------

* Scan shift and ``test_mode``, which the scan shift simulation covers.
* The order in which the engine serves the beams, beyond the rule that a fragmented PDU's beam
  comes next.
* Cycle timing inside the engine, such as the 6-cycle lookup bound, which the RTL assertions
  check. The context pipeline cases reach their critical cycles by sweeping, not by
  construction.
* Clock gating as such. The ``idle`` run only checks that gated partitions wake and lose
  nothing.
