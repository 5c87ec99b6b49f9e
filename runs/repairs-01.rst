repairs-01: four RTL defects, their bench cases and repairs
==========================================================

Four defects were found in simulation after the layouts of ad79ee3. Each now has a case in the
bench, written from the documents through the ports alone, that fails on ad79ee3's RTL and passes
on the repaired RTL (bench at 9cba7cf; RTL at 1462237).

==============================  =======================  =======================================================
Defect                          Bench case               On ad79ee3's RTL
==============================  =======================  =======================================================
route decision taken the cycle  ``backpressure``,        ``modulator: beam 0: unexpected PDU 0 ...``: the decision
before beat 0 applied to it     twelve raced PDUs        taken before beat 0 routed the PDU
mode N loses PDUs on            ``workload_n``, one      ``20 of 344 PDUs of 80 bytes in 7,274-byte frames
7,274-byte frames               7,274-byte frame on      lost``, ``cell_drop`` 4 to 6 a partition
                                each partition at once
APB reset during a field        ``reset_alone``, eight   ``partition 0 counted 9 timeouts while APB resets cut
write clears a core field       cut writes               field writes``, PDUs lost
input FIFO overwrites unread    ``errors``, frames that  assertion ``fifo_no_overflow``; without assertions a
entries                         outrun the parser        PDU with wrong data and a descriptor of a 673-byte PDU
                                                         that no carrier sent
==============================  =======================  =======================================================

Mode N, long frames
-------------------

Every drop was counted as ``cell_drop`` because a partition's queue of verified PDUs was full,
while the packet buffer kept most of its pages free. The route table of one entry per handle
(so that a full beam queue no longer holds the descriptor link after 16 descriptors) and two
descriptor records per partition brought the loss from 20 to 13 of 344 PDUs (bench at bae5fba
with 9a2282a's router interface). A profile of the partitions' egress showed the reader holding
two banks in each of its cycles and the writers sharing about 2.1 words a cycle, so each
partition handed over an 80-byte PDU in 20 to 21 cycles against one every 12.6 cycles arriving,
and ended the frame with 36 to 37 PDUs waiting against a hold of 32 (specification, Frame
bursts). With the hold at 64 (11db6a7) every PDU is carried. A trial in which the reader left the
banks to the writers every other cycle cut the loss to 15 of about 1,740 in a longer run and was
not kept.

The route table adds about 4,900 cells to the router interface (2,195 to 7,107 in a Yosys
estimate at the typical corner, 0.13 mm2), and the hold of 64 adds 32 entries of 46 bits to each
partition. Neither has been laid out.

Bench
-----

``signoff run signoff/gse_engine.toml --only design,bench`` with the bench of 9cba7cf:

* on ad79ee3's RTL: 17 of 21 items; ``backpressure``, ``workload_n``, ``reset_alone`` and
  ``errors`` fail with the lines in the table above. The runs took 52 s in all on a loaded
  machine, over the 40 s that the sign-off tool advises for gate-level simulation and mutants.
* on the repaired RTL, in CI on a clean clone of 0e5d7ed (``.ci/run``, empty HOME, 55 minutes on
  a loaded machine): the bench passes 21 of 21 items at the top and 16 of 16 at the partition
  (throughput 12,367 Mb/s in W and 6,396 Mb/s in N, the long-frame case carried whole),
  coverage 99.5% of lines and 98.3% of branches at the top, 99.3% and 97.3% in the partition,
  and the mutants pass at both levels: the top 28 of 30 and 20 of 20 in control logic, the
  partition 27 of 30 and 15 of 20. The runs took 59 s (top) and 67 s (partition) in all.

Survivors, each still without a test that catches it:

==========  ===============================================================================
Level       Survivor
==========  ===============================================================================
top         ``gse_router_if.sv:367``: bit 0 of the route table's label type of entry 54 stuck
            at 0
top         ``reasm_egress.sv:312``: ``u_reasm2.u_egress.fifo_q`` never reset
partition   ``gse_clock_mux.sv:76``: ``u_dmd_scan_rst_sync.clk`` inverted at the carrier test
            mux's scan-side gate
partition   ``reasm_parser.sv:212``: ``beat_count[3]`` stuck at 1 in ``4 < beat_count``
partition   ``reasm_context.sv:1027``: ``complete_now`` inverted in the verdict check
partition   ``gse_reset_sync.sv:12``: ``u_dmd_scan_rst_sync.stage1_q`` never reset
partition   ``reasm_egress.sv:493``: ``queue_count_q != 0`` stuck at 1 in ``busy``
partition   ``gse_reasm.sv:183``: ``prs_hdr_valid | prs_dat_valid`` inverted in ``active``
==========  ===============================================================================

Not run on the repaired RTL: gate-level simulation, equivalence, crossings and every layout
check, since it has not been synthesized for sign-off or laid out.
