GSE engine interface
====================

This note gives what is seen at the ports and registers of ``gse_engine`` and of its partition
``gse_reasm``. The packet format is that of ETSI TS 102 606-1, "Generic Stream Encapsulation
(GSE); Part 1: Protocol", clause 4.2, and the CRC-32 is the one of ISO/IEC 13818-1, Annex B.
Byte k of every data bus sits in bits [8k+7:8k], and byte 0 is the first on the wire. Multi-byte
GSE fields are big-endian on the wire, so a 16-bit protocol type is {byte 0, byte 1}.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 18 36

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``dmd0_clk`` .. ``dmd3_clk``
     - in
     - 1
     - -
     - carrier clock of partition p, 50 MHz
   * - ``dmd_rst_n``
     - in
     - 1
     - async
     - carrier-side reset, active low
   * - ``carP_tvalid``
     - in
     - 1
     - ``dmdP_clk``
     - carrier word valid (P = 0..3)
   * - ``carP_tdata``
     - in
     - 64
     - ``dmdP_clk``
     - carrier word
   * - ``carP_tkeep``
     - in
     - 8
     - ``dmdP_clk``
     - byte valid
   * - ``carP_tlast``
     - in
     - 1
     - ``dmdP_clk``
     - last word of a carrier frame
   * - ``carP_tid``
     - in
     - 3
     - ``dmdP_clk``
     - carrier within the partition (carrier 8P + tid)
   * - ``rtr_desc_valid``
     - out
     - 1
     - core
     - descriptor beat valid
   * - ``rtr_desc_ready``
     - in
     - 1
     - core
     - router takes the beat
   * - ``rtr_desc_data``
     - out
     - 64
     - core
     - descriptor beat
   * - ``rtr_route_valid``
     - in
     - 1
     - core
     - route decision valid
   * - ``rtr_route_ready``
     - out
     - 1
     - core
     - engine takes the decision
   * - ``rtr_route_data``
     - in
     - 64
     - core
     - route decision
   * - ``mod_tvalid``
     - out
     - 1
     - core
     - modulator beat valid
   * - ``mod_tready``
     - in
     - 1
     - core
     - modulator takes the beat
   * - ``mod_tdata``
     - out
     - 128
     - core
     - 16 bytes of a frame
   * - ``mod_tkeep``
     - out
     - 16
     - core
     - byte valid
   * - ``mod_tlast``
     - out
     - 1
     - core
     - last beat of a frame
   * - ``mod_tdest``
     - out
     - 3
     - core
     - beam of the frame
   * - ``apb_clk``
     - in
     - 1
     - -
     - APB clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer end, error
   * - ``core_fast_clk``
     - in
     - 1
     - -
     - 120 MHz core clock (mode W)
   * - ``core_slow_clk``
     - in
     - 1
     - -
     - 60 MHz core clock (mode N)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``core_clk_out``
     - out
     - 1
     - -
     - rate-muxed core clock for the router and the modulator
   * - ``scan_clk``
     - in
     - 1
     - -
     - scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk``, resets follow their pins
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - chain outputs

``core_clk_out`` carries the selected core clock to the router and the modulator. Its insertion
delay from the selected core clock port, rising edge, on the routed top of
engine-route-21, the clean build of ``make signoff`` with its clock pin move and metal patch, with
extracted parasitics (``scripts/clock_out_latency.tcl``; engine-route-20 read 0.955 ns,
engine-route-19 0.946 ns, engine-route-17 0.959 ns and
engine-route-10 1.122 ns at the slow corner, the latter before the clock muxes' side
cells moved behind their own buffer):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func_w (from ``core_fast_clk``)
     - 0.959 ns
     - 0.602 ns
     - 0.396 ns
   * - func_n (from ``core_slow_clk``)
     - 0.965 ns
     - 0.606 ns
     - 0.398 ns

The budgets of the core ports count from the clock at the engine's port registers, not from
``core_clk_out``. That arrival is 4.29 ns on average for the top's registers at the slow corner in
func_w, in the flat clock tree check of engine-route-20 (flat-14 in the runs table). The router's
and the modulator's registers must be balanced to it, which takes about 3.3 ns of tree after
``core_clk_out`` at the slow corner. A register clocked at ``core_clk_out`` itself would lose
that time, which in mode W is the whole 40% of the router's budget.

Chains 4p to 4p+3 belong to partition p, and chains 16 to 19 to the top's own logic.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``dmd_clk``, ``dmd_rst_n``
     - in
     - 1
     - carrier clock and raw reset pin (own synchronizer)
   * - ``car_tvalid``, ``car_tlast``
     - in
     - 1
     - carrier stream, ``dmd_clk``
   * - ``car_tdata``
     - in
     - 64
     - carrier stream, ``dmd_clk``
   * - ``car_tkeep``
     - in
     - 8
     - carrier stream, ``dmd_clk``
   * - ``car_tid``
     - in
     - 3
     - carrier stream, ``dmd_clk``
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core tree (already rate- and test-muxed) and raw reset pin (own synchronizer)
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains of the partition
   * - ``cfg_timeout``
     - in
     - 16
     - context timeout in ticks, quasi-static
   * - ``cfg_tick_div``
     - in
     - 16
     - core cycles per tick at the current rate, quasi-static
   * - ``egr_req_valid``
     - out
     - 1
     - reservation request
   * - ``egr_req_length``
     - out
     - 13
     - PDU data bytes, 1 to 4,096
   * - ``egr_req_label_type``
     - out
     - 2
     - 00 six-byte, 01 three-byte, 10 none
   * - ``egr_req_ready``
     - in
     - 1
     - pages reserved, request taken
   * - ``egr_wr_valid``
     - out
     - 1
     - buffer word valid
   * - ``egr_wr_data``
     - out
     - 64
     - buffer word
   * - ``egr_wr_last``
     - out
     - 1
     - last word of the PDU
   * - ``egr_wr_ready``
     - in
     - 1
     - top takes the word
   * - ``evt_pulse``
     - out
     - 8
     - one-cycle event pulses (see Events)

Every partition output comes from a register and every input goes to a register. The receiver
of each valid/ready link keeps a skid buffer, because ready comes from a register on the far
side.

For each verified PDU of L bytes the partition raises ``egr_req_*`` and holds it until
``egr_req_ready``. It then writes exactly 1 + ceil(L/8) words on ``egr_wr_*``. Word 0 is the
prefix word, and PDU byte 0 is in byte 0 of word 1. The unused bytes of the last word are zero,
and ``egr_wr_last`` marks the last word. ``egr_req_ready`` is a one-cycle grant: the partition
registers it at its pin, so ``egr_req_valid`` stays high in the cycle after the grant, and the top
ignores the request from the grant until that PDU's last word is taken. The next request is
raised at least two cycles after the last word of the previous PDU was taken.

.. list-table:: Prefix word
   :header-rows: 1

   * - Bytes
     - Content
   * - 0-1
     - protocol type, byte 0 the high byte
   * - 2-7
     - label as on the wire: 6-byte label in bytes 2-7, 3-byte label in bytes 2-4 with bytes 5-7
       zero, no label with bytes 2-7 zero

Carrier input
-------------

A carrier frame is one run of ``carP_tvalid`` up to and including the word with ``carP_tlast``.
Its words arrive on consecutive ``dmd_clk`` cycles, and there is no TREADY. All words of a frame
carry the same ``carP_tid``. ``carP_tkeep`` is all ones except on the last word, where it is
contiguous from lane 0. The engine does not check these rules.

GSE packets lie back to back inside a frame and never cross its end. A packet cut by the frame
end is dropped and counts as a length error. A packet whose first four bits are zero
(S=0, E=0, LT=00) is padding, and the rest of the frame is dropped. The shortest packet handled
back to back at the full carrier rate is 16 bytes in mode W and 64 bytes in mode N. A longer run
of shorter packets can fill the partition's input FIFO. The frame is then cut at the first word
that finds the FIFO full: the packets before it are taken, the packet running into the cut counts
one ``length_error`` (none if it is padding), and the rest of the frame is dropped uncounted, as
the specification's Cut frames section gives. A frame that begins while the cut's end marker
still waits for a free entry is dropped whole under the same marker and is not counted. The engine carries its rated load (3.0 Gb/s per partition in W, 1.5 Gb/s in N) for every PDU of 80 bytes or
more.

Accepted packets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Size
     - Present when
     - Use
   * - S, E, LT, GSE_Length
     - 2 bytes
     - always
     - S bit 15, E bit 14, LT bits 13:12, GSE_Length bits 11:0 (bytes after these two)
   * - Fragment ID
     - 1 byte
     - not (S=1 and E=1)
     - context key with the carrier
   * - Total Length
     - 2 bytes
     - S=1, E=0
     - protocol type + label + PDU data bytes
   * - Protocol Type
     - 2 bytes
     - S=1
     - into the prefix word
   * - Label
     - 6, 3 or 0 bytes
     - S=1 and LT = 00, 01 or 10
     - into the prefix word
   * - PDU data
     - rest
     - always
     - into cells
   * - CRC-32
     - 4 bytes
     - S=0, E=1
     - checked against the running CRC

LT=11 (label re-use) takes the label and label type of the previous packet with S=1 in the same
frame, and a packet with LT=11 that has none before it is dropped as a length error. The label
type of a continuation or end fragment is ignored. Extension headers are not parsed, so every
byte after the label is PDU data. The PDU length (Total Length less protocol type and label) is
1 to 4,096 bytes, and a start fragment with a longer PDU is dropped as a length error. A start
fragment or complete packet without data, or a packet whose GSE_Length does not cover its own
header fields and CRC, is dropped as a length error. A continuation or end fragment may carry no
data (an end fragment then carries only the CRC). A header whose GSE_Length does not cover its
own fields and CRC, or a start packet with LT=11 and no S=1 packet before it in the frame, drops
the rest of the frame. Every other length error drops only its packet. A start fragment with label
re-use sends no label, so its Total Length and the CRC count no label bytes. A restart cut by the
frame end counts ``restart`` and ``length_error``, and the old context is lost with the new one.
A collision or an orphan cut by the frame end counts only ``length_error``.

The CRC-32 uses the polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final
inversion. It covers Total Length, protocol type, label (as sent in the first fragment) and every
PDU data byte, in wire order, and is appended big-endian.

Router links
------------

``rtr_desc`` carries one descriptor in two beats, beat 0 first, for each PDU whose last word is
in the packet buffer.

.. list-table:: Descriptor beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - handle
   * - [7]
     - 0
   * - [20:8]
     - PDU data length in bytes, 1 to 4,096
   * - [22:21]
     - label type: 00 six-byte, 01 three-byte, 10 none
   * - [23]
     - 0
   * - [25:24]
     - source partition
   * - [31:26]
     - 0
   * - [47:32]
     - protocol type
   * - [63:48]
     - 0

.. list-table:: Descriptor beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - [47:0]
     - label as on the wire, byte 0 in [7:0], unused bytes 0
   * - [63:48]
     - 0

.. list-table:: Route decision (``rtr_route_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - handle
   * - [7]
     - 0
   * - [10:8]
     - beam
   * - [15:11]
     - 0
   * - [16]
     - drop
   * - [63:17]
     - 0

A descriptor is outstanding from the cycle in which its beat 0 is first valid on the pins until
its decision is taken. Decisions may come in any order. A decision with drop set frees the PDU's
pages and counts a route drop. Any other decision puts the beam descriptor on the beam's queue.
A decision naming a handle without an outstanding descriptor is ignored and counts a route
error. Bits marked 0 are ignored on input. A core reset clears every outstanding descriptor, and
handles are given out again from the start, so the router must discard the decisions that it
holds when ``core_rst_n`` is asserted.

Beam queue descriptor
---------------------

Each beam has a queue of ``BEAM_QUEUE_DEPTH`` descriptors, 4 in the engine as built.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - handle
   * - [19:7]
     - PDU length in bytes
   * - [21:20]
     - label type
   * - [31:22]
     - 0

Modulator stream
----------------

Each beat carries 16 bytes, byte k in [8k+7:8k]. ``mod_tkeep`` is contiguous from lane 0 and all
ones except on the ``mod_tlast`` beat. A frame is one run of beats ending in ``mod_tlast``, all
for the beam on ``mod_tdest``. Beats of a frame may be separated by cycles without
``mod_tvalid``.

A frame holds GSE packets back to back in the format of clause 4.2 and is at most the beam's
``PAYLOAD_b`` bytes. A packet with S=1 carries the label type as stored (00, 01 or 10, never
re-use), and every packet with S=0 carries LT=11, so that a middle fragment is never read as
padding. The frame rules are:

* A PDU that fits whole in the room left, and whose packet is at most 4,097 bytes (GSE_Length
  is 12 bits), goes as one packet with S=1, E=1.
* Otherwise the PDU is fragmented. The first fragment (S=1, E=0) carries the fragment ID, Total
  Length, protocol type and label. Middle fragments (S=0, E=0) carry the fragment ID. The last
  fragment (S=0, E=1) carries at least one data byte and the whole CRC-32, which is computed
  afresh as on input.
* The fragment ID comes from an 8-bit counter per beam, reset to 0 and advanced for each
  fragmented PDU.
* A fragmented PDU continues in the next frame of the same beam, which is sent next.
* A frame ends when the room left is less than the next packet's header plus one data byte, or
  when its beam's queue is empty. A frame may therefore be shorter than ``PAYLOAD_b``, and the
  modulator pads it.
* Beams are served round-robin from frame to frame.
* A frame's beam and its end are decided when the re-encapsulator plans the packet concerned,
  which can be up to two packets and five beats ahead of the beat on ``mod_tdata``. A frame
  takes ``PAYLOAD_b`` when its first packet is planned.

APB registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47534531
     - engine identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``rate_n``: 0 mode W (``core_fast_clk``), 1 mode N (``core_slow_clk``)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x2
     - [0] rate in effect at the mux (synchronized), [1] a core-side update or field sweep in
       progress (1 after reset until the first sweep ends)
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 1000
     - [15:0] context timeout in ticks
   * - 0x010
     - ``TICK_W``
     - RW
     - 120
     - [15:0] core cycles per tick in mode W (1 us)
   * - 0x014
     - ``TICK_N``
     - RW
     - 60
     - [15:0] core cycles per tick in mode N (1 us)
   * - 0x020 + 4b
     - ``PAYLOAD_b``
     - RW
     - 1000
     - [12:0] frame payload bytes of beam b (0..7), 64 to 7,274
   * - 0x100 + 0x20p + 4e
     - ``COUNT_p_e``
     - RO
     - 0
     - [31:0] count of event e of partition p (0..3), wraps
   * - 0x180 + 4k
     - ``COUNT_TOP_k``
     - RO
     - 0
     - [31:0] count of top event k (0..4), wraps

Unused bits read 0 and are ignored on write, except in the range check of ``PAYLOAD_b`` below.
Every other address in 0x000 to 0xFFF is unmapped.

APB behaviour
~~~~~~~~~~~~~

A transfer is decoded from its setup phase one ``apb_clk`` cycle behind the pins, so every
transfer has at least one wait state. The access phase ends as follows:

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``pready``
     - ``pslverr``
   * - read of ``ID``, ``CTRL``, ``STATUS``, ``TIMEOUT``, ``TICK_*``, ``PAYLOAD_*``
     - second access cycle
     - 0
   * - write of ``CTRL``
     - second access cycle, ``rate_n`` goes to the mux at once
     - 0
   * - write of ``TIMEOUT``, ``TICK_*``, ``PAYLOAD_*``
     - when the core side has taken the value
     - 0
   * - read of a counter
     - when the core side has returned a snapshot of that counter
     - 0
   * - write of a read-only register, of an unmapped address, or of ``PAYLOAD_b`` whose 32-bit
       value is outside 64 to 7,274
     - second access cycle, no effect
     - 1
   * - read of an unmapped address
     - second access cycle, ``prdata`` 0
     - 1

A transfer whose setup phase falls in the first ``apb_clk`` cycle after ``apb_rst_n`` rises ends
one cycle later than the table gives. A core-side write or counter read waits while the core
clock is paused or the core is in reset, so its wait is not bounded by the APB side alone. After
either domain leaves reset, the APB side sends every core-side field again, and ``STATUS[1]``
reads 1 until it is done. Reads of ``TIMEOUT``, ``TICK_*`` and ``PAYLOAD_*`` return the APB copy,
which the core side holds once ``STATUS[1]`` is 0. Rate switches must be at least 1 us apart.

Events and counters
-------------------

.. list-table::
   :header-rows: 1

   * - ``evt_pulse`` bit / counter e
     - Event
   * - 0 ``pdu_ok``
     - a PDU passed its checks and went to egress (complete packets included)
   * - 1 ``crc_error``
     - an end fragment's CRC-32 did not match
   * - 2 ``length_error``
     - a PDU or packet was dropped for its length: cut by the frame end or by a full input FIFO,
       too long, more or fewer bytes than Total Length, a header that drops its frame
   * - 3 ``orphan``
     - a continuation or end fragment found no context with its key
   * - 4 ``collision``
     - a start fragment found its index held by another key and was dropped
   * - 5 ``restart``
     - a start fragment found a context with its own key, which was replaced
   * - 6 ``timeout``
     - the scanner freed a context
   * - 7 ``cell_drop``
     - a PDU was dropped because no cell was free, its partition already held the most verified
       PDUs, or its fragment found the write-back queue full

.. list-table::
   :header-rows: 1

   * - Counter k
     - Event
   * - 0
     - descriptor sent (beat 1 taken by the router)
   * - 1
     - route decision with drop
   * - 2
     - route decision for a handle without an outstanding descriptor
   * - 3
     - frame sent (``mod_tlast`` beat taken)
   * - 4
     - PDU sent (its last packet's end entered the output stage, so it is in one of the next three
       beats not yet taken)

Each counter counts one per event, and events of several partitions in one cycle are all
counted. A snapshot holds the counter's value before the cycle in which it is taken, so an event
in that cycle appears in the next read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Resource
     - Outcome
   * - context entry, lookup and write-back
     - A lookup of an index whose write-back is pending takes the pending state by bypass. The
       younger of two pending write-backs wins.
   * - context entry, lookup and scanner
     - A lookup cancels a free of its index that has not taken effect, and no timeout is
       counted. A free that took effect first makes the lookup see no context (new or orphan).
       The scanner never frees the index of a lookup, of the packet being received or of a
       pending write-back.
   * - context entry, two keys
     - Fragments reach the table in carrier arrival order within a partition. The first start
       fragment to open the index keeps it, and a later one with another key is a collision.
   * - cell
     - A cell is on exactly one chain or on the free list. A freed chain is allocatable from
       the cycle after it joins the list. An ingress write takes its bank before an egress read.
   * - page
     - Requests are granted oldest first, and simultaneous requests by partition number, lower
       first. A page released in a cycle counts for grants from the next cycle. A page is
       written only by the partition that reserved it and freed once, after its PDU is read or
       dropped.
   * - bank slot
     - The reader takes the banks of its next two words. Writers share the rest round-robin per
       bank. The order of writes of one PDU across banks is free, and the descriptor follows its
       last word.
   * - beam queue
     - A push and a pop in one cycle are both done. A decision for a full queue waits, with
       every decision behind it, and ``rtr_route_ready`` falls once the two port entries are
       full. A beam whose stream is stalled therefore takes its queue of 4, the PDUs that the
       re-encapsulator has already taken off it, the waiting decision and the two port entries
       before ``rtr_route_ready`` falls. The re-encapsulator takes PDUs until its packet queue
       and output stages are full, so how many it holds depends on their length.
   * - route decisions, same handle
     - The first decision takes the descriptor. A second one for the same handle counts a route
       error and is ignored, also when it follows in the next cycle, as long as no new descriptor
       with that handle is outstanding. A handle is reused once its pages are freed, and a
       decision repeated after the new descriptor's beat 0 is on the pins applies to the new
       PDU, so the router must not repeat a decision.
   * - route decision and descriptor, same cycle
     - A decision taken in a cycle before beat 0 of the descriptor with its handle is first valid
       on the pins, and one still waiting in a port entry when that happens, counts a route
       error and is ignored. The decision taken in the first cycle with beat 0 on the pins
       applies.
   * - APB write and core update
     - The core side uses the new value from the cycle after it takes it. A frame of the beam
       that was planned before then keeps the old ``PAYLOAD_b``, also when it begins after the
       write has ended, and every frame planned later uses the new one. Which packet first sees
       a new ``TIMEOUT`` or ``TICK_*`` is free. A write during a field sweep completes after the
       sweep.
   * - counter read and increment
     - The snapshot holds the count before the cycle in which it is taken.
   * - carrier words and reset
     - Words that arrive while the carrier side is in reset are lost, and so is the rest of a
       frame running when it leaves reset.
