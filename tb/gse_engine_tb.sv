`timescale 1ns/1ps

module gse_engine_tb;
  import gse_model_pkg::*;

  // SPECIFICATION FIGURES
  localparam real DMD_PERIOD = 20.0;
  localparam real SLOW_PERIOD = 16.666;
  localparam real APB_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CORE_RESET_NS = 60.0;        // shortest core_rst_n
  localparam real DMD_RESET_NS = 120.0;        // shortest dmd_rst_n
  localparam real APB_RESET_NS = 120.0;        // shortest apb_rst_n
  localparam int SHORT_PDU = 80;               // shortest PDU carried at the rated load
  localparam int SHORT_PACKET_W = 16;          // shortest packet back to back at the carrier rate, mode W
  localparam int SHORT_PACKET_N = 64;          // and in mode N
  localparam int SWEEP_REST_CYCLES = 1792;     // longest scanner sweep, every context valid and freed, at rest
  localparam int SWEEP_LOAD_CYCLES = 2560;     // and under the rated load
  localparam int CELL_FREE_CYCLES = 64;        // core cycles from a descriptor until its cells surely are free
  localparam int APB_WAIT_LIMIT = 500;         // apb_clk cycles; a core-side access waits out a reset

  // APB MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam bit [11:0] ADDR_TICK_W = 12'h010;
  localparam bit [11:0] ADDR_TICK_N = 12'h014;
  localparam bit [11:0] ADDR_PAYLOAD = 12'h020;
  localparam bit [11:0] ADDR_COUNT = 12'h100;
  localparam bit [11:0] ADDR_COUNT_TOP = 12'h180;
  localparam bit [31:0] ID_VALUE = 32'h4753_4531;

  // CLOCKS AND RESETS
  real fast_period;
  logic core_fast_clk = 1'b0;
  logic core_slow_clk = 1'b0;
  logic [3:0] dmd_clk = '0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic dmd_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", fast_period))
      fast_period = 8.333;
    forever begin
      #(fast_period / 2.0);
      core_fast_clk = ~core_fast_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(SLOW_PERIOD / 2.0);
      core_slow_clk = ~core_slow_clk;
    end
  end

  // The four carrier clocks run at one rate with their own phases.
  for (genvar p = 0; p < 4; p++) begin : dmd_clocks
    initial begin
      #(0.7 + 4.9 * p);
      forever begin
        #(DMD_PERIOD / 2.0);
        dmd_clk[p] = ~dmd_clk[p];
      end
    end
  end

  initial begin
    #2.9;
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  initial forever begin
    #(SCAN_PERIOD / 2.0);
    scan_clk = ~scan_clk;
  end

  // DESIGN
  logic [3:0]  car_tvalid = '0;
  logic [63:0] car_tdata [4];
  logic [7:0]  car_tkeep [4];
  logic [3:0]  car_tlast = '0;
  logic [2:0]  car_tid [4];
  logic        rtr_desc_valid;
  logic        rtr_desc_ready = 1'b0;
  logic [63:0] rtr_desc_data;
  logic        rtr_route_valid = 1'b0;
  logic        rtr_route_ready;
  logic [63:0] rtr_route_data = '0;
  logic        mod_tvalid;
  logic        mod_tready = 1'b0;
  logic [127:0] mod_tdata;
  logic [15:0] mod_tkeep;
  logic        mod_tlast;
  logic [2:0]  mod_tdest;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_clk_out;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  initial
    for (int p = 0; p < 4; p++) begin
      car_tdata[p] = '0;
      car_tkeep[p] = '0;
      car_tid[p] = '0;
    end

  gse_engine dut (
    .dmd0_clk        (dmd_clk[0]),
    .dmd1_clk        (dmd_clk[1]),
    .dmd2_clk        (dmd_clk[2]),
    .dmd3_clk        (dmd_clk[3]),
    .dmd_rst_n       (dmd_rst_n),
    .car0_tvalid     (car_tvalid[0]),
    .car0_tdata      (car_tdata[0]),
    .car0_tkeep      (car_tkeep[0]),
    .car0_tlast      (car_tlast[0]),
    .car0_tid        (car_tid[0]),
    .car1_tvalid     (car_tvalid[1]),
    .car1_tdata      (car_tdata[1]),
    .car1_tkeep      (car_tkeep[1]),
    .car1_tlast      (car_tlast[1]),
    .car1_tid        (car_tid[1]),
    .car2_tvalid     (car_tvalid[2]),
    .car2_tdata      (car_tdata[2]),
    .car2_tkeep      (car_tkeep[2]),
    .car2_tlast      (car_tlast[2]),
    .car2_tid        (car_tid[2]),
    .car3_tvalid     (car_tvalid[3]),
    .car3_tdata      (car_tdata[3]),
    .car3_tkeep      (car_tkeep[3]),
    .car3_tlast      (car_tlast[3]),
    .car3_tid        (car_tid[3]),
    .rtr_desc_valid  (rtr_desc_valid),
    .rtr_desc_ready  (rtr_desc_ready),
    .rtr_desc_data   (rtr_desc_data),
    .rtr_route_valid (rtr_route_valid),
    .rtr_route_ready (rtr_route_ready),
    .rtr_route_data  (rtr_route_data),
    .mod_tvalid      (mod_tvalid),
    .mod_tready      (mod_tready),
    .mod_tdata       (mod_tdata),
    .mod_tkeep       (mod_tkeep),
    .mod_tlast       (mod_tlast),
    .mod_tdest       (mod_tdest),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_fast_clk   (core_fast_clk),
    .core_slow_clk   (core_slow_clk),
    .core_rst_n      (core_rst_n),
    .core_clk_out    (core_clk_out),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  string test_name;
  bit [63:0] seed = '0;
  random_source random;
  reassembly_model model[4];
  carrier_feed feed[4];
  output_checker frames_out;
  int errors = 0;
  string first_error;
  bit rate_n = 0;                                  // mode as last written to CTRL

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t ns: %s", $realtime, text);
    if (first_error == "")
      first_error = text;
  endfunction

  // CARRIERS
  // Words change on the falling edge of each carrier clock, half a period ahead of the sampling edge.
  task automatic drive_carrier(int p);
    carrier_feed source = feed[p];
    if (source.rate > 0.0) begin
      source.credit += source.rate * DMD_PERIOD;
      if (source.credit > 64.0)
        source.credit = 64.0;
    end
    if (!dmd_rst_n) begin
      car_tvalid[p] = 1'b0;
      car_tlast[p] = 1'b0;
      if (source.current != null)
        abandon_frame(p);
      return;
    end
    if (source.current == null) begin
      if (source.waiting.size() == 0 && source.source != null) begin
        carrier_frame next = source.source.next_frame();
        if (next != null)
          source.waiting.push_back(next);
      end
      if (source.gap > 0)
        source.gap--;
      else if (source.waiting.size() != 0 && (source.rate == 0.0 || source.credit >= 0.0)) begin
        if (source.waiting[0].gap > 0)
          source.waiting[0].gap--;
        else begin
          source.current = source.waiting.pop_front();
          source.word = 0;
          source.current.start_time = $realtime + DMD_PERIOD / 2.0;
          source.current.played = 1;
          if (source.rate > 0.0)
            source.credit -= source.current.size();
          if (source.keep_played)
            source.played.push_back(source.current);
          source.recent.push_back(source.current);
          if (source.recent.size() > 3)
            void'(source.recent.pop_front());
          if ($realtime < source.lossy_until)
            foreach (source.current.packet_pdu[index])
              if (source.current.packet_pdu[index] != null)
                source.current.packet_pdu[index].may_lose = 1;
          model[p].frame(source.current, source.current.start_time, DMD_PERIOD);
        end
      end
    end
    if (source.current == null) begin
      car_tvalid[p] = 1'b0;
      car_tlast[p] = 1'b0;
      car_tkeep[p] = '0;
      return;
    end
    begin
      carrier_frame frame = source.current;
      logic [63:0] data = '0;
      logic [7:0] keep = '0;
      for (int lane = 0; lane < 8; lane++)
        if (source.word * 8 + lane < frame.size()) begin
          data[8*lane +: 8] = frame.bytes[source.word * 8 + lane];
          keep[lane] = 1'b1;
        end
      car_tvalid[p] = 1'b1;
      car_tdata[p] = data;
      car_tkeep[p] = keep;
      car_tid[p] = 3'(frame.carrier);
      car_tlast[p] = (source.word + 1 == frame.words());
      source.word++;
      if (source.word == frame.words())
        source.current = null;
    end
  endtask

  // A frame cut by a carrier reset: its PDUs and every open context of the partition may be lost.
  function automatic void abandon_frame(int p);
    carrier_frame frame = feed[p].current;
    foreach (frame.packet_pdu[index])
      if (frame.packet_pdu[index] != null)
        frame.packet_pdu[index].may_lose = 1;
    feed[p].current = null;
    mark_open_lossy(p);
  endfunction

  function automatic void mark_open_lossy(int p);
    for (int index = 0; index < ENTRIES; index++)
      if (model[p].table_entry[index] != null) begin
        model[p].table_entry[index].pdu.may_lose = 1;
        if (model[p].table_entry[index].pdu.source != null)
          model[p].table_entry[index].pdu.source.may_lose = 1;
      end
    if (feed[p].source != null) begin
      foreach (feed[p].source.carrier[index])
        if (feed[p].source.carrier[index].current != null)
          feed[p].source.carrier[index].current.may_lose = 1;
      feed[p].source.ids.reserve_busy();
    end
  endfunction

  for (genvar p = 0; p < 4; p++) begin : carriers
    always @(negedge dmd_clk[p])
      if (feed[p] != null)
        drive_carrier(p);
  end

  // ROUTER AND MODULATOR
  // Both run on core_clk_out. Each falling edge first settles the transfers of the rising edge before it,
  // from the values seen and driven at the falling edge before that.
  class decision;
    gse_pdu pdu;
    int handle;
    longint due;
    bit bogus;
    bit race;                                      // presented ahead of its descriptor
    int beam;
  endclass

  longint core_cycle = 0;
  bit bench_ready = 0;                         // the design has been reset once
  bit core_reset_seen = 1;
  int desc_ready_percent = 100;
  int route_hold_percent = 0;
  int route_latency = 4;
  bit route_shuffle = 1;
  bit desc_hold = 0;                               // test holds rtr_desc_ready low
  bit hold_after_first_beat = 0;                   // hold rtr_desc_ready once a beat 0 is taken
  bit hold_inside_frame = 0;                       // hold mod_tready once a frame has begun
  bit route_stop = 0;                              // test holds decisions back
  gse_pdu route_only;                              // decision of this PDU passes route_stop
  int mod_ready_percent = 100;
  bit mod_hold = 0;
  decision decisions[$];
  decision presented;
  gse_pdu outstanding[int];
  logic desc_valid_seen = 0;
  logic [63:0] desc_data_seen = '0;
  logic route_ready_seen = 0;
  logic mod_valid_seen = 0;
  logic [127:0] mod_data_seen = '0;
  logic [15:0] mod_keep_seen = '0;
  logic mod_last_seen = 0;
  logic [2:0] mod_dest_seen = '0;
  int desc_beat = 0;
  logic [63:0] desc_first = '0;
  bit mod_in_frame = 0;
  int mod_frame_dest = 0;
  int mod_frame_beats = 0;
  longint mod_frame_cycle = 0;
  longint mod_present_cycle = 0;                   // cycle in which the first beat of the next frame was offered
  bit mod_present_marked = 0;
  byte_queue mod_bytes;
  int descriptors_seen = 0;
  int route_drops_sent = 0;
  int route_errors_sent = 0;
  int pdus_queued = 0;

  // Route decisions raced against a descriptor: in every cycle the router presents a decision for the
  // handle that it expects next, each naming another beam. The first one taken while that descriptor is
  // outstanding routes it, and every one taken before counts a route error.
  bit race_active = 0;
  int race_handle = -1;
  int race_beam = -1;                              // beam of the decision that routed the descriptor
  int race_next_beam = 0;
  bit race_outstanding = 0;                        // its beat 0 was on the pins in the cycle just ended
  bit race_first_beat = 0;                         // and for the first time
  bit race_beat_seen = 0;
  longint race_error_cycle = -10;
  int race_close = 0;                              // decisions taken in the last cycle before beat 0 and in the first
  gse_pdu race_pdu;                                // its descriptor, once both beats are taken
  int handle_history[$];

  // A PDU's cells count as used until some cycles after its descriptor, since their return is not
  // tied to the descriptor.
  gse_pdu freeing[$];
  longint freeing_cycle[$];

  function automatic void release_cells();
    while (freeing.size() != 0 && freeing_cycle[0] <= core_cycle) begin
      gse_pdu pdu = freeing.pop_front();
      void'(freeing_cycle.pop_front());
      model[pdu.partition].described(pdu);
    end
  endfunction

  function automatic void take_descriptor(logic [63:0] data);
    if (desc_beat == 0) begin
      desc_first = data;
      desc_beat = 1;
      if (data[7] || data[23] || data[31:26] != 0 || data[63:48] != 0)
        fail($sformatf("descriptor beat 0 %016h has reserved bits set", data));
      return;
    end
    desc_beat = 0;
    descriptors_seen++;
    begin
      int handle = int'(desc_first[6:0]);
      int length = int'(desc_first[20:8]);
      bit [1:0] label_type = desc_first[22:21];
      int partition = int'(desc_first[25:24]);
      bit [15:0] protocol = desc_first[47:32];
      bit [47:0] label = data[47:0];
      gse_pdu pdu;
      decision next;
      if (data[63:48] != 0)
        fail($sformatf("descriptor beat 1 %016h has reserved bits set", data));
      if (label_type == 2'b11)
        fail("descriptor with label type 11");
      for (int index = label_length(label_type); index < 6; index++)
        if (label[8*index +: 8] != 0)
          fail($sformatf("descriptor label %012h has bytes beyond its label type %0d", label, label_type));
      pdu = model[partition].match_descriptor(length, label_type, protocol, label);
      if (pdu == null) begin
        fail($sformatf("descriptor of no expected PDU: partition %0d protocol %04h LT %0d label %012h length %0d",
                       partition, protocol, label_type, label, length));
        return;
      end
      if ($test$plusargs("celldebug")) $display("%0t descriptor %0d %04h handle %0d", $realtime, partition, protocol, handle);
      mark(pdu, FATE_DESCRIBED);
      freeing.push_back(pdu);
      freeing_cycle.push_back(core_cycle + CELL_FREE_CYCLES);
      if (outstanding.exists(handle))
        fail($sformatf("handle %0d given to %s while still held by %s", handle, pdu.describe(), outstanding[handle].describe()));
      outstanding[handle] = pdu;
      pdu.handle = handle;
      handle_history.push_back(handle);
      if (handle_history.size() > 4)
        void'(handle_history.pop_front());
      next = new();
      next.pdu = pdu;
      next.handle = handle;
      next.due = core_cycle + random.range(0, route_latency);
      if (handle == race_handle) begin
        race_pdu = pdu;
        if (race_beam >= 0)
          race_route();
      end else begin
        if (race_active) begin
          race_active = 0;
          race_handle = -1;
        end
        decisions.push_back(next);
      end
    end
  endfunction

  function automatic void race_route();
    decision routed = new();
    routed.pdu = race_pdu;
    routed.handle = race_handle;
    race_pdu.beam = race_beam;
    race_pdu.route_drop = 0;
    race_pdu = null;
    race_handle = -1;
    decision_taken(routed);
  endfunction

  bit duplicate_next = 0;                          // repeat the next decision in the cycle after it is taken

  function automatic void decision_taken(decision taken);
    if (taken.race) begin
      if (race_outstanding && race_beam < 0) begin
        race_beam = taken.beam;
        race_active = 0;
        if (race_first_beat && race_error_cycle == core_cycle - 1)
          race_close++;
        if (race_pdu != null)
          race_route();
      end else begin
        route_errors_sent++;
        race_error_cycle = core_cycle;
      end
      return;
    end
    if (taken.bogus) begin
      route_errors_sent++;
      return;
    end
    if (duplicate_next) begin
      decision again = new();
      again.handle = taken.handle;
      again.bogus = 1;
      again.due = 0;
      decisions.push_front(again);
      duplicate_next = 0;
    end
    outstanding.delete(taken.handle);
    if (taken.pdu.route_drop) begin
      mark(taken.pdu, FATE_ROUTE_DROP);
      route_drops_sent++;
    end else begin
      mark(taken.pdu, FATE_QUEUED);
      taken.pdu.queued_cycle = core_cycle;
      taken.pdu.clear_path = 1;
      foreach (frames_out.beam[beam])
        if (frames_out.beam[beam].expected.size() >= 4)
          taken.pdu.clear_path = 0;
      frames_out.beam[taken.pdu.beam].expected.push_back(taken.pdu);
      pdus_queued++;
    end
  endfunction

  function automatic void take_modulator_beat(logic [127:0] data, logic [15:0] keep, logic last, logic [2:0] dest);
    int count = 0;
    while (count < 16 && keep[count])
      count++;
    if (count == 0 || (keep >> count) != 0)
      fail($sformatf("mod_tkeep %04h is not contiguous from lane 0", keep));
    if (!last && keep != 16'hFFFF)
      fail($sformatf("mod_tkeep %04h on a beat before mod_tlast", keep));
    if (!mod_in_frame) begin
      mod_in_frame = 1;
      mod_frame_cycle = mod_present_cycle;
      mod_frame_dest = int'(dest);
      mod_frame_beats = 0;
      mod_bytes.delete();
    end else if (int'(dest) != mod_frame_dest)
      fail($sformatf("mod_tdest changed from %0d to %0d inside a frame", mod_frame_dest, dest));
    mod_frame_beats++;
    for (int lane = 0; lane < count; lane++)
      mod_bytes.push_back(data[8*lane +: 8]);
    if (last) begin
      mod_in_frame = 0;
      mod_present_marked = 0;
      frames_out.frame(mod_frame_dest, mod_bytes, $realtime, mod_frame_cycle);
    end
  endfunction

  function automatic decision choose_decision();
    int ready[$];
    int pick;
    decision chosen;
    if (route_only != null)
      foreach (decisions[index])
        if (decisions[index].pdu != null)
          if (decisions[index].pdu == route_only || decisions[index].pdu.source == route_only) begin
            chosen = decisions[index];
            decisions.delete(index);
            route_only = null;
            return chosen;
          end
    foreach (decisions[index])
      if (decisions[index].due <= core_cycle)
        ready.push_back(index);
    if (ready.size() == 0 || route_stop || random.chance(route_hold_percent))
      return null;
    pick = route_shuffle ? ready[random.below(ready.size())] : ready[0];
    chosen = decisions[pick];
    decisions.delete(pick);
    return chosen;
  endfunction

  always @(negedge core_clk_out) begin
    core_cycle++;
    release_cells();

    // transfers of the last rising edge
    if (!core_reset_seen && core_rst_n && bench_ready) begin
      race_first_beat = 0;
      race_outstanding = race_beam < 0 && race_handle >= 0
                         && (outstanding.exists(race_handle) || (desc_beat == 1 && int'(desc_first[6:0]) == race_handle));
      if (desc_valid_seen && desc_beat == 0 && int'(desc_data_seen[6:0]) == race_handle && race_beam < 0) begin
        race_outstanding = 1;
        race_first_beat = !race_beat_seen;
        race_beat_seen = 1;
      end
      if (desc_valid_seen && rtr_desc_ready)
        take_descriptor(desc_data_seen);
      if (rtr_route_valid && route_ready_seen) begin
        decision_taken(presented);
        presented = null;
      end
      if (mod_valid_seen && mod_tready)
        take_modulator_beat(mod_data_seen, mod_keep_seen, mod_last_seen, mod_dest_seen);

      // valid held with its data until taken
      if (desc_valid_seen && !rtr_desc_ready && (!rtr_desc_valid || rtr_desc_data !== desc_data_seen))
        fail("rtr_desc_valid or rtr_desc_data changed before the beat was taken");
      if (mod_valid_seen && !mod_tready && (!mod_tvalid || mod_tdata !== mod_data_seen || mod_tkeep !== mod_keep_seen
                                            || mod_tlast !== mod_last_seen || mod_tdest !== mod_dest_seen))
        fail("mod_tvalid or its beat changed before the beat was taken");
    end
    core_reset_seen = !core_rst_n;

    // outputs of this cycle
    if (!mod_in_frame && !mod_present_marked && mod_tvalid === 1'b1) begin
      mod_present_cycle = core_cycle;
      mod_present_marked = 1;
    end
    desc_valid_seen = rtr_desc_valid;
    desc_data_seen = rtr_desc_data;
    route_ready_seen = rtr_route_ready;
    mod_valid_seen = mod_tvalid;
    mod_data_seen = mod_tdata;
    mod_keep_seen = mod_tkeep;
    mod_last_seen = mod_tlast;
    mod_dest_seen = mod_tdest;
    if (core_rst_n && bench_ready && (^{rtr_desc_valid, rtr_route_ready, mod_tvalid}) === 1'bx)
      fail("a handshake output of the core domain is unknown out of reset");

    // inputs for the next rising edge
    if (hold_after_first_beat && desc_beat == 1) begin
      desc_hold = 1;
      hold_after_first_beat = 0;
    end
    if (hold_inside_frame && mod_in_frame) begin
      mod_hold = 1;
      hold_inside_frame = 0;
    end
    rtr_desc_ready = !desc_hold && random.chance(desc_ready_percent);
    mod_tready = !mod_hold && random.chance(mod_ready_percent);
    if (presented == null && race_active) begin
      presented = new();
      presented.race = 1;
      presented.handle = race_handle;
      presented.beam = race_next_beam;
      race_next_beam = (race_next_beam + 1) % BEAMS;
      rtr_route_data = {47'b0, 1'b0, 5'b0, 3'(presented.beam), 1'b0, 7'(race_handle)};
    end
    if (presented == null) begin
      presented = choose_decision();
      if (presented != null)
        rtr_route_data = {47'b0, 1'b0, 5'b0, 3'(random.below(8)), 1'b0, 7'(presented.handle)};
      if (presented != null)
        if (presented.pdu != null) begin
          rtr_route_data[16] = presented.pdu.route_drop;
          rtr_route_data[10:8] = 3'(presented.pdu.beam);
        end
    end
    rtr_route_valid = presented != null;
  end

  always @(negedge core_rst_n)
    core_reset_seen = 1;

  // APB MASTER
  // An access cut by apb_rst_n is abandoned, as the payload controller shares that reset.
  bit apb_aborted = 0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] value, output bit [31:0] data,
                            output bit error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && apb_rst_n && waited < APB_WAIT_LIMIT) begin
      @(negedge apb_clk);
      waited++;
    end
    if (waited >= APB_WAIT_LIMIT) begin
      fail($sformatf("APB %0s of %03h not answered in %0d apb_clk cycles", write ? "write" : "read", address, waited));
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_aborted = 1;
      return;
    end
    data = apb_prdata;
    error = apb_pslverr;
    if (!apb_rst_n) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_aborted = 1;
      return;
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Reads with no idle cycle between them: each setup phase follows the access phase before it at once.
  task automatic apb_read_burst(input bit [11:0] address[$], output bit [31:0] data[$]);
    int waited;
    data.delete();
    @(negedge apb_clk);
    foreach (address[index]) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address[index];
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
        @(negedge apb_clk);
        waited++;
      end
      if (waited >= APB_WAIT_LIMIT)
        fail($sformatf("APB read of %03h in a burst not answered in %0d apb_clk cycles", address[index], waited));
      if (apb_pslverr !== 1'b0)
        fail($sformatf("APB read of %03h in a burst: pslverr", address[index]));
      data.push_back(apb_prdata);
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value, bit expect_error = 0);
    bit [31:0] data;
    bit error;
    apb_access(1, address, value, data, error);
    if (apb_aborted) begin
      apb_aborted = 0;
      return;
    end
    if (error != expect_error)
      fail($sformatf("APB write %03h <= %08h: pslverr %0d, expected %0d", address, value, error, expect_error));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    apb_access(0, address, 0, data, error);
    if (apb_aborted) begin
      apb_aborted = 0;
      return;
    end
    if (error != expect_error)
      fail($sformatf("APB read %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_check(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB read %03h gave %08h, expected %08h", address, data, expected & mask));
  endtask

  // CONFIGURATION
  task automatic set_payload(int beam, int bytes);
    frames_out.beam[beam].payload_limit = bytes > frames_out.beam[beam].payload_limit ? bytes : frames_out.beam[beam].payload_limit;
    frames_out.beam[beam].settled = 0;
    apb_write(ADDR_PAYLOAD + 12'(4 * beam), 32'(bytes));
    frames_out.beam[beam].payload = bytes;
  endtask

  // After a reset of either domain the core side holds reset values until the field sweep ends, so the
  // frame checks allow both the configured and the reset payload lengths until STATUS[1] falls.
  function automatic void payloads_in_doubt();
    foreach (frames_out.beam[beam]) begin
      if (frames_out.beam[beam].payload_limit < 1000)
        frames_out.beam[beam].payload_limit = 1000;
      frames_out.beam[beam].settled = 0;
    end
  endfunction

  task automatic wait_sweep();
    bit [31:0] status;
    int tries = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      tries++;
    end while (status[1] && tries < 500);
    if (status[1])
      fail("STATUS[1] stays set after a reset");
  endtask

  // A payload change reaches the frames in flight late, so the limit tightens once the old frames are out.
  task automatic settle_payloads();
    wait_core(200);
    foreach (frames_out.beam[index]) begin
      frames_out.beam[index].payload_limit = frames_out.beam[index].payload;
      frames_out.beam[index].settled = 1;
    end
  endtask

  task automatic set_rate(bit slow);
    bit [31:0] status;
    int tries = 0;
    apb_write(ADDR_CTRL, {31'b0, slow});
    rate_n = slow;
    do begin
      apb_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] != slow && tries < 200);
    if (status[0] != slow)
      fail($sformatf("STATUS.rate_n stays %0d after CTRL.rate_n <= %0d", status[0], slow));
  endtask

  // A context is freed within one sweep of the tick at which its age first exceeds the timeout. Its age
  // counts from the tick of its write-back, which follows the packet's end on the carrier by up to 200 ns.
  // The sweep is the longest one under the rated load while any traffic source runs.
  task automatic set_timeout(int ticks, int tick_cycles_w, int tick_cycles_n);
    real tick_ns = rate_n ? tick_cycles_n * SLOW_PERIOD : tick_cycles_w * fast_period;
    int sweep_cycles = SWEEP_REST_CYCLES;
    foreach (feed[p])
      if (feed[p].source != null)
        if (feed[p].source.busy())
          sweep_cycles = SWEEP_LOAD_CYCLES;
    apb_write(ADDR_TICK_W, 32'(tick_cycles_w));
    apb_write(ADDR_TICK_N, 32'(tick_cycles_n));
    apb_write(ADDR_TIMEOUT, 32'(ticks));
    foreach (model[p]) begin
      model[p].timeout_low = (ticks - 1) * tick_ns - 100.0;
      model[p].timeout_high = (ticks + 1) * tick_ns + sweep_cycles * (rate_n ? SLOW_PERIOD : fast_period) + 200.0;
    end
  endtask

  // WAITS
  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge core_clk_out);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  function automatic bit feeds_idle();
    foreach (feed[p])
      if (!feed[p].idle())
        return 0;
    return 1;
  endfunction

  function automatic int sure_in_flight();
    int found = frames_out.outstanding_sure();
    foreach (model[p])
      foreach (model[p].egress[index])
        if (!model[p].egress[index].lossy())
          found++;
    foreach (decisions[index])
      if (decisions[index].pdu != null)
        if (!decisions[index].pdu.lossy())
          found++;
    if (presented != null)
      if (presented.pdu != null)
        if (!presented.pdu.lossy())
          found++;
    return found;
  endfunction

  // Wait for the carriers to finish and every PDU that must come out to leave on the modulator stream.
  task automatic drain(real limit_ns, string where);
    realtime deadline = $realtime + limit_ns;
    while (!feeds_idle() && $realtime < deadline)
      #(200.0);
    while ((sure_in_flight() != 0 || mod_in_frame) && $realtime < deadline)
      #(200.0);
    if ($realtime >= deadline) begin
      fail($sformatf("%s: not drained after %0.0f ns: %0d PDUs still due", where, limit_ns, sure_in_flight()));
      report_stuck();
    end
    wait_core(50);
  endtask

  function automatic void report_stuck();
    int shown = 0;
    foreach (feed[p])
      if (!feed[p].idle()) begin
        $display("  carriers of partition %0d still busy: %0d frames waiting (gap %0d, credit %0.1f), %0s", p, feed[p].waiting.size(), feed[p].waiting.size() ? feed[p].waiting[0].gap : -1, feed[p].credit,
                 feed[p].current != null ? "one playing" : "none playing");
        if (feed[p].source != null)
          foreach (feed[p].source.carrier[index])
            if (feed[p].source.carrier[index].busy())
              $display("    carrier %0d: %0d PDUs waiting, %0s", index, feed[p].source.carrier[index].waiting.size(),
                       feed[p].source.carrier[index].current != null ? "one fragmented" : "none fragmented");
      end
    foreach (model[p])
      foreach (model[p].egress[index])
        if (!model[p].egress[index].lossy() && shown < 5) begin
          $display("  no descriptor for %s", model[p].egress[index].describe());
          shown++;
        end
    foreach (decisions[index])
      if (decisions[index].pdu != null)
        if (shown < 10) begin
          $display("  decision held for %s", decisions[index].pdu.describe());
          shown++;
        end
    foreach (frames_out.beam[beam])
      foreach (frames_out.beam[beam].expected[index])
        if (!frames_out.beam[beam].expected[index].lossy() && shown < 15) begin
          $display("  beam %0d still owes %s", beam, frames_out.beam[beam].expected[index].describe());
          shown++;
        end
  endfunction

  // END CHECKS
  // Every offered PDU ends delivered, dropped by the router or dropped by the model's rules, unless it may be lost.
  // A strict check allows no loss at all, as the rated load must be carried whole.
  function automatic void check_fates(bit strict = 0);
    int lost = 0;
    foreach (feed[p])
      if (feed[p].source != null)
        foreach (feed[p].source.offered[index]) begin
          gse_pdu pdu = feed[p].source.offered[index];
          if (pdu.fate != FATE_DELIVERED && pdu.fate != FATE_ROUTE_DROP && pdu.fate != FATE_DROPPED && (strict || !pdu.lossy())) begin
            lost++;
            if (lost <= 5)
              fail($sformatf("%s lost (state %0d)", pdu.describe(), pdu.fate));
          end
        end
    if (lost > 5)
      fail($sformatf("%0d PDUs lost in all", lost));
  endfunction

  // Counters of the partitions against the model, and the top's against what the bench saw.
  task automatic check_counters(bit partitions = 1, bit top = 1);
    bit [31:0] value;
    foreach (model[p])
      model[p].expire($realtime);
    if (partitions) begin
      bit [11:0] address[$];
      bit [31:0] counts[$];
      for (int p = 0; p < 4; p++)
        for (int event_index = 0; event_index < EVENTS; event_index++)
          address.push_back(ADDR_COUNT + 12'(32 * p + 4 * event_index));
      apb_read_burst(address, counts);
      for (int p = 0; p < 4; p++)
        for (int event_index = 0; event_index < EVENTS; event_index++) begin
          value = counts[EVENTS * p + event_index];
          if ($test$plusargs("verbose"))
            $display("COUNT_%0d_%0d %-12s %0d (model %0d..%0d)", p, event_index, event_name(event_index), value,
                     model[p].events_low[event_index], model[p].events_high[event_index]);
          if (int'(value) < model[p].events_low[event_index] || int'(value) > model[p].events_high[event_index])
            fail($sformatf("COUNT_%0d_%0d (%s) is %0d, expected %0d..%0d", p, event_index, event_name(event_index), value,
                           model[p].events_low[event_index], model[p].events_high[event_index]));
        end
    end
    if (top) begin
      int expected[TOP_COUNTERS];
      expected[TOP_DESCRIPTORS] = descriptors_seen;
      expected[TOP_ROUTE_DROPS] = route_drops_sent;
      expected[TOP_ROUTE_ERRORS] = route_errors_sent;
      expected[TOP_FRAMES] = frames_out.frames;
      expected[TOP_PDUS] = frames_out.delivered;
      for (int index = 0; index < TOP_COUNTERS; index++) begin
        apb_read(ADDR_COUNT_TOP + 12'(4 * index), value);
        if (int'(value) != expected[index])
          fail($sformatf("COUNT_TOP_%0d is %0d, expected %0d", index, value, expected[index]));
      end
    end
  endtask

  function automatic void check_model_counts(int p, int event_index, int wanted);
    if (model[p].events_low[event_index] != wanted || model[p].events_high[event_index] != wanted)
      fail($sformatf("bench scenario: partition %0d %s predicted %0d..%0d, meant %0d", p, event_name(event_index),
                     model[p].events_low[event_index], model[p].events_high[event_index], wanted));
  endfunction

  // RESETS
  // The resets fall just after time 0, so that asynchronous resets see an edge from any start state.
  task automatic reset_all();
    #0.1;
    core_rst_n = 1'b0;
    dmd_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(10.0 * DMD_RESET_NS);
    apb_rst_n = 1'b1;
    dmd_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(20);
  endtask

  // Core domain: contexts, cells, packet buffer, queues and counters go, so every PDU in flight may be lost.
  function automatic void lose_core_state();
    foreach (model[p]) begin
      mark_open_lossy(p);
      model[p].core_reset();
    end
    foreach (decisions[index])
      if (decisions[index].pdu != null)
        decisions[index].pdu.may_lose = 1;
    decisions.delete();
    if (presented != null)
      if (presented.pdu != null)
        presented.pdu.may_lose = 1;
    presented = null;
    foreach (outstanding[handle])
      outstanding[handle].may_lose = 1;
    outstanding.delete();
    frames_out.core_reset();
    frames_out.open_beam = -1;
    desc_beat = 0;
    mod_in_frame = 0;
    mod_present_marked = 0;
    descriptors_seen = 0;
    route_drops_sent = 0;
    route_errors_sent = 0;
    frames_out.frames = 0;
    frames_out.delivered = 0;
  endfunction

  // The packets of every frame on the carriers or in the input FIFO around a reset may be lost too.
  function automatic void lose_frames_in_flight();
    foreach (feed[p]) begin
      foreach (feed[p].recent[frame])
        foreach (feed[p].recent[frame].packet_pdu[index])
          if (feed[p].recent[frame].packet_pdu[index] != null)
            feed[p].recent[frame].packet_pdu[index].may_lose = 1;
      if (feed[p].current != null)
        foreach (feed[p].current.packet_pdu[index])
          if (feed[p].current.packet_pdu[index] != null)
            feed[p].current.packet_pdu[index].may_lose = 1;
      foreach (feed[p].waiting[frame])
        foreach (feed[p].waiting[frame].packet_pdu[index])
          if (feed[p].waiting[frame].packet_pdu[index] != null)
            feed[p].waiting[frame].packet_pdu[index].may_lose = 1;
    end
  endfunction

  // TRAFFIC
  function automatic traffic_source start_traffic(int p, int pdus, real gbps);
    traffic_source source = new(p, seed);
    source.pdus_left = pdus;
    feed[p].source = source;
    feed[p].rate = gbps / 8.0;
    feed[p].credit = 0.0;
    return source;
  endfunction

  // New PDUs stop; the carriers finish their fragmented PDUs at the full carrier rate.
  function automatic void stop_traffic();
    foreach (feed[p])
      if (feed[p].source != null) begin
        feed[p].source.pdus_left = 0;
        feed[p].rate = 0.0;
      end
  endfunction

  function automatic void queue_frame(int p, carrier_frame frame, int gap = 0);
    frame.gap = gap;
    feed[p].waiting.push_back(frame);
  endfunction

  task automatic wait_feeds();
    while (!feeds_idle())
      #(100.0);
  endtask

  // Carried throughput: GSE bytes of the packets that ended inside the window on the carriers and whose PDUs
  // left the engine intact, in Mb/s of the window.
  function automatic real carried_mbps(realtime from_ns, realtime to_ns);
    real bytes = 0.0;
    foreach (feed[p])
      foreach (feed[p].played[frame_index]) begin
        carrier_frame frame = feed[p].played[frame_index];
        foreach (frame.packet_end[index]) begin
          realtime ended = frame.start_time + DMD_PERIOD * ((frame.packet_end[index] + 7) / 8 - 1);
          gse_pdu owner = frame.packet_pdu[index];
          if (ended >= from_ns && ended < to_ns && owner != null)
            if (owner.fate == FATE_DELIVERED)
              bytes += frame.packet_size[index];
        end
      end
    return bytes * 8.0 / (to_ns - from_ns) * 1000.0;
  endfunction

  // TESTS
  real window_us = 0.0;

  task automatic run_test(string name);
    case (name)
      "workload_w": test_workload(0);
      "workload_n": test_workload(1);
      "switch": test_switch();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "beams": test_beams();
      "labels": test_labels();
      "idle": test_idle();
      "contexts": test_contexts();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  function automatic gse_pdu make_pdu(int p, int carrier, int length, bit [1:0] label_type, int beam = -1);
    gse_pdu pdu = new((p << 24) | (1 << 20) | hand_made.size());
    pdu.partition = p;
    pdu.carrier = carrier;
    pdu.protocol = 16'hC000 | 16'(hand_made.size());
    pdu.label_type = label_type;
    for (int index = 0; index < 6; index++)
      pdu.label[index] = index < label_length(label_type) ? 8'(random.next() | 1) : 8'h00;
    for (int index = 0; index < length; index++)
      pdu.data.push_back(8'(random.next()));
    pdu.beam = beam >= 0 ? beam : random.below(BEAMS);
    hand_made.push_back(pdu);
    return pdu;
  endfunction

  gse_pdu hand_made[$];

  // Hand-made PDUs end as the scenario meant.
  function automatic void check_hand_made();
    foreach (hand_made[index])
      if (hand_made[index].fate != FATE_DELIVERED && hand_made[index].fate != FATE_ROUTE_DROP
          && hand_made[index].fate != FATE_DROPPED && !hand_made[index].lossy())
        fail($sformatf("%s lost (state %0d)", hand_made[index].describe(), hand_made[index].fate));
  endfunction

  function automatic carrier_frame one_packet(int carrier, byte_queue packet, gse_pdu owner);
    carrier_frame frame = new(carrier);
    frame.add(packet, owner);
    return frame;
  endfunction

  // Fragment ID of another carrier that lands on the same context entry.
  function automatic bit [7:0] colliding_id(int carrier, bit [7:0] fragment_id, int other_carrier);
    for (int candidate = 0; candidate < 256; candidate++)
      if (context_index(other_carrier, 8'(candidate)) == context_index(carrier, fragment_id))
        return 8'(candidate);
    fail("bench scenario: no colliding fragment ID");
    return 0;
  endfunction

  task automatic default_payloads();
    for (int beam = 0; beam < BEAMS; beam++)
      set_payload(beam, 1000 + 500 * beam);
    settle_payloads();
  endtask

  // WORKLOADS
  // The window starts after a warm-up and ends when the offered load stops; the figure is the carried
  // throughput of carried_mbps over it.
  task automatic test_workload(bit slow);
    real gbps = slow ? 1.53 : 3.06;
    realtime from_ns;
    realtime to_ns;
    real mbps;
    if (!$value$plusargs("window_us=%f", window_us))
      window_us = 40.0;
    void'($value$plusargs("gbps=%f", gbps));
    if (slow)
      set_rate(1);
    default_payloads();
    for (int p = 0; p < 4; p++) begin
      traffic_source source = start_traffic(p, 1 << 30, gbps);
      source.short_length = SHORT_PDU;
      source.long_length = 1500;
      source.frame_low = 1000;
      source.frame_high = 4000;
      feed[p].keep_played = 1;
    end
    from_ns = $realtime + 3000.0;
    to_ns = from_ns + window_us * 1000.0;
    wait_ns(to_ns - $realtime);
    stop_traffic();
    drain(200000.0, "workload");
    check_fates(1);
    check_counters();
    mbps = carried_mbps(from_ns, to_ns);
    $display("offered %0.2f Gb/s per partition, %0d PDUs delivered, peak cells %0d %0d %0d %0d", gbps, frames_out.delivered,
             model[0].peak_cells, model[1].peak_cells, model[2].peak_cells, model[3].peak_cells);
    $display("FIGURE %s %0.1f", slow ? "throughput_n_mbps" : "throughput_w_mbps", mbps);
    if (mbps < 4000.0 * gbps * 0.98)
      fail($sformatf("carried %0.1f Mb/s of %0.1f offered", mbps, 4000.0 * gbps));
    if (slow)
      longest_frames();
  endtask

  // The rated load of mode N in the longest carrier frames: each partition receives one frame of 7,274-byte
  // payload filled with 84-byte packets (80-byte PDUs, no label) at the full carrier rate, all four at once,
  // with every beam at the reset payload length. Every PDU must be carried.
  task automatic longest_frames();
    gse_pdu burst[$];
    int lost = 0;
    for (int beam = 0; beam < BEAMS; beam++)
      set_payload(beam, 1000);
    settle_payloads();
    route_latency = 12;
    for (int p = 0; p < 4; p++) begin
      carrier_frame frame = new(p + 1);
      while (frame.size() + SHORT_PDU + 4 <= 7274) begin
        gse_pdu pdu = make_pdu(p, p + 1, SHORT_PDU, 2'b10);
        frame.add(packet_complete(pdu), pdu);
        burst.push_back(pdu);
      end
      feed[p].source = null;
      feed[p].rate = 0.0;
      queue_frame(p, frame);
    end
    wait_feeds();
    drain(60000.0, "workload, longest frames");
    foreach (burst[index])
      if (burst[index].fate != FATE_DELIVERED) begin
        lost++;
        if (lost <= 3)
          fail($sformatf("workload: %s of a 7,274-byte frame lost", burst[index].describe()));
      end
    if (lost != 0)
      fail($sformatf("workload: %0d of %0d PDUs of 80 bytes in 7,274-byte frames lost", lost, burst.size()));
    route_latency = 4;
    check_counters();
  endtask

  // RATE SWITCH
  task automatic switch_once(bit slow);
    realtime edge_time;
    real period;
    int cycles = 0;
    hold_inside_frame = 1;
    while (!mod_hold && cycles < 4000) begin
      @(negedge core_clk_out);
      cycles++;
    end
    hold_after_first_beat = 1;
    while (!desc_hold && cycles < 8000) begin
      @(negedge core_clk_out);
      cycles++;
    end
    if (!desc_hold || !mod_hold)
      fail("switch: no descriptor or frame in progress to switch under");
    set_rate(slow);
    wait_core(4);
    @(posedge core_clk_out);
    edge_time = $realtime;
    @(posedge core_clk_out);
    period = $realtime - edge_time;
    if (period < (slow ? SLOW_PERIOD : fast_period) * 0.99 || period > (slow ? SLOW_PERIOD : fast_period) * 1.01)
      fail($sformatf("core_clk_out period %0.3f ns after the switch to mode %s", period, slow ? "N" : "W"));
    desc_hold = 0;
    mod_hold = 0;
    hold_after_first_beat = 0;
    hold_inside_frame = 0;
  endtask

  task automatic test_switch();
    default_payloads();
    for (int p = 0; p < 4; p++) begin
      traffic_source source = start_traffic(p, 1 << 30, 1.3);
      source.short_length = SHORT_PDU;
      source.long_length = 1500;
      source.frame_high = 1500;
    end
    for (int round = 0; round < 2; round++) begin
      wait_ns(5000.0);
      switch_once(1);
      wait_ns(8000.0);
      switch_once(0);
    end
    wait_ns(4000.0);
    stop_traffic();
    drain(200000.0, "switch");
    check_fates();
    check_counters();
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic core_reset_pulse(real length_ns);
    lose_frames_in_flight();
    lose_core_state();
    foreach (feed[p])
      feed[p].lossy_until = $realtime + length_ns + 2000.0;
    payloads_in_doubt();
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic dmd_reset_pulse(real length_ns);
    foreach (feed[p]) begin
      mark_open_lossy(p);
      feed[p].lossy_until = $realtime + length_ns + 4.0 * DMD_PERIOD;
    end
    lose_frames_in_flight();
    dmd_rst_n = 1'b0;
    #(length_ns);
    dmd_rst_n = 1'b1;
  endtask

  // APB resets that cut a field write after its request has left for the core side and before the core can
  // have taken it, while 64 contexts of every partition wait for their end fragments. Whatever the core side
  // holds after such a reset must be the written or the reset value, so no context times out.
  task automatic apb_reset_cuts_field();
    gse_pdu waiting[$];
    int timeouts[4];
    int lost = 0;
    for (int p = 0; p < 4; p++)
      read_count(p, EVT_TIMEOUT, timeouts[p]);
    for (int p = 0; p < 4; p++)
      for (int carrier = 0; carrier < 8; carrier++) begin
        carrier_frame frame = new(carrier);
        for (int index = 0; index < 8; index++) begin
          gse_pdu pdu = make_pdu(p, carrier, 40, 2'b10);
          frame.add(packet_first(pdu, 8'(index), 20), pdu);
          waiting.push_back(pdu);
        end
        queue_frame(p, frame);
      end
    wait_feeds();
    wait_ns(2500.0);

    // the reset falls 45 to 80 ns after the setup phase and lasts 120 to 155 ns
    for (int round = 0; round < 8; round++) begin
      int beam = round % BEAMS;
      fork
        if (round % 2 == 1)
          apb_write(ADDR_TIMEOUT, 2000);
        else begin
          frames_out.beam[beam].payload_limit = 2000;
          frames_out.beam[beam].settled = 0;
          apb_write(ADDR_PAYLOAD + 12'(4 * beam), 2000);
        end
        begin
          @(negedge apb_clk);
          #(45.0 + 5.0 * round);
          apb_rst_n = 1'b0;
          #(APB_RESET_NS + 5.0 * round);
          apb_rst_n = 1'b1;
        end
      join
      wait_sweep();
    end
    foreach (frames_out.beam[beam])
      frames_out.beam[beam].payload = 1000;
    for (int p = 0; p < 4; p++) begin
      int count;
      read_count(p, EVT_TIMEOUT, count);
      if (count != timeouts[p])
        fail($sformatf("reset_alone: partition %0d counted %0d timeouts while APB resets cut field writes", p,
                       count - timeouts[p]));
    end

    for (int first = 0; first < waiting.size(); first += 8) begin
      carrier_frame frame = new(waiting[first].carrier);
      for (int index = 0; index < 8; index++)
        frame.add(packet_last(waiting[first + index], 8'(index), 20), waiting[first + index]);
      queue_frame(waiting[first].partition, frame);
    end
    wait_feeds();
    drain(20000.0, "reset_alone, field writes cut");
    foreach (waiting[index])
      if (waiting[index].fate != FATE_DELIVERED) begin
        lost++;
        if (lost <= 3)
          fail($sformatf("reset_alone: %s lost after APB resets cut field writes", waiting[index].describe()));
      end
  endtask

  task automatic test_reset_alone();
    bit [31:0] value;
    apb_reset_cuts_field();
    default_payloads();
    for (int p = 0; p < 4; p++) begin
      traffic_source source = start_traffic(p, 1 << 30, 1.2);
      source.short_length = SHORT_PDU;
      source.long_length = 1200;
      source.frame_high = 1500;
    end

    // core domain, with a route decision presented in the first cycle after it
    wait_ns(6000.0);
    @(negedge core_clk_out);
    $display("%0t ns: core reset", $realtime);
    core_reset_pulse(2.0 * CORE_RESET_NS);
    begin
      decision bogus = new();
      bogus.handle = 77;
      bogus.bogus = 1;
      bogus.due = 0;
      presented = bogus;
      rtr_route_data = {47'b0, 1'b0, 5'b0, 3'd2, 1'b0, 7'd77};
      rtr_route_valid = 1'b1;
    end
    wait_sweep();
    settle_payloads();
    $display("%0t ns: field sweep done", $realtime);
    wait_ns(6000.0);
    apb_check(ADDR_COUNT_TOP + 12'(4 * TOP_ROUTE_ERRORS), 1);

    // carrier domain, with a frame starting in the first cycle after it
    @(negedge dmd_clk[0]);
    $display("%0t ns: carrier reset", $realtime);
    dmd_reset_pulse(2.0 * DMD_RESET_NS);
    wait_ns(6000.0);

    // APB domain, cutting a write, with a read in the first cycle after it
    $display("%0t ns: APB reset", $realtime);
    fork
      apb_write(ADDR_PAYLOAD + 12'd12, 32'(frames_out.beam[3].payload));
      begin
        repeat (2)
          @(negedge apb_clk);
        apb_rst_n = 1'b0;
        foreach (frames_out.beam[beam]) begin
          frames_out.beam[beam].payload = 1000;
          frames_out.beam[beam].settled = 0;
        end
        #(2.0 * APB_RESET_NS);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    apb_check(ADDR_ID, ID_VALUE);
    wait_sweep();
    for (int beam = 0; beam < BEAMS; beam++)
      apb_check(ADDR_PAYLOAD + 12'(4 * beam), 1000);
    settle_payloads();
    wait_ns(4000.0);
    stop_traffic();
    drain(200000.0, "reset_alone");
    check_fates();
  endtask

  // RESETS AT MINIMUM LENGTH
  // Both pins low put the rate mux back on core_fast_clk at once. Past the short pulse that the slow
  // clock may leave in its first half period, core_clk_out must run at the fast rate through the reset.
  task automatic expect_fast_in_reset(int round);
    realtime previous;
    #(SLOW_PERIOD);
    previous = $realtime;
    for (int index = 0; index < 4; index++) begin
      @(posedge core_clk_out);
      if ($realtime - previous > fast_period * 1.01 || (index > 0 && $realtime - previous < fast_period * 0.99))
        fail($sformatf("reset_min round %0d: core_clk_out edge %0.3f ns after the one before, in reset from mode N",
                       round, $realtime - previous));
      previous = $realtime;
    end
  endtask

  // Each reset or all three, at their shortest, k cycles into a write that crosses from apb_clk to the core
  // and into a frame that crosses from dmd_clk to the core. The engine must then work as after power-up.
  // All three together start from mode N.
  task automatic test_reset_min();
    bit [31:0] value;
    int round = 0;
    for (int which = 0; which < 4; which++)
      for (int offset = 0; offset < 8; offset++) begin
        bit core = which == 0 || which == 3;
        bit carrier = which == 1 || which == 3;
        bit apb = which == 2 || which == 3;
        int timeout_value = 100 + round;
        round++;
        if ($test$plusargs("verbose"))
          $display("%0t ns: reset_min round %0d: core %0d carrier %0d apb %0d, %0d cycles in", $realtime, round, core, carrier,
                   apb, offset);
        if (core && apb)
          set_rate(1);
        for (int p = 0; p < 4; p++) begin
          gse_pdu pdu = make_pdu(p, round % 8, 60 + 8 * offset, 2'(round % 3));
          queue_frame(p, one_packet(pdu.carrier, packet_complete(pdu), pdu));
          pdu.may_lose = 1;
        end
        fork
          apb_write(ADDR_TIMEOUT, 32'(timeout_value));
          begin
            repeat (offset)
              @(negedge apb_clk);
            if (core) begin
              lose_core_state();
              core_rst_n = 1'b0;
            end
            if (carrier) begin
              foreach (feed[p])
                mark_open_lossy(p);
              lose_frames_in_flight();
              dmd_rst_n = 1'b0;
            end
            if (apb) begin
              apb_rst_n = 1'b0;
              rate_n = 0;
            end
            fork
              if (core)
                #(CORE_RESET_NS) core_rst_n = 1'b1;
              if (carrier)
                #(DMD_RESET_NS) dmd_rst_n = 1'b1;
              if (apb)
                #(APB_RESET_NS) apb_rst_n = 1'b1;
              if (core && apb)
                expect_fast_in_reset(round);
            join
          end
        join
        apb_check(ADDR_ID, ID_VALUE);
        apb_read(ADDR_TIMEOUT, value);
        if (value != 32'(timeout_value) && value != 1000)
          fail($sformatf("reset_min round %0d: TIMEOUT reads %0d after a cut write of %0d", round, value, timeout_value));
        apb_write(ADDR_TIMEOUT, 1000);
        apb_check(ADDR_TIMEOUT, 1000);
        wait_feeds();
        for (int p = 0; p < 4; p++) begin
          gse_pdu pdu = make_pdu(p, (round + 3) % 8, 100, 2'b10);
          queue_frame(p, one_packet(pdu.carrier, packet_complete(pdu), pdu));
        end
        drain(50000.0, $sformatf("reset_min round %0d", round));
      end
    check_hand_made();
  endtask

  // Register map, error responses and the checks of PAYLOAD's range.
  task automatic check_registers();
    bit [31:0] value;
    apb_check(ADDR_ID, ID_VALUE);
    apb_write(ADDR_ID, 32'h1234_5678, 1);
    apb_check(ADDR_ID, ID_VALUE);
    apb_write(ADDR_STATUS, 32'h0, 1);
    apb_read(12'h018, value, 1);
    if (value != 0)
      fail($sformatf("unmapped read gave %08h", value));
    apb_read(12'hFFC, value, 1);
    apb_write(12'h1A0, 32'h1, 1);
    apb_write(ADDR_COUNT, 32'h1, 1);
    apb_write(ADDR_PAYLOAD + 12'd8, 32'd63, 1);
    apb_write(ADDR_PAYLOAD + 12'd8, 32'd7275, 1);
    apb_check(ADDR_PAYLOAD + 12'd8, 32'(frames_out.beam[2].payload));
    apb_write(ADDR_PAYLOAD + 12'd8, 32'd64);
    apb_check(ADDR_PAYLOAD + 12'd8, 32'd64);
    apb_write(ADDR_PAYLOAD + 12'd8, 32'(frames_out.beam[2].payload));
    apb_check(ADDR_CTRL, {31'b0, rate_n});
    apb_check(ADDR_STATUS, {31'b0, rate_n}, 32'h3);
  endtask

  // ERRORS
  task automatic wait_descriptors(int count, string where);
    for (int waited = 0; waited < 100 && descriptors_seen < count; waited++)
      wait_ns(200.0);
    if (descriptors_seen < count)
      fail($sformatf("%s: %0d descriptors out, expected %0d", where, descriptors_seen, count));
  endtask

  // A page freed between pages in use, so that a PDU's chain jumps over pages held by others. From reset
  // the store takes the lowest free page, with one page held ahead: 65 pages filled by four partitions,
  // then a one-page PDU (page 65) and a seven-page one (66 to 72) from partition 0. Dropping the first
  // frees page 65 while 73 is held ahead, so a three-page PDU is chained through 73, 65 and 74.
  task automatic page_freed_between();
    int earlier = descriptors_seen;
    gse_pdu single;
    gse_pdu behind;
    gse_pdu chained;
    carrier_frame frame;
    route_stop = 1;
    for (int p = 0; p < 4; p++) begin
      gse_pdu fill = make_pdu(p, 0, p == 0 ? 2048 : 2040, 2'b10, p);
      queue_frame(p, one_packet(0, packet_complete(fill), fill));
    end
    wait_descriptors(earlier + 4, "errors, pages filled");
    single = make_pdu(0, 1, 100, 2'b01, 4);
    single.route_drop = 1;
    behind = make_pdu(0, 1, 800, 2'b00, 5);
    frame = new(1);
    frame.add(packet_complete(single), single);
    frame.add(packet_complete(behind), behind);
    queue_frame(0, frame);
    wait_descriptors(earlier + 6, "errors, page to free");
    route_only = single;
    for (int waited = 0; waited < 100 && route_only != null; waited++)
      wait_core(10);
    if (route_only != null)
      fail("errors: the drop of a held PDU was not taken");
    wait_core(50);
    chained = make_pdu(0, 2, 300, 2'b10, 6);
    queue_frame(0, one_packet(2, packet_complete(chained), chained));
    wait_descriptors(earlier + 7, "errors, chain across the freed page");
    route_stop = 0;
    drain(50000.0, "errors, page freed between");
  endtask

  task automatic test_errors();
    int p = 0;
    bit [7:0] key;
    bit [7:0] other;
    gse_pdu pdu;
    gse_pdu second;
    carrier_frame frame;
    byte_queue packet;
    for (int beam = 0; beam < BEAMS; beam++)
      set_payload(beam, 7274);
    settle_payloads();
    check_registers();
    page_freed_between();

    // CRC error over three fragments
    pdu = make_pdu(p, 0, 300, 2'b00);
    queue_frame(p, one_packet(0, packet_first(pdu, 8'h10, 100), pdu));
    queue_frame(p, one_packet(0, packet_middle(pdu, 8'h10, 100, 100), pdu), 5);
    queue_frame(p, one_packet(0, packet_last(pdu, 8'h10, 200, 32'h0000_0100), pdu), 5);

    // Total Length one too long
    pdu = make_pdu(p, 1, 200, 2'b01);
    queue_frame(p, one_packet(1, packet_first(pdu, 8'h20, 90, 1), pdu));
    queue_frame(p, one_packet(1, packet_last(pdu, 8'h20, 90), pdu), 5);

    // packet cut by the frame end
    pdu = make_pdu(p, 2, 120, 2'b10);
    packet = packet_complete(pdu);
    repeat (5)
      void'(packet.pop_back());
    queue_frame(p, one_packet(2, packet, pdu), 5);

    // a complete packet without data, and label re-use with no label before it in the frame
    pdu = make_pdu(p, 2, 0, 2'b10);
    queue_frame(p, one_packet(2, packet_complete(pdu), pdu), 5);
    pdu = make_pdu(p, 2, 60, 2'b01);
    queue_frame(p, one_packet(2, packet_complete(pdu, 1), pdu), 5);

    // orphans
    pdu = make_pdu(p, 3, 100, 2'b00);
    queue_frame(p, one_packet(3, packet_middle(pdu, 8'h77, 10, 40), pdu), 5);
    queue_frame(p, one_packet(3, packet_last(pdu, 8'h78, 50), pdu), 5);

    // collision: a second key on the entry of a live one
    pdu = make_pdu(p, 1, 400, 2'b00);
    second = make_pdu(p, 2, 300, 2'b01);
    key = 8'h31;
    other = colliding_id(1, key, 2);
    queue_frame(p, one_packet(1, packet_first(pdu, key, 150), pdu), 5);
    queue_frame(p, one_packet(2, packet_first(second, other, 100), second), 5);
    queue_frame(p, one_packet(2, packet_middle(second, other, 100, 100), second), 5);
    queue_frame(p, one_packet(2, packet_last(second, other, 200), second), 5);
    queue_frame(p, one_packet(1, packet_last(pdu, key, 150), pdu), 5);

    // restart: a start fragment for a key that is still open
    pdu = make_pdu(p, 4, 500, 2'b00);
    second = make_pdu(p, 4, 260, 2'b10);
    queue_frame(p, one_packet(4, packet_first(pdu, 8'h44, 200), pdu), 5);
    queue_frame(p, one_packet(4, packet_first(second, 8'h44, 100), second), 5);
    queue_frame(p, one_packet(4, packet_last(second, 8'h44, 100), second), 5);

    // fragment ID used again once its PDU is complete
    pdu = make_pdu(p, 5, 180, 2'b01);
    second = make_pdu(p, 5, 190, 2'b01);
    queue_frame(p, one_packet(5, packet_first(pdu, 8'h55, 80), pdu), 5);
    queue_frame(p, one_packet(5, packet_last(pdu, 8'h55, 80), pdu), 5);
    queue_frame(p, one_packet(5, packet_first(second, 8'h55, 80), second), 5);
    queue_frame(p, one_packet(5, packet_last(second, 8'h55, 80), second), 5);

    // Total Length beyond the largest PDU
    pdu = make_pdu(p, 6, 300, 2'b00);
    queue_frame(p, one_packet(6, packet_first(pdu, 8'h66, 100, MAX_PDU_BYTES + 1 - 300), pdu), 5);
    queue_frame(p, one_packet(6, packet_last(pdu, 8'h66, 100), pdu), 5);

    // Total Length beyond the largest PDU on a live entry, from another key and from its own key: a length
    // error only, neither collision nor restart, and the live PDU completes
    pdu = make_pdu(p, 1, 260, 2'b10);
    key = 8'h3A;
    other = colliding_id(1, key, 5);
    queue_frame(p, one_packet(1, packet_first(pdu, key, 100), pdu), 5);
    second = make_pdu(p, 5, 300, 2'b01);
    queue_frame(p, one_packet(5, packet_first(second, other, 100, MAX_PDU_BYTES + 1 - 300), second), 5);
    second = make_pdu(p, 1, 300, 2'b00);
    queue_frame(p, one_packet(1, packet_first(second, key, 100, MAX_PDU_BYTES + 1 - 300), second), 5);
    queue_frame(p, one_packet(1, packet_last(pdu, key, 100), pdu), 5);

    // end fragments of one data beat: a wrong CRC behind a complete packet, and a good one with a short
    // complete packet behind it, so that the verdict follows the packet and not the one before
    pdu = make_pdu(p, 2, 100, 2'b01);
    second = make_pdu(p, 2, 30, 2'b10);
    queue_frame(p, one_packet(2, packet_first(pdu, 8'h2B, 96), pdu), 5);
    frame = new(2);
    frame.add(packet_complete(second), second);
    frame.add(packet_last(pdu, 8'h2B, 96, 32'h0001_0000), pdu);
    queue_frame(p, frame, 5);
    pdu = make_pdu(p, 3, 90, 2'b00);
    second = make_pdu(p, 3, 6, 2'b10);
    queue_frame(p, one_packet(3, packet_first(pdu, 8'h3C, 85), pdu), 5);
    frame = new(3);
    frame.add(packet_last(pdu, 8'h3C, 85), pdu);
    frame.add(packet_complete(second), second);
    queue_frame(p, frame, 5);

    // an end fragment whose GSE_Length covers three bytes of its CRC ends a frame: a length error that
    // leaves the live context, so the real end fragment completes the PDU
    pdu = make_pdu(p, 4, 120, 2'b10);
    second = make_pdu(p, 4, 40, 2'b01);
    queue_frame(p, one_packet(4, packet_first(pdu, 8'h4D, 60), pdu), 5);
    frame = new(4);
    frame.add(packet_complete(second), second);
    packet = '{8'h70, 8'h04, 8'h4D, 8'h12, 8'h34, 8'h56};
    frame.add(packet);
    queue_frame(p, frame, 5);
    queue_frame(p, one_packet(4, packet_last(pdu, 8'h4D, 60), pdu), 5);

    // a restart cut by the frame end behind its whole header: restart and length error, and the old
    // PDU is lost with the new one, so its end fragment is an orphan
    pdu = make_pdu(p, 5, 150, 2'b00);
    second = make_pdu(p, 5, 200, 2'b01);
    queue_frame(p, one_packet(5, packet_first(pdu, 8'h5E, 70), pdu), 5);
    frame = new(5);
    frame.add(packet_first(second, 8'h5E, 100), second);
    repeat (60)
      void'(frame.bytes.pop_back());
    queue_frame(p, frame, 5);
    queue_frame(p, one_packet(5, packet_last(pdu, 8'h5E, 70), pdu), 5);

    // frames that end inside a header, in every byte lane: one byte of a header, a start fragment without
    // all of its label, and an end fragment's header before its fragment ID, which must leave the live
    // context, so the real end fragment completes the PDU
    for (int round = 0; round < 3; round++) begin
      pdu = make_pdu(p, 6, 150, 2'b01);
      queue_frame(p, one_packet(6, packet_first(pdu, 8'h6C + 8'(round), 70), pdu), 5);
      for (int kind = 0; kind < 3; kind++) begin
        second = make_pdu(p, 6, 20 + 9 * round + 3 * kind, 2'b10);
        frame = new(6);
        frame.add(packet_complete(second), second);
        case (kind)
          0: frame.add('{8'hC0});
          1: begin
            gse_pdu cut = make_pdu(p, 6, 80, 2'b00);
            packet = packet_first(cut, 8'h6F, 40);
            frame.add(packet[0:5], cut);
          end
          default: frame.add('{8'h50, 8'h48});
        endcase
        queue_frame(p, frame, 5);
      end
      queue_frame(p, one_packet(6, packet_last(pdu, 8'h6C + 8'(round), 70), pdu), 5);
    end
    wait_feeds();
    drain(50000.0, "errors, first part");

    // timeout, then the late end fragment is an orphan
    set_timeout(40, 12, 6);
    pdu = make_pdu(p, 6, 200, 2'b10);
    queue_frame(p, one_packet(6, packet_first(pdu, 8'h61, 100), pdu));
    wait_feeds();
    wait_ns(model[p].timeout_high + 1000.0);
    queue_frame(p, one_packet(6, packet_last(pdu, 8'h61, 100), pdu));

    // R4: a continuation longer than a scanner sweep over the few open contexts runs across the timeout
    pdu = make_pdu(p, 7, 3300, 2'b00);
    queue_frame(p, one_packet(7, packet_first(pdu, 8'h71, 200), pdu));
    queue_frame(p, one_packet(7, packet_middle(pdu, 8'h71, 200, 3000), pdu), int'(model[p].timeout_low / 2.0 / DMD_PERIOD));
    queue_frame(p, one_packet(7, packet_last(pdu, 8'h71, 3200), pdu));
    // silence longer than the timeout on partition 3, then another key on the same entry is new
    pdu = make_pdu(3, 2, 300, 2'b01);
    queue_frame(3, one_packet(2, packet_first(pdu, 8'h09, 100), pdu));
    wait_feeds();
    wait_ns(model[3].timeout_high + 1000.0);
    key = colliding_id(2, 8'h09, 5);
    pdu = make_pdu(3, 5, 300, 2'b00);
    queue_frame(3, one_packet(5, packet_first(pdu, key, 150), pdu));
    queue_frame(3, one_packet(5, packet_last(pdu, key, 150), pdu), 3);
    wait_feeds();
    drain(50000.0, "errors, timeouts");
    set_timeout(1000, 120, 60);

    // cell exhaustion on partition 1: seven open PDUs hold 224 cells, so a 1,200-byte packet finds none
    p = 1;
    begin
      gse_pdu open_pdu[7];
      for (int carrier = 0; carrier < 7; carrier++) begin
        open_pdu[carrier] = make_pdu(p, carrier, 1010, 2'b10);
        queue_frame(p, one_packet(carrier, packet_first(open_pdu[carrier], 8'(carrier), 1000), open_pdu[carrier]), 2);
      end
      pdu = make_pdu(p, 7, 1200, 2'b10);
      queue_frame(p, one_packet(7, packet_complete(pdu), pdu), 2);
      for (int carrier = 0; carrier < 7; carrier++)
        queue_frame(p, one_packet(carrier, packet_last(open_pdu[carrier], 8'(carrier), 1000), open_pdu[carrier]), 2);
    end
    wait_feeds();
    drain(50000.0, "errors, cells");

    // page exhaustion: four PDUs of 4,096 bytes end together, more than the packet buffer holds
    route_latency = 300;
    for (p = 0; p < 4; p++) begin
      pdu = make_pdu(p, 3, MAX_PDU_BYTES, 2'b00, p);
      queue_frame(p, one_packet(3, packet_first(pdu, 8'h90, 1000), pdu));
      queue_frame(p, one_packet(3, packet_middle(pdu, 8'h90, 1000, 2000), pdu));
      queue_frame(p, one_packet(3, packet_last(pdu, 8'h90, 3000), pdu));
    end
    // a short PDU whose reservation waits behind a larger one, with a PDU of another length queued after it
    for (p = 0; p < 4; p++) begin
      frame = new(3);
      pdu = make_pdu(p, 3, 8, 2'b10, p);
      frame.add(packet_complete(pdu), pdu);
      pdu = make_pdu(p, 3, 100, 2'b01, p);
      frame.add(packet_complete(pdu), pdu);
      queue_frame(p, frame);
    end
    wait_feeds();
    drain(100000.0, "errors, pages");
    route_latency = 4;

    // every page in use, each by a PDU of its own: 32 one-page PDUs a partition reserve all 128 pages while
    // their decisions are held, so every page number is a handle, and every descriptor must still come out.
    // The round with three-byte labels and the round without labels take each label type bit of every
    // route table entry both ways to the modulator stream.
    for (int round = 0; round < 2; round++) begin
      int earlier = descriptors_seen;
      route_stop = 1;
      for (p = 0; p < 4; p++) begin
        frame = new(4 + round);
        for (int index = 0; index < 32; index++) begin
          pdu = make_pdu(p, 4 + round, 12 + index, round == 0 ? 2'b01 : 2'b10, index % BEAMS);
          frame.add(packet_complete(pdu), pdu);
        end
        queue_frame(p, frame, 2);
      end
      wait_feeds();
      for (int waited = 0; waited < 100 && descriptors_seen < earlier + 128; waited++)
        wait_ns(200.0);
      if (descriptors_seen != earlier + 128 || outstanding.num() != 128)
        fail($sformatf("errors: %0d of 128 one-page PDUs described and %0d handles outstanding with every page reserved",
                       descriptors_seen - earlier, outstanding.num()));
      route_stop = 0;
      drain(50000.0, "errors, every handle");
    end

    // decision for a handle with no descriptor out, and a second decision for one handle
    begin
      decision bogus = new();
      bogus.handle = 5;
      bogus.bogus = 1;
      decisions.push_back(bogus);
    end
    wait_core(100);
    duplicate_next = 1;
    pdu = make_pdu(2, 1, 500, 2'b01);
    queue_frame(2, one_packet(1, packet_complete(pdu), pdu));
    wait_feeds();
    drain(20000.0, "errors, second decision");
    if (duplicate_next)
      fail("errors: no decision to repeat");

    check_model_counts(0, EVT_CRC, 2);
    check_model_counts(0, EVT_LENGTH, 18);
    check_model_counts(0, EVT_ORPHAN, 7);
    check_model_counts(0, EVT_COLLISION, 1);
    check_model_counts(0, EVT_RESTART, 2);
    check_model_counts(0, EVT_TIMEOUT, 1);
    check_model_counts(1, EVT_CELL_DROP, 1);
    check_model_counts(3, EVT_TIMEOUT, 1);
    check_model_counts(3, EVT_COLLISION, 0);
    counter_carries();
    check_hand_made();
    check_counters();
    fifo_overflow();
  endtask

  // INPUT FIFO OVERFLOW
  // Frames whose packets come faster than a partition parses them, so that its input FIFO fills and the frame
  // is cut. In both modes a frame holds a start fragment, 100 or more empty continuations (80 or more in
  // mode N) and the end fragment of one PDU back to back. In mode N partition 0 then receives 7,274 bytes of
  // complete packets of 24 to 32 bytes in one frame. A frame of ordinary packets follows on every partition.
  // Every PDU that arrives must be exact, and no descriptor may come for a PDU that was not sent. Only the
  // PDUs behind a cut go uncounted, so a PDU lost ahead of one that was delivered from the same frame must
  // be counted, and a frame whose last PDU is lost adds at least one count of its own.
  task automatic fifo_overflow();
    bit [11:0] address[$];
    for (int p = 0; p < 4; p++)
      for (int event_index = 0; event_index < EVENTS; event_index++)
        address.push_back(ADDR_COUNT + 12'(32 * p + 4 * event_index));
    foreach (model[p]) begin
      model[p].overload = 1;
      model[p].write_back_overload = 1;
    end

    for (int mode = 0; mode < 2; mode++) begin
      carrier_frame frames[4][$];
      bit [31:0] start_counts[$];
      bit [31:0] end_counts[$];
      int delivered;
      if (mode == 1)
        set_rate(1);
      apb_read_burst(address, start_counts);
      for (int p = 0; p < 4; p++) begin
        carrier_frame frame = new(6);
        gse_pdu pdu = make_pdu(p, 6, 60, 2'(p % 3));
        frame.add(packet_first(pdu, 8'hA0 + 8'(mode), 60), pdu);
        repeat ((mode ? 80 : 100) + 10 * p)
          frame.add(packet_middle(pdu, 8'hA0 + 8'(mode), 60, 0), pdu);
        frame.add(packet_last(pdu, 8'hA0 + 8'(mode), 60), pdu);
        frames[p].push_back(frame);

        if (mode == 1 && p == 0) begin
          frame = new(5);
          while (frame.size() + 32 <= 7274) begin
            pdu = make_pdu(p, 5, random.range(20, 28), 2'b10);
            frame.add(packet_complete(pdu), pdu);
          end
          frame.gap = 100;
          frames[p].push_back(frame);
        end

        frame = new(7);
        for (int index = 0; index < 3; index++) begin
          pdu = make_pdu(p, 7, 100 + 10 * index, 2'(index));
          frame.add(packet_complete(pdu), pdu);
        end
        frame.gap = 100;
        frames[p].push_back(frame);
        foreach (frames[p][index]) begin
          foreach (frames[p][index].packet_pdu[packet])
            frames[p][index].packet_pdu[packet].may_lose = 1;
          queue_frame(p, frames[p][index], frames[p][index].gap);
        end
      end
      wait_feeds();
      drain(20000.0, "errors, input FIFO overflow");
      do begin
        delivered = frames_out.delivered;
        wait_ns(2000.0);
      end while (frames_out.delivered != delivered);

      apb_read_burst(address, end_counts);
      for (int p = 0; p < 4; p++) begin
        int sent = 0;
        int lost = 0;
        int owed = 0;
        int counted = 0;
        foreach (frames[p][index]) begin
          gse_pdu pdus[$];
          int last_delivered = -1;
          foreach (frames[p][index].packet_pdu[packet])
            if (pdus.size() == 0 || pdus[pdus.size() - 1] != frames[p][index].packet_pdu[packet])
              pdus.push_back(frames[p][index].packet_pdu[packet]);
          foreach (pdus[order])
            if (pdus[order].fate == FATE_DELIVERED)
              last_delivered = order;
          foreach (pdus[order])
            if (pdus[order].fate != FATE_DELIVERED) begin
              lost++;
              if (order < last_delivered)
                owed++;
            end
          if (last_delivered < pdus.size() - 1)
            owed++;
          sent += pdus.size();
        end
        for (int event_index = EVT_CRC; event_index < EVENTS; event_index++)
          counted += int'(end_counts[EVENTS * p + event_index] - start_counts[EVENTS * p + event_index]);
        if ($test$plusargs("verbose"))
          $display("input FIFO overflow in mode %s, partition %0d: %0d of %0d PDUs lost, %0d counts owed, %0d drops and errors counted",
                   mode ? "N" : "W", p, lost, sent, owed, counted);
        if (counted < owed)
          fail($sformatf("errors: partition %0d lost %0d of %0d PDUs sent into a full input FIFO in mode %s, which owe %0d counts, but counted %0d drops and errors",
                         p, lost, sent, mode ? "N" : "W", owed, counted));
      end
    end
    foreach (model[p]) begin
      model[p].overload = 0;
      model[p].write_back_overload = 0;
    end
  endtask

  // COUNTER CARRIES
  // Orphans wrap the low byte of every partition's orphan counter once, and the counter check at the
  // end of the run reads them. Then each round takes COUNT_TOP_2 to 255 modulo 256 and sends the
  // error that wraps it during a read of that counter, one core cycle later in each round, so that
  // the carry is added from the cycle before the snapshot to the cycle after it. The read's request
  // rises on the third apb_clk edge of the round, and the error is sent a whole number of core periods
  // less a half from that edge, so both are taken on core edges a fixed number of cycles apart
  // whatever the phase between the clocks.
  localparam int CARRY_ROUNDS = 5;

  task automatic send_route_errors(int count);
    repeat (count) begin
      decision bogus = new();
      bogus.handle = 99;
      bogus.bogus = 1;
      decisions.push_back(bogus);
    end
  endtask

  task automatic wait_decisions();
    for (int waited = 0; waited < 1000 && (decisions.size() != 0 || presented != null); waited++)
      @(negedge core_clk_out);
    if (decisions.size() != 0 || presented != null)
      fail("errors: decisions for no descriptor not taken");
  endtask

  task automatic counter_carries();
    bit [31:0] value;
    int earlier;
    int orphans[4];

    // orphans of 16 bytes, words back to back
    for (int p = 0; p < 4; p++) begin
      gse_pdu orphan = make_pdu(p, 7, 13, 2'b10);
      orphans[p] = model[p].events_low[EVT_ORPHAN];
      repeat (2) begin
        carrier_frame frame = new(7);
        repeat (128)
          frame.add(packet_middle(orphan, 8'hC4, 0, 13), orphan);
        queue_frame(p, frame);
      end
    end
    wait_feeds();
    drain(20000.0, "errors, orphans");
    for (int p = 0; p < 4; p++)
      check_model_counts(p, EVT_ORPHAN, orphans[p] + 256);

    // aimed reads of COUNT_TOP_2
    for (int round = 0; round < CARRY_ROUNDS; round++) begin
      send_route_errors(255 - route_errors_sent % 256);
      wait_decisions();
      earlier = route_errors_sent;
      @(posedge apb_clk);
      fork
        apb_read(ADDR_COUNT_TOP + 12'(4 * TOP_ROUTE_ERRORS), value);
        begin
          #(3 * APB_PERIOD + fast_period * (round - 4.5));
          send_route_errors(1);
        end
      join
      wait_decisions();

      // The one error sent during the transfer may fall before or after the snapshot.
      if (int'(value) != earlier && int'(value) != earlier + 1)
        fail($sformatf("errors: COUNT_TOP_2 read %0d across its carry in round %0d, expected %0d or %0d", value,
                       round, earlier, earlier + 1));
    end
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    default_payloads();
    frames_out.check_frame_end = 0;
    mod_ready_percent = 40;
    desc_ready_percent = 50;
    route_hold_percent = 50;
    route_latency = 80;
    for (int p = 0; p < 4; p++) begin
      traffic_source source = start_traffic(p, 1 << 30, 1.0);
      source.drop_percent = 20;
      source.long_length = 1500;
      source.frame_high = 1500;
    end
    for (int burst = 0; burst < 8; burst++) begin
      wait_ns(2000.0);
      mod_hold = 1;
      wait_ns(1500.0);
      mod_hold = 0;
      desc_hold = 1;
      wait_ns(800.0);
      desc_hold = 0;
      route_stop = 1;
      wait_ns(1200.0);
      route_stop = 0;
    end
    stop_traffic();
    mod_ready_percent = 70;
    drain(200000.0, "backpressure");

    // beam 7 queue full: its decisions wait at the head of the route port, with one for beam 1 behind them
    mod_hold = 1;
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 4; index++) begin
        gse_pdu pdu = make_pdu(p, index, 100 + 20 * index + p, 2'(index % 3), index == 3 ? 1 : 7);
        queue_frame(p, one_packet(index, packet_complete(pdu), pdu), 5);
      end
    wait_feeds();
    wait_ns(3000.0);
    mod_hold = 0;
    drain(50000.0, "backpressure, full beam queue");
    route_race();
    check_fates();
    check_hand_made();
    check_counters();
  endtask

  // One PDU at a time, raced by decisions for the handle that its descriptor is expected to carry. The guess
  // is the handle of the descriptor two before, and a descriptor with another handle is routed as usual.
  task automatic route_race();
    localparam int TRIALS = 12;
    desc_ready_percent = 100;
    mod_ready_percent = 100;
    route_hold_percent = 0;
    route_latency = 4;
    race_close = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      int p = trial % 4;
      gse_pdu pdu = make_pdu(p, trial % 8, random.range(40, 100), 2'(trial % 3));
      race_handle = handle_history.size() >= 2 ? handle_history[handle_history.size() - 2] : 0;
      race_beam = -1;
      race_beat_seen = 0;
      race_pdu = null;
      race_active = 1;
      queue_frame(p, one_packet(pdu.carrier, packet_complete(pdu), pdu));
      for (int waited = 0; waited < 50 && pdu.fate != FATE_DELIVERED; waited++)
        wait_ns(100.0);
      race_active = 0;
      race_handle = -1;
      if (pdu.fate != FATE_DELIVERED) begin
        fail($sformatf("backpressure: %s not delivered after a raced route decision", pdu.describe()));
        break;
      end
      wait_core(20);
    end
    if ($test$plusargs("verbose"))
      $display("route decisions raced beat 0 of their descriptor in %0d of %0d trials", race_close, TRIALS);
    if (race_close < TRIALS / 2)
      fail($sformatf("bench scenario: decisions raced beat 0 of their descriptor in %0d of %0d trials", race_close, TRIALS));
    drain(10000.0, "backpressure, raced decisions");
  endtask

  // BEAMS
  task automatic test_beams();
    int payload[BEAMS] = '{64, 100, 256, 700, 1000, 2000, 4000, 7274};
    int weight[BEAMS] = '{1, 1, 2, 3, 5, 8, 13, 20};
    foreach (payload[beam])
      set_payload(beam, payload[beam]);
    settle_payloads();
    for (int p = 0; p < 4; p++) begin
      traffic_source source = start_traffic(p, 1 << 30, 1.5);
      source.beam_weight = weight;
      source.long_length = 1500;
      source.frame_high = 1500;
    end
    wait_ns(15000.0);
    stop_traffic();
    drain(100000.0, "beams, before the stop");
    wait_ns(3000.0);
    if (sure_in_flight() != 0)
      fail("beams: PDUs held after the traffic stopped");
    for (int p = 0; p < 4; p++) begin
      traffic_source source = feed[p].source;
      source.pdus_left = 1 << 30;
      source.beam_weight = '{20, 13, 8, 5, 3, 2, 1, 1};
      feed[p].rate = 1.5 / 8.0;
    end
    wait_ns(15000.0);
    stop_traffic();
    drain(100000.0, "beams");
    foreach (frames_out.beam[beam])
      if (frames_out.beam[beam].pdus == 0)
        fail($sformatf("beams: beam %0d carried nothing", beam));
    check_fates();
    check_counters();
  endtask

  // LABELS AND LANES
  function automatic gse_pdu labelled(int p, int carrier, int length, bit [1:0] label_type, bit [47:0] label);
    gse_pdu pdu = make_pdu(p, carrier, length, label_type);
    for (int index = 0; index < 6; index++)
      pdu.label[index] = label[8*index +: 8];
    return pdu;
  endfunction

  // In mode N every packet is at least the 64 bytes that N handles back to back, so extra lengthens them.
  // Frames hold a few packets each, with gaps, so that the labels are checked well below overload.
  task automatic label_round(int p, int extra);
    carrier_frame frame = new(p);
    gse_pdu pdu;
    gse_pdu first;
    // six-byte labels with zero bytes at either end, all zero, and a three-byte one equal to a six-byte one
    bit [47:0] six[4] = '{48'h01_00_00_00_00_00, 48'h00_00_00_00_00_12, 48'h0, 48'h00_00_00_56_34_12};
    bit [47:0] three[3] = '{48'h00_00_00_56_34_12, 48'h0, 48'h00_00_00_01_00_00};
    foreach (six[index]) begin
      pdu = labelled(p, p, 30 + extra + index, 2'b00, six[index]);
      frame.add(packet_complete(pdu), pdu);
    end
    queue_frame(p, frame, 60);
    frame = new(p);
    foreach (three[index]) begin
      pdu = labelled(p, p, 41 + extra + index, 2'b01, three[index]);
      frame.add(packet_complete(pdu), pdu);
    end
    pdu = make_pdu(p, p, 50 + extra, 2'b10);
    frame.add(packet_complete(pdu), pdu);
    queue_frame(p, frame, 60);

    // label re-use after a six-byte and after a three-byte label
    frame = new(p);
    first = labelled(p, p, 33 + extra, 2'b00, 48'hA5_00_00_00_00_5A);
    frame.add(packet_complete(first), first);
    pdu = labelled(p, p, 35 + extra, 2'b00, 48'hA5_00_00_00_00_5A);
    frame.add(packet_complete(pdu, 1), pdu);
    first = labelled(p, p, 36 + extra, 2'b01, 48'h00_00_00_00_00_07);
    frame.add(packet_complete(first), first);
    pdu = labelled(p, p, 37 + extra, 2'b01, 48'h00_00_00_00_00_07);
    frame.add(packet_complete(pdu, 1), pdu);
    queue_frame(p, frame, 60);

    // headers starting in every byte lane: each packet is one byte longer than a word multiple
    for (int half = 0; half < 2; half++) begin
      frame = new((p + 1) % 8);
      for (int lane = 0; lane < 8; lane++) begin
        pdu = make_pdu(p, (p + 1) % 8, 8 * ((lane + half) % 5) + 5 + 8 + extra, 2'b10);
        frame.add(packet_complete(pdu), pdu);
      end
      queue_frame(p, frame, 60);
    end

    // fragmented PDUs of every label type, their fragments in every lane
    for (int label_type = 0; label_type < 3; label_type++) begin
      pdu = make_pdu(p, (p + 2) % 8, 203 + label_type, 2'(label_type));
      frame = new((p + 2) % 8);
      frame.add(packet_first(pdu, 8'(label_type + 16 * p), 61 + label_type), pdu);
      queue_frame(p, frame, 20);
      frame = new((p + 2) % 8);
      frame.add(packet_middle(pdu, 8'(label_type + 16 * p), 61 + label_type, 77), pdu);
      queue_frame(p, frame, 20);
      frame = new((p + 2) % 8);
      frame.add(packet_last(pdu, 8'(label_type + 16 * p), 138 + label_type), pdu);
      queue_frame(p, frame, 20);
    end
  endtask

  task automatic shortest_back_to_back(real gbps);
    for (int p = 0; p < 4; p++) begin
      traffic_source source = start_traffic(p, 120, gbps);
      source.short_length = SHORT_PDU;
      source.short_percent = 100;
      source.long_length = SHORT_PDU;
      source.label_weight = '{0, 0, 1};
      source.frame_low = 2000;
      source.frame_high = 4000;
    end
    wait_feeds();
    drain(100000.0, "labels, shortest PDUs");
    check_fates(1);
    foreach (feed[p])
      feed[p].source = null;
  endtask

  // One whole carrier frame of the shortest packets on every partition, words back to back.
  task automatic shortest_packets(int size);
    for (int p = 0; p < 4; p++) begin
      carrier_frame frame = new(p + 2);
      while (frame.size() + size <= 2000) begin
        gse_pdu pdu = make_pdu(p, p + 2, size - 4, 2'b10);
        frame.add(packet_complete(pdu), pdu);
      end
      feed[p].rate = 0.0;
      queue_frame(p, frame);
      model[p].overload = 1;
    end
    wait_feeds();
    drain(50000.0, "labels, shortest packets");
    foreach (model[p])
      model[p].overload = 0;
  endtask

  task automatic test_labels();
    default_payloads();
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        set_rate(1);
      for (int p = 0; p < 4; p++)
        label_round(p, mode == 0 ? 0 : 48);
      wait_feeds();
      drain(50000.0, "labels");
      shortest_packets(mode == 0 ? SHORT_PACKET_W : SHORT_PACKET_N);
      shortest_back_to_back(mode == 0 ? 3.06 : 1.53);
    end
    check_hand_made();
    check_counters();
  endtask

  // IDLE AND WAKE-UP
  task automatic test_idle();
    default_payloads();
    for (int round = 0; round < 16; round++) begin
      int mask = random.range(1, 15);
      for (int p = 0; p < 4; p++)
        if (mask[p]) begin
          gse_pdu pdu = make_pdu(p, random.below(8), random.range(40, 600), 2'(random.below(3)));
          gse_pdu orphan = make_pdu(p, random.below(8), 30, 2'b10);
          carrier_frame frame = new(pdu.carrier);
          frame.add(packet_complete(pdu), pdu);
          queue_frame(p, frame, random.range(0, 7));
          queue_frame(p, one_packet(orphan.carrier, packet_last(orphan, 8'hE0 + 8'(round), 0), orphan), random.range(0, 3));
        end
      if (round % 2 == 1)
        set_payload(round % 8, 700 + 100 * round);
      wait_feeds();
      #(random.range(0, 9999) * 0.001);
      wait_ns(3000.0 + 500.0 * random.below(6));
    end

    // one error on every partition in the same carrier cycle
    for (int p = 0; p < 4; p++) begin
      gse_pdu orphan = make_pdu(p, 5, 30, 2'b10);
      queue_frame(p, one_packet(5, packet_middle(orphan, 8'hD5, 0, 30), orphan));
    end
    wait_feeds();
    settle_payloads();
    drain(50000.0, "idle");
    check_hand_made();
    check_counters();
  endtask

  // CONTEXT PIPELINE CASES
  // The cases that the pipeline model's counterexamples became. The bench cannot place a header on a given
  // core cycle, so each case sweeps the byte lane, the frame gap or the arrival time around the critical one.
  task automatic read_count(int p, int event_index, output int value);
    bit [31:0] data;
    apb_read(ADDR_COUNT + 12'(32 * p + 4 * event_index), data);
    value = int'(data);
  endtask

  // Predicted events of partition p since the snapshot must be exactly these.
  int event_mark[4][EVENTS];
  int event_mark_low[4][EVENTS];

  function automatic void mark_events();
    foreach (model[p])
      for (int index = 0; index < EVENTS; index++) begin
        event_mark[p][index] = model[p].events_high[index];
        event_mark_low[p][index] = model[p].events_low[index];
      end
  endfunction

  function automatic void expect_events(string name, int event_index, int wanted);
    foreach (model[p])
      if (model[p].events_high[event_index] - event_mark[p][event_index] != wanted
          || model[p].events_low[event_index] - event_mark_low[p][event_index] != wanted)
        fail($sformatf("bench scenario %s: partition %0d %s not exactly %0d", name, p, event_name(event_index), wanted));
  endfunction

  function automatic void expect_no_event(string name, int event_index);
    foreach (model[p])
      if (model[p].events_high[event_index] != event_mark[p][event_index])
        fail($sformatf("bench scenario %s: partition %0d may count %s", name, p, event_name(event_index)));
  endfunction

  // Frames of the cases follow one another at about 1.3 Gb/s in mode N, below its rated load, and at about
  // 2.9 Gb/s in mode W.
  function automatic void queue_paced(int p, carrier_frame frame);
    queue_frame(p, frame, rate_n ? frame.words() * 3 / 2 + 3 : 3);
  endfunction

  // A start fragment of 56 data bytes or more and its end fragment next in the same frame, behind a lead-in
  // packet that moves the headers to every byte lane.
  task automatic ctx_end_after_long_start(int extra);
    int lengths[6] = '{56, 57, 63, 64, 100, 200};
    for (int p = 0; p < 4; p++)
      foreach (lengths[index]) begin
        gse_pdu pdu = make_pdu(p, index % 8, lengths[index] + 9 + extra, 2'(index % 3));
        gse_pdu lead = make_pdu(p, index % 8, 40 + extra + (index + p) % 8, 2'b10);
        carrier_frame frame = new(index % 8);
        frame.add(packet_complete(lead), lead);
        frame.add(packet_first(pdu, 8'(16 * p + index), lengths[index] + extra), pdu);
        frame.add(packet_last(pdu, 8'(16 * p + index), lengths[index] + extra), pdu);
        queue_paced(p, frame);
      end
  endtask

  // Start and end fragments of 8 data bytes, headers one to three words apart.
  task automatic ctx_headers_four_cycles(int extra);
    for (int p = 0; p < 4; p++)
      for (int shift = 0; shift < 8; shift++) begin
        gse_pdu pdu = make_pdu(p, (shift + 3) % 8, 16 + extra, 2'(shift % 3));
        gse_pdu lead = make_pdu(p, (shift + 3) % 8, 40 + extra + shift, 2'b10);
        carrier_frame frame = new((shift + 3) % 8);
        frame.add(packet_complete(lead), lead);
        frame.add(packet_first(pdu, 8'(100 + 8 * p + shift), 8 + extra), pdu);
        frame.add(packet_last(pdu, 8'(100 + 8 * p + shift), 8 + extra), pdu);
        queue_paced(p, frame);
      end
  endtask

  // A 56-byte start fragment and its 8-byte end fragment, then at once a start fragment of another carrier
  // on the same entry, which must find it free.
  // In mode N the frames are at least one cycle apart, as two words put the headers closer than the three
  // core cycles that the write-back queue needs.
  task automatic ctx_write_back_burst(int extra);
    for (int p = 0; p < 4; p++)
      for (int gap = rate_n; gap < 3; gap++)
        for (int shift = 0; shift < 2; shift++) begin
          int carrier = (gap + p) % 4;
          int other = carrier + 4;
          bit [7:0] key = 8'(40 + 8 * p + 2 * gap + shift);
          bit [7:0] other_key = colliding_id(carrier, key, other);
          gse_pdu pdu = make_pdu(p, carrier, 64 + extra, 2'b10);
          gse_pdu second = make_pdu(p, other, 30 + extra, 2'(gap));
          gse_pdu lead = make_pdu(p, carrier, 30 + 5 * shift, 2'b10);
          carrier_frame frame = new(carrier);
          frame.add(packet_complete(lead), lead);
          frame.add(packet_first(pdu, key, 56 + extra), pdu);
          frame.add(packet_last(pdu, key, 56 + extra), pdu);
          queue_frame(p, frame, rate_n ? 40 : 20);
          queue_frame(p, one_packet(other, packet_first(second, other_key, 10 + extra), second), gap);
          queue_paced(p, one_packet(other, packet_last(second, other_key, 10 + extra), second));
        end
  endtask

  // R4: a 3,000-byte continuation starts 2 us before the timeout, then a complete packet of another carrier.
  task automatic ctx_fragment_straddles_timeout();
    set_timeout(4, 120, 60);
    for (int p = 0; p < 4; p++) begin
      gse_pdu pdu = make_pdu(p, 6, 3300, 2'(p % 3));
      gse_pdu whole = make_pdu(p, 1, 300, 2'b01);
      queue_frame(p, one_packet(6, packet_first(pdu, 8'hC6, 200), pdu));
      queue_frame(p, one_packet(6, packet_middle(pdu, 8'hC6, 200, 3000), pdu), int'(2000.0 / DMD_PERIOD));
      queue_frame(p, one_packet(6, packet_last(pdu, 8'hC6, 3200), pdu));
      queue_frame(p, one_packet(1, packet_complete(whole), whole));
    end
    wait_feeds();
    drain(50000.0, "ctx_fragment_straddles_timeout");
    set_timeout(1000, 120, 60);
  endtask

  // The tick divider counts TICK_W core cycles a tick. With TICK_W = 3 and TIMEOUT = 600, a context
  // idle for 600 ticks (15 us) is freed within a sweep after, so an end fragment that comes 1 us after the
  // latest time at which the context must be freed is an orphan on every partition, and its PDU is
  // counted as a timeout. A tick of any other length moves that time by at least 0.6 ticks a tick: one
  // of 7 cycles would keep the context until 34.9 us.
  task automatic ctx_timeout_counts_ticks();
    gse_pdu pdu[4];
    set_timeout(600, 3, 2);
    for (int p = 0; p < 4; p++) begin
      pdu[p] = make_pdu(p, 3, 200, 2'b01);
      queue_frame(p, one_packet(3, packet_first(pdu[p], 8'hD3, 100), pdu[p]));
    end
    wait_feeds();
    wait_ns(model[0].timeout_high + 1000.0);
    for (int p = 0; p < 4; p++)
      queue_frame(p, one_packet(3, packet_last(pdu[p], 8'hD3, 100), pdu[p]));
    wait_feeds();
    drain(50000.0, "ctx_timeout_counts_ticks");
    set_timeout(1000, 120, 60);
  endtask

  // Fragment IDs of distinct entries, in random order.
  function automatic void shuffled_ids(int count, ref bit [7:0] ids[$]);
    bit [7:0] all[$];
    for (int value = 0; value < 256; value++)
      all.push_back(8'(value));
    ids.delete();
    repeat (count) begin
      int pick = random.below(all.size());
      ids.push_back(all[pick]);
      all.delete(pick);
    end
  endfunction

  // The three counts that the races judge, on every partition, read back to back.
  task automatic read_race_counts(output int counts[4][EVENTS]);
    int judged[3] = '{EVT_PDU_OK, EVT_ORPHAN, EVT_TIMEOUT};
    bit [11:0] address[$];
    bit [31:0] data[$];
    for (int p = 0; p < 4; p++)
      foreach (judged[index])
        address.push_back(ADDR_COUNT + 12'(32 * p + 4 * judged[index]));
    apb_read_burst(address, data);
    for (int p = 0; p < 4; p++)
      foreach (judged[index])
        counts[p][judged[index]] = int'(data[3 * p + index]);
  endtask

  // Start fragments of 48 entries in one frame, then their end fragments one every 240 ns, so that each is
  // 122.5 ns older than the one before and the ages sweep from 0.3 us before the timeout to 5.5 us past it,
  // more than a scanner sweep over these 48 contexts (at most 544 core cycles, 4.5 us). Each PDU is either
  // delivered or counted once as timeout and once as orphan.
  // The end fragments are paced because a burst of them would overload egress.
  task automatic ctx_late_fragment_races_timeout(int round);
    localparam int RACED = 48;
    gse_pdu raced[4][$];
    int start_count[4][EVENTS];
    int end_count[4][EVENTS];
    set_timeout(240, 4, 2);
    read_race_counts(start_count);
    for (int p = 0; p < 4; p++) begin
      bit [7:0] ids[$];
      carrier_frame starts = new(p);
      shuffled_ids(RACED, ids);
      foreach (ids[index]) begin
        gse_pdu pdu = make_pdu(p, p, 48, 2'b10);
        raced[p].push_back(pdu);
        starts.add(packet_first(pdu, ids[index], 40), pdu);
      end
      queue_frame(p, starts);
      foreach (ids[index])
        queue_frame(p, one_packet(p, packet_last(raced[p][index], ids[index], 40), raced[p][index]),
                    index == 0 ? 109 + 3 * round + p : 10);
    end
    wait_feeds();
    drain(50000.0, "ctx_late_fragment_races_timeout");
    read_race_counts(end_count);
    for (int p = 0; p < 4; p++) begin
      int delivered = 0;
      foreach (raced[p][index])
        if (raced[p][index].fate == FATE_DELIVERED)
          delivered++;
      if (end_count[p][EVT_TIMEOUT] - start_count[p][EVT_TIMEOUT] != RACED - delivered
          || end_count[p][EVT_ORPHAN] - start_count[p][EVT_ORPHAN] != RACED - delivered
          || end_count[p][EVT_PDU_OK] - start_count[p][EVT_PDU_OK] != delivered)
        fail($sformatf("ctx_late_fragment_races_timeout: partition %0d delivered %0d of %0d raced PDUs, counted %0d timeouts, %0d orphans and %0d pdu_ok",
                       p, delivered, RACED, end_count[p][EVT_TIMEOUT] - start_count[p][EVT_TIMEOUT],
                       end_count[p][EVT_ORPHAN] - start_count[p][EVT_ORPHAN], end_count[p][EVT_PDU_OK] - start_count[p][EVT_PDU_OK]));
      if ($test$plusargs("verbose"))
        $display("ctx_late_fragment_races_timeout round %0d partition %0d: %0d of %0d delivered", round, p, delivered, RACED);
    end
    set_timeout(1000, 120, 60);
  endtask

  // End fragments whose header comes about 130 ns before the timeout and whose write-back comes about 190 ns
  // after it, on random entries, so that some write-backs meet the scanner reading their expired entry.
  task automatic ctx_write_back_meets_scan();
    localparam int PDUS = 120;
    set_timeout(30, 4, 2);
    mark_events();
    for (int p = 0; p < 4; p++) begin
      bit [7:0] ids[$];
      gse_pdu pdu[PDUS];
      shuffled_ids(PDUS, ids);
      foreach (pdu[index])
        pdu[index] = make_pdu(p, 7 - p, 240, 2'(index % 3));
      // start i+2 follows end i, so every end fragment starts two fragment lengths after its start
      for (int index = 0; index < PDUS + 2; index++) begin
        if (index >= 2)
          queue_frame(p, one_packet(7 - p, packet_last(pdu[index - 2], ids[index - 2], 1), pdu[index - 2]));
        if (index < PDUS)
          queue_frame(p, one_packet(7 - p, packet_first(pdu[index], ids[index], 1), pdu[index]));
      end
    end
    wait_feeds();
    drain(50000.0, "ctx_write_back_meets_scan");
    expect_no_event("ctx_write_back_meets_scan", EVT_TIMEOUT);
    expect_no_event("ctx_write_back_meets_scan", EVT_ORPHAN);
    set_timeout(1000, 120, 60);
  endtask

  // After the races every cell must be free again: 253 of 256 cells in use at once drop nothing.
  task automatic cells_all_free();
    mark_events();
    for (int p = 0; p < 4; p++) begin
      gse_pdu open_pdu[7];
      gse_pdu whole = make_pdu(p, 7, 900, 2'b10);
      for (int carrier = 0; carrier < 7; carrier++) begin
        open_pdu[carrier] = make_pdu(p, carrier, 1008, 2'b10);
        queue_frame(p, one_packet(carrier, packet_first(open_pdu[carrier], 8'(200 + carrier), 1000), open_pdu[carrier]), 2);
      end
      queue_frame(p, one_packet(7, packet_complete(whole), whole), 2);
      for (int carrier = 0; carrier < 7; carrier++)
        queue_frame(p, one_packet(carrier, packet_last(open_pdu[carrier], 8'(200 + carrier), 1000), open_pdu[carrier]), 10);
    end
    wait_feeds();
    drain(50000.0, "cells after the races");
    expect_no_event("cells after the races", EVT_CELL_DROP);
  endtask

  // All 256 cells held by eight open PDUs, each last cell with room for its end fragment, so the free
  // list runs empty without a drop. The chains then come back through egress onto the empty list, and a
  // packet behind them must find a cell.
  task automatic cells_exactly_full();
    mark_events();
    for (int p = 0; p < 4; p++) begin
      gse_pdu open_pdu[8];
      gse_pdu whole = make_pdu(p, 0, 500, 2'b10);
      for (int carrier = 0; carrier < 8; carrier++) begin
        open_pdu[carrier] = make_pdu(p, carrier, 1006, 2'b10);
        queue_frame(p, one_packet(carrier, packet_first(open_pdu[carrier], 8'(224 + carrier), 1000), open_pdu[carrier]), 2);
      end
      for (int carrier = 0; carrier < 8; carrier++)
        queue_frame(p, one_packet(carrier, packet_last(open_pdu[carrier], 8'(224 + carrier), 1000), open_pdu[carrier]), 10);
      queue_frame(p, one_packet(0, packet_complete(whole), whole), 400);
    end
    wait_feeds();
    drain(50000.0, "cells exactly full");
    expect_no_event("cells exactly full", EVT_CELL_DROP);
  endtask

  // The timeout on every partition with a tick of 8 core cycles: an end fragment 19.5 us after its start
  // fragment continues the PDU, and one that comes 1 us after the latest time of its context's timeout is
  // an orphan of a freed context (TIMEOUT 20 us). The late PDU takes the entry of the run's first fragmented
  // PDU.
  task automatic timeout_every_partition();
    set_timeout(300, 8, 4);
    mark_events();
    for (int p = 0; p < 4; p++) begin
      gse_pdu early = make_pdu(p, 2, 90, 2'b01);
      gse_pdu late = make_pdu(p, 0, 90, 2'b10);
      queue_frame(p, one_packet(2, packet_first(early, 8'h5A, 40), early));
      queue_frame(p, one_packet(0, packet_first(late, 8'(16 * p), 40), late));
      queue_frame(p, one_packet(2, packet_last(early, 8'h5A, 40), early), int'(19500.0 / DMD_PERIOD));
      queue_frame(p, one_packet(0, packet_last(late, 8'(16 * p), 40), late),
                  int'((model[p].timeout_high + 1000.0 - 19500.0) / DMD_PERIOD));
    end
    wait_feeds();
    drain(50000.0, "timeout on every partition");
    expect_events("timeout on every partition", EVT_TIMEOUT, 1);
    expect_events("timeout on every partition", EVT_ORPHAN, 1);
    expect_events("timeout on every partition", EVT_PDU_OK, 1);
    set_timeout(1000, 120, 60);
  endtask

  // Two PDUs of many short continuations, alternating in one frame, so that a write-back meets the next
  // lookup of its entry while the other PDU's write-back arrives and both write-back slots are in use:
  // 16-byte packets in mode W, 64-byte packets in mode N.
  task automatic short_continuations(int chunk);
    for (int p = 0; p < 4; p++) begin
      int carrier = (p + 5) % 8;
      gse_pdu pdu[2];
      carrier_frame frame = new(carrier);
      int offset = 30;
      foreach (pdu[index]) begin
        pdu[index] = make_pdu(p, carrier, 30 + 12 * chunk + 9, 2'((p + index) % 3));
        frame.add(packet_first(pdu[index], 8'(230 + 2 * p + index), 30), pdu[index]);
      end
      repeat (12) begin
        foreach (pdu[index])
          frame.add(packet_middle(pdu[index], 8'(230 + 2 * p + index), offset, chunk), pdu[index]);
        offset += chunk;
      end
      foreach (pdu[index])
        frame.add(packet_last(pdu[index], 8'(230 + 2 * p + index), offset), pdu[index]);
      queue_paced(p, frame);
    end
  endtask

  // Two PDUs whose short continuations come in a random order in one frame, so that a PDU's next fragment
  // often ends while its write-back still waits behind the other PDU's. Packets of 17 to 19 bytes in mode N
  // put the headers three core cycles apart, which the write-back queue must take without a drop.
  task automatic mixed_continuations(int chunk, int rounds);
    for (int p = 0; p < 4; p++) begin
      int carrier = (p + 2) % 8;
      gse_pdu pdu[2];
      int offset[2] = '{20, 20};
      int left[2] = '{rounds, rounds};
      carrier_frame frame = new(carrier);
      foreach (pdu[index]) begin
        pdu[index] = make_pdu(p, carrier, 20 + chunk * rounds + 6, 2'((p + index) % 3));
        frame.add(packet_first(pdu[index], 8'(210 + 2 * p + index), 20), pdu[index]);
      end
      while (left[0] + left[1] > 0) begin
        int pick = left[0] == 0 ? 1 : left[1] == 0 ? 0 : random.below(2);
        frame.add(packet_middle(pdu[pick], 8'(210 + 2 * p + pick), offset[pick], chunk), pdu[pick]);
        offset[pick] += chunk;
        left[pick]--;
      end
      foreach (pdu[index])
        frame.add(packet_last(pdu[index], 8'(210 + 2 * p + index), offset[index]), pdu[index]);
      queue_paced(p, frame);
    end
  endtask

  // Two one-word start fragments two core cycles apart in mode N, then a complete packet of two beats that
  // needs no lookup, so the first write-back leaves its slot in the cycle in which the second is queued. The
  // lead-in packet moves them through every byte lane, and both PDUs must complete.
  task automatic ctx_write_back_retires();
    for (int p = 0; p < 4; p++)
      for (int shift = 0; shift < 8; shift++) begin
        int carrier = (p + shift) % 8;
        gse_pdu pdu[2];
        gse_pdu lead = make_pdu(p, carrier, 12 + shift, 2'b10);
        gse_pdu whole = make_pdu(p, carrier, 12, 2'b10);
        carrier_frame frame = new(carrier);
        frame.add(packet_complete(lead), lead);
        foreach (pdu[index]) begin
          pdu[index] = make_pdu(p, carrier, 10, 2'b10);
          frame.add(packet_first(pdu[index], 8'(176 + 2 * shift + index), 1), pdu[index]);
        end
        frame.add(packet_complete(whole), whole);
        queue_paced(p, frame);
        frame = new(carrier);
        foreach (pdu[index])
          frame.add(packet_last(pdu[index], 8'(176 + 2 * shift + index), 1), pdu[index]);
        queue_paced(p, frame);
      end
  endtask

  // Write-back overrun in mode N: one-word packets put the headers two core cycles apart. In each group of
  // three start fragments and a middle fragment of the first, the middle's lookup holds back the write-back
  // of its start, so the third start finds both write-back slots taken. It is dropped with its cell
  // (cell_drop), which cells_all_free then checks by filling the cells.
  task automatic write_back_overrun();
    foreach (model[p])
      model[p].write_back_overload = 1;
    for (int p = 0; p < 4; p++)
      for (int round = 0; round < 4; round++) begin
        gse_pdu pdu[6];
        bit [7:0] key[6];
        carrier_frame frame = new(p + 4);
        foreach (pdu[index]) begin
          pdu[index] = make_pdu(p, p + 4, 10, 2'b10);
          key[index] = 8'(24 * round + 4 * index + p);
        end
        for (int group = 0; group < 6; group += 3) begin
          frame.add(packet_first(pdu[group], key[group], 1), pdu[group]);
          frame.add(packet_first(pdu[group + 1], key[group + 1], 1), pdu[group + 1]);
          frame.add(packet_first(pdu[group + 2], key[group + 2], 1), pdu[group + 2]);
          frame.add(packet_middle(pdu[group], key[group], 1, 5), pdu[group]);
        end
        queue_frame(p, frame, 20);
        foreach (pdu[index])
          queue_frame(p, one_packet(p + 4, packet_last(pdu[index], key[index], index % 3 == 0 ? 6 : 1), pdu[index]), 12);
      end
    wait_feeds();
    drain(50000.0, "write-back overrun");
    foreach (model[p])
      model[p].write_back_overload = 0;
  endtask

  // Frames that end exactly behind a packet header whose length asks for more: a length error each, and the
  // next frame of the carrier is read from its start.
  task automatic headers_at_frame_end();
    for (int p = 0; p < 4; p++)
      for (int kind = 0; kind < 4; kind++) begin
        gse_pdu cut = make_pdu(p, kind, 60, 2'(kind % 3));
        gse_pdu lead = make_pdu(p, kind, 20 + 3 * kind + p, 2'b10);
        gse_pdu next = make_pdu(p, kind, 50, 2'b10);
        carrier_frame frame = new(kind);
        byte_queue packet;
        case (kind)
          0: packet = packet_complete(cut);
          1: packet = packet_first(cut, 8'h70, 30);
          2: packet = packet_middle(cut, 8'h71, 0, 30);
          default: packet = packet_last(cut, 8'h72, 0);
        endcase
        frame.add(packet_complete(lead), lead);
        frame.add(packet, cut);
        repeat (packet.size() - (kind == 0 ? 4 + label_length(cut.label_type) : kind == 1 ? 7 + label_length(cut.label_type) : 3))
          void'(frame.bytes.pop_back());
        queue_paced(p, frame);
        queue_paced(p, one_packet(kind, packet_complete(next), next));
      end
  endtask

  // A PDU that may be lost and has no descriptor well after a drain is gone, and so are its cells.
  task automatic forget_lost();
    wait_ns(5000.0);
    foreach (model[p])
      for (int index = model[p].egress.size() - 1; index >= 0; index--)
        if (model[p].egress[index].lossy()) begin
          model[p].described(model[p].egress[index]);
          model[p].egress.delete(index);
        end
  endtask

  task automatic test_contexts();
    default_payloads();
    mark_events();
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        set_rate(1);
      ctx_end_after_long_start(0);
      ctx_headers_four_cycles(0);
      ctx_write_back_burst(0);
      short_continuations(mode == 0 ? 13 : 61);
      if (mode == 1) begin
        mixed_continuations(15, 12);
        ctx_write_back_retires();
      end
      wait_feeds();
      drain(50000.0, "ctx cases");
    end
    set_rate(0);
    ctx_fragment_straddles_timeout();
    foreach (event_name_list[index])
      expect_no_event("ctx cases", event_name_list[index]);
    check_counters();
    ctx_timeout_counts_ticks();
    check_counters();
    for (int round = 0; round < 3; round++)
      ctx_late_fragment_races_timeout(round);
    forget_lost();
    if ($test$plusargs("verbose"))
      $display("%0t ns: ctx_write_back_meets_scan", $realtime);
    ctx_write_back_meets_scan();
    set_rate(1);
    write_back_overrun();
    set_rate(0);
    forget_lost();
    cells_all_free();
    cells_exactly_full();
    mark_events();
    headers_at_frame_end();
    wait_feeds();
    drain(50000.0, "headers at the frame end");
    expect_events("headers at the frame end", EVT_LENGTH, 4);
    timeout_every_partition();
    check_hand_made();
    check_counters();
  endtask

  int event_name_list[6] = '{EVT_CRC, EVT_LENGTH, EVT_ORPHAN, EVT_COLLISION, EVT_TIMEOUT, EVT_CELL_DROP};

  // WATCHDOG AND VERDICT
  real watchdog_us = 0.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_w";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 1000.0;
    random = new(seed);
    frames_out = new();
    for (int p = 0; p < 4; p++) begin
      model[p] = new(p);
      feed[p] = new();
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog: %s still running after %0.0f us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    reset_all();
    bench_ready = 1;
    run_test(test_name);
    if (errors == 0 && frames_out.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d bench errors, %0d modulator errors; first: %s", errors, frames_out.errors,
               first_error != "" ? first_error : frames_out.first_error);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
