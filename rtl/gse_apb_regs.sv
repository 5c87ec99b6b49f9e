// APB slave and configuration registers, with handshakes into the core domain.
module gse_apb_regs (
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // RATE
  output logic             rate_n,         // to the rate mux, apb_clk domain
  input  logic             rate_n_core,    // rate in effect, core domain

  // CORE-SIDE FIELDS
  output logic [15:0]      cfg_timeout,
  output logic [15:0]      cfg_tick_w,
  output logic [15:0]      cfg_tick_n,
  output logic [7:0][12:0] cfg_payload,
  output logic             cfg_update,     // a field is taken at the end of this cycle

  // COUNTER SNAPSHOT
  output logic             count_req,
  output logic [5:0]       count_index,
  input  logic             count_ack,
  input  logic [31:0]      count_data
);

  localparam logic [31:0] ID_VALUE        = 32'h4753_4531;
  localparam logic [15:0] TIMEOUT_RESET   = 16'd1000;
  localparam logic [15:0] TICK_W_RESET    = 16'd120;
  localparam logic [15:0] TICK_N_RESET    = 16'd60;
  localparam logic [12:0] PAYLOAD_RESET   = 13'd1000;
  localparam logic [31:0] PAYLOAD_MIN     = 32'd64;
  localparam logic [31:0] PAYLOAD_MAX     = 32'd7274;

  // Field numbers on the core-side channel
  localparam logic [3:0]  FIELD_TIMEOUT   = 4'd0;
  localparam logic [3:0]  FIELD_TICK_W    = 4'd1;
  localparam logic [3:0]  FIELD_TICK_N    = 4'd2;
  localparam logic [3:0]  FIELD_LAST      = 4'd15;  // PAYLOAD_7, the end of a sweep

  localparam logic [2:0]  STATE_IDLE       = 3'd0;
  localparam logic [2:0]  STATE_FIELD_WAIT = 3'd1;
  localparam logic [2:0]  STATE_FIELD_BUSY = 3'd2;
  localparam logic [2:0]  STATE_COUNT_WAIT = 3'd3;
  localparam logic [2:0]  STATE_COUNT_BUSY = 3'd4;

  // APB port registers
  logic                    psel_q;
  logic                    penable_q;
  logic                    pwrite_q;
  logic [11:0]             paddr_q;
  logic [31:0]             pwdata_q;
  logic                    write_setup_q;
  logic                    answered_q;

  // Decode
  logic                    setup;
  logic                    hit_id;
  logic                    hit_ctrl;
  logic                    hit_status;
  logic                    hit_timeout;
  logic                    hit_tick_w;
  logic                    hit_tick_n;
  logic                    hit_payload;
  logic                    hit_count;
  logic                    hit_field;
  logic                    payload_in_range;
  logic                    write_error;
  logic                    read_error;
  logic [3:0]              write_field;
  logic [5:0]              read_count_index;
  logic [31:0]             read_value;

  // APB-side registers
  logic [2:0]              state_q;
  logic                    rate_q;
  logic [15:0]             timeout_q;
  logic [15:0]             tick_w_q;
  logic [15:0]             tick_n_q;
  logic [7:0][12:0]        payload_q;
  logic                    shadow_clk;
  logic [3:0]              pending_field_q;

  // Field channel, APB side
  logic                    field_req_q;
  logic [3:0]              field_index_q;
  logic [15:0]             field_data_q;
  logic                    field_sweep_q;
  logic                    field_ack_sync;
  logic                    channel_idle;
  logic                    sweep_due_q;
  logic                    sweep_active_q;
  logic [3:0]              sweep_count_q;
  logic [3:0]              sweep_field;
  logic                    start_sweep_field;
  logic                    start_write_field;
  logic                    start_field;
  logic [3:0]              next_field;
  logic [15:0]             next_value;
  logic                    loaded_sync;
  logic                    rate_applied_sync;
  logic                    count_ack_sync;
  logic                    start_count;
  logic                    update_busy;

  // Field channel, core side
  logic                    field_req_sync;
  logic                    take_next;
  logic                    take_q;
  logic                    field_gate_q;
  logic                    field_ack_q;
  logic                    field_clk;
  logic                    sweep_started_q;
  logic                    loaded_q;

  // APB PORT REGISTERS
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_q        <= 1'b0;
      penable_q     <= 1'b0;
      pwrite_q      <= 1'b0;
      paddr_q       <= '0;
      pwdata_q      <= '0;
      write_setup_q <= 1'b1;
    end else begin
      psel_q        <= apb_psel;
      penable_q     <= apb_penable;
      pwrite_q      <= apb_pwrite;
      paddr_q       <= apb_paddr;
      pwdata_q      <= apb_pwdata;
      write_setup_q <= apb_psel & apb_pwrite;
    end
  end

  // ADDRESS DECODE
  // A transfer is decoded from its setup phase, one cycle behind the pins, so
  // the shortest transfer has one wait state. A setup phase that fell while the
  // slave was still in reset is missed, so an access phase that was never
  // answered also starts a transfer.
  assign setup       = psel_q & (~penable_q | ~answered_q);
  assign hit_id      = (paddr_q == 12'h000);
  assign hit_ctrl    = (paddr_q == 12'h004);
  assign hit_status  = (paddr_q == 12'h008);
  assign hit_timeout = (paddr_q == 12'h00C);
  assign hit_tick_w  = (paddr_q == 12'h010);
  assign hit_tick_n  = (paddr_q == 12'h014);
  assign hit_payload = (paddr_q[11:5] == 7'h01) & (paddr_q[1:0] == 2'b00);
  assign hit_count   = (paddr_q[1:0] == 2'b00) & ((paddr_q[11:7] == 5'b00010) | ((paddr_q[11:7] == 5'b00011) & (paddr_q[6:2] < 5'd5)));
  assign hit_field   = hit_timeout | hit_tick_w | hit_tick_n | hit_payload;

  assign payload_in_range = (pwdata_q >= PAYLOAD_MIN) & (pwdata_q <= PAYLOAD_MAX);
  assign write_error      = ~(hit_ctrl | hit_field) | (hit_payload & ~payload_in_range);
  assign read_error       = ~(hit_id | hit_ctrl | hit_status | hit_field | hit_count);

  always_comb begin
    write_field = FIELD_TIMEOUT;
    if (hit_tick_w) begin
      write_field = FIELD_TICK_W;
    end else if (hit_tick_n) begin
      write_field = FIELD_TICK_N;
    end else if (hit_payload) begin
      write_field = {1'b1, paddr_q[4:2]};
    end
  end

  assign read_count_index = {paddr_q[7], paddr_q[6:2]};

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_ctrl) begin
      read_value = {31'd0, rate_q};
    end else if (hit_status) begin
      read_value = {30'd0, update_busy, rate_applied_sync};
    end else if (hit_timeout) begin
      read_value = {16'd0, timeout_q};
    end else if (hit_tick_w) begin
      read_value = {16'd0, tick_w_q};
    end else if (hit_tick_n) begin
      read_value = {16'd0, tick_n_q};
    end else if (hit_payload) begin
      read_value = {19'd0, payload_q[paddr_q[4:2]]};
    end
  end

  // SHADOW REGISTERS
  // Their clock runs only while a write is on the pins, and throughout reset, so
  // that the reset also reaches them through a clock edge.
  gse_clock_gate u_shadow_gate (
    .clk         (apb_clk),
    .enable      (write_setup_q),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      rate_q    <= 1'b0;
      timeout_q <= TIMEOUT_RESET;
      tick_w_q  <= TICK_W_RESET;
      tick_n_q  <= TICK_N_RESET;
      payload_q <= {8{PAYLOAD_RESET}};
    end else if (setup && pwrite_q && (state_q == STATE_IDLE) && !write_error) begin
      if (hit_ctrl) begin
        rate_q <= pwdata_q[0];
      end
      if (hit_timeout) begin
        timeout_q <= pwdata_q[15:0];
      end
      if (hit_tick_w) begin
        tick_w_q <= pwdata_q[15:0];
      end
      if (hit_tick_n) begin
        tick_n_q <= pwdata_q[15:0];
      end
      if (hit_payload) begin
        payload_q[paddr_q[4:2]] <= pwdata_q[12:0];
      end
    end
  end

  assign rate_n = rate_q;

  // CROSSINGS INTO APB
  // The stages keep sampling through an APB reset, so the first request after it
  // waits for an acknowledge that has really been seen low.
  gse_sync #(
    .WIDTH (4)
  ) u_apb_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     ({field_ack_q, loaded_q, count_ack, rate_n_core}),
    .q     ({field_ack_sync, loaded_sync, count_ack_sync, rate_applied_sync})
  );

  // FIELD CHANNEL, APB SIDE
  // After either domain leaves reset, every field is sent again in a sweep, so
  // the core side always holds what APB reads back. An APB reset starts the sweep
  // itself, because the core side's loaded flag survives it. That sweep begins in
  // the first cycle out of reset and not during it, since the core side can still
  // be taking the index and value of a request that the reset dropped.
  assign channel_idle      = ~field_req_q & ~field_ack_sync;
  assign sweep_field       = (sweep_count_q < 4'd3) ? sweep_count_q : sweep_count_q + 4'd5;
  assign start_sweep_field = channel_idle & sweep_active_q;
  assign start_write_field = channel_idle & ~sweep_active_q & loaded_sync & (state_q == STATE_FIELD_WAIT);
  assign start_field       = start_sweep_field | start_write_field;
  assign next_field        = start_sweep_field ? sweep_field : pending_field_q;
  assign update_busy       = ~channel_idle | sweep_active_q | ~loaded_sync | (state_q == STATE_FIELD_WAIT);

  always_comb begin
    next_value = {3'd0, payload_q[next_field[2:0]]};
    if (next_field == FIELD_TIMEOUT) begin
      next_value = timeout_q;
    end else if (next_field == FIELD_TICK_W) begin
      next_value = tick_w_q;
    end else if (next_field == FIELD_TICK_N) begin
      next_value = tick_n_q;
    end
  end

  // No reset, because the core side can still be taking them after an APB reset
  always_ff @(posedge apb_clk) begin
    if (start_field) begin
      field_index_q <= next_field;
      field_data_q  <= next_value;
      field_sweep_q <= start_sweep_field;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      field_req_q    <= 1'b0;
      sweep_due_q    <= 1'b1;
      sweep_active_q <= 1'b0;
      sweep_count_q  <= '0;
    end else begin
      if (start_field) begin
        field_req_q <= 1'b1;
      end else if (field_req_q && field_ack_sync) begin
        field_req_q <= 1'b0;
      end

      if (field_req_q && field_ack_sync && field_sweep_q) begin
        sweep_count_q <= sweep_count_q + 4'd1;
        if (field_index_q == FIELD_LAST) begin
          sweep_active_q <= 1'b0;
        end
      end else if (sweep_due_q || (channel_idle && !sweep_active_q && !loaded_sync && (state_q != STATE_FIELD_BUSY))) begin
        sweep_due_q    <= 1'b0;
        sweep_active_q <= 1'b1;
        sweep_count_q  <= '0;
      end
    end
  end

  // TRANSFER CONTROL
  assign start_count = (state_q == STATE_COUNT_WAIT) & ~count_ack_sync;

  // No reset, because the counters can still be taking it after an APB reset
  always_ff @(posedge apb_clk) begin
    if (start_count) begin
      count_index <= read_count_index;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state_q         <= STATE_IDLE;
      pending_field_q <= '0;
      count_req       <= 1'b0;
      apb_prdata      <= '0;
      apb_pready      <= 1'b0;
      apb_pslverr     <= 1'b0;
      answered_q      <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      // The answered access phase stays on the port registers for two cycles
      // after pready, and must not start a second transfer.
      if (!(psel_q && penable_q)) begin
        answered_q <= 1'b0;
      end
      case (state_q)
        STATE_IDLE: begin
          if (setup) begin
            answered_q <= 1'b1;
            if (pwrite_q) begin
              apb_prdata <= '0;
              if (write_error) begin
                apb_pready  <= 1'b1;
                apb_pslverr <= 1'b1;
              end else if (hit_field) begin
                pending_field_q <= write_field;
                state_q         <= STATE_FIELD_WAIT;
              end else begin
                apb_pready <= 1'b1;
              end
            end else begin
              if (read_error) begin
                apb_prdata  <= '0;
                apb_pready  <= 1'b1;
                apb_pslverr <= 1'b1;
              end else if (hit_count) begin
                state_q <= STATE_COUNT_WAIT;
              end else begin
                apb_prdata <= read_value;
                apb_pready <= 1'b1;
              end
            end
          end
        end

        STATE_FIELD_WAIT: begin
          if (start_write_field) begin
            state_q <= STATE_FIELD_BUSY;
          end
        end

        STATE_FIELD_BUSY: begin
          if (field_ack_sync) begin
            apb_pready <= 1'b1;
            state_q    <= STATE_IDLE;
          end
        end

        STATE_COUNT_WAIT: begin
          if (start_count) begin
            count_req <= 1'b1;
            state_q   <= STATE_COUNT_BUSY;
          end
        end

        STATE_COUNT_BUSY: begin
          if (count_ack_sync) begin
            count_req  <= 1'b0;
            apb_prdata <= count_data;
            apb_pready <= 1'b1;
            state_q    <= STATE_IDLE;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // FIELD CHANNEL, CORE SIDE
  gse_sync u_field_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (field_req_q),
    .q     (field_req_sync)
  );

  assign take_next = field_req_sync & ~field_ack_q & ~take_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      take_q          <= 1'b0;
      field_gate_q    <= 1'b1;
      field_ack_q     <= 1'b0;
      sweep_started_q <= 1'b0;
      loaded_q        <= 1'b0;
    end else begin
      take_q       <= take_next;
      field_gate_q <= take_next;
      if (take_q) begin
        field_ack_q <= 1'b1;
      end else if (!field_req_sync) begin
        field_ack_q <= 1'b0;
      end
      if (take_q && field_sweep_q && (field_index_q == FIELD_TIMEOUT)) begin
        sweep_started_q <= 1'b1;
      end
      if (take_q && field_sweep_q && (field_index_q == FIELD_LAST) && sweep_started_q) begin
        loaded_q <= 1'b1;
      end
    end
  end

  assign cfg_update = take_q;

  gse_clock_gate u_field_gate (
    .clk         (core_clk),
    .enable      (field_gate_q),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  // The index and data are sampled without a synchronizer. They change only while
  // the request is low and its acknowledge has been seen low, and no reset clears
  // them.
  always_ff @(posedge field_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
      cfg_tick_w  <= TICK_W_RESET;
      cfg_tick_n  <= TICK_N_RESET;
      cfg_payload <= {8{PAYLOAD_RESET}};
    end else if (take_q) begin
      if (field_index_q == FIELD_TIMEOUT) begin
        cfg_timeout <= field_data_q;
      end
      if (field_index_q == FIELD_TICK_W) begin
        cfg_tick_w <= field_data_q;
      end
      if (field_index_q == FIELD_TICK_N) begin
        cfg_tick_n <= field_data_q;
      end
      if (field_index_q[3]) begin
        cfg_payload[field_index_q[2:0]] <= field_data_q[12:0];
      end
    end
  end

endmodule
