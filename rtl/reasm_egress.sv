// Egress of verified PDUs: reservation request, then the prefix and data words to the top.
module reasm_egress #(
  parameter int QUEUE_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // VERIFIED PDUS
  input  logic        pdu_valid,
  input  logic [7:0]  pdu_head,
  input  logic [7:0]  pdu_tail,
  input  logic [1:0]  pdu_tail_word,    // last word written in the tail cell
  input  logic [12:0] pdu_length,
  input  logic [12:0] pdu_first_bytes,  // data bytes of the first segment
  input  logic [1:0]  pdu_label_type,
  output logic        pdu_full,

  // CELL BUFFER
  output logic        rd_valid,
  output logic [7:0]  rd_cell,
  output logic [1:0]  rd_word,
  input  logic        rd_grant,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,
  output logic [7:0]  link_query_cell,
  input  logic [7:0]  link_query_next,
  output logic        free_valid,
  output logic [7:0]  free_cell,
  input  logic        free_ready,

  // TOP
  output logic        egr_req_valid,
  output logic [12:0] egr_req_length,
  output logic [1:0]  egr_req_label_type,
  input  logic        egr_req_ready,
  output logic        egr_wr_valid,
  output logic [63:0] egr_wr_data,
  output logic        egr_wr_last,
  input  logic        egr_wr_ready,

  output logic        busy
);


  localparam int ENTRY_WIDTH = 46;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  typedef enum logic [2:0] {
    PACK_IDLE,
    PACK_PREFIX,
    PACK_DATA,
    PACK_SEGMENT,
    PACK_FLUSH,
    PACK_DONE
  } pack_state_t;

  // PDU QUEUE
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue_entry;
  logic [COUNT_WIDTH-1:0]                  queue_count_q;
  logic [POINTER_WIDTH-1:0]                write_pointer_q;
  logic [POINTER_WIDTH-1:0]                read_pointer_q;
  logic                                    store_valid_q;   // descriptor on its way into an entry
  logic [POINTER_WIDTH-1:0]                store_pointer_q;
  logic [ENTRY_WIDTH-1:0]                  store_data_q;
  logic                                    queue_pop;
  logic [ENTRY_WIDTH-1:0]                  queue_head;

  // PDU BEING SENT AND THE NEXT ONE
  logic        active_q;
  logic        granted_q;
  logic        granted;
  logic        req_ready_q;       // pin register of egr_req_ready
  logic        last_taken_q;
  logic [12:0] length_q;
  logic [12:0] first_bytes_q;
  logic        next_valid_q;
  logic [12:0] next_length_q;
  logic [12:0] next_first_bytes_q;
  logic [1:0]  next_label_type_q;
  logic        start_next;

  // SEQUENCER
  logic        seq_active_q;
  logic [7:0]  seq_cell_q;
  logic [1:0]  seq_word_q;
  logic [7:0]  seq_tail_q;
  logic [1:0]  seq_tail_word_q;
  logic        seq_last_word;
  logic        seq_cell_end;
  logic [1:0]  inflight_q;
  logic        free_pending_q;
  logic [7:0]  free_cell_q;

  // READ DATA FIFO
  logic [5:0][63:0] fifo_q;
  logic [2:0]       fifo_count_q;
  logic             fifo_pop;
  logic [63:0]      fifo_head;

  // PACKER
  pack_state_t  pack_state_q;
  logic [12:0]  segment_left_q;
  logic [12:0]  total_left_q;
  logic [63:0]  carry_q;
  logic [2:0]   carry_count_q;
  logic [3:0]   take_bytes;
  logic [63:0]  take_mask;
  logic [127:0] merged;
  logic [4:0]   merged_count;
  logic         produce;
  logic [12:0]  segment_left_next;
  logic [12:0]  total_left_next;
  logic         output_free;
  logic         output_load;
  logic [63:0]  output_data;
  logic         output_last;
  logic         output_drain;
  logic         skid_valid_q;
  logic [63:0]  skid_data_q;
  logic         skid_last_q;

  // ===========================================================================
  // PDU QUEUE
  // ===========================================================================

  // Two free entries are kept, because a completion sees the count one cycle before its push.
  // The queue holds 64 PDUs: four partitions ending 7,274-byte frames of 80-byte PDUs together in
  // mode N leave 36 to 37 verified PDUs in each partition, which its 256 cells hold.
  assign pdu_full = (queue_count_q >= COUNT_WIDTH'(QUEUE_DEPTH - 1));
  assign queue_pop = ~seq_active_q & ~next_valid_q & (queue_count_q != '0);

  // A descriptor is written into its entry one cycle after it arrives, through the entry's own
  // clock gate, so the entries need no hold multiplexers. The head is taken from the staging
  // register while that write is still due.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q   <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      store_valid_q   <= 1'b0;
      store_pointer_q <= '0;
      store_data_q    <= '0;
    end else begin
      store_valid_q <= pdu_valid;
      if (pdu_valid) begin
        store_pointer_q <= write_pointer_q;
        store_data_q    <= {pdu_label_type, pdu_first_bytes, pdu_length, pdu_tail_word, pdu_tail, pdu_head};
        write_pointer_q <= write_pointer_q + POINTER_WIDTH'(1);
      end
      if (queue_pop) begin
        read_pointer_q <= read_pointer_q + POINTER_WIDTH'(1);
      end
      queue_count_q <= queue_count_q + COUNT_WIDTH'(pdu_valid) - COUNT_WIDTH'(queue_pop);
    end
  end

  // The gates stay open in reset, so every entry is cleared even from a start without a reset edge.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    gse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store_valid_q & (store_pointer_q == POINTER_WIDTH'(i))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= store_data_q;
      end
    end

    assign queue_entry[i] = entry_q;
  end

  assign queue_head = (store_valid_q & (store_pointer_q == read_pointer_q)) ? store_data_q
                                                                             : queue_entry[read_pointer_q];

  // ===========================================================================
  // REQUEST
  // ===========================================================================

  // The sequencer reads a PDU as soon as it leaves the queue. Both ready inputs go to a
  // register first, so the grant is seen a cycle after it arrives and the next request is
  // raised two cycles after the previous PDU's last word was taken. The request stays on the
  // pins for the cycle after the grant, which the top ignores until that PDU's last word.
  assign start_next = next_valid_q & (~active_q | last_taken_q);
  assign granted = granted_q | (egr_req_valid & req_ready_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready_q  <= 1'b0;
      last_taken_q <= 1'b0;
    end else begin
      req_ready_q  <= egr_req_ready;
      last_taken_q <= egr_wr_valid & egr_wr_ready & egr_wr_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q       <= 1'b0;
      next_length_q      <= '0;
      next_first_bytes_q <= '0;
      next_label_type_q  <= '0;
    end else begin
      if (queue_pop) begin
        next_valid_q       <= 1'b1;
        next_length_q      <= queue_head[30:18];
        next_first_bytes_q <= queue_head[43:31];
        next_label_type_q  <= queue_head[45:44];
      end else if (start_next) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q           <= 1'b0;
      granted_q          <= 1'b0;
      length_q           <= '0;
      first_bytes_q      <= '0;
      egr_req_valid      <= 1'b0;
      egr_req_length     <= '0;
      egr_req_label_type <= '0;
    end else begin
      if (egr_req_valid & req_ready_q) begin
        egr_req_valid <= 1'b0;
        granted_q     <= 1'b1;
      end
      if (last_taken_q) begin
        active_q  <= 1'b0;
        granted_q <= 1'b0;
      end
      if (start_next) begin
        active_q           <= 1'b1;
        length_q           <= next_length_q;
        first_bytes_q      <= next_first_bytes_q;
        egr_req_valid      <= 1'b1;
        egr_req_length     <= next_length_q;
        egr_req_label_type <= next_label_type_q;
      end
    end
  end

  // ===========================================================================
  // SEQUENCER
  // ===========================================================================

  // Reads start with the request, ahead of the grant, and stop while six words are held or on
  // their way, which is the depth of the read FIFO. Six cover the three-cycle read and the
  // cycle the packer takes, so a steady stream moves a word every cycle. A read waits for the
  // free of the previous cell only when it would end another cell.
  assign rd_valid = seq_active_q & ~(free_pending_q & seq_cell_end) & (({1'b0, inflight_q} + fifo_count_q) < 3'd6);
  assign rd_cell = seq_cell_q;
  assign rd_word = seq_word_q;
  assign link_query_cell = seq_cell_q;
  assign seq_last_word = (seq_cell_q == seq_tail_q) & (seq_word_q == seq_tail_word_q);
  assign seq_cell_end = seq_last_word | (seq_word_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active_q    <= 1'b0;
      seq_cell_q      <= '0;
      seq_word_q      <= '0;
      seq_tail_q      <= '0;
      seq_tail_word_q <= '0;
      inflight_q      <= '0;
      free_pending_q  <= 1'b0;
      free_cell_q     <= '0;
    end else begin
      inflight_q <= inflight_q + 2'(rd_grant) - 2'(rd_data_valid);
      if (free_pending_q & free_ready) begin
        free_pending_q <= 1'b0;
      end
      if (queue_pop) begin
        seq_active_q    <= 1'b1;
        seq_cell_q      <= queue_head[7:0];
        seq_word_q      <= 2'd0;
        seq_tail_q      <= queue_head[15:8];
        seq_tail_word_q <= queue_head[17:16];
      end else if (rd_grant) begin
        seq_word_q <= seq_word_q + 2'd1;
        if (seq_cell_end) begin
          free_pending_q <= 1'b1;
          free_cell_q    <= seq_cell_q;
          seq_cell_q     <= link_query_next;
        end
        if (seq_last_word) begin
          seq_active_q <= 1'b0;
        end
      end
    end
  end

  assign free_valid = free_pending_q;
  assign free_cell = free_cell_q;

  // ===========================================================================
  // READ DATA FIFO
  // ===========================================================================

  assign fifo_head = fifo_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_q       <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_pop) begin
        for (int i = 0; i < 5; i++) begin
          fifo_q[i] <= fifo_q[i + 1];
        end
      end
      if (rd_data_valid) begin
        fifo_q[fifo_count_q - 3'(fifo_pop)] <= rd_data;
      end
      fifo_count_q <= fifo_count_q + 3'(rd_data_valid) - 3'(fifo_pop);
    end
  end

  // ===========================================================================
  // PACKER
  // ===========================================================================

  // Each fragment was stored from a word boundary, so the data are packed again here. A
  // segment word before each later fragment gives its byte count.
  assign take_bytes = (segment_left_q >= 13'd8) ? 4'd8 : segment_left_q[3:0];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      take_mask[8*k +: 8] = (4'(k) < take_bytes) ? 8'hFF : 8'h00;
    end
  end

  assign merged = ({64'd0, fifo_head & take_mask} << {carry_count_q, 3'b000}) | {64'd0, carry_q};
  assign merged_count = {2'b00, carry_count_q} + {1'b0, take_bytes};
  assign produce = (merged_count >= 5'd8);
  assign segment_left_next = segment_left_q - {9'd0, take_bytes};
  assign total_left_next = total_left_q - {9'd0, take_bytes};
  assign output_free = ~skid_valid_q;

  always_comb begin
    fifo_pop    = 1'b0;
    output_load = 1'b0;
    output_data = merged[63:0];
    output_last = 1'b0;
    case (pack_state_q)
      PACK_PREFIX: begin
        output_data = fifo_head;
        if ((fifo_count_q != 3'd0) & output_free & granted) begin
          fifo_pop    = 1'b1;
          output_load = 1'b1;
        end
      end
      PACK_SEGMENT: begin
        fifo_pop = (fifo_count_q != 3'd0);
      end
      PACK_DATA: begin
        output_last = (total_left_next == 13'd0) & (merged_count == 5'd8);
        if ((fifo_count_q != 3'd0) & (~produce | output_free)) begin
          fifo_pop    = 1'b1;
          output_load = produce;
        end
      end
      PACK_FLUSH: begin
        output_data = carry_q;
        output_last = 1'b1;
        output_load = output_free;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_state_q   <= PACK_IDLE;
      segment_left_q <= '0;
      total_left_q   <= '0;
      carry_q        <= '0;
      carry_count_q  <= '0;
    end else begin
      case (pack_state_q)
        PACK_IDLE: begin
          if (start_next) begin
            pack_state_q  <= PACK_PREFIX;
            carry_q       <= '0;
            carry_count_q <= '0;
          end
        end
        PACK_PREFIX: begin
          if (fifo_pop) begin
            segment_left_q <= first_bytes_q;
            total_left_q   <= length_q;
            pack_state_q   <= (first_bytes_q == 13'd0) ? PACK_SEGMENT : PACK_DATA;
          end
        end
        PACK_SEGMENT: begin
          if (fifo_pop) begin
            segment_left_q <= fifo_head[12:0];
            if (fifo_head[12:0] != 13'd0) begin
              pack_state_q <= PACK_DATA;
            end
          end
        end
        PACK_DATA: begin
          if (fifo_pop) begin
            segment_left_q <= segment_left_next;
            total_left_q   <= total_left_next;
            if (produce) begin
              carry_q       <= merged[127:64];
              carry_count_q <= 3'(merged_count - 5'd8);
            end else begin
              carry_q       <= merged[63:0];
              carry_count_q <= merged_count[2:0];
            end
            if (total_left_next == 13'd0) begin
              if (produce & (merged_count == 5'd8)) begin
                pack_state_q <= PACK_DONE;
              end else begin
                pack_state_q <= PACK_FLUSH;
              end
            end else if (segment_left_next == 13'd0) begin
              pack_state_q <= PACK_SEGMENT;
            end
          end
        end
        PACK_FLUSH: begin
          if (output_load) begin
            pack_state_q <= PACK_DONE;
          end
        end
        PACK_DONE: begin
          if (start_next) begin
            pack_state_q  <= PACK_PREFIX;
            carry_q       <= '0;
            carry_count_q <= '0;
          end else if (last_taken_q) begin
            pack_state_q <= PACK_IDLE;
          end
        end
        default: begin
          pack_state_q <= PACK_IDLE;
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  // egr_wr_ready only loads the output register and the skid register behind it. The packer
  // sees the skid register's valid flag alone, so it may hand over one word after ready falls.
  assign output_drain = ~egr_wr_valid | egr_wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_wr_valid <= 1'b0;
      egr_wr_data  <= '0;
      egr_wr_last  <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_data_q  <= '0;
      skid_last_q  <= 1'b0;
    end else begin
      if (output_drain) begin
        if (skid_valid_q) begin
          egr_wr_valid <= 1'b1;
          egr_wr_data  <= skid_data_q;
          egr_wr_last  <= skid_last_q;
          skid_valid_q <= 1'b0;
        end else if (output_load) begin
          egr_wr_valid <= 1'b1;
          egr_wr_data  <= output_data;
          egr_wr_last  <= output_last;
        end else begin
          egr_wr_valid <= 1'b0;
          egr_wr_last  <= 1'b0;
        end
      end else if (output_load) begin
        skid_valid_q <= 1'b1;
        skid_data_q  <= output_data;
        skid_last_q  <= output_last;
      end
    end
  end

  assign busy = active_q | next_valid_q | req_ready_q | last_taken_q | skid_valid_q | seq_active_q | (queue_count_q != '0) | store_valid_q | free_pending_q
              | (inflight_q != 2'd0) | (fifo_count_q != 3'd0);

endmodule
