// Router links: PDU descriptors out, route decisions in, beam descriptors to the queues.
module gse_router_if (
  input  logic              core_clk,              // port registers, never gated
  input  logic              clk,                   // router interface group
  input  logic              rst_n,
  input  logic              test_enable,

  // ROUTER PINS
  output logic              rtr_desc_valid,
  input  logic              rtr_desc_ready,
  output logic [63:0]       rtr_desc_data,
  input  logic              rtr_route_valid,
  output logic              rtr_route_ready,
  input  logic [63:0]       rtr_route_data,

  // DESCRIPTOR SNOOP
  input  logic [3:0][12:0]  prefix_length,
  input  logic [3:0][1:0]   prefix_label_type,
  input  logic [3:0]        snoop_prefix,
  input  logic [3:0][1:0]   snoop_bank,
  input  logic [3:0][6:0]   snoop_handle,
  input  logic [3:0]        snoop_last,
  input  logic [3:0][63:0]  bank_data,
  output logic [3:0]        record_free,

  // DROP
  output logic              drop_valid,
  input  logic              drop_ready,
  output logic [6:0]        drop_handle,
  output logic [12:0]       drop_length,

  // BEAM QUEUES
  output logic              push_valid,
  output logic [2:0]        push_beam,
  output logic [21:0]       push_desc,
  input  logic [7:0]        queue_full,

  output logic [2:0]        evt_store,
  output logic              port_busy,
  output logic              busy
);

  localparam int HANDLES = 128;

  localparam logic [1:0] RECORD_EMPTY    = 2'd0;
  localparam logic [1:0] RECORD_OPEN     = 2'd1;
  localparam logic [1:0] RECORD_COMPLETE = 2'd2;

  // DESCRIPTOR RECORDS
  // Each partition fills two records in turn, so the prefix of its next PDU can
  // be written while the previous descriptor still waits for the link, where
  // partitions that end PDUs together queue.
  logic [3:0][1:0][1:0]  record_state_q;
  logic [3:0][1:0][6:0]  record_handle_q;
  logic [3:0][1:0][12:0] record_length_q;
  logic [3:0][1:0][1:0]  record_label_type_q;
  logic [3:0][1:0][63:0] record_prefix_q;
  logic [3:0]            record_fill_q;          // record of the PDU being written
  logic [3:0]            record_send_q;          // record of the next descriptor
  logic [3:0]            record_release;
  logic [3:0]            send_complete;
  logic [3:0][6:0]       send_handle;
  logic [3:0][12:0]      send_length;
  logic [3:0][1:0]       send_label_type;
  logic [3:0][63:0]      send_prefix;

  for (genvar p = 0; p < 4; p++) begin : g_record
    for (genvar r = 0; r < 2; r++) begin : g_copy
      logic record_clk;
      logic fill;
      logic send;

      assign fill = record_fill_q[p] == 1'(r);
      assign send = record_send_q[p] == 1'(r);

      gse_clock_gate u_gate (
        .clk         (clk),
        .enable      ((snoop_prefix[p] & fill) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
          record_handle_q[p][r]     <= '0;
          record_length_q[p][r]     <= '0;
          record_label_type_q[p][r] <= '0;
          record_prefix_q[p][r]     <= '0;
        end else begin
          record_handle_q[p][r]     <= snoop_handle[p];
          record_length_q[p][r]     <= prefix_length[p];
          record_label_type_q[p][r] <= prefix_label_type[p];
          record_prefix_q[p][r]     <= bank_data[snoop_bank[p]];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          record_state_q[p][r] <= RECORD_EMPTY;
        end else begin
          if (snoop_last[p] && fill) begin
            record_state_q[p][r] <= RECORD_COMPLETE;
          end else if (snoop_prefix[p] && fill) begin
            record_state_q[p][r] <= RECORD_OPEN;
          end else if (record_release[p] && send) begin
            record_state_q[p][r] <= RECORD_EMPTY;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_fill_q[p] <= 1'b0;
        record_send_q[p] <= 1'b0;
      end else begin
        if (snoop_last[p]) begin
          record_fill_q[p] <= ~record_fill_q[p];
        end
        if (record_release[p]) begin
          record_send_q[p] <= ~record_send_q[p];
        end
      end
    end

    assign record_free[p] = record_state_q[p][record_fill_q[p]] == RECORD_EMPTY;

    // Records complete in the order in which they are sent, so either one being
    // complete means the next to send is. This keeps the send pointer out of the
    // link's arbitration.
    assign send_complete[p]   = (record_state_q[p][0] == RECORD_COMPLETE) | (record_state_q[p][1] == RECORD_COMPLETE);
    assign send_handle[p]     = record_handle_q[p][record_send_q[p]];
    assign send_length[p]     = record_length_q[p][record_send_q[p]];
    assign send_label_type[p] = record_label_type_q[p][record_send_q[p]];
    assign send_prefix[p]     = record_prefix_q[p][record_send_q[p]];

    assert property (@(posedge clk) disable iff (!rst_n) send_complete[p] == (record_state_q[p][record_send_q[p]] == RECORD_COMPLETE));
  end

  // DESCRIPTOR LINK
  logic       out_free;
  logic       beat_one_pending_q;
  logic [1:0] send_index_q;
  logic       beat_one_out_q;
  logic [1:0] send_pointer_q;
  logic [3:0] send_ready;
  logic [3:0] send_grant;
  logic [1:0] send_winner;
  logic       send_start;
  logic       descriptor_sent;

  assign out_free = ~rtr_desc_valid | rtr_desc_ready;

  for (genvar p = 0; p < 4; p++) begin : g_send
    assign send_ready[p]     = send_complete[p] & ~(beat_one_pending_q & send_index_q == 2'(p));
    assign record_release[p] = out_free & beat_one_pending_q & (send_index_q == 2'(p));
  end

  always_comb begin
    send_grant  = '0;
    send_winner = '0;
    for (int step = 3; step >= 0; step--) begin
      if (send_ready[2'(send_pointer_q + 2'(step))]) begin
        send_grant  = 4'b0001 << (send_pointer_q + 2'(step));
        send_winner = send_pointer_q + 2'(step);
      end
    end
  end

  assign send_start      = out_free & ~beat_one_pending_q & (|send_grant);
  assign descriptor_sent = rtr_desc_valid & rtr_desc_ready & beat_one_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rtr_desc_valid     <= 1'b0;
      rtr_desc_data      <= '0;
      beat_one_pending_q <= 1'b0;
      beat_one_out_q     <= 1'b0;
      send_index_q       <= '0;
      send_pointer_q     <= '0;
    end else if (out_free) begin
      if (beat_one_pending_q) begin
        rtr_desc_valid     <= 1'b1;
        rtr_desc_data      <= {16'd0, send_prefix[send_index_q][63:16]};
        beat_one_pending_q <= 1'b0;
        beat_one_out_q     <= 1'b1;
      end else if (send_start) begin
        rtr_desc_valid     <= 1'b1;
        rtr_desc_data      <= {16'd0,
                               send_prefix[send_winner][7:0],
                               send_prefix[send_winner][15:8],
                               6'd0,
                               send_winner,
                               1'b0,
                               send_label_type[send_winner],
                               send_length[send_winner],
                               1'b0,
                               send_handle[send_winner]};
        beat_one_pending_q <= 1'b1;
        beat_one_out_q     <= 1'b0;
        send_index_q       <= send_winner;
        send_pointer_q     <= send_winner + 2'd1;
      end else begin
        rtr_desc_valid <= 1'b0;
        beat_one_out_q <= 1'b0;
      end
    end
  end

  // ROUTE TABLE
  // One entry per handle, so every PDU in the packet buffer can be outstanding
  // and a decision finds its descriptor by index. A descriptor is entered in
  // the cycle after its beat 0 is loaded, the first with that beat on the pins.
  // Lookups in that cycle hold only decisions taken before it, and none of them
  // can hit the new entry. The record stays held in that cycle, so the entry is
  // written from it and not from the link's arbitration.
  logic                     allocate_q;
  logic [6:0]               allocate_handle;
  logic [12:0]              allocate_length;
  logic [1:0]               allocate_label_type;
  logic [HANDLES-1:0]       entry_valid_q;
  logic [HANDLES-1:0][12:0] entry_length_q;
  logic [HANDLES-1:0][1:0]  entry_label_type_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_q <= 1'b0;
    end else begin
      allocate_q <= send_start;
    end
  end

  assign allocate_handle     = send_handle[send_index_q];
  assign allocate_length     = send_length[send_index_q];
  assign allocate_label_type = send_label_type[send_index_q];

  // ROUTE PORT
  // Two entries behind a registered ready: the second takes a decision that was
  // already on the pins when ready fell.
  logic [1:0]      route_valid_q;
  logic [1:0][6:0] route_handle_q;
  logic [1:0][2:0] route_beam_q;
  logic [1:0]      route_drop_q;
  logic [1:0]      route_stale_q;
  logic [1:0]      route_stale;
  logic            route_accept;
  logic [1:0]      route_count_next;
  logic            route_take;

  assign route_accept     = rtr_route_valid & rtr_route_ready;
  assign route_count_next = 2'(route_valid_q[0]) + 2'(route_valid_q[1]) + 2'(route_accept) - 2'(route_take);

  // A decision held here in the cycle of an allocation was taken before the new
  // beat 0 reached the pins. One that names the new handle is marked stale, so
  // it counts as a route error and leaves the entry alone.
  for (genvar e = 0; e < 2; e++) begin : g_stale
    assign route_stale[e] = route_stale_q[e] | (allocate_q & route_handle_q[e] == allocate_handle);
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rtr_route_ready <= 1'b0;
      route_valid_q   <= '0;
      route_handle_q  <= '0;
      route_beam_q    <= '0;
      route_drop_q    <= '0;
      route_stale_q   <= '0;
    end else begin
      rtr_route_ready <= route_count_next != 2'd2;
      route_stale_q   <= route_stale & route_valid_q;
      if (route_take) begin
        route_valid_q[0]  <= route_valid_q[1] | route_accept;
        route_handle_q[0] <= route_valid_q[1] ? route_handle_q[1] : rtr_route_data[6:0];
        route_beam_q[0]   <= route_valid_q[1] ? route_beam_q[1] : rtr_route_data[10:8];
        route_drop_q[0]   <= route_valid_q[1] ? route_drop_q[1] : rtr_route_data[16];
        route_stale_q[0]  <= route_valid_q[1] & route_stale[1];
        route_valid_q[1]  <= route_valid_q[1] & route_accept;
        route_handle_q[1] <= rtr_route_data[6:0];
        route_beam_q[1]   <= rtr_route_data[10:8];
        route_drop_q[1]   <= rtr_route_data[16];
        route_stale_q[1]  <= 1'b0;
      end else if (route_accept && !route_valid_q[0]) begin
        route_valid_q[0]  <= 1'b1;
        route_handle_q[0] <= rtr_route_data[6:0];
        route_beam_q[0]   <= rtr_route_data[10:8];
        route_drop_q[0]   <= rtr_route_data[16];
        route_stale_q[0]  <= 1'b0;
      end else if (route_accept) begin
        route_valid_q[1]  <= 1'b1;
        route_handle_q[1] <= rtr_route_data[6:0];
        route_beam_q[1]   <= rtr_route_data[10:8];
        route_drop_q[1]   <= rtr_route_data[16];
        route_stale_q[1]  <= 1'b0;
      end
    end
  end

  // DECISION STAGE
  // The entry is freed at lookup, so a repeated decision right behind the first
  // finds no descriptor and counts as a route error.
  // Head-of-line rule: a decision for a full beam queue waits here, and every
  // decision behind it waits too; ready falls once both port entries are taken.
  // The re-encapsulator drains every queue, so the wait always ends.
  logic        decision_valid_q;
  logic        decision_hit_q;
  logic        decision_drop_q;
  logic [2:0]  decision_beam_q;
  logic [6:0]  decision_handle_q;
  logic [12:0] decision_length_q;
  logic [1:0]  decision_label_type_q;
  logic        decision_done;
  logic        decision_error;
  logic        lookup_hit;
  logic        lookup_clear;

  assign lookup_hit     = entry_valid_q[route_handle_q[0]] & ~route_stale[0];
  assign lookup_clear   = route_take & ~route_stale[0];

  assign drop_valid     = decision_valid_q & decision_hit_q & decision_drop_q;
  assign push_valid     = decision_valid_q & decision_hit_q & ~decision_drop_q & ~queue_full[decision_beam_q];
  assign decision_error = decision_valid_q & ~decision_hit_q;
  assign decision_done  = decision_error | (drop_valid & drop_ready) | push_valid;
  assign route_take     = route_valid_q[0] & (~decision_valid_q | decision_done);
  assign drop_handle    = decision_handle_q;
  assign drop_length    = decision_length_q;
  assign push_beam      = decision_beam_q;
  assign push_desc      = {decision_label_type_q, decision_length_q, decision_handle_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid_q      <= 1'b0;
      decision_hit_q        <= 1'b0;
      decision_drop_q       <= 1'b0;
      decision_beam_q       <= '0;
      decision_handle_q     <= '0;
      decision_length_q     <= '0;
      decision_label_type_q <= '0;
    end else if (route_take) begin
      decision_valid_q      <= 1'b1;
      decision_hit_q        <= lookup_hit;
      decision_drop_q       <= route_drop_q[0];
      decision_beam_q       <= route_beam_q[0];
      decision_handle_q     <= route_handle_q[0];
      decision_length_q     <= entry_length_q[route_handle_q[0]];
      decision_label_type_q <= entry_label_type_q[route_handle_q[0]];
    end else if (decision_done) begin
      decision_valid_q <= 1'b0;
    end
  end

  // TABLE ENTRIES
  for (genvar h = 0; h < HANDLES; h++) begin : g_entry
    logic entry_clk;
    logic entry_set;
    logic entry_clear;

    assign entry_set   = allocate_q & (allocate_handle == 7'(h));
    assign entry_clear = lookup_clear & (route_handle_q[0] == 7'(h));

    gse_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_set | entry_clear | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid_q[h]      <= 1'b0;
        entry_length_q[h]     <= '0;
        entry_label_type_q[h] <= '0;
      end else begin
        entry_valid_q[h]      <= entry_set;
        entry_length_q[h]     <= allocate_length;
        entry_label_type_q[h] <= allocate_label_type;
      end
    end
  end

  // A handle is reused only after its pages are freed, which follows its decision.
  assert property (@(posedge clk) disable iff (!rst_n) allocate_q |-> !entry_valid_q[allocate_handle]);

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_store <= '0;
    end else begin
      evt_store[0] <= descriptor_sent;
      evt_store[1] <= drop_valid & drop_ready;
      evt_store[2] <= decision_error;
    end
  end

  // ACTIVITY
  assign port_busy = |route_valid_q;
  assign busy      = |{decision_valid_q, allocate_q, send_complete, rtr_desc_valid, beat_one_pending_q, evt_store};

endmodule
