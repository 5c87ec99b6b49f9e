// Reassembly partition: carrier input, parser, context table, cell buffer, scanner and egress.
module gse_reasm (
  input  logic        dmd_clk,
  input  logic        dmd_rst_n,
  input  logic        car_tvalid,
  input  logic [63:0] car_tdata,
  input  logic [7:0]  car_tkeep,
  input  logic        car_tlast,
  input  logic [2:0]  car_tid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [15:0] cfg_timeout,
  input  logic [15:0] cfg_tick_div,

  output logic        egr_req_valid,
  output logic [12:0] egr_req_length,
  output logic [1:0]  egr_req_label_type,
  input  logic        egr_req_ready,
  output logic        egr_wr_valid,
  output logic [63:0] egr_wr_data,
  output logic        egr_wr_last,
  input  logic        egr_wr_ready,

  output logic [7:0]  evt_pulse
);


  // CLOCKS AND RESETS
  logic dmd_pin_rst_n;
  logic dmd_scan_rst_n;
  logic dmd_tree_clk;
  logic dmd_rst_sync_n;
  logic core_rst_sync_n;
  logic core_gated_clk;
  logic gate_enable_q;
  logic wake;
  logic active;

  // FRONT END
  logic             fifo_not_empty;
  logic [2:0]       win_valid;
  logic             win_restart;
  logic [2:0][75:0] win_word;
  logic [1:0]       win_take;

  logic        prs_hdr_valid;
  logic        prs_hdr_start;
  logic        prs_hdr_end;
  logic [1:0]  prs_hdr_label_type;
  logic [7:0]  prs_hdr_frag_id;
  logic [15:0] prs_hdr_total_length;
  logic [15:0] prs_hdr_protocol;
  logic [47:0] prs_hdr_label;
  logic [2:0]  prs_hdr_carrier;
  logic [12:0] prs_hdr_data_bytes;
  logic        prs_hdr_reuse;
  logic        prs_hdr_error;
  logic        prs_dat_valid;
  logic [63:0] prs_dat_data;
  logic [3:0]  prs_dat_count;
  logic        prs_dat_last;
  logic [31:0] prs_dat_crc;
  logic        prs_dat_error;

  // CONFIGURATION AND TIME
  logic [15:0] cfg_timeout_q;
  logic [15:0] cfg_tick_div_q;
  logic [15:0] tick_count_q;
  logic [15:0] time_now_q;

  // CONTEXT, BUFFER, SCANNER, EGRESS
  logic             cell_available;
  logic [7:0]       cell_next;
  logic             cell_alloc;
  logic             link_valid;
  logic [7:0]       link_tail;
  logic [7:0]       link_cell;
  logic [1:0]       in_write_valid;
  logic [1:0][8:0]  in_write_address;
  logic [1:0][63:0] in_write_data;
  logic             free_a_valid;
  logic [7:0]       free_a_head;
  logic [7:0]       free_a_tail;
  logic             free_b_valid;
  logic [7:0]       free_b_head;
  logic [7:0]       free_b_tail;
  logic             free_c_valid;
  logic [7:0]       free_c_head;
  logic [7:0]       free_c_tail;
  logic             free_c_ready;
  logic             free_d_valid;
  logic [7:0]       free_d_cell;
  logic             free_d_ready;

  logic        scan_index_valid;
  logic [7:0]  scan_index;
  logic        scan_read_valid;
  logic        scan_read_grant;
  logic        scan_data_valid;
  logic [15:0] scan_timestamp;
  logic        scan_free_valid;
  logic        scan_free_done;
  logic        scan_free_refused;

  logic        pdu_valid;
  logic [7:0]  pdu_head;
  logic [7:0]  pdu_tail;
  logic [1:0]  pdu_tail_word;
  logic [12:0] pdu_length;
  logic [12:0] pdu_first_bytes;
  logic [1:0]  pdu_label_type;
  logic        pdu_full;

  logic        rd_valid;
  logic [7:0]  rd_cell;
  logic [1:0]  rd_word;
  logic        rd_grant;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic [7:0]  link_query_cell;
  logic [7:0]  link_query_next;

  logic [7:0]  events;
  logic        context_busy;
  logic        buffer_busy;
  logic        scanner_busy;
  logic        egress_busy;
  logic        any_valid;

  // ===========================================================================
  // CLOCKS AND RESETS
  // ===========================================================================

  // The test mux flops stay out of the chains, so their synchronizers take no test bypass.
  gse_reset_sync u_dmd_pin_rst_sync (
    .clk       (dmd_clk),
    .rst_n_in  (dmd_rst_n),
    .test_mode (1'b0),
    .rst_n_out (dmd_pin_rst_n)
  );

  gse_reset_sync u_dmd_scan_rst_sync (
    .clk       (scan_clk),
    .rst_n_in  (dmd_rst_n),
    .test_mode (1'b0),
    .rst_n_out (dmd_scan_rst_n)
  );

  gse_clock_mux u_dmd_test_mux (
    .clk0    (dmd_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .rst0_n  (dmd_pin_rst_n),
    .rst1_n  (dmd_scan_rst_n),
    .clk_out (dmd_tree_clk)
  );

  gse_reset_sync u_dmd_rst_sync (
    .clk       (dmd_tree_clk),
    .rst_n_in  (dmd_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dmd_rst_sync_n)
  );

  gse_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // ENTRY GATE
  // Decided one cycle ahead on the ungated clock. The gate closes only with the FIFO empty,
  // nothing in flight, no valid context (the scanner must still see its timeout), and no
  // handshake or event output asserted.
  assign active = prs_hdr_valid | prs_dat_valid | context_busy | buffer_busy | scanner_busy
                | egress_busy | any_valid | (|events) | (|evt_pulse);
  assign wake = fifo_not_empty | active;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      gate_enable_q <= 1'b1;
    end else begin
      gate_enable_q <= wake;
    end
  end

  gse_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  assign scan_out = '0;

  // ===========================================================================
  // CONFIGURATION AND TIMESTAMP
  // ===========================================================================

  always_ff @(posedge core_gated_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      cfg_timeout_q  <= '0;
      cfg_tick_div_q <= '0;
    end else begin
      cfg_timeout_q  <= cfg_timeout;
      cfg_tick_div_q <= cfg_tick_div;
    end
  end

  // Each time its count runs out, the divider takes TICK_W or TICK_N as the rate in effect
  // selects: a tick in progress at a rate switch or a TICK_* write ends on its old count.
  always_ff @(posedge core_gated_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tick_count_q <= '0;
      time_now_q   <= '0;
    end else if (tick_count_q <= 16'd1) begin
      tick_count_q <= cfg_tick_div_q;
      time_now_q   <= time_now_q + 16'd1;
    end else begin
      tick_count_q <= tick_count_q - 16'd1;
    end
  end

  // ===========================================================================
  // FRONT END
  // ===========================================================================

  reasm_input u_input (
    .dmd_clk        (dmd_tree_clk),
    .dmd_rst_n      (dmd_rst_sync_n),
    .car_tvalid     (car_tvalid),
    .car_tdata      (car_tdata),
    .car_tkeep      (car_tkeep),
    .car_tlast      (car_tlast),
    .car_tid        (car_tid),
    .core_clk       (core_clk),
    .core_gated_clk (core_gated_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .fifo_not_empty (fifo_not_empty),
    .win_valid      (win_valid),
    .win_restart    (win_restart),
    .win_word       (win_word),
    .win_take       (win_take)
  );

  reasm_parser u_parser (
    .clk                  (core_gated_clk),
    .rst_n                (core_rst_sync_n),
    .win_valid            (win_valid),
    .win_restart          (win_restart),
    .win_word             (win_word),
    .win_take             (win_take),
    .prs_hdr_valid        (prs_hdr_valid),
    .prs_hdr_start        (prs_hdr_start),
    .prs_hdr_end          (prs_hdr_end),
    .prs_hdr_label_type   (prs_hdr_label_type),
    .prs_hdr_frag_id      (prs_hdr_frag_id),
    .prs_hdr_total_length (prs_hdr_total_length),
    .prs_hdr_protocol     (prs_hdr_protocol),
    .prs_hdr_label        (prs_hdr_label),
    .prs_hdr_carrier      (prs_hdr_carrier),
    .prs_hdr_data_bytes   (prs_hdr_data_bytes),
    .prs_hdr_reuse        (prs_hdr_reuse),
    .prs_hdr_error        (prs_hdr_error),
    .prs_dat_valid        (prs_dat_valid),
    .prs_dat_data         (prs_dat_data),
    .prs_dat_count        (prs_dat_count),
    .prs_dat_last         (prs_dat_last),
    .prs_dat_crc          (prs_dat_crc),
    .prs_dat_error        (prs_dat_error)
  );

  // ===========================================================================
  // BACK END
  // ===========================================================================

  reasm_context u_context (
    .clk                   (core_gated_clk),
    .rst_n                 (core_rst_sync_n),
    .test_enable           (scan_en),
    .time_now              (time_now_q),
    .prs_hdr_valid         (prs_hdr_valid),
    .prs_hdr_start         (prs_hdr_start),
    .prs_hdr_end           (prs_hdr_end),
    .prs_hdr_label_type    (prs_hdr_label_type),
    .prs_hdr_frag_id       (prs_hdr_frag_id),
    .prs_hdr_total_length  (prs_hdr_total_length),
    .prs_hdr_protocol      (prs_hdr_protocol),
    .prs_hdr_label         (prs_hdr_label),
    .prs_hdr_carrier       (prs_hdr_carrier),
    .prs_hdr_data_bytes    (prs_hdr_data_bytes),
    .prs_hdr_reuse         (prs_hdr_reuse),
    .prs_hdr_error         (prs_hdr_error),
    .prs_dat_valid         (prs_dat_valid),
    .prs_dat_data          (prs_dat_data),
    .prs_dat_count         (prs_dat_count),
    .prs_dat_last          (prs_dat_last),
    .prs_dat_crc           (prs_dat_crc),
    .prs_dat_error         (prs_dat_error),
    .cell_available        (cell_available),
    .cell_next             (cell_next),
    .cell_alloc            (cell_alloc),
    .link_valid            (link_valid),
    .link_tail             (link_tail),
    .link_cell             (link_cell),
    .in_write_valid        (in_write_valid),
    .in_write_address      (in_write_address),
    .in_write_data         (in_write_data),
    .free_a_valid          (free_a_valid),
    .free_a_head           (free_a_head),
    .free_a_tail           (free_a_tail),
    .free_b_valid          (free_b_valid),
    .free_b_head           (free_b_head),
    .free_b_tail           (free_b_tail),
    .scan_index            (scan_index),
    .scan_entry_valid      (scan_index_valid),
    .scan_read_valid       (scan_read_valid),
    .scan_read_grant       (scan_read_grant),
    .scan_data_valid       (scan_data_valid),
    .scan_timestamp        (scan_timestamp),
    .scan_free_valid       (scan_free_valid),
    .scan_free_done        (scan_free_done),
    .scan_free_refused     (scan_free_refused),
    .scan_free_chain_valid (free_c_valid),
    .scan_free_chain_ready (free_c_ready),
    .scan_free_head        (free_c_head),
    .scan_free_tail        (free_c_tail),
    .pdu_valid             (pdu_valid),
    .pdu_head              (pdu_head),
    .pdu_tail              (pdu_tail),
    .pdu_tail_word         (pdu_tail_word),
    .pdu_length            (pdu_length),
    .pdu_first_bytes       (pdu_first_bytes),
    .pdu_label_type        (pdu_label_type),
    .pdu_full              (pdu_full),
    .evt_pdu_ok            (events[0]),
    .evt_crc_error         (events[1]),
    .evt_length_error      (events[2]),
    .evt_orphan            (events[3]),
    .evt_collision         (events[4]),
    .evt_restart           (events[5]),
    .evt_cell_drop         (events[7]),
    .busy                  (context_busy),
    .any_valid             (any_valid)
  );

  reasm_buffer u_buffer (
    .clk              (core_gated_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .cell_available   (cell_available),
    .cell_next        (cell_next),
    .cell_alloc       (cell_alloc),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .link_cell        (link_cell),
    .in_write_valid   (in_write_valid),
    .in_write_address (in_write_address),
    .in_write_data    (in_write_data),
    .free_a_valid     (free_a_valid),
    .free_a_head      (free_a_head),
    .free_a_tail      (free_a_tail),
    .free_b_valid     (free_b_valid),
    .free_b_head      (free_b_head),
    .free_b_tail      (free_b_tail),
    .free_c_valid     (free_c_valid),
    .free_c_head      (free_c_head),
    .free_c_tail      (free_c_tail),
    .free_c_ready     (free_c_ready),
    .free_d_valid     (free_d_valid),
    .free_d_cell      (free_d_cell),
    .free_d_ready     (free_d_ready),
    .rd_valid         (rd_valid),
    .rd_cell          (rd_cell),
    .rd_word          (rd_word),
    .rd_grant         (rd_grant),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .link_query_cell  (link_query_cell),
    .link_query_next  (link_query_next),
    .busy             (buffer_busy)
  );

  reasm_scanner u_scanner (
    .clk               (core_gated_clk),
    .rst_n             (core_rst_sync_n),
    .cfg_timeout       (cfg_timeout_q),
    .time_now          (time_now_q),
    .scan_index        (scan_index),
    .scan_entry_valid  (scan_index_valid),
    .scan_read_valid   (scan_read_valid),
    .scan_read_grant   (scan_read_grant),
    .scan_data_valid   (scan_data_valid),
    .scan_timestamp    (scan_timestamp),
    .scan_free_valid   (scan_free_valid),
    .scan_free_done    (scan_free_done),
    .scan_free_refused (scan_free_refused),
    .evt_timeout       (events[6]),
    .busy              (scanner_busy)
  );

  reasm_egress u_egress (
    .clk                (core_gated_clk),
    .rst_n              (core_rst_sync_n),
    .test_enable        (scan_en),
    .pdu_valid          (pdu_valid),
    .pdu_head           (pdu_head),
    .pdu_tail           (pdu_tail),
    .pdu_tail_word      (pdu_tail_word),
    .pdu_length         (pdu_length),
    .pdu_first_bytes    (pdu_first_bytes),
    .pdu_label_type     (pdu_label_type),
    .pdu_full           (pdu_full),
    .rd_valid           (rd_valid),
    .rd_cell            (rd_cell),
    .rd_word            (rd_word),
    .rd_grant           (rd_grant),
    .rd_data_valid      (rd_data_valid),
    .rd_data            (rd_data),
    .link_query_cell    (link_query_cell),
    .link_query_next    (link_query_next),
    .free_valid         (free_d_valid),
    .free_cell          (free_d_cell),
    .free_ready         (free_d_ready),
    .egr_req_valid      (egr_req_valid),
    .egr_req_length     (egr_req_length),
    .egr_req_label_type (egr_req_label_type),
    .egr_req_ready      (egr_req_ready),
    .egr_wr_valid       (egr_wr_valid),
    .egr_wr_data        (egr_wr_data),
    .egr_wr_last        (egr_wr_last),
    .egr_wr_ready       (egr_wr_ready),
    .busy               (egress_busy)
  );

  // EVENT OUTPUT
  always_ff @(posedge core_gated_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      evt_pulse <= '0;
    end else begin
      evt_pulse <= events;
    end
  end

endmodule
