// Re-encapsulator: cuts routed PDUs into GSE packets and frames for the modulator.
module gse_reencap (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // CONFIGURATION
  input  logic [7:0][12:0]  cfg_payload,

  // BEAM QUEUE HEADS
  input  logic [7:0]        bq_valid,
  input  logic [7:0][31:0]  bq_desc,
  output logic [7:0]        bq_pop,

  // READ PORT
  output logic              rd_cmd_valid,
  input  logic              rd_cmd_ready,
  output logic [6:0]        rd_cmd_handle,
  output logic [9:0]        rd_cmd_words,
  input  logic              rd_valid,
  output logic              rd_ready,
  input  logic [127:0]      rd_data,
  input  logic [1:0]        rd_count,
  input  logic              rd_last,

  // MODULATOR STREAM
  output logic              mod_tvalid,
  input  logic              mod_tready,
  output logic [127:0]      mod_tdata,
  output logic [15:0]       mod_tkeep,
  output logic              mod_tlast,
  output logic [2:0]        mod_tdest,

  // EVENTS
  output logic [1:0]        evt_reencap
);

  import gse_crc_pkg::*;

  localparam int          WORDS       = 6;      // data word buffer
  localparam logic [12:0] PACKET_MAX  = 13'd4097;  // GSE_Length is 12 bits

  localparam logic [1:0]  PLAN_SELECT = 2'd0;
  localparam logic [1:0]  PLAN_PACKET = 2'd1;
  localparam logic [1:0]  PLAN_DECIDE = 2'd2;

  localparam logic [1:0]  CUT_HEADER  = 2'd0;
  localparam logic [1:0]  CUT_DATA    = 2'd1;
  localparam logic [1:0]  CUT_TRAILER = 2'd2;

  typedef struct packed {
    logic        start;          // S
    logic        last;           // E
    logic [1:0]  label_type;
    logic [7:0]  frag_id;
    logic [12:0] total_length;
    logic [11:0] gse_length;
    logic [3:0]  header_length;
    logic [12:0] data_length;
    logic [4:0]  head_bytes;     // data bytes in the header chunk
    logic        head_ends;      // header chunk carries the last data byte
    logic        frame_end;
    logic [2:0]  beam;
  } packet_t;

  // Planner
  logic [1:0]        plan_state_q;
  logic [2:0]        beam_q;
  logic [2:0]        last_beam_q;
  logic [12:0]       room_q;
  logic              pdu_open_q;
  logic [12:0]       pdu_left_q;
  logic [7:0]        pdu_frag_id_q;
  logic [7:0][7:0]   frag_id_q;
  packet_t           held_q;
  logic              pop_now;
  logic              heads_settled;
  logic [12:0]       room_fit;
  logic [6:0]        head_handle;
  logic [2:0]        load_beam;
  logic [6:0]        head_handle_q;
  logic [12:0]       head_length_q;
  logic [1:0]        head_label_type_q;
  logic [3:0]        head_label_length_q;
  logic [12:0]       head_packet_q;
  logic [12:0]       head_length;
  logic [1:0]        head_label_type;
  logic [3:0]        head_label_length;
  logic [7:0][12:0]  beam_packet;
  logic [7:0][12:0]  beam_useful;
  logic [12:0]       head_useful;
  logic              head_fits;
  logic [7:0]        ready_beams;
  logic              any_ready;
  logic [2:0]        next_beam;
  logic [12:0]       continuation_room;
  logic [12:0]       continuation_data;
  logic [12:0]       start_data;
  logic [3:0]        start_room;
  logic              read_free;
  logic              plan_push;
  packet_t           plan_packet;

  // Read command
  logic              read_open_q;

  // Packet queue
  packet_t [1:0]     packet_fifo_q;
  logic [1:0]        packet_count_q;
  logic              packet_read_q;
  logic              packet_write_q;
  logic              packet_pop;
  packet_t           packet;
  logic              packet_valid;

  // Source buffers
  logic              expect_prefix_q;
  logic [63:0]       prefix_q;
  logic              prefix_valid_q;
  logic [WORDS-1:0][63:0] word_q;
  logic [2:0]        word_count_q;
  logic [2:0]        word_count_next;
  logic              beat;
  logic              beat_prefix;
  logic [1:0]        push_words;
  logic [1:0][63:0]  push_data;
  logic              prefix_pop;
  logic [1:0]        pop_words;
  logic [2:0]        write_slot_q;
  logic [WORDS-1:0]  read_slot_q;       // one-hot, first word of the window
  logic [2:0]        write_slot_next;
  logic [WORDS-1:0]  read_slot_next;
  logic [2:0][63:0]  window_word;

  // Cutter
  logic [1:0]        cut_state_q;
  logic [12:0]       packet_left_q;
  logic              data_ends_q;       // packet_left_q fits one chunk
  logic              data_ends_next;
  logic [2:0]        offset_q;
  logic              advance;
  logic [12:0]       cut_left;
  logic [4:0]        cut_bytes;
  logic [5:0]        cut_available;
  logic              cut_go;
  logic [12:0]       cut_left_after;
  logic              cut_ends;
  logic              cut_pdu_done;
  logic [4:0]        cut_span;
  logic [191:0]      window;
  logic [127:0]      cut_data;
  logic [127:0]      cut_header;
  logic [63:0]       prefix_masked;
  logic [7:0]        header_byte0;
  logic              cut_issue;
  logic              cut_trailer;
  logic              cut_packet_end;

  // Stage 2: header and data joined
  logic              join_valid_q;
  logic [127:0]      join_header_q;
  logic [127:0]      join_data_q;
  logic [3:0]        join_header_length_q;
  logic [4:0]        join_data_length_q;
  logic              join_trailer_q;
  logic              join_crc_on_q;
  logic              join_crc_skip_q;
  logic              join_crc_first_q;
  logic [4:0]        join_crc_count;
  logic              join_frame_end_q;
  logic              join_pdu_end_q;
  logic [2:0]        join_beam_q;
  logic [127:0]      join_data_masked;
  logic [127:0]      join_chunk;
  logic [4:0]        join_length;

  // Stage 3: CRC
  logic              crc_valid_q;
  logic [127:0]      crc_chunk_q;
  logic [4:0]        crc_length_q;
  logic              crc_skip_q;
  logic [4:0]        crc_shift_q;
  logic [16:0]       crc_select_q;
  logic              crc_trailer_q;
  logic              crc_on_q;
  logic              crc_first_q;
  logic              crc_frame_end_q;
  logic              crc_pdu_end_q;
  logic [2:0]        crc_beam_q;
  logic [31:0]       crc_q;
  logic [127:0]      crc_data_aligned;
  logic [127:0]      crc_state_aligned;
  logic [31:0]       crc_overhang;
  logic [31:0]       crc_next;
  logic              crc_update;

  // Stage 4: packer
  logic              pack_valid_q;
  logic [127:0]      pack_chunk_q;
  logic [4:0]        pack_length_q;
  logic              pack_frame_end_q;
  logic              pack_pdu_end_q;
  logic [2:0]        pack_beam_q;
  logic [127:0]      residue_q;
  logic [3:0]        fill_q;
  logic [2:0]        residue_beam_q;
  logic              flush_pending_q;
  logic              pack_fire;
  logic              flush_fire;
  logic [5:0]        pack_total;
  logic [127:0]      rotated;
  logic [15:0]       fill_lanes;
  logic [127:0]      fill_mask;
  logic [127:0]      low_word;
  logic [127:0]      high_word;
  logic [15:0]       total_lanes;
  logic              word_valid;
  logic [127:0]      word_data;
  logic [15:0]       word_keep;
  logic              word_last;
  logic [2:0]        word_dest;

  // Output registers
  logic              skid_valid_q;
  logic [127:0]      skid_data_q;
  logic [15:0]       skid_keep_q;
  logic              skid_last_q;
  logic [2:0]        skid_dest_q;
  logic              out_taken;

  // Clock gates
  logic              gate_enable_q;
  logic              gated_clk;
  logic              stage_clk;
  logic              crc_clk;
  logic              residue_clk;
  logic              prefix_clk;
  logic              skid_clk;
  logic [WORDS-1:0]  word_load;

  function automatic logic [3:0] label_length(input logic [1:0] label_type);
    case (label_type)
      2'b00:   label_length = 4'd6;
      2'b01:   label_length = 4'd3;
      default: label_length = 4'd0;
    endcase
  endfunction

  // GROUP CLOCK GATE
  // The ungated part is the enable register alone. Work is pending whenever a queue
  // head, a read beat, buffered data or an output word is present, which every
  // register below sees one cycle before it needs an edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_enable_q <= 1'b1;
    end else begin
      gate_enable_q <= (|bq_valid) | rd_valid | pdu_open_q | read_open_q | rd_cmd_valid | (plan_state_q != PLAN_SELECT)
                       | (packet_count_q != 2'd0) | (word_count_q != 3'd0) | prefix_valid_q
                       | join_valid_q | crc_valid_q | pack_valid_q | (fill_q != 4'd0) | flush_pending_q
                       | mod_tvalid | skid_valid_q | (|bq_pop) | (|evt_reencap);
    end
  end

  gse_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The join, CRC and packer stages move together whenever the output side
  // can take a word, so one gate on advance replaces their hold multiplexers.
  // These gates take the root clock with the group enable, so no gate stands
  // behind another in the tree. Like the group gate, every gate of the top is
  // open during reset, so its registers see clock edges while reset is held in
  // a simulator that has no falling edge on a reset that starts low.
  gse_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      ((gate_enable_q & advance) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // PLANNER
  // One packet is planned at a time. The packet that may close a frame is held
  // until the beam's next head is known, two cycles after a pop.
  assign heads_settled   = ~(|bq_pop);
  assign room_fit        = (room_q > PACKET_MAX) ? PACKET_MAX : room_q;
  assign load_beam       = (plan_state_q == PLAN_SELECT) ? next_beam : beam_q;
  assign head_handle     = bq_desc[load_beam][6:0];
  assign head_length     = bq_desc[load_beam][19:7];
  assign head_label_type = bq_desc[load_beam][21:20];
  assign head_label_length = label_length(head_label_type);
  assign head_useful     = beam_useful[beam_q];
  assign head_fits       = bq_valid[beam_q] & (room_q >= head_useful);
  assign read_free       = ~rd_cmd_valid;

  assign continuation_room = room_fit - 13'd3;
  assign continuation_data = (continuation_room < pdu_left_q) ? continuation_room : pdu_left_q - 13'd1;
  assign start_data        = room_fit - 13'd7 - 13'(head_label_length_q);
  assign start_room        = 4'd9 - head_label_length_q;

  // Packet and smallest useful packet of every head are summed beside the
  // queues, so the round-robin pick selects a finished sum.
  for (genvar b = 0; b < 8; b++) begin : g_head_sum
    logic [12:0] length;
    logic [12:0] label_bytes;

    assign length         = bq_desc[b][19:7];
    assign label_bytes    = 13'(label_length(bq_desc[b][21:20]));
    assign beam_packet[b] = 13'd4 + label_bytes + length;
    assign beam_useful[b] = 13'd4 + label_bytes + ((length < 13'd4) ? length : 13'd4);
  end

  always_comb begin
    ready_beams = bq_valid;
    next_beam   = last_beam_q;
    any_ready   = |ready_beams;
    for (int step = 8; step >= 1; step--) begin
      if (ready_beams[3'(last_beam_q + 3'(step))]) begin
        next_beam = 3'(last_beam_q + 3'(step));
      end
    end
  end

  always_comb begin
    plan_push   = 1'b0;
    plan_packet = held_q;
    pop_now     = 1'b0;
    case (plan_state_q)
      PLAN_PACKET: begin
        if (pdu_open_q) begin
          plan_packet.start        = 1'b0;
          plan_packet.label_type   = 2'b11;
          plan_packet.frag_id      = pdu_frag_id_q;
          plan_packet.total_length = '0;
          plan_packet.header_length = 4'd3;
          plan_packet.beam         = beam_q;
          if (room_fit >= pdu_left_q + 13'd7) begin
            plan_packet.last        = 1'b1;
            plan_packet.data_length = pdu_left_q;
            plan_packet.gse_length  = 12'(pdu_left_q + 13'd5);
            plan_packet.head_ends   = (pdu_left_q <= 13'd13);
            plan_packet.head_bytes  = plan_packet.head_ends ? 5'(pdu_left_q) : 5'd13;
            plan_packet.frame_end   = 1'b0;
          end else begin
            plan_packet.last        = 1'b0;
            plan_packet.data_length = continuation_data;
            plan_packet.gse_length  = 12'(continuation_data + 13'd1);
            plan_packet.head_ends   = (continuation_room <= 13'd13) | (pdu_left_q - 13'd1 <= 13'd13);
            plan_packet.head_bytes  = plan_packet.head_ends ? 5'(continuation_data) : 5'd13;
            plan_packet.frame_end   = 1'b1;
            plan_push               = (packet_count_q != 2'd2);
          end
        end else begin
          plan_packet.start        = 1'b1;
          plan_packet.label_type   = head_label_type_q;
          plan_packet.frag_id      = frag_id_q[beam_q];
          plan_packet.total_length = head_packet_q - 13'd2;
          plan_packet.beam         = beam_q;
          pop_now                  = read_free & heads_settled;
          if (room_fit >= head_packet_q) begin
            plan_packet.last          = 1'b1;
            plan_packet.data_length   = head_length_q;
            plan_packet.gse_length    = 12'(head_packet_q - 13'd2);
            plan_packet.header_length = 4'd4 + head_label_length_q;
            plan_packet.head_ends     = (head_length_q <= 13'(start_room + 4'd3));
            plan_packet.head_bytes    = plan_packet.head_ends ? 5'(head_length_q) : 5'(start_room + 4'd3);
            plan_packet.frame_end     = 1'b0;
          end else begin
            plan_packet.last          = 1'b0;
            plan_packet.data_length   = start_data;
            plan_packet.gse_length    = 12'(room_fit - 13'd2);
            plan_packet.header_length = 4'd7 + head_label_length_q;
            plan_packet.head_ends     = (start_data <= 13'(start_room));
            plan_packet.head_bytes    = plan_packet.head_ends ? 5'(start_data) : 5'(start_room);
            plan_packet.frame_end     = 1'b1;
            pop_now                   = read_free & heads_settled & (packet_count_q != 2'd2);
            plan_push                 = pop_now;
          end
        end
      end

      PLAN_DECIDE: begin
        plan_packet.frame_end = ~head_fits;
        plan_push             = heads_settled & (packet_count_q != 2'd2);
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      plan_state_q     <= PLAN_SELECT;
      beam_q           <= '0;
      last_beam_q      <= 3'd7;
      room_q           <= '0;
      pdu_open_q       <= 1'b0;
      pdu_left_q       <= '0;
      pdu_frag_id_q    <= '0;
      frag_id_q        <= '0;
      held_q           <= '0;
      bq_pop           <= '0;
      rd_cmd_valid     <= 1'b0;
      rd_cmd_handle    <= '0;
      rd_cmd_words     <= '0;
    end else begin
      bq_pop <= '0;
      if (rd_cmd_ready) begin
        rd_cmd_valid <= 1'b0;
      end

      case (plan_state_q)
        PLAN_SELECT: begin
          if (pdu_open_q) begin
            room_q       <= cfg_payload[beam_q];
            plan_state_q <= PLAN_PACKET;
          end else if (any_ready && heads_settled) begin
            beam_q       <= next_beam;
            last_beam_q  <= next_beam;
            room_q       <= cfg_payload[next_beam];
            plan_state_q <= PLAN_PACKET;
          end
        end

        PLAN_PACKET: begin
          if (pdu_open_q) begin
            if (plan_packet.last) begin
              held_q       <= plan_packet;
              room_q       <= room_q - pdu_left_q - 13'd7;
              pdu_open_q   <= 1'b0;
              plan_state_q <= PLAN_DECIDE;
            end else if (plan_push) begin
              pdu_left_q   <= pdu_left_q - continuation_data;
              plan_state_q <= PLAN_SELECT;
            end
          end else if (pop_now) begin
            bq_pop[beam_q] <= 1'b1;
            rd_cmd_valid   <= 1'b1;
            rd_cmd_handle  <= head_handle_q;
            rd_cmd_words   <= 10'd1 + 10'(head_length_q[12:3]) + 10'(head_length_q[2:0] != 3'd0);
            if (plan_packet.last) begin
              held_q       <= plan_packet;
              room_q       <= room_q - head_packet_q;
              plan_state_q <= PLAN_DECIDE;
            end else begin
              frag_id_q[beam_q] <= frag_id_q[beam_q] + 8'd1;
              pdu_frag_id_q     <= frag_id_q[beam_q];
              pdu_left_q        <= head_length_q - plan_packet.data_length;
              pdu_open_q        <= 1'b1;
              plan_state_q      <= PLAN_SELECT;
            end
          end
        end

        PLAN_DECIDE: begin
          if (plan_push) begin
            if (head_fits) begin
              plan_state_q <= PLAN_PACKET;
            end else begin
              plan_state_q <= PLAN_SELECT;
            end
          end
        end

        default: begin
          plan_state_q <= PLAN_SELECT;
        end
      endcase
    end
  end

  // HEAD REGISTERS
  // The head is registered when a frame starts or continues, so the packet
  // arithmetic of the next cycle starts from flops.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_handle_q       <= '0;
      head_length_q       <= '0;
      head_label_type_q   <= '0;
      head_label_length_q <= '0;
      head_packet_q       <= '0;
    end else if (plan_state_q != PLAN_PACKET) begin
      head_handle_q       <= head_handle;
      head_length_q       <= head_length;
      head_label_type_q   <= head_label_type;
      head_label_length_q <= head_label_length;
      head_packet_q       <= beam_packet[load_beam];
    end
  end

  // READ COMMAND
  // The store buffers one command, so the next PDU's command goes out while the
  // data of the previous one still stream. Data return in command order.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_open_q <= 1'b0;
    end else if (rd_cmd_valid && rd_cmd_ready) begin
      read_open_q <= 1'b1;
    end else if (rd_valid && rd_ready && rd_last) begin
      read_open_q <= 1'b0;
    end
  end

  // PACKET QUEUE
  // Two entries named by a read and a write pointer. The pop comes late in the cycle, at the
  // end of the cutter's decision, so it moves only the read pointer and the count, and no
  // entry is loaded from the other.
  assign packet       = packet_fifo_q[packet_read_q];
  assign packet_valid = (packet_count_q != 2'd0);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_fifo_q  <= '0;
      packet_count_q <= '0;
      packet_read_q  <= 1'b0;
      packet_write_q <= 1'b0;
    end else begin
      if (plan_push) begin
        packet_fifo_q[packet_write_q] <= plan_packet;
        packet_write_q                <= ~packet_write_q;
      end
      if (packet_pop) begin
        packet_read_q <= ~packet_read_q;
      end
      packet_count_q <= packet_count_q + 2'(plan_push) - 2'(packet_pop);
    end
  end

  // SOURCE BUFFERS
  // The first word of every PDU is its prefix (protocol type and label), which goes
  // to its own register. Data words go to a ring of six words. Three read slots,
  // each a register, name the cutter's window, so a pop moves only pointers.
  assign beat        = rd_valid & rd_ready;
  assign beat_prefix = beat & expect_prefix_q;

  always_comb begin
    push_words = '0;
    push_data  = '0;
    if (beat) begin
      if (expect_prefix_q) begin
        push_words   = (rd_count == 2'd2) ? 2'd1 : 2'd0;
        push_data[0] = rd_data[127:64];
      end else begin
        push_words = rd_count;
        push_data  = rd_data;
      end
    end
  end

  assign word_count_next   = word_count_q + 3'(push_words) - 3'(pop_words);

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [1:0] step);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(step);
    slot_add = (sum >= 4'(WORDS)) ? 3'(sum - 4'(WORDS)) : 3'(sum);
  endfunction

  assign write_slot_next = slot_add(write_slot_q, push_words);

  always_comb begin
    case (pop_words)
      2'd1:    read_slot_next = {read_slot_q[WORDS-2:0], read_slot_q[WORDS-1]};
      2'd2:    read_slot_next = {read_slot_q[WORDS-3:0], read_slot_q[WORDS-1:WORDS-2]};
      2'd3:    read_slot_next = {read_slot_q[WORDS-4:0], read_slot_q[WORDS-1:WORDS-3]};
      default: read_slot_next = read_slot_q;
    endcase
  end

  // The prefix register and each data slot are loaded through their own gates.
  gse_clock_gate u_prefix_gate (
    .clk         (core_clk),
    .enable      ((gate_enable_q & beat_prefix) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefix_q <= '0;
    end else begin
      prefix_q <= rd_data[63:0];
    end
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic word_clk;

    assign word_load[i] = (push_words != 2'd0 && write_slot_q == 3'(i)) || (push_words == 2'd2 && slot_add(write_slot_q, 2'd1) == 3'(i));

    gse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((gate_enable_q & word_load[i]) | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word_q[i] <= '0;
      end else if (write_slot_q == 3'(i)) begin
        word_q[i] <= push_data[0];
      end else begin
        word_q[i] <= push_data[1];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expect_prefix_q <= 1'b1;
      prefix_valid_q  <= 1'b0;
      word_count_q    <= '0;
      write_slot_q    <= '0;
      read_slot_q     <= WORDS'(1);
      rd_ready        <= 1'b0;
    end else begin
      if (beat) begin
        expect_prefix_q <= rd_last;
      end
      if (beat_prefix) begin
        prefix_valid_q <= 1'b1;
      end else if (prefix_pop) begin
        prefix_valid_q <= 1'b0;
      end
      write_slot_q <= write_slot_next;
      read_slot_q  <= read_slot_next;
      word_count_q <= word_count_next;
      // A beat of two words must find room, and a prefix a free slot.
      rd_ready <= (word_count_next <= 3'(WORDS - 2)) & ~((beat_prefix | (prefix_valid_q & ~prefix_pop)) & (beat ? rd_last : expect_prefix_q));
    end
  end

  // CUTTER
  // Each cycle one chunk of at most 16 bytes leaves: a packet header with the data
  // that follow it, further data, or the CRC trailer.
  // The window's three words are selected by the one-hot read slot, turned by one
  // slot for each further word, as an AND-OR of the six words.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window_word[k] = '0;
      for (int i = 0; i < WORDS; i++) begin
        window_word[k] = window_word[k] | (word_q[(i + k) % WORDS] & {64{read_slot_q[i]}});
      end
    end
  end

  assign advance    = ~skid_valid_q & ~flush_pending_q;
  assign window     = {window_word[2], window_word[1], window_word[0]};
  assign cut_data   = 128'(window >> {offset_q, 3'b000});
  // The chunk size and end flag come from flops (the packet queue for a header,
  // data_ends_q for data), which keeps the length compare off the path from the
  // cutter state to the queue, the read slot and the word count.
  assign cut_left   = (cut_state_q == CUT_HEADER) ? packet.data_length : packet_left_q;
  assign cut_bytes  = (cut_state_q == CUT_HEADER) ? packet.head_bytes : (data_ends_q ? 5'(packet_left_q) : 5'd16);
  assign cut_available = {word_count_q, 3'b000} - 6'(offset_q);
  assign cut_trailer = (cut_state_q == CUT_TRAILER);
  assign cut_left_after = cut_left - 13'(cut_bytes);
  assign cut_ends       = (cut_state_q == CUT_HEADER) ? packet.head_ends : data_ends_q;
  assign data_ends_next = (cut_state_q == CUT_HEADER) ? (packet.data_length <= 13'd32 - 13'(packet.header_length))
                                                      : (packet_left_q <= 13'd32);
  assign cut_pdu_done   = cut_ends & packet.last & ~cut_trailer;
  assign cut_span     = 5'(offset_q) + cut_bytes;

  always_comb begin
    cut_go = 1'b0;
    if (packet_valid && advance) begin
      if (cut_trailer) begin
        cut_go = 1'b1;
      end else begin
        cut_go = (cut_available >= 6'(cut_bytes)) & ((cut_state_q != CUT_HEADER) | ~packet.start | prefix_valid_q);
      end
    end
  end

  assign cut_issue      = cut_go;
  assign prefix_pop     = cut_go & (cut_state_q == CUT_HEADER) & packet.start;
  assign cut_packet_end = cut_go & (cut_trailer | (cut_ends & ~(~packet.start & packet.last)));
  assign packet_pop     = cut_packet_end;

  always_comb begin
    pop_words = 2'd0;
    if (cut_go && !cut_trailer) begin
      if (cut_pdu_done) begin
        pop_words = 2'(cut_span[4:3] + 2'(cut_span[2:0] != 3'd0));
      end else begin
        pop_words = cut_span[4:3];
      end
    end
  end

  // Header bytes in wire order, byte 0 in bits [7:0]
  assign header_byte0 = {packet.start, packet.last, packet.label_type, packet.gse_length[11:8]};

  always_comb begin
    case (packet.label_type)
      2'b00:   prefix_masked = prefix_q;
      2'b01:   prefix_masked = {24'd0, prefix_q[39:0]};
      default: prefix_masked = {48'd0, prefix_q[15:0]};
    endcase
    if (!packet.start) begin
      cut_header = {104'd0, packet.frag_id, packet.gse_length[7:0], header_byte0};
    end else if (packet.last) begin
      cut_header = {48'd0, prefix_masked, packet.gse_length[7:0], header_byte0};
    end else begin
      cut_header = {24'd0, prefix_masked, packet.total_length[7:0], 3'd0, packet.total_length[12:8],
                    packet.frag_id, packet.gse_length[7:0], header_byte0};
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cut_state_q   <= CUT_HEADER;
      packet_left_q <= '0;
      data_ends_q   <= 1'b0;
      offset_q      <= '0;
    end else if (cut_go) begin
      if (cut_trailer) begin
        cut_state_q <= CUT_HEADER;
      end else begin
        packet_left_q <= cut_left_after;
        data_ends_q   <= data_ends_next;
        if (cut_pdu_done) begin
          offset_q <= '0;
        end else begin
          offset_q <= cut_span[2:0];
        end
        if (!cut_ends) begin
          cut_state_q <= CUT_DATA;
        end else if (!packet.start && packet.last) begin
          cut_state_q <= CUT_TRAILER;
        end else begin
          cut_state_q <= CUT_HEADER;
        end
      end
    end
  end

  // JOIN
  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      join_valid_q         <= 1'b0;
      join_header_q        <= '0;
      join_data_q          <= '0;
      join_header_length_q <= '0;
      join_data_length_q   <= '0;
      join_trailer_q       <= 1'b0;
      join_crc_on_q        <= 1'b0;
      join_crc_skip_q      <= 1'b0;
      join_crc_first_q     <= 1'b0;
      join_frame_end_q     <= 1'b0;
      join_pdu_end_q       <= 1'b0;
      join_beam_q          <= '0;
    end else begin
      join_valid_q         <= cut_issue;
      join_header_q        <= (cut_state_q == CUT_HEADER) ? cut_header : '0;
      join_data_q          <= cut_data;
      join_header_length_q <= (cut_state_q == CUT_HEADER) ? packet.header_length : 4'd0;
      join_data_length_q   <= cut_trailer ? 5'd0 : cut_bytes;
      join_trailer_q       <= cut_trailer;
      join_crc_on_q        <= ~(packet.start & packet.last) & ~cut_trailer;
      join_crc_skip_q      <= (cut_state_q == CUT_HEADER);
      join_crc_first_q     <= (cut_state_q == CUT_HEADER) & packet.start;
      join_frame_end_q     <= cut_packet_end & packet.frame_end;
      join_pdu_end_q       <= cut_packet_end & packet.last;
      join_beam_q          <= packet.beam;
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      join_data_masked[8*k +: 8] = (5'(k) < join_data_length_q) ? join_data_q[8*k +: 8] : 8'd0;
    end
  end

  assign join_chunk  = join_header_q | (join_data_masked << {join_header_length_q, 3'b000});
  assign join_length = join_trailer_q ? 5'd4 : 5'(join_header_length_q) + join_data_length_q;

  // CRC
  // A fragmented PDU's CRC covers everything after the fragment ID of each header
  // chunk. The trailer takes the remainder once the last data chunk has gone in,
  // and sets the register back to its initial value for the next PDU.
  // The update is split into a data term and a remainder term. The data are
  // aligned to the end of a 16-byte block from the chunk register, off the loop,
  // with the fragment header's first three bytes masked, and the
  // old remainder is placed into the block by a one-hot select registered a cycle
  // ahead, so the loop through crc_q is a select and one XOR tree.
  assign join_crc_count = join_crc_skip_q ? join_length - 5'd3 : join_length;

  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_valid_q     <= 1'b0;
      crc_chunk_q     <= '0;
      crc_length_q    <= '0;
      crc_skip_q      <= 1'b0;
      crc_shift_q     <= '0;
      crc_select_q    <= '0;
      crc_trailer_q   <= 1'b0;
      crc_on_q        <= 1'b0;
      crc_first_q     <= 1'b0;
      crc_frame_end_q <= 1'b0;
      crc_pdu_end_q   <= 1'b0;
      crc_beam_q      <= '0;
    end else begin
      crc_valid_q     <= join_valid_q;
      crc_chunk_q     <= join_chunk;
      crc_length_q    <= join_length;
      crc_skip_q      <= join_crc_skip_q;
      crc_shift_q     <= 5'd16 - join_length;
      crc_select_q    <= 17'd1 << join_crc_count;
      crc_trailer_q   <= join_trailer_q;
      crc_on_q        <= join_crc_on_q;
      crc_first_q     <= join_crc_first_q;
      crc_frame_end_q <= join_frame_end_q;
      crc_pdu_end_q   <= join_pdu_end_q;
      crc_beam_q      <= join_beam_q;
    end
  end

  assign crc_data_aligned = {crc_chunk_q[127:24], crc_chunk_q[23:0] & ~{24{crc_skip_q}}} << {crc_shift_q, 3'b000};

  always_comb begin
    crc_state_aligned = '0;
    crc_overhang      = '0;
    for (int count = 0; count <= 16; count++) begin
      crc_state_aligned = crc_state_aligned | ({128{crc_select_q[count]}} & (128'(crc32_seed_lanes(crc_q)) << (8 * (16 - count))));
    end
    for (int count = 0; count < 4; count++) begin
      crc_overhang = crc_overhang | ({32{crc_select_q[count]}} & (crc_q << (8 * count)));
    end
    for (int i = 0; i < 32; i++) begin
      crc_next[i] = ^((crc_data_aligned ^ crc_state_aligned) & CRC32_MATRIX[i]) ^ crc_overhang[i];
    end
  end

  assign crc_update = advance & crc_valid_q & crc_on_q;

  gse_clock_gate u_crc_gate (
    .clk         (core_clk),
    .enable      ((gate_enable_q & advance & crc_valid_q & (crc_on_q | crc_trailer_q)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_q <= CRC32_INIT;
    end else if (crc_on_q) begin
      crc_q <= crc_next;
    end else begin
      crc_q <= CRC32_INIT;
    end
  end

  // CRC RULES
  // Every fragmented PDU starts from the initial value, and the split update
  // equals the whole-block update of the package.
  assert property (@(posedge gated_clk) disable iff (!core_rst_n) !(crc_update && crc_first_q && crc_q != CRC32_INIT));
  assert property (@(posedge gated_clk) disable iff (!core_rst_n) !(crc_update && crc_next != crc32_update128(crc_q, crc_skip_q ? (crc_chunk_q >> 24) : crc_chunk_q, crc_skip_q ? crc_length_q - 5'd3 : crc_length_q)));

  // PACKER
  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pack_valid_q     <= 1'b0;
      pack_chunk_q     <= '0;
      pack_length_q    <= '0;
      pack_frame_end_q <= 1'b0;
      pack_pdu_end_q   <= 1'b0;
      pack_beam_q      <= '0;
    end else begin
      pack_valid_q     <= crc_valid_q;
      pack_length_q    <= crc_length_q;
      pack_frame_end_q <= crc_frame_end_q;
      pack_pdu_end_q   <= crc_pdu_end_q;
      pack_beam_q      <= crc_beam_q;
      if (crc_trailer_q) begin
        pack_chunk_q <= {96'd0, crc_q[7:0], crc_q[15:8], crc_q[23:16], crc_q[31:24]};
      end else begin
        pack_chunk_q <= crc_chunk_q;
      end
    end
  end

  assign pack_fire  = pack_valid_q & advance;
  assign flush_fire = flush_pending_q & ~skid_valid_q;
  assign pack_total = 6'(fill_q) + 6'(pack_length_q);
  // Byte rotate in four stages, one per bit of the fill
  always_comb begin
    rotated = pack_chunk_q;
    for (int stage = 0; stage < 4; stage++) begin
      if (fill_q[stage]) begin
        rotated = (rotated << (8 << stage)) | (rotated >> (128 - (8 << stage)));
      end
    end
  end
  assign fill_lanes = (16'd1 << fill_q) - 16'd1;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      fill_mask[8*k +: 8] = {8{fill_lanes[k]}};
    end
  end

  assign low_word    = (residue_q & fill_mask) | (rotated & ~fill_mask);
  assign high_word   = rotated & fill_mask;
  assign total_lanes = (pack_total >= 6'd16) ? 16'hFFFF : 16'((17'd1 << pack_total) - 17'd1);

  always_comb begin
    word_valid = 1'b0;
    word_data  = low_word;
    word_keep  = 16'hFFFF;
    word_last  = 1'b0;
    word_dest  = pack_beam_q;
    if (flush_fire) begin
      word_valid = 1'b1;
      word_data  = residue_q;
      word_keep  = fill_lanes;
      word_last  = 1'b1;
      word_dest  = residue_beam_q;
    end else if (pack_fire) begin
      if (pack_total >= 6'd16) begin
        word_valid = 1'b1;
        word_last  = pack_frame_end_q & (pack_total == 6'd16);
      end else if (pack_frame_end_q) begin
        word_valid = 1'b1;
        word_keep  = total_lanes;
        word_last  = 1'b1;
      end
    end
  end

  gse_clock_gate u_residue_gate (
    .clk         (core_clk),
    .enable      ((gate_enable_q & (flush_fire | pack_fire)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      residue_q       <= '0;
      fill_q          <= '0;
      residue_beam_q  <= '0;
      flush_pending_q <= 1'b0;
    end else if (flush_fire) begin
      residue_q       <= '0;
      fill_q          <= '0;
      flush_pending_q <= 1'b0;
    end else begin
      residue_beam_q <= pack_beam_q;
      if (pack_total >= 6'd16) begin
        residue_q       <= high_word;
        fill_q          <= 4'(pack_total - 6'd16);
        flush_pending_q <= pack_frame_end_q & (pack_total != 6'd16);
      end else if (pack_frame_end_q) begin
        residue_q <= '0;
        fill_q    <= '0;
      end else begin
        residue_q <= low_word;
        fill_q    <= 4'(pack_total);
      end
    end
  end

  // OUTPUT REGISTERS
  // mod_tready only loads the output and skid registers, so the stream leaves and
  // enters through flops. The skid register takes the word that was produced in
  // the cycle in which the output register was not taken. Its data follow the
  // word in every cycle in which it is empty, through a gate on its valid flag.
  assign out_taken = mod_tvalid & mod_tready;

  gse_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      ((gate_enable_q & ~skid_valid_q) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_data_q <= '0;
      skid_keep_q <= '0;
      skid_last_q <= 1'b0;
      skid_dest_q <= '0;
    end else begin
      skid_data_q <= word_data;
      skid_keep_q <= word_keep;
      skid_last_q <= word_last;
      skid_dest_q <= word_dest;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mod_tvalid   <= 1'b0;
      mod_tdata    <= '0;
      mod_tkeep    <= '0;
      mod_tlast    <= 1'b0;
      mod_tdest    <= '0;
      skid_valid_q <= 1'b0;
    end else if (out_taken || !mod_tvalid) begin
      if (skid_valid_q) begin
        mod_tvalid   <= 1'b1;
        mod_tdata    <= skid_data_q;
        mod_tkeep    <= skid_keep_q;
        mod_tlast    <= skid_last_q;
        mod_tdest    <= skid_dest_q;
        skid_valid_q <= 1'b0;
      end else begin
        mod_tvalid <= word_valid;
        mod_tdata  <= word_data;
        mod_tkeep  <= word_keep;
        mod_tlast  <= word_last;
        mod_tdest  <= word_dest;
      end
    end else if (word_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  // EVENTS
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_reencap <= '0;
    end else begin
      evt_reencap[0] <= out_taken & mod_tlast;
      evt_reencap[1] <= pack_fire & pack_pdu_end_q;
    end
  end

endmodule
