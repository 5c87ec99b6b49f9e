// Top of the GSE reassembly and re-encapsulation engine.
module gse_engine (
  input  logic         dmd0_clk,
  input  logic         dmd1_clk,
  input  logic         dmd2_clk,
  input  logic         dmd3_clk,
  input  logic         dmd_rst_n,

  input  logic         car0_tvalid,
  input  logic [63:0]  car0_tdata,
  input  logic [7:0]   car0_tkeep,
  input  logic         car0_tlast,
  input  logic [2:0]   car0_tid,

  input  logic         car1_tvalid,
  input  logic [63:0]  car1_tdata,
  input  logic [7:0]   car1_tkeep,
  input  logic         car1_tlast,
  input  logic [2:0]   car1_tid,

  input  logic         car2_tvalid,
  input  logic [63:0]  car2_tdata,
  input  logic [7:0]   car2_tkeep,
  input  logic         car2_tlast,
  input  logic [2:0]   car2_tid,

  input  logic         car3_tvalid,
  input  logic [63:0]  car3_tdata,
  input  logic [7:0]   car3_tkeep,
  input  logic         car3_tlast,
  input  logic [2:0]   car3_tid,

  output logic         rtr_desc_valid,
  input  logic         rtr_desc_ready,
  output logic [63:0]  rtr_desc_data,
  input  logic         rtr_route_valid,
  output logic         rtr_route_ready,
  input  logic [63:0]  rtr_route_data,

  output logic         mod_tvalid,
  input  logic         mod_tready,
  output logic [127:0] mod_tdata,
  output logic [15:0]  mod_tkeep,
  output logic         mod_tlast,
  output logic [2:0]   mod_tdest,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_fast_clk,
  input  logic         core_slow_clk,
  input  logic         core_rst_n,
  output logic         core_clk_out,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                core_clk;
  logic                apb_tree_clk;
  logic                core_rst_sync_n;
  logic                apb_rst_sync_n;
  logic                rate_n;
  logic                rate_n_core;

  logic [3:0]          egr_req_valid;
  logic [3:0][12:0]    egr_req_length;
  logic [3:0][1:0]     egr_req_label_type;
  logic [3:0]          egr_req_ready;
  logic [3:0]          egr_wr_valid;
  logic [3:0][63:0]    egr_wr_data;
  logic [3:0]          egr_wr_last;
  logic [3:0]          egr_wr_ready;
  logic [3:0][7:0]     evt_pulse;

  logic [7:0]          bq_valid;
  logic [7:0][31:0]    bq_desc;
  logic [7:0]          bq_pop;
  logic                rd_cmd_valid;
  logic                rd_cmd_ready;
  logic [6:0]          rd_cmd_handle;
  logic [9:0]          rd_cmd_words;
  logic                rd_valid;
  logic                rd_ready;
  logic [127:0]        rd_data;
  logic [1:0]          rd_count;
  logic                rd_last;
  logic [2:0]          evt_store;
  logic                store_busy;
  logic [1:0]          evt_reencap;

  logic [15:0]         cfg_timeout;
  logic [15:0]         cfg_tick_w;
  logic [15:0]         cfg_tick_n;
  logic [7:0][12:0]    cfg_payload;
  logic                cfg_update;
  logic                count_req;
  logic [5:0]          count_index;
  logic                count_ack;
  logic [31:0]         count_data;

  logic                rate_seen_q;
  logic                tick_refresh_q;
  logic                tick_clk;
  logic [15:0]         tick_div_q;

  // CLOCKS AND RESETS
  gse_clocks u_clocks (
    .core_fast_clk   (core_fast_clk),
    .core_slow_clk   (core_slow_clk),
    .apb_pin_clk     (apb_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .rate_n          (rate_n),
    .core_clk        (core_clk),
    .core_clk_out    (core_clk_out),
    .apb_clk         (apb_tree_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .apb_rst_sync_n  (apb_rst_sync_n),
    .rate_n_core     (rate_n_core)
  );

  // TICK DIVIDER FOR THE RATE IN EFFECT
  // The register takes the new setting after a field update or a rate change; each
  // partition's tick divider takes it when its count runs out.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      rate_seen_q    <= 1'b0;
      tick_refresh_q <= 1'b1;
    end else begin
      rate_seen_q    <= rate_n_core;
      tick_refresh_q <= cfg_update | (rate_n_core ^ rate_seen_q);
    end
  end

  gse_clock_gate u_tick_gate (
    .clk         (core_clk),
    .enable      (tick_refresh_q),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tick_div_q <= 16'd120;
    end else if (rate_n_core) begin
      tick_div_q <= cfg_tick_n;
    end else begin
      tick_div_q <= cfg_tick_w;
    end
  end

  // PARTITIONS
  // Each partition synchronizes the raw reset pins itself.
  gse_reasm u_reasm0 (
    .dmd_clk            (dmd0_clk),
    .dmd_rst_n          (dmd_rst_n),
    .car_tvalid         (car0_tvalid),
    .car_tdata          (car0_tdata),
    .car_tkeep          (car0_tkeep),
    .car_tlast          (car0_tlast),
    .car_tid            (car0_tid),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .cfg_timeout        (cfg_timeout),
    .cfg_tick_div       (tick_div_q),
    .egr_req_valid      (egr_req_valid[0]),
    .egr_req_length     (egr_req_length[0]),
    .egr_req_label_type (egr_req_label_type[0]),
    .egr_req_ready      (egr_req_ready[0]),
    .egr_wr_valid       (egr_wr_valid[0]),
    .egr_wr_data        (egr_wr_data[0]),
    .egr_wr_last        (egr_wr_last[0]),
    .egr_wr_ready       (egr_wr_ready[0]),
    .evt_pulse          (evt_pulse[0])
  );

  gse_reasm u_reasm1 (
    .dmd_clk            (dmd1_clk),
    .dmd_rst_n          (dmd_rst_n),
    .car_tvalid         (car1_tvalid),
    .car_tdata          (car1_tdata),
    .car_tkeep          (car1_tkeep),
    .car_tlast          (car1_tlast),
    .car_tid            (car1_tid),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .cfg_timeout        (cfg_timeout),
    .cfg_tick_div       (tick_div_q),
    .egr_req_valid      (egr_req_valid[1]),
    .egr_req_length     (egr_req_length[1]),
    .egr_req_label_type (egr_req_label_type[1]),
    .egr_req_ready      (egr_req_ready[1]),
    .egr_wr_valid       (egr_wr_valid[1]),
    .egr_wr_data        (egr_wr_data[1]),
    .egr_wr_last        (egr_wr_last[1]),
    .egr_wr_ready       (egr_wr_ready[1]),
    .evt_pulse          (evt_pulse[1])
  );

  gse_reasm u_reasm2 (
    .dmd_clk            (dmd2_clk),
    .dmd_rst_n          (dmd_rst_n),
    .car_tvalid         (car2_tvalid),
    .car_tdata          (car2_tdata),
    .car_tkeep          (car2_tkeep),
    .car_tlast          (car2_tlast),
    .car_tid            (car2_tid),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .cfg_timeout        (cfg_timeout),
    .cfg_tick_div       (tick_div_q),
    .egr_req_valid      (egr_req_valid[2]),
    .egr_req_length     (egr_req_length[2]),
    .egr_req_label_type (egr_req_label_type[2]),
    .egr_req_ready      (egr_req_ready[2]),
    .egr_wr_valid       (egr_wr_valid[2]),
    .egr_wr_data        (egr_wr_data[2]),
    .egr_wr_last        (egr_wr_last[2]),
    .egr_wr_ready       (egr_wr_ready[2]),
    .evt_pulse          (evt_pulse[2])
  );

  gse_reasm u_reasm3 (
    .dmd_clk            (dmd3_clk),
    .dmd_rst_n          (dmd_rst_n),
    .car_tvalid         (car3_tvalid),
    .car_tdata          (car3_tdata),
    .car_tkeep          (car3_tkeep),
    .car_tlast          (car3_tlast),
    .car_tid            (car3_tid),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .cfg_timeout        (cfg_timeout),
    .cfg_tick_div       (tick_div_q),
    .egr_req_valid      (egr_req_valid[3]),
    .egr_req_length     (egr_req_length[3]),
    .egr_req_label_type (egr_req_label_type[3]),
    .egr_req_ready      (egr_req_ready[3]),
    .egr_wr_valid       (egr_wr_valid[3]),
    .egr_wr_data        (egr_wr_data[3]),
    .egr_wr_last        (egr_wr_last[3]),
    .egr_wr_ready       (egr_wr_ready[3]),
    .evt_pulse          (evt_pulse[3])
  );

  // PACKET STORE
  gse_store #(
    .BEAM_QUEUE_DEPTH (4)
  ) u_store (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .egr_req_valid      (egr_req_valid),
    .egr_req_length     (egr_req_length),
    .egr_req_label_type (egr_req_label_type),
    .egr_req_ready      (egr_req_ready),
    .egr_wr_valid       (egr_wr_valid),
    .egr_wr_data        (egr_wr_data),
    .egr_wr_last        (egr_wr_last),
    .egr_wr_ready       (egr_wr_ready),
    .rtr_desc_valid     (rtr_desc_valid),
    .rtr_desc_ready     (rtr_desc_ready),
    .rtr_desc_data      (rtr_desc_data),
    .rtr_route_valid    (rtr_route_valid),
    .rtr_route_ready    (rtr_route_ready),
    .rtr_route_data     (rtr_route_data),
    .bq_valid           (bq_valid),
    .bq_desc            (bq_desc),
    .bq_pop             (bq_pop),
    .rd_cmd_valid       (rd_cmd_valid),
    .rd_cmd_ready       (rd_cmd_ready),
    .rd_cmd_handle      (rd_cmd_handle),
    .rd_cmd_words       (rd_cmd_words),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_data            (rd_data),
    .rd_count           (rd_count),
    .rd_last            (rd_last),
    .evt_store          (evt_store),
    .store_busy         (store_busy)
  );

  // RE-ENCAPSULATOR
  gse_reencap u_reencap (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .cfg_payload   (cfg_payload),
    .bq_valid      (bq_valid),
    .bq_desc       (bq_desc),
    .bq_pop        (bq_pop),
    .rd_cmd_valid  (rd_cmd_valid),
    .rd_cmd_ready  (rd_cmd_ready),
    .rd_cmd_handle (rd_cmd_handle),
    .rd_cmd_words  (rd_cmd_words),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_count      (rd_count),
    .rd_last       (rd_last),
    .mod_tvalid    (mod_tvalid),
    .mod_tready    (mod_tready),
    .mod_tdata     (mod_tdata),
    .mod_tkeep     (mod_tkeep),
    .mod_tlast     (mod_tlast),
    .mod_tdest     (mod_tdest),
    .evt_reencap   (evt_reencap)
  );

  // REGISTERS
  gse_apb_regs u_apb_regs (
    .apb_clk     (apb_tree_clk),
    .apb_rst_n   (apb_rst_sync_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .rate_n      (rate_n),
    .rate_n_core (rate_n_core),
    .cfg_timeout (cfg_timeout),
    .cfg_tick_w  (cfg_tick_w),
    .cfg_tick_n  (cfg_tick_n),
    .cfg_payload (cfg_payload),
    .cfg_update  (cfg_update),
    .count_req   (count_req),
    .count_index (count_index),
    .count_ack   (count_ack),
    .count_data  (count_data)
  );

  // EVENT COUNTERS
  gse_counters u_counters (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .evt_partition (evt_pulse),
    .evt_store     (evt_store),
    .evt_reencap   (evt_reencap),
    .count_req     (count_req),
    .count_index   (count_index),
    .count_ack     (count_ack),
    .count_data    (count_data)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the flow.
  assign scan_out[19:16] = 4'b0000;

endmodule
