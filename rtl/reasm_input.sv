// Carrier port registers and the dual-clock input FIFO with a three-word read window.
module reasm_input #(
  parameter int DEPTH = 16
) (
  input  logic                dmd_clk,
  input  logic                dmd_rst_n,       // synchronized to dmd_clk
  input  logic                car_tvalid,
  input  logic [63:0]         car_tdata,
  input  logic [7:0]          car_tkeep,
  input  logic                car_tlast,
  input  logic [2:0]          car_tid,

  input  logic                core_clk,        // ungated core clock
  input  logic                core_gated_clk,  // core clock behind the partition's entry gate
  input  logic                core_rst_n,      // synchronized to core_clk
  input  logic                test_mode,
  input  logic                scan_en,

  output logic                fifo_not_empty,  // core_clk register, wake request
  output logic [2:0]          win_valid,       // words present in the window, from slot 0 up
  output logic                win_restart,     // slot 0 holds a restart marker, not a word
  output logic [2:0][75:0]    win_word,        // {carrier[2:0], last, keep[7:0], data[63:0]}
  input  logic [1:0]          win_take         // slots removed from the front this cycle
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int PTR = INDEX + 1;

  function automatic logic [PTR-1:0] gray_to_binary(input logic [PTR-1:0] gray);
    logic [PTR-1:0] binary;
    binary[PTR-1] = gray[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    gray_to_binary = binary;
  endfunction

  // RESETS
  // A reset of either domain clears both sides of the FIFO. Each side leaves reset on its own
  // clock, the write side at the next frame start and the read side with a restart marker for
  // the parser, so a packet cut by the reset is closed as a length error and nothing stale is read.
  logic both_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  assign both_rst_n = dmd_rst_n & core_rst_n;

  gse_reset_sync u_write_reset (
    .clk       (dmd_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  gse_reset_sync u_read_reset (
    .clk       (core_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  // PORT REGISTERS
  logic        port_valid_q;
  logic [63:0] port_data_q;
  logic [7:0]  port_keep_q;
  logic        port_last_q;
  logic [2:0]  port_tid_q;

  always_ff @(posedge dmd_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      port_valid_q <= 1'b0;
      port_data_q <= '0;
      port_keep_q <= '0;
      port_last_q <= 1'b0;
      port_tid_q <= '0;
    end else begin
      port_valid_q <= car_tvalid;
      port_data_q <= car_tdata;
      port_keep_q <= car_tkeep;
      port_last_q <= car_tlast;
      port_tid_q <= car_tid;
    end
  end

  // FRAME ALIGNMENT
  // After reset the write side waits for an idle cycle or a tlast before it takes a word, so a
  // frame that was already running is dropped whole. The first sample after reset is not
  // trusted as idle, because the port registers were held clear.
  logic sampling_q;
  logic boundary_q;
  logic frame_open_q;
  logic frame_word;

  assign frame_word = port_valid_q & (boundary_q | frame_open_q);

  always_ff @(posedge dmd_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      sampling_q <= 1'b0;
      boundary_q <= 1'b0;
      frame_open_q <= 1'b0;
    end else begin
      sampling_q <= 1'b1;
      boundary_q <= sampling_q & (~port_valid_q | port_last_q);
      if (port_valid_q) begin
        frame_open_q <= frame_word & ~port_last_q;
      end
    end
  end

  // FULL FLAG
  logic [PTR-1:0] write_gray_q;
  logic [PTR-1:0] read_gray_q;
  logic [PTR-1:0] read_gray_dmd;
  logic           full;

  gse_sync #(
    .WIDTH (PTR)
  ) u_read_pointer_sync (
    .clk   (dmd_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_dmd)
  );

  assign full = write_gray_q == {~read_gray_dmd[PTR-1:PTR-2], read_gray_dmd[PTR-3:0]};

  // CUT FRAMES
  // A word that finds the FIFO full is dropped with the rest of its frame, because the parser can
  // find packets again only at a frame start. An end marker (tlast with keep 8'h80, which no
  // carrier sends) goes to the first free entry and also closes frames refused meanwhile. Its
  // byte 0 is zero only when every refused first word began with padding.
  localparam logic [7:0] MARKER_KEEP = 8'h80;

  logic live_word;
  logic refuse;
  logic write_data;
  logic write_marker;
  logic write_enable;
  logic cut_q;            // rest of the frame is not written
  logic marker_q;         // end marker waits for a free entry
  logic marker_header_q;  // a refused word may begin a packet

  assign live_word = frame_word & ~cut_q;
  assign refuse = live_word & (full | marker_q);
  assign write_data = live_word & ~full & ~marker_q;
  assign write_marker = marker_q & ~full;
  assign write_enable = write_data | write_marker;

  always_ff @(posedge dmd_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      cut_q <= 1'b0;
      marker_q <= 1'b0;
      marker_header_q <= 1'b0;
    end else begin
      if (frame_word) begin
        cut_q <= (cut_q | refuse) & ~port_last_q;
      end
      marker_q <= refuse | (marker_q & full);
      if (refuse) begin
        marker_header_q <= (marker_q & full & marker_header_q) | (port_data_q[7:4] != 4'h0);
      end
    end
  end

  // WRITE POINTER
  logic [PTR-1:0]   write_binary_q;
  logic [DEPTH-1:0] write_select_q;
  logic [PTR-1:0]   write_binary_next;

  assign write_binary_next = write_binary_q + PTR'(1);

  always_ff @(posedge dmd_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
      write_select_q <= DEPTH'(1);
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
      write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
    end
  end

  // STORAGE
  // Each entry is clocked only in the cycle that writes it. Its enable is a few gates from
  // registers, which leaves most of the dmd_clk period for the early clock at the gate.
  logic [75:0]             port_word;
  logic [75:0]             marker_word;
  logic [75:0]             entry_word;
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0][75:0]  entry_q;

  assign port_word = {port_tid_q, port_last_q, port_keep_q, port_data_q};
  assign marker_word = {port_tid_q, 1'b1, MARKER_KEEP, 56'd0, marker_header_q, 7'd0};
  assign entry_word = write_marker ? marker_word : port_word;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    gse_clock_gate u_gate (
      .clk         (dmd_clk),
      .enable      (write_enable & write_select_q[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [75:0] word_q;

    always_ff @(posedge entry_clk[e] or negedge write_rst_n) begin
      if (!write_rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= entry_word;
      end
    end

    assign entry_q[e] = word_q;
  end

  // Occupancy in binary against the Gray full flag. Judged only with both the FIFO's own reset
  // and the one it follows released, because chained synchronizers give a simulation that starts
  // in reset no falling edge to clear the pointers with.
  fifo_no_overflow: assert property (
    @(posedge dmd_clk) disable iff (!write_rst_n || !both_rst_n)
    !write_enable || PTR'(write_binary_q - gray_to_binary(read_gray_dmd)) < PTR'(DEPTH)
  );

  // WRITE POINTER SYNCHRONIZER
  logic [PTR-1:0] write_gray_core;
  logic [PTR-1:0] write_binary_core;

  gse_sync #(
    .WIDTH (PTR)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  assign write_binary_core = gray_to_binary(write_gray_core);

  // READ WINDOW
  // Three slots used as a ring from the head, so a take moves only the head and the count, and
  // the fill position (head + count) does not depend on this cycle's take. The fill also ignores
  // the take, which keeps the parser's decision off the read pointer; a full window skips one
  // fill, which the parser's rate absorbs.
  logic [PTR-1:0]   read_binary_q;
  logic [1:0]       window_count_q;
  logic [1:0]       head_q;
  logic             restart_q;
  logic [2:0][75:0] slot_q;
  logic             storage_not_empty;
  logic             fill;
  logic [1:0]       tail;
  logic [2:0]       head_sum;
  logic [1:0]       head_next;
  logic [2:0]       tail_sum;
  logic [75:0]      read_word;
  logic [PTR-1:0]   read_binary_next;

  assign storage_not_empty = write_binary_core != read_binary_q;
  assign fill = storage_not_empty & (window_count_q != 2'd3);
  assign read_word = entry_q[read_binary_q[INDEX-1:0]];
  assign read_binary_next = read_binary_q + PTR'(1);

  assign tail_sum = {1'b0, head_q} + {1'b0, window_count_q};
  assign tail = (tail_sum >= 3'd3) ? 2'(tail_sum - 3'd3) : tail_sum[1:0];
  assign head_sum = {1'b0, head_q} + {1'b0, win_take};
  assign head_next = (head_sum >= 3'd3) ? 2'(head_sum - 3'd3) : head_sum[1:0];

  always_ff @(posedge core_gated_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (fill) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge core_gated_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      window_count_q <= 2'd1;
      head_q <= 2'd0;
      restart_q <= 1'b1;
    end else begin
      window_count_q <= window_count_q - win_take + {1'b0, fill};
      head_q <= head_next;
      if (win_take != 2'd0) begin
        restart_q <= 1'b0;
      end
    end
  end

  // The marker occupies slot 0 after reset, so the first word goes to slot 1.
  for (genvar k = 0; k < 3; k++) begin : g_slot
    always_ff @(posedge core_gated_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        slot_q[k] <= '0;
      end else if (fill && tail == 2'(k)) begin
        slot_q[k] <= read_word;
      end
    end
  end

  window_no_underflow: assert property (
    @(posedge core_gated_clk) disable iff (!read_rst_n)
    win_take <= window_count_q
  );

  assign win_valid = {window_count_q == 2'd3, window_count_q >= 2'd2, window_count_q != 2'd0};
  assign win_restart = restart_q;
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      win_word[k] = slot_q[(int'(head_q) + k) % 3];
    end
  end

  // WAKE REQUEST
  logic not_empty_q;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      not_empty_q <= 1'b0;
    end else begin
      not_empty_q <= storage_not_empty | (window_count_q != 2'd0);
    end
  end

  assign fifo_not_empty = not_empty_q;

endmodule
