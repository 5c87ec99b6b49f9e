// Event counters of the core domain with a held snapshot for APB reads.
module gse_counters (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  // EVENTS
  input  logic [3:0][7:0] evt_partition,
  input  logic [2:0]      evt_store,
  input  logic [1:0]      evt_reencap,

  // SNAPSHOT HANDSHAKE
  input  logic            count_req,       // apb_clk domain
  input  logic [5:0]      count_index,     // stable while count_req is high
  output logic            count_ack,
  output logic [31:0]     count_data
);

  localparam int COUNTERS = 37;
  localparam int LOW      = 8;       // bits counted beside each event
  localparam int HIGH     = 32 - LOW;

  logic [COUNTERS-1:0]           event_in;
  logic [COUNTERS-1:0]           event_q;
  logic                          request_sync;
  logic                          request_q;
  logic                          index_load;
  logic [5:0]                    index_q;
  logic                          take_next;
  logic                          take_q;
  logic                          snapshot_clk;
  logic                          select_clk;
  logic [COUNTERS-1:0][LOW-1:0]  low_q;
  logic [COUNTERS-1:0][HIGH-1:0] high_q;
  logic [COUNTERS-1:0]           carry_q;
  logic [COUNTERS-1:0]           carry_next;
  logic [COUNTERS-1:0]           wrap;
  logic [COUNTERS-1:0]           serve;
  logic [COUNTERS-1:0]           grant_next;
  logic [COUNTERS-1:0]           grant_q;
  logic [COUNTERS-1:0]           read_select;
  logic [COUNTERS-1:0]           select_next;
  logic [LOW-1:0]                low_selected;
  logic [HIGH-1:0]               high_read;
  logic                          carry_read;
  logic                          forward;
  logic [HIGH-1:0]               high_selected_q;   // high half of next cycle's counter
  logic                          carry_selected_q;  // its carry as it will stand
  logic [HIGH-1:0]               high_sum;

  // Partition p, event e is counter 8p+e, then the store's and the re-encapsulator's.
  assign event_in = {evt_reencap, evt_store, evt_partition};

  // ENTRY REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  // SNAPSHOT HANDSHAKE
  gse_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (count_req),
    .q     (request_sync)
  );

  // The index is taken in the cycle after the synchronized request rises, and the
  // snapshot one cycle later, so count_index reaches only index_q.
  assign index_load = request_sync & ~request_q;
  assign take_next  = request_q & ~count_ack & ~take_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_q <= 1'b0;
      take_q    <= 1'b0;
      count_ack <= 1'b0;
    end else begin
      request_q <= request_sync;
      take_q    <= take_next;
      if (take_q) begin
        count_ack <= 1'b1;
      end else if (!request_q) begin
        count_ack <= 1'b0;
      end
    end
  end

  // LOW COUNTERS
  // Each counter counts its low byte itself, through its own gate enabled by the
  // registered event, so an increment needs no hold multiplexer and an idle
  // counter is not clocked. The gates are open during reset and so pass the
  // edge that ends it, which must add nothing.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic low_clk;
    logic high_clk;

    gse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (event_q[i] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        low_q[i] <= '0;
      end else begin
        low_q[i] <= low_q[i] + LOW'(event_q[i]);
      end
    end

    assign wrap[i] = event_q[i] & (&low_q[i]);

    gse_clock_gate u_high_gate (
      .clk         (core_clk),
      .enable      (serve[i] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        high_q[i] <= '0;
      end else begin
        high_q[i] <= high_sum;
      end
    end
  end

  // HIGH COUNTERS
  // A low byte that wraps leaves a carry, and one shared incrementer adds the
  // carries into the high bits, one counter a cycle. A counter wraps its low
  // byte at most every 256 cycles and waits at most one turn of the 37 carries
  // plus the snapshots between, so a carry is always added before the next.
  // The snapshot borrows the incrementer for its cycle and adds the carry still
  // pending, so it reads the count as it stands.
  assign serve      = grant_q & ~{COUNTERS{take_q}};
  assign carry_next = (carry_q & ~serve) | wrap;

  always_comb begin
    grant_next = '0;
    for (int i = COUNTERS - 1; i >= 0; i--) begin
      if (carry_q[i] && !serve[i]) begin
        grant_next = COUNTERS'(1) << i;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carry_q <= '0;
      grant_q <= '0;
    end else begin
      carry_q <= carry_next;
      grant_q <= grant_next;
    end
  end

  // NEXT SELECTION
  // The counter that the incrementer serves or the snapshot reads is chosen a
  // cycle ahead, and its high half and carry are registered, so the multiplexer
  // and the increment take a cycle each.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_select
    assign read_select[i] = index_q == 6'(i);
  end

  assign select_next = take_next ? read_select : grant_next;

  always_comb begin
    high_read  = '0;
    carry_read = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      high_read  = high_read | (high_q[i] & {HIGH{select_next[i]}});
      carry_read = carry_read | (carry_next[i] & select_next[i]);
    end
  end

  // A snapshot may read the counter that is written in this cycle, and then takes
  // the sum instead of the old high half. A grant never names the counter being
  // served, so only the read index is compared.
  assign forward = take_next & (|(serve & read_select));

  // The selection registers are clocked only while a request or a carry is
  // pending, which covers every cycle whose selection is used.
  gse_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (request_sync | request_q | (|carry_q) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_q          <= '0;
      high_selected_q  <= '0;
      carry_selected_q <= 1'b0;
    end else begin
      if (index_load) begin
        index_q <= count_index;
      end
      high_selected_q  <= forward ? high_sum : high_read;
      carry_selected_q <= carry_read;
    end
  end

  // INCREMENT
  assign high_sum = high_selected_q + HIGH'(carry_selected_q);

  // SNAPSHOT
  always_comb begin
    low_selected = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      low_selected = low_selected | (low_q[i] & {LOW{read_select[i]}});
    end
  end

  // The snapshot has no reset and is loaded only at a take, so a core reset
  // cannot change it while the APB side, whose acknowledge lags, may still read it.
  gse_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (take_q),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    count_data <= {high_sum, low_selected};
  end

  // CARRY RULES
  assert property (@(posedge core_clk) disable iff (!core_rst_n) (wrap & carry_q & ~serve) == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n) (grant_q & ~carry_q) == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n) (grant_next & serve) == '0);

endmodule
