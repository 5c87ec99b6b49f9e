Protocol models
===============

The fragment protocol and the context pipeline of ``gse_reasm`` are checked in two Murphi
models, ``model/fragments.m`` and ``model/pipeline.m``, with the Rumur model checker (Debian
package ``rumur``). ``make model`` generates the checkers into ``build/model/``, compiles them
with ``-O2 -mcx16`` and runs both. It fails on any property violation, on a deadlock and on a
cover point that is never reached. The models are not part of CI.

Both models use the smallest sizes at which requests meet on one resource: two carriers whose
fragment IDs hash to one context entry, a table of two entries, three cells and two PDUs per
carrier between idle points. A packet may be lost at any point (a header error or a frame cut),
so orphans, restarts and length errors arise by themselves. Fields that are idle are undefined,
which keeps the state count small.

Both models check the same properties:

* Ownership. Every cell is either on the free list or held by exactly one owner (a context, the
  fragment in flight or a PDU waiting for egress), and a free cell holds no data.
* Data. A PDU read by egress consists exactly of its own fragments, in order, with nothing
  before, between or after them.
* Order. A carrier's PDUs leave in the order sent, each at most once. The pipeline model also
  checks that every lookup decides on the context state left by all earlier packets.
* Deadlock. Every reachable state has a successor that changes it, and at every idle point all
  cells are free. The fragment model also checks that every state can reach an idle point.

The running CRC-32 is modelled as an ideal check of the fragment stream, so a PDU that reaches
egress has passed the CRC only if its fragments were appended in order. The data check reads
the cells, not the stream, which is how a cell freed under a live fragment shows up.

Fragment model
--------------

``model/fragments.m`` follows the messages. A packet is a start fragment, a continuation, an
end fragment or a complete packet. Its lookup, its data and its write-back are separate steps,
and the scanner can free an expired context between any two of them. Every combination of
packet and entry state has a stated decision (new, restart, collision, match, orphan), and a
write-back that finds the entry in a state it does not expect is an error. Timeouts are free:
any valid entry can expire after its last write-back, and a late fragment races the scanner.

What it leaves out:

* Each fragment takes exactly one cell, so cell boundaries inside a fragment are not covered.
* Time is not modelled, so entries can expire in any order.
* Event counters and the egress handshake are not modelled.
* A PDU that runs out of cells keeps its context, marked as dropping, until its end fragment or
  the timeout, and its later fragments match and are discarded. The design drops that context at
  once, and those fragments are orphans.

Pipeline model
--------------

``model/pipeline.m`` advances one core cycle per clock rule, with every register of the context
pipeline, the context table as a single-port SRAM, the link table, the free list and the egress
queue. A header enters the address register, the SRAM is read in the next cycle, the read data
are valid two cycles later, and the tag compare and bypass register the decision at the end of
that cycle. With the parser's header register this is 5 cycles from the FIFO read, inside the
6-cycle bound. Data beats follow the decision, one a cycle. The entry is written back through a
two-slot write-back queue when the fragment ends.

The SRAM port is taken in this order of priority:

#. the lookup read
#. the oldest write-back, unless a lookup of its index is in its read cycle or the cycle after
#. a pending scanner free
#. a scanner read, one index at a time, three cycles per index

Fragments last 1, 2 or 7 beats. Seven beats is longer than a full scan of the two-entry table
(six cycles), so a fragment can straddle its own timeout. Headers come at least 3 cycles apart.
The shortest packet that the specification handles back to back (16 bytes in mode W) gives
4.8 cycles, and we check one cycle closer so that the second write-back slot is used.

What it leaves out:

* The FIFO, the parser and the CRC verdict latency. The model starts at the address register.
* Continuation fragments. PDUs have at most two fragments, because three took the state count
  past 150 million (see below).
* One fragment ID per carrier, so entry 1 is never used and only the scanner reads it.
* A fragment takes one cell at its first beat, and a chain joins the free list in one step.
* Write-back queue overflow. At 3 cycles between headers the queue never overflows, and the
  model treats an overflow as an error, not as the cell drop of the specification.
* The 16-bit timestamp wrap.
* The dropped context of a PDU that runs out of cells, which the model keeps as in the fragment
  model.

Sizes and runs
--------------

All runs use four threads. The figures are from the runs made when the models were written,
and one full ``make model`` took 2 min 39 s including generation and compilation.

.. list-table::
   :header-rows: 1

   * - Model
     - Carriers, fragment IDs, entries, cells
     - PDU length, fragment beats
     - States
     - Time
     - Memory
   * - fragments
     - 2, 2 each, 2, 3
     - 1 to 3 fragments, one step
     - 6,698,948
     - 131 s
     - 453 MB
   * - pipeline
     - 2, 1 each, 2, 3
     - 1 to 2 fragments, 1, 2 or 7 beats
     - 2,839,798
     - 36 s
     - 215 MB

The first pipeline model had PDUs of up to three fragments and headers 2 cycles apart. Its
safety search covered 152 million states without an error in 1,738 s and 14 GB, and the liveness
pass that followed did not finish, so it was stopped. The model was cut to two-fragment PDUs,
the carriers were made symmetric and the liveness property was dropped from it. The header
spacing went from 2 to 3 cycles when the write-back was made to wait for a lookup of its index
(see below).

What the models found
---------------------

The fragment model found no fault in the decisions below. The pipeline model found five, each
as a counterexample in the run named. Each fix is a switch in the model (a constant that
defaults to true), and ``make -f model/model.mk model-fault MODEL_FAULT=<switch>`` turns it off
and passes only when the checker then finds a counterexample.

.. list-table::
   :header-rows: 1

   * - Run
     - Counterexample
     - Fix
   * - ``WRITE_BACKS`` set to 1
     - A 7-beat start fragment ends one cycle before its 1-beat end fragment. A start fragment
       of the other carrier on the same index, 3 cycles behind, first takes the port and then
       blocks the write. The end fragment's write-back finds the register full (16 steps).
     - Two write-back slots. They suffice at 3 cycles between headers and one slot suffices at
       4. At 2 cycles both slots fill (19 steps), which the specification counts as overload.
   * - ``WRITE_WAITS_FOR_LOOKUP`` off
     - A start fragment's write-back is written in the cycle after the end fragment's lookup
       read. The read data are old, the queue no longer holds the entry, and the end fragment is
       an orphan (10 steps).
     - A write-back waits while a lookup of its index is in its read cycle or the cycle after.
   * - ``BYPASS_FROM_FRAGMENT`` off
     - The end fragment's header follows a 7-beat start fragment at once. Its decision falls in
       the start fragment's last beat, before the write-back exists, and it is an orphan
       (19 steps).
     - The bypass also takes the fragment in flight. Its valid flag and tag after the write-back
       are known from its decision.
   * - ``LOOKUP_CANCELS_FREE`` off
     - The scanner decides to free an expired entry, and the late end fragment's lookup reads
       it before the free is written. The free then lands under a matched fragment (16 steps).
     - A lookup of an index cancels a pending free of it.
   * - ``SCANNER_SNOOP`` off
     - The scanner reads an expired entry, and the end fragment's write-back (entry freed, PDU
       to egress) is written during the scanner's read latency. The scanner then frees the old
       chain, which egress holds (13 steps).
     - A write-back to the index that the scanner is reading replaces the scanner's read data.
   * - ``SCANNER_SKIPS_IN_FLIGHT`` off
     - The end fragment is in flight when its entry expires, and the scanner frees the entry
       and its cells under it (14 steps). The fragment model gives the same fault in 13 steps
       as a cell held twice.
     - The scanner skips the index of every lookup stage, of the fragment in flight and of every
       pending write-back.

Decisions
---------

These rules were needed to close the models, and the RTL must follow them:

* The lookup never reads the timestamp. An entry is live until the scanner frees it, so a late
  fragment whose lookup comes first continues its PDU, and one whose lookup comes after the
  free is an orphan.
* A collision keeps the existing context. The new start fragment is dropped, and the rest of
  its PDU are orphans.
* A restart frees the old chain when the new start fragment takes the entry.
* A PDU that runs out of cells is dropped with its context and its cells, as any failed PDU is.
  The next lookup is decided no earlier than the last cycle of the fragment ahead of it, so the
  bypass from the fragment in flight takes the valid flag from that fragment's outcome.
* An end fragment frees its entry whatever the verdict. Length is checked before the CRC.
* The timestamp is written with the write-back, at the end of the fragment.
* A continuation takes its working copy (tail, bytes received, CRC) at its first data beat, from
  the youngest write-back slot of its index or else from the SRAM.
* The bypass order is the fragment in flight, then the youngest write-back slot, then the SRAM
  data.

Testbench cases
---------------

Each counterexample becomes a directed case of the top testbench. Times are core cycles between
the FIFO reads of the two headers.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - ``ctx_write_back_burst``
     - A 56-byte start fragment, its 8-byte end fragment and a start fragment of another carrier
       with the same index, each header 3 cycles after the one before (a FIFO backlog in mode N)
     - First PDU delivered, second context opened (no ``collision``), no ``cell_drop``
   * - ``ctx_headers_four_cycles``
     - 8-byte start and end fragments of one PDU, headers 4 cycles apart in mode W, and 3 cycles
       apart from a FIFO backlog in mode N
     - PDU delivered, no ``orphan``
   * - ``ctx_end_after_long_start``
     - A start fragment of 56 data bytes or more, its end fragment next in the same frame
     - PDU delivered, no ``orphan``
   * - ``ctx_late_fragment_races_timeout``
     - End fragment whose header leaves the FIFO within 4 cycles of the scanner reading its
       expired entry, at each offset
     - Either ``timeout`` and the end fragment an ``orphan``, or the PDU delivered, never both
       and never foreign bytes
   * - ``ctx_write_back_meets_scan``
     - End fragment ending as the scanner reads its expired entry, at each offset
     - PDU delivered intact, no ``timeout``
   * - ``ctx_fragment_straddles_timeout``
     - Continuation longer than a full scan (3,000 bytes) that starts 2 us before the timeout,
       then a complete packet from another carrier
     - PDU delivered, complete packet intact, no ``timeout``
