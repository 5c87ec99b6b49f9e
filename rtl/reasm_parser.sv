// GSE header parser: aligns each packet to lane 0, decodes its header and drops padding.
module reasm_parser (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [2:0]       win_valid,
  input  logic             win_restart,
  input  logic [2:0][75:0] win_word,
  output logic [1:0]       win_take,

  output logic             prs_hdr_valid,
  output logic             prs_hdr_start,
  output logic             prs_hdr_end,
  output logic [1:0]       prs_hdr_label_type,
  output logic [7:0]       prs_hdr_frag_id,
  output logic [15:0]      prs_hdr_total_length,
  output logic [15:0]      prs_hdr_protocol,
  output logic [47:0]      prs_hdr_label,
  output logic [2:0]       prs_hdr_carrier,
  output logic [12:0]      prs_hdr_data_bytes,
  output logic             prs_hdr_reuse,
  output logic             prs_hdr_error,

  output logic             prs_dat_valid,
  output logic [63:0]      prs_dat_data,
  output logic [3:0]       prs_dat_count,
  output logic             prs_dat_last,
  output logic [31:0]      prs_dat_crc,
  output logic             prs_dat_error
);

  localparam logic [1:0] MODE_HEADER = 2'd0;
  localparam logic [1:0] MODE_DATA = 2'd1;
  localparam logic [1:0] MODE_DROP = 2'd2;
  localparam logic [1:0] MODE_CLOSE = 2'd3;

  logic [1:0]  mode_q;
  logic [2:0]  offset_q;
  logic [12:0] data_left_q;
  logic        has_crc_q;
  logic        close_error_q;
  logic        close_drop_q;
  logic [47:0] label_q;
  logic [1:0]  label_type_q;
  logic        label_valid_q;

  // WINDOW BYTES
  logic [23:0][7:0] window_byte;
  logic [12:0][7:0] view;
  logic [4:0]       offset_wide;

  assign window_byte = {win_word[2][63:0], win_word[1][63:0], win_word[0][63:0]};
  assign offset_wide = {2'b00, offset_q};

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      view[j] = window_byte[j + int'(offset_q)];
    end
  end

  // FRAME END IN THE WINDOW
  // Only the first tlast word counts; words behind it belong to the next frame.
  logic [2:0] word_last;
  logic       ended;
  logic       cut;
  logic [1:0] last_index;
  logic [3:0] last_bytes;
  logic [4:0] frame_end;
  logic [4:0] limit;
  logic [7:0] last_keep;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word_last[k] = win_valid[k] & win_word[k][72];
    end
    word_last[0] = word_last[0] & ~win_restart;
  end

  assign ended = |word_last;
  assign last_index = word_last[0] ? 2'd0 : (word_last[1] ? 2'd1 : 2'd2);
  assign last_keep = win_word[last_index][71:64];

  // A cut marker ends the frame in front of itself. Its byte 0 stands for the first byte that
  // was not written, so a packet that ends at the cut is followed by one more header check.
  assign cut = ended & last_keep[7] & ~last_keep[0];

  always_comb begin
    last_bytes = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (last_keep[b]) begin
        last_bytes = 4'(b + 1);
      end
    end
    if (cut) begin
      last_bytes = 4'd0;
    end
  end

  assign frame_end = {last_index, 3'b000} + {1'b0, last_bytes};
  assign limit = ended ? frame_end : {win_valid[2] ? 2'd3 : (win_valid[1] ? 2'd2 : {1'b0, win_valid[0]}), 3'b000};

  // HEADER DECODE
  logic        start;
  logic        stop;
  logic [1:0]  label_code;
  logic [11:0] gse_length;
  logic        padding;
  logic [3:0]  label_bytes;
  logic [4:0]  header_bytes;
  logic [3:0]  overhead;
  logic [12:0] data_bytes;
  logic        length_short;
  logic        reuse_missing;
  logic        malformed;
  logic [4:0]  header_end;
  logic        header_ready;
  logic [1:0]  resolved_type;
  logic [47:0] parsed_label;
  logic [47:0] resolved_label;
  logic [15:0] protocol;

  assign start = view[0][7];
  assign stop = view[0][6];
  assign label_code = view[0][5:4];
  assign gse_length = {view[0][3:0], view[1]};
  assign padding = view[0][7:4] == 4'h0;

  always_comb begin
    label_bytes = 4'd0;
    if (start) begin
      case (label_code)
        2'b00: label_bytes = 4'd6;
        2'b01: label_bytes = 4'd3;
        default: label_bytes = 4'd0;
      endcase
    end
  end

  always_comb begin
    if (!start) begin
      header_bytes = 5'd3;
      overhead = stop ? 4'd5 : 4'd1;
    end else if (!stop) begin
      header_bytes = 5'd7 + {1'b0, label_bytes};
      overhead = 4'd5 + label_bytes;
    end else begin
      header_bytes = 5'd4 + {1'b0, label_bytes};
      overhead = 4'd2 + label_bytes;
    end
  end

  assign data_bytes = {1'b0, gse_length} - {9'd0, overhead};
  assign length_short = gse_length < {8'd0, overhead};
  assign reuse_missing = start & (label_code == 2'b11) & ~label_valid_q;
  assign malformed = length_short | reuse_missing;
  assign header_end = offset_wide + header_bytes;
  assign header_ready = header_end <= limit;

  always_comb begin
    parsed_label = '0;
    if (stop) begin
      for (int j = 0; j < 6; j++) begin
        parsed_label[8*j +: 8] = view[4 + j];
      end
    end else begin
      for (int j = 0; j < 6; j++) begin
        parsed_label[8*j +: 8] = view[7 + j];
      end
    end
    if (label_code == 2'b01) begin
      parsed_label[47:24] = '0;
    end
    if (label_code[1]) begin
      parsed_label = '0;
    end
  end

  assign resolved_type = (label_code == 2'b11) ? label_type_q : label_code;
  assign resolved_label = (label_code == 2'b11) ? label_q : parsed_label;
  assign protocol = stop ? {view[2], view[3]} : {view[5], view[6]};

  // DATA BEAT
  logic        last_beat;
  logic [3:0]  beat_count;
  logic [2:0]  crc_bytes;
  logic [4:0]  beat_end;
  logic        beat_ready;
  logic [13:0] payload_end;
  logic        payload_cut;
  logic [31:0] received_crc;
  logic [63:0] beat_data;

  assign last_beat = data_left_q <= 13'd8;
  assign beat_count = last_beat ? data_left_q[3:0] : 4'd8;
  assign crc_bytes = has_crc_q ? 3'd4 : 3'd0;
  assign beat_end = offset_wide + (last_beat ? {1'b0, beat_count} + {2'b00, crc_bytes} : 5'd8);
  assign beat_ready = beat_end <= limit;
  assign payload_end = {11'd0, offset_q} + {1'b0, data_left_q} + {11'd0, crc_bytes};
  assign payload_cut = ended & (payload_end > {9'd0, frame_end});

  always_comb begin
    received_crc = '0;
    for (int n = 0; n <= 8; n++) begin
      if (beat_count == 4'(n)) begin
        received_crc = {view[n], view[n + 1], view[n + 2], view[n + 3]};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_data[8*j +: 8] = (4'(j) < beat_count) ? view[j] : 8'h00;
    end
  end

  // CONTROL
  logic [1:0]  take;
  logic [1:0]  mode_next;
  logic [2:0]  offset_next;
  logic        frame_done;
  logic        header_load;
  logic        header_error;
  logic        beat_load;
  logic        beat_last;
  logic        beat_error;
  logic        close_load;
  logic        close_error_next;
  logic        close_drop_next;
  logic        label_load;
  logic [1:0]  take_through_last;

  assign take_through_last = last_index + 2'd1;

  always_comb begin
    take = 2'd0;
    mode_next = mode_q;
    offset_next = offset_q;
    frame_done = 1'b0;
    header_load = 1'b0;
    header_error = 1'b0;
    beat_load = 1'b0;
    beat_last = 1'b0;
    beat_error = 1'b0;
    close_load = 1'b0;
    close_error_next = 1'b0;
    close_drop_next = 1'b0;
    label_load = 1'b0;
    case (mode_q)
      MODE_HEADER: begin
        if (win_valid[0] && win_restart) begin
          take = 2'd1;
          offset_next = 3'd0;
          frame_done = 1'b1;
        end else if (win_valid[0] && padding) begin
          mode_next = MODE_DROP;
        end else if (win_valid[0] && !header_ready && ended) begin
          header_load = 1'b1;
          header_error = 1'b1;
          take = take_through_last;
          offset_next = 3'd0;
          frame_done = 1'b1;
          close_load = 1'b1;
          close_error_next = 1'b1;
          mode_next = MODE_CLOSE;
        end else if (win_valid[0] && header_ready) begin
          header_load = 1'b1;
          header_error = malformed;
          label_load = start & ~malformed;
          if (ended && !cut && header_end == frame_end) begin
            take = take_through_last;
            offset_next = 3'd0;
            frame_done = 1'b1;
            close_load = 1'b1;
            close_error_next = malformed | (data_bytes != 13'd0) | (~start & stop);
            mode_next = MODE_CLOSE;
          end else if (malformed) begin
            close_load = 1'b1;
            close_error_next = 1'b1;
            close_drop_next = 1'b1;
            mode_next = MODE_CLOSE;
          end else begin
            take = header_end[4:3];
            offset_next = header_end[2:0];
            mode_next = MODE_DATA;
          end
        end
      end
      MODE_DATA: begin
        if (win_valid[0] && win_restart) begin
          beat_load = 1'b1;
          beat_last = 1'b1;
          beat_error = 1'b1;
          take = 2'd1;
          offset_next = 3'd0;
          frame_done = 1'b1;
          mode_next = MODE_HEADER;
        end else if (win_valid[0] && payload_cut) begin
          beat_load = 1'b1;
          beat_last = 1'b1;
          beat_error = 1'b1;
          take = take_through_last;
          offset_next = 3'd0;
          frame_done = 1'b1;
          mode_next = MODE_HEADER;
        end else if (win_valid[0] && beat_ready) begin
          beat_load = 1'b1;
          beat_last = last_beat;
          if (!last_beat) begin
            take = 2'd1;
          end else if (ended && !cut && beat_end == frame_end) begin
            take = take_through_last;
            offset_next = 3'd0;
            frame_done = 1'b1;
            mode_next = MODE_HEADER;
          end else begin
            take = beat_end[4:3];
            offset_next = beat_end[2:0];
            mode_next = MODE_HEADER;
          end
        end
      end
      MODE_DROP: begin
        if (win_valid[0] && win_restart) begin
          take = 2'd1;
          offset_next = 3'd0;
          frame_done = 1'b1;
          mode_next = MODE_HEADER;
        end else if (ended) begin
          take = take_through_last;
          offset_next = 3'd0;
          frame_done = 1'b1;
          mode_next = MODE_HEADER;
        end else begin
          take = {win_valid[1], win_valid[0] & ~win_valid[1]} | {2{win_valid[2]}};
        end
      end
      default: begin
        beat_load = 1'b1;
        beat_last = 1'b1;
        beat_error = close_error_q;
        mode_next = close_drop_q ? MODE_DROP : MODE_HEADER;
      end
    endcase
  end

  assign win_take = take;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= MODE_HEADER;
      offset_q <= '0;
      data_left_q <= '0;
      has_crc_q <= 1'b0;
      close_error_q <= 1'b0;
      close_drop_q <= 1'b0;
      label_q <= '0;
      label_type_q <= '0;
      label_valid_q <= 1'b0;
    end else begin
      mode_q <= mode_next;
      offset_q <= offset_next;
      if (header_load) begin
        data_left_q <= data_bytes;
        has_crc_q <= ~start & stop;
      end else if (beat_load) begin
        data_left_q <= data_left_q - 13'd8;
      end
      if (close_load) begin
        close_error_q <= close_error_next;
        close_drop_q <= close_drop_next;
      end
      if (frame_done) begin
        label_valid_q <= 1'b0;
      end else if (label_load) begin
        label_valid_q <= 1'b1;
        label_q <= resolved_label;
        label_type_q <= resolved_type;
      end
    end
  end

  // HEADER OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prs_hdr_valid <= 1'b0;
      prs_hdr_start <= 1'b0;
      prs_hdr_end <= 1'b0;
      prs_hdr_label_type <= 2'b10;
      prs_hdr_frag_id <= '0;
      prs_hdr_total_length <= '0;
      prs_hdr_protocol <= '0;
      prs_hdr_label <= '0;
      prs_hdr_carrier <= '0;
      prs_hdr_data_bytes <= '0;
      prs_hdr_reuse <= 1'b0;
      prs_hdr_error <= 1'b0;
    end else begin
      prs_hdr_valid <= header_load;
      if (header_load) begin
        prs_hdr_start <= start;
        prs_hdr_end <= stop;
        prs_hdr_label_type <= start ? resolved_type : 2'b10;
        prs_hdr_frag_id <= (start & stop) ? 8'h00 : view[2];
        prs_hdr_total_length <= (start & ~stop) ? {view[3], view[4]} : 16'h0000;
        prs_hdr_protocol <= start ? protocol : 16'h0000;
        prs_hdr_label <= start ? resolved_label : 48'h0;
        prs_hdr_carrier <= win_word[0][75:73];
        prs_hdr_data_bytes <= malformed ? 13'd0 : data_bytes;
        prs_hdr_reuse <= start & (label_code == 2'b11);
        prs_hdr_error <= header_error;
      end
    end
  end

  // DATA OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prs_dat_valid <= 1'b0;
      prs_dat_data <= '0;
      prs_dat_count <= '0;
      prs_dat_last <= 1'b0;
      prs_dat_crc <= '0;
      prs_dat_error <= 1'b0;
    end else begin
      prs_dat_valid <= beat_load;
      if (beat_load) begin
        prs_dat_data <= beat_error ? 64'h0 : beat_data;
        prs_dat_count <= beat_error ? 4'd0 : beat_count;
        prs_dat_last <= beat_last;
        prs_dat_crc <= (has_crc_q & ~beat_error) ? received_crc : 32'h0;
        prs_dat_error <= beat_error;
      end
    end
  end

endmodule
