// Packet buffer: four banks, page manager, bank arbitration and the read port.
module gse_pktbuf (
  input  logic              clk,                   // banks and crossbar group
  input  logic              rst_n,
  input  logic              test_enable,

  // RESERVATION
  input  logic [3:0]        req_pending,
  input  logic [3:0]        writer_free,
  input  logic [3:0][6:0]   req_pages,
  output logic [3:0]        req_grant,

  // PAGE ALLOCATION
  output logic              spare_valid,
  output logic [6:0]        spare_page,
  input  logic              spare_take,
  input  logic              link_valid,
  input  logic [6:0]        link_page,
  input  logic [6:0]        link_next,

  // BANK WRITES
  output logic [3:0]        reader_claim,
  input  logic [3:0]        bank_write,
  input  logic [3:0][8:0]   bank_row,
  input  logic [3:0][63:0]  bank_data,
  output logic [3:0][63:0]  bank_data_q,

  // DROP
  input  logic              drop_valid,
  output logic              drop_ready,
  input  logic [6:0]        drop_handle,
  input  logic [12:0]       drop_length,

  // READ PORT
  input  logic              rd_cmd_valid,
  output logic              rd_cmd_ready,
  input  logic [6:0]        rd_cmd_handle,
  input  logic [9:0]        rd_cmd_words,
  output logic              rd_valid,
  input  logic              rd_ready,
  output logic [127:0]      rd_data,
  output logic [1:0]        rd_count,
  output logic              rd_last,

  output logic              busy
);

  localparam int READ_DEPTH = 5;

  // RESERVATION ORDER
  // before_q holds, for each pair of partitions, whether the lower-numbered one
  // asked first; simultaneous requests go by partition number. Only the oldest
  // request may be granted, so a long PDU waiting for pages holds back later
  // requests instead of being passed by short ones.
  logic [3:0]      queued_q;
  logic [3:0][3:0] before_q;
  logic [3:0]      arrival;
  logic [3:0]      ranked;
  logic [3:0]      oldest;
  logic [7:0]      free_count_q;
  logic [7:0]      grant_pages;

  assign arrival = req_pending & ~queued_q;
  assign ranked  = req_pending & queued_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q <= '0;
    end else begin
      queued_q <= req_pending;
    end
  end

  for (genvar low = 0; low < 4; low++) begin : g_low
    for (genvar high = low + 1; high < 4; high++) begin : g_high
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          before_q[low][high] <= 1'b0;
        end else if (arrival[low] && arrival[high]) begin
          before_q[low][high] <= 1'b1;
        end else if (arrival[low]) begin
          before_q[low][high] <= ~ranked[high];
        end else if (arrival[high]) begin
          before_q[low][high] <= ranked[low];
        end
      end
    end
  end

  // A new request may be granted at once when no ranked request is waiting.
  for (genvar i = 0; i < 4; i++) begin : g_rank
    logic [3:0] beaten;

    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (j < i) begin : g_lower
        assign beaten[j] = ranked[i] ? ranked[j] & before_q[j][i] : req_pending[j];
      end else if (j > i) begin : g_higher
        assign beaten[j] = ranked[i] ? ranked[j] & ~before_q[i][j] : ranked[j];
      end else begin : g_self
        assign beaten[j] = 1'b0;
      end
    end

    assign oldest[i]    = req_pending[i] & ~|beaten;
    assign req_grant[i] = oldest[i] & writer_free[i] & ({1'b0, req_pages[i]} <= free_count_q);
  end

  always_comb begin
    grant_pages = '0;
    for (int i = 0; i < 4; i++) begin
      if (req_grant[i]) begin
        grant_pages = {1'b0, req_pages[i]};
      end
    end
  end

  // FREE PAGES
  // free_map_q holds the pages on the free list; free_count_q counts those not
  // yet reserved. The spare register is filled from the lowest free page so
  // that the search is off the allocation path.
  logic [127:0] free_map_q;
  logic         spare_valid_q;
  logic [6:0]   spare_page_q;
  logic [15:0]  group_any;
  logic [15:0][2:0] group_first;
  logic [3:0]   first_group;
  logic [6:0]   first_free;
  logic         refill;
  logic         release_valid;
  logic [6:0]   release_page;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |free_map_q[8*g +: 8];

    always_comb begin
      group_first[g] = '0;
      for (int k = 7; k >= 0; k--) begin
        if (free_map_q[8*g + k]) begin
          group_first[g] = 3'(k);
        end
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign first_free = {first_group, group_first[first_group]};
  assign refill     = (~spare_valid_q | spare_take) & (|group_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map_q    <= '1;
      spare_valid_q <= 1'b0;
      spare_page_q  <= '0;
      free_count_q  <= 8'd128;
    end else begin
      free_count_q <= free_count_q + 8'(release_valid) - grant_pages;

      if (refill) begin
        spare_valid_q <= 1'b1;
        spare_page_q  <= first_free;
      end else if (spare_take) begin
        spare_valid_q <= 1'b0;
      end

      for (int page = 0; page < 128; page++) begin
        if (refill && first_free == 7'(page)) begin
          free_map_q[page] <= 1'b0;
        end else if (release_valid && release_page == 7'(page)) begin
          free_map_q[page] <= 1'b1;
        end
      end
    end
  end

  assign spare_valid = spare_valid_q;
  assign spare_page  = spare_page_q;

  // PAGE CHAIN
  logic [127:0][6:0] link_q;
  logic [6:0]        chain_page;
  logic [6:0]        chain_next;

  // Each entry is written through its own gate, so the table has no hold
  // multiplexers and is clocked only when written.
  for (genvar page = 0; page < 128; page++) begin : g_link
    logic link_clk;

    gse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((link_valid && link_page == 7'(page)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        link_q[page] <= '0;
      end else begin
        link_q[page] <= link_next;
      end
    end
  end

  assign chain_next = link_q[chain_page];

  // READER
  // The reader claims the banks of its next two words, which are always two
  // different banks, and the writers take what is left. Its issue decision and
  // bank claim are registered a cycle ahead, from its next state, so that the
  // crossbar arbitration starts from flops. It also has first call on the chain
  // and release ports, which it needs at most once a page.
  // Worst case for the writers: the reader streams a long PDU and keeps two
  // banks in every cycle, leaving two words a cycle to all four writers. The
  // claimed pair moves on by two banks a cycle, so a bank is held for at most
  // two cycles in a row (at a page change). A writer then waits at most about
  // ten cycles, its bank's round-robin serving each other writer once.
  logic             reader_active_q;
  logic [6:0]       reader_page_q;
  logic [3:0]       reader_offset_q;
  logic [9:0]       reader_left_q;
  logic [6:0]       reader_next_q;
  logic             reader_next_valid_q;
  logic [2:0]       reserved_q;
  logic             reader_issue_q;
  logic             reader_pair_q;
  logic             reader_last_q;
  logic             reader_page_end_q;
  logic [1:0]       reader_bank_q;
  logic [3:0]       reader_claim_q;
  logic             reader_more_pages;
  logic             reader_fetch;
  logic [8:0]       reader_row;
  logic             queue_pop;

  // The fetch decision is registered: it is computed a cycle ahead from the
  // reader's next state, so that the link table's read and the drop walker
  // start from a register and not from the words-left adder.
  logic reader_fetch_q;
  assign reader_fetch      = reader_fetch_q;
  assign reader_row        = {reader_page_q, reader_offset_q[3:2]};
  assign reader_claim      = reader_claim_q;

  // COMMAND BUFFER
  // One command waits here, so the next PDU starts in the cycle after the
  // last pair of the previous one.
  logic       command_valid_q;
  logic [6:0] command_handle_q;
  logic [9:0] command_words_q;
  logic       reader_start;

  assign reader_start = command_valid_q & (~reader_active_q | (reader_issue_q & reader_last_q));
  assign rd_cmd_ready = ~command_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid_q  <= 1'b0;
      command_handle_q <= '0;
      command_words_q  <= '0;
    end else if (rd_cmd_valid && !command_valid_q) begin
      command_valid_q  <= 1'b1;
      command_handle_q <= rd_cmd_handle;
      command_words_q  <= rd_cmd_words;
    end else if (reader_start) begin
      command_valid_q <= 1'b0;
    end
  end

  // READER NEXT STATE
  logic       active_next;
  logic [6:0] page_next;
  logic [3:0] offset_next;
  logic [9:0] left_next;
  logic [6:0] link_ahead_next;
  logic       link_ahead_valid_next;
  logic [2:0] reserved_next;
  logic       pair_next;
  logic       last_next;
  logic       page_end_next;
  logic       issue_next;
  logic [1:0] bank_next;
  logic       fetch_next;

  always_comb begin
    active_next           = reader_active_q;
    page_next             = reader_page_q;
    offset_next           = reader_offset_q;
    left_next             = reader_left_q;
    link_ahead_next       = reader_next_q;
    link_ahead_valid_next = reader_next_valid_q;
    if (reader_start) begin
      active_next           = 1'b1;
      page_next             = command_handle_q;
      offset_next           = '0;
      left_next             = command_words_q;
      link_ahead_valid_next = 1'b0;
    end else begin
      if (reader_fetch) begin
        link_ahead_next       = chain_next;
        link_ahead_valid_next = 1'b1;
      end
      if (reader_issue_q) begin
        offset_next = reader_offset_q + 4'd2;
        left_next   = reader_left_q - (reader_pair_q ? 10'd2 : 10'd1);
        if (reader_last_q) begin
          active_next = 1'b0;
        end else if (reader_page_end_q) begin
          page_next             = reader_next_q;
          link_ahead_valid_next = 1'b0;
        end
      end
    end
  end

  assign reserved_next = reserved_q + 3'(reader_issue_q) - 3'(queue_pop);
  assign pair_next     = left_next >= 10'd2;
  assign last_next     = left_next <= 10'd2;
  assign page_end_next = offset_next == 4'd14;
  assign issue_next    = active_next & (reserved_next != 3'(READ_DEPTH)) & ~(page_end_next & ~last_next & ~link_ahead_valid_next);
  assign bank_next     = page_next[1:0] + offset_next[1:0];
  assign reader_more_pages = (left_next + 10'(offset_next)) > 10'd16;
  assign fetch_next    = active_next & reader_more_pages & ~link_ahead_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active_q     <= 1'b0;
      reader_page_q       <= '0;
      reader_offset_q     <= '0;
      reader_left_q       <= '0;
      reader_next_q       <= '0;
      reader_next_valid_q <= 1'b0;
      reserved_q          <= '0;
      reader_issue_q      <= 1'b0;
      reader_pair_q       <= 1'b0;
      reader_last_q       <= 1'b0;
      reader_page_end_q   <= 1'b0;
      reader_bank_q       <= '0;
      reader_claim_q      <= '0;
      reader_fetch_q      <= 1'b0;
    end else begin
      reader_active_q     <= active_next;
      reader_page_q       <= page_next;
      reader_offset_q     <= offset_next;
      reader_left_q       <= left_next;
      reader_next_q       <= link_ahead_next;
      reader_next_valid_q <= link_ahead_valid_next;
      reserved_q          <= reserved_next;
      reader_issue_q      <= issue_next;
      reader_pair_q       <= pair_next;
      reader_last_q       <= last_next;
      reader_page_end_q   <= page_end_next;
      reader_bank_q       <= bank_next;
      reader_fetch_q      <= fetch_next;
      for (int b = 0; b < 4; b++) begin
        reader_claim_q[b] <= issue_next & ((bank_next == 2'(b)) | (pair_next & (bank_next + 2'd1 == 2'(b))));
      end
    end
  end

  // DROP WALKER
  // Walks the chain of a dropped PDU, one page a cycle, in cycles that the
  // reader leaves the chain and release ports free.
  logic       walk_active_q;
  logic [6:0] walk_page_q;
  logic [6:0] walk_left_q;
  logic       walk_step;
  logic       reader_release;

  assign reader_release = reader_issue_q & (reader_last_q | reader_page_end_q);
  assign walk_step      = walk_active_q & ~reader_fetch & ~reader_release;
  assign drop_ready     = ~walk_active_q;
  assign chain_page     = reader_fetch ? reader_page_q : walk_page_q;
  assign release_valid  = reader_release | walk_step;
  assign release_page   = reader_release ? reader_page_q : walk_page_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      walk_page_q   <= '0;
      walk_left_q   <= '0;
    end else if (drop_valid && !walk_active_q) begin
      walk_active_q <= 1'b1;
      walk_page_q   <= drop_handle;
      walk_left_q   <= 7'(({1'b0, drop_length} + 14'd7) >> 7) + 7'd1;
    end else if (walk_step) begin
      walk_page_q <= chain_next;
      walk_left_q <= walk_left_q - 7'd1;
      if (walk_left_q == 7'd1) begin
        walk_active_q <= 1'b0;
      end
    end
  end

  // BANK REGISTERS
  // Placed beside each bank: the crossbar and the reader meet here. Row and
  // data are loaded in every cycle, because the macro takes them only with a
  // request, and the descriptor snoop reads the data in the cycle after a write.
  logic [3:0]       bank_request_q;
  logic [3:0]       bank_write_q;
  logic [3:0][8:0]  bank_row_q;
  logic [3:0][63:0] bank_read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_request_q[b] <= 1'b0;
        bank_write_q[b]   <= 1'b0;
        bank_row_q[b]     <= '0;
        bank_data_q[b]    <= '0;
      end else begin
        bank_request_q[b] <= reader_claim[b] | bank_write[b];
        bank_write_q[b]   <= ~reader_claim[b] & bank_write[b];
        bank_row_q[b]     <= reader_claim[b] ? reader_row : bank_row[b];
        bank_data_q[b]    <= bank_data[b];
      end
    end

    gse_sram_512x64 u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .request     (bank_request_q[b]),
      .write       (bank_write_q[b]),
      .address     (bank_row_q[b]),
      .write_data  (bank_data_q[b]),
      .read_data   (bank_read_data[b])
    );
  end

  // READ TAGS
  // Bank data are ready three cycles after the claim: bank register, macro,
  // read register in the wrapper.
  logic [2:0]       tag_valid_q;
  logic [2:0][1:0]  tag_bank_q;
  logic [2:0]       tag_pair_q;
  logic [2:0]       tag_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_bank_q  <= '0;
      tag_pair_q  <= '0;
      tag_last_q  <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], reader_issue_q};
      tag_bank_q  <= {tag_bank_q[1:0], reader_bank_q};
      tag_pair_q  <= {tag_pair_q[1:0], reader_pair_q};
      tag_last_q  <= {tag_last_q[1:0], reader_last_q};
    end
  end

  // READ QUEUE
  // An entry is held from the claim to the cycle after its data are taken, five
  // cycles, so five entries keep the reader issuing every cycle while rd_ready
  // stays high. reserved_q counts entries and reads in flight.
  logic [READ_DEPTH-1:0][127:0] queue_data_q;
  logic [READ_DEPTH-1:0]        queue_pair_q;
  logic [READ_DEPTH-1:0]        queue_last_q;
  logic [READ_DEPTH-1:0]        write_pointer_q;       // one-hot
  logic [READ_DEPTH-1:0]        read_pointer_q;        // one-hot
  logic [2:0]                   queue_count_q;
  logic [3:0]                   first_bank;
  logic [3:0]                   second_bank;
  logic [127:0]                 pair_data;
  logic                         rd_pair;

  assign first_bank  = 4'b0001 << tag_bank_q[2];
  assign second_bank = {first_bank[2:0], first_bank[3]};
  assign queue_pop   = rd_valid & rd_ready;

  // The pair is gathered from the banks as an AND-OR on the decoded bank.
  always_comb begin
    pair_data = '0;
    for (int b = 0; b < 4; b++) begin
      pair_data = pair_data | {bank_read_data[b] & {64{second_bank[b]}}, bank_read_data[b] & {64{first_bank[b]}}};
    end
  end

  // Entries are written through their own gates.
  for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    gse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((tag_valid_q[2] && write_pointer_q[entry]) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_data_q[entry] <= '0;
        queue_pair_q[entry] <= 1'b0;
        queue_last_q[entry] <= 1'b0;
      end else begin
        queue_data_q[entry] <= pair_data;
        queue_pair_q[entry] <= tag_pair_q[2];
        queue_last_q[entry] <= tag_last_q[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= READ_DEPTH'(1);
      read_pointer_q  <= READ_DEPTH'(1);
      queue_count_q   <= '0;
    end else begin
      if (tag_valid_q[2]) begin
        write_pointer_q <= {write_pointer_q[READ_DEPTH-2:0], write_pointer_q[READ_DEPTH-1]};
      end
      if (queue_pop) begin
        read_pointer_q <= {read_pointer_q[READ_DEPTH-2:0], read_pointer_q[READ_DEPTH-1]};
      end
      queue_count_q <= queue_count_q + 3'(tag_valid_q[2]) - 3'(queue_pop);
    end
  end

  // Read side through the one-hot pointer
  always_comb begin
    rd_data = '0;
    rd_pair = 1'b0;
    rd_last = 1'b0;
    for (int entry = 0; entry < READ_DEPTH; entry++) begin
      rd_data = rd_data | (queue_data_q[entry] & {128{read_pointer_q[entry]}});
      rd_pair = rd_pair | (queue_pair_q[entry] & read_pointer_q[entry]);
      rd_last = rd_last | (queue_last_q[entry] & read_pointer_q[entry]);
    end
  end

  assign rd_count = rd_pair ? 2'd2 : 2'd1;

  assign rd_valid = queue_count_q != 3'd0;

  // BUFFER RULES
  // A page goes back to the free list only while it is off the list.
  assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && free_map_q[release_page]));
  assert property (@(posedge clk) disable iff (!rst_n) !(spare_take && !spare_valid_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && spare_valid_q && release_page == spare_page_q));
  assert property (@(posedge clk) disable iff (!rst_n) free_count_q <= 8'd128);
  assert property (@(posedge clk) disable iff (!rst_n) (req_grant & (req_grant - 4'd1)) == 4'd0);

  assign busy = |{command_valid_q, reader_active_q, tag_valid_q, rd_valid, walk_active_q, bank_request_q, spare_take, link_valid};

endmodule
