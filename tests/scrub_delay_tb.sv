// Half-open table with a walking scrubber against one whose scrubber never walks
module scrub_delay_tb;
  import cse_pkg::*;

  // Every segment is stamped BASE_TICK - 14 to BASE_TICK, and the walking
  // instance's tick count is BASE_TICK or BASE_TICK + 1, so with MAX_AGE 15 no
  // entry ever expires. A scrub then reads and never writes, and the two
  // instances must agree on every output in every cycle.
  localparam logic [31:0] BASE_TICK = 32'h0000_0100;
  localparam logic [3:0]  MAX_AGE = 4'd15;
  localparam logic [10:0] FLOOD_HIGH = 11'd2047;
  localparam logic [10:0] FLOOD_LOW = 11'd2000;
  localparam int          RESET_CYCLES = 10;
  localparam int          FILL_CYCLES = 2048;
  localparam int          SETS_USED = 4;
  localparam int          FINGERPRINTS_USED = 8;

  // Run length and seed
  int unsigned     run_cycles;
  longint unsigned random_state;

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 1000000;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    random_state = random_state * 64'h9e37_79b9_7f4a_7c15 + 64'd1;
  end

  // The testbench's own generator, so that Verilator and Icarus draw the
  // same stimulus from one seed
  function automatic int unsigned draw(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'((random_state >> 16) % longint'(range));
  endfunction

  function automatic logic [31:0] draw_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int unsigned cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst <= cycle < RESET_CYCLES;
  end

  // Shared inputs
  resolved_t            resolved_data;
  logic                 resolved_valid;
  logic                 resolved_next;
  logic                 alloc_fill_done;
  logic                 id_valid;
  logic [CONN_ID_W-1:0] id_value;
  logic                 desc_ready;
  logic                 record_ready;
  logic [31:0]          walking_tick;

  // Outputs of each instance
  logic                  still_resolved_ready;
  resolved_t             still_handoff_segment;
  logic                  still_desc_valid;
  logic                  still_desc_stored;
  logic                  still_record_valid;
  logic [CONN_ID_W-1:0]  still_record_id;
  logic                  still_record_hit;
  logic [15:0]           still_record_mss;
  logic [3:0]            still_record_wscale;
  logic                  still_record_sack;
  logic                  still_record_timestamps;
  logic                  still_id_take;
  logic [10:0]           still_occupancy;
  logic                  still_flood;
  logic                  still_init_done;
  logic [NUM_EVENTS-1:0] still_events;

  logic                  walking_resolved_ready;
  resolved_t             walking_handoff_segment;
  logic                  walking_desc_valid;
  logic                  walking_desc_stored;
  logic                  walking_record_valid;
  logic [CONN_ID_W-1:0]  walking_record_id;
  logic                  walking_record_hit;
  logic [15:0]           walking_record_mss;
  logic [3:0]            walking_record_wscale;
  logic                  walking_record_sack;
  logic                  walking_record_timestamps;
  logic                  walking_id_take;
  logic [10:0]           walking_occupancy;
  logic                  walking_flood;
  logic                  walking_init_done;
  logic [NUM_EVENTS-1:0] walking_events;

  // Tick count held at an even value, so no walk ever starts
  cse_halfopen u_still (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .resolved_data     (resolved_data),
    .resolved_valid    (resolved_valid),
    .resolved_ready    (still_resolved_ready),
    .resolved_next     (resolved_next),
    .tick_count        (BASE_TICK),
    .max_age           (MAX_AGE),
    .flood_high        (FLOOD_HIGH),
    .flood_low         (FLOOD_LOW),
    .alloc_fill_done   (alloc_fill_done),
    .id_valid          (id_valid),
    .id_value          (id_value),
    .id_take           (still_id_take),
    .handoff_segment   (still_handoff_segment),
    .desc_valid        (still_desc_valid),
    .desc_ready        (desc_ready),
    .desc_stored       (still_desc_stored),
    .record_valid      (still_record_valid),
    .record_ready      (record_ready),
    .record_id         (still_record_id),
    .record_hit        (still_record_hit),
    .record_mss        (still_record_mss),
    .record_wscale     (still_record_wscale),
    .record_sack       (still_record_sack),
    .record_timestamps (still_record_timestamps),
    .occupancy         (still_occupancy),
    .flood             (still_flood),
    .init_done         (still_init_done),
    .events            (still_events)
  );

  // Tick count toggled faster than a walk ends, so a walk is always under way
  cse_halfopen u_walking (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .resolved_data     (resolved_data),
    .resolved_valid    (resolved_valid),
    .resolved_ready    (walking_resolved_ready),
    .resolved_next     (resolved_next),
    .tick_count        (walking_tick),
    .max_age           (MAX_AGE),
    .flood_high        (FLOOD_HIGH),
    .flood_low         (FLOOD_LOW),
    .alloc_fill_done   (alloc_fill_done),
    .id_valid          (id_valid),
    .id_value          (id_value),
    .id_take           (walking_id_take),
    .handoff_segment   (walking_handoff_segment),
    .desc_valid        (walking_desc_valid),
    .desc_ready        (desc_ready),
    .desc_stored       (walking_desc_stored),
    .record_valid      (walking_record_valid),
    .record_ready      (record_ready),
    .record_id         (walking_record_id),
    .record_hit        (walking_record_hit),
    .record_mss        (walking_record_mss),
    .record_wscale     (walking_record_wscale),
    .record_sack       (walking_record_sack),
    .record_timestamps (walking_record_timestamps),
    .occupancy         (walking_occupancy),
    .flood             (walking_flood),
    .init_done         (walking_init_done),
    .events            (walking_events)
  );

  // Result stage.
  // As in cse_result, a finished hash is taken when the output register is
  // empty or being emptied, resolved_next is that take, and the register
  // shows the segment in the next cycle unless the ACK failed its MAC. The
  // register holds while resolved_ready is low. Both instances see the ready
  // of u_still, and a difference in ready stops the run first.
  int   hashes_done;
  int   arrivals;
  int   traffic_left;
  int   traffic_mode;
  logic output_free;
  logic take;

  assign output_free = ~resolved_valid | still_resolved_ready;
  assign take = (hashes_done != 0) & output_free;
  assign resolved_next = take;

  function automatic resolved_t new_segment();
    resolved_t   segment;
    int unsigned pick;
    segment = '0;
    segment.is_syn = draw(2) == 0;
    segment.seg.is_syn = segment.is_syn;
    segment.seg.ipv6 = draw(2) == 0;
    segment.seg.src_addr = {draw_word(), draw_word(), draw_word(), draw_word()};
    segment.seg.src_port = 16'(draw_word());
    segment.seg.seq = draw_word();
    segment.seg.mss_present = draw(4) != 0;
    segment.seg.mss = 16'(draw_word());
    segment.seg.wscale = 4'(draw(16));
    segment.seg.sack_ok = draw(2) == 0;
    segment.seg.ts_present = draw(2) == 0;
    segment.seg.ts_val = draw_word();
    segment.seg.payload_len = 16'(draw(3));
    segment.cookie = draw_word();
    segment.mss_index = 3'(draw(8));
    segment.table_mss = 16'(draw_word());
    segment.tick = BASE_TICK - 32'(draw(15));
    // A quarter of the segments go to the set under the walk or the next
    // one, so that segments and scrubs meet on one set
    pick = draw(8);
    case (pick)
      0: segment.set = u_walking.scrub_set;
      1: segment.set = u_walking.scrub_set + 1'b1;
      default: segment.set = HO_SET_W'(draw(SETS_USED));
    endcase
    segment.fingerprint = FINGERPRINT_W'(draw(FINGERPRINTS_USED));
    return segment;
  endfunction

  // Readies run in spells: open, open half or a quarter of the cycles,
  // stalled, and stalled for 100 to 400 cycles
  function automatic int spell_mode();
    int pick;
    pick = int'(draw(20));
    if (pick < 7) return 0;
    if (pick < 11) return 1;
    if (pick < 15) return 2;
    if (pick < 19) return 3;
    return 4;
  endfunction

  function automatic int spell_length(input int mode);
    case (mode)
      0: return 1 + int'(draw(100));
      1: return 1 + int'(draw(100));
      2: return 1 + int'(draw(100));
      3: return 1 + int'(draw(40));
      default: return 100 + int'(draw(300));
    endcase
  endfunction

  function automatic logic ready_in_mode(input int mode);
    case (mode)
      0: return 1'b1;
      1: return draw(2) == 0;
      2: return draw(4) == 0;
      default: return 1'b0;
    endcase
  endfunction

  // Stimulus.
  // Every draw is made in this one block in a fixed order, so a seed gives
  // the same run in any simulator. Traffic comes in spells: bursts that keep
  // the register full, steady and sparse traffic, and idle gaps in which the
  // scrubber gets the table.
  int desc_left;
  int desc_mode;
  int record_left;
  int record_mode;
  int id_gap_left;
  int tick_left;

  always @(posedge clk) begin
    resolved_t segment;
    int        mode;

    if (rst) begin
      hashes_done <= 0;
      resolved_valid <= 1'b0;
      traffic_left <= 0;
      traffic_mode <= 0;
      desc_left <= 0;
      desc_mode <= 0;
      record_left <= 0;
      record_mode <= 0;
      id_gap_left <= 0;
      desc_ready <= 1'b0;
      record_ready <= 1'b0;
      id_valid <= 1'b0;
      id_value <= '0;
      alloc_fill_done <= 1'b0;
      walking_tick <= BASE_TICK;
      tick_left <= FILL_CYCLES;
    end else begin
      // Result stage
      mode = traffic_mode;
      if (traffic_left == 0) begin
        mode = int'(draw(6));
        traffic_left <= 1 + int'(draw(200));
      end else begin
        traffic_left <= traffic_left - 1;
      end
      traffic_mode <= mode;

      case (mode)
        0: arrivals = int'(draw(3));
        1: arrivals = int'(draw(2) == 0);
        2: arrivals = int'(draw(5) == 0);
        3: arrivals = int'(draw(25) == 0);
        4: arrivals = (draw(8) == 0) ? 2 : 0;
        default: arrivals = 0;
      endcase
      if (hashes_done - int'(take) + arrivals > NUM_ENGINES) begin
        arrivals = NUM_ENGINES - hashes_done + int'(take);
      end
      hashes_done <= hashes_done - int'(take) + arrivals;

      // A failed ACK is taken and never offered
      if (take) begin
        segment = new_segment();
        resolved_data <= segment;
        resolved_valid <= segment.is_syn | (draw(10) != 0);
      end else if (output_free) begin
        resolved_valid <= 1'b0;
      end

      // Hand-off builder
      mode = desc_mode;
      if (desc_left == 0) begin
        mode = spell_mode();
        desc_left <= spell_length(mode);
      end else begin
        desc_left <= desc_left - 1;
      end
      desc_mode <= mode;
      desc_ready <= ready_in_mode(mode);

      mode = record_mode;
      if (record_left == 0) begin
        mode = spell_mode();
        record_left <= spell_length(mode);
      end else begin
        record_left <= record_left - 1;
      end
      record_mode <= mode;
      record_ready <= ready_in_mode(mode);

      // Allocator, mostly holding an ID
      alloc_fill_done <= cycle >= FILL_CYCLES;
      if (id_gap_left != 0) begin
        id_gap_left <= id_gap_left - 1;
        id_valid <= 1'b0;
      end else if (draw(200) == 0) begin
        id_gap_left <= int'(draw(30));
        id_valid <= 1'b0;
      end else begin
        id_valid <= 1'b1;
      end
      if (still_id_take | ~id_valid) begin
        id_value <= CONN_ID_W'(draw(NUM_CONN_IDS));
      end

      // Walking tick, toggled before a walk can end
      if (tick_left == 0) begin
        walking_tick <= {walking_tick[31:1], ~walking_tick[0]};
        tick_left <= 64 + int'(draw(336));
      end else begin
        tick_left <= tick_left - 1;
      end
    end
  end

  // Comparison.
  // Valid, ready, take, occupancy, flood and events must match in every
  // cycle, EV_HO_EXPIRED too, since no entry expires. Record fields, the
  // stored flag and the segment are compared only while offered, because
  // they come from the head of the decision queue, which holds a scrub or
  // a stale entry in between.
  int unsigned mismatches = 0;

  task automatic compare(input string name, input logic [1023:0] still_value, input logic [1023:0] walking_value);
    if (still_value !== walking_value && mismatches == 0) begin
      mismatches = 1;
      $display("SCRUB DELAY MISMATCH cycle %0d: %s is %0h with the scrubber still and %0h with it walking",
               cycle, name, still_value, walking_value);
    end
  endtask

  // Counts
  int unsigned segments = 0;
  int unsigned syns = 0;
  int unsigned acks = 0;
  int unsigned scrub_reads = 0;
  int unsigned still_scrub_reads = 0;
  int unsigned meetings = 0;
  int unsigned set_meetings = 0;
  int unsigned walking_cycles = 0;
  int unsigned expired = 0;
  logic        scrub_in_flight;
  logic        scrub_on_set;

  always_comb begin
    scrub_in_flight = (u_walking.compare_valid & u_walking.compare_scrub)
                    | (u_walking.decision_valid[0] & u_walking.head.scrub)
                    | (u_walking.decision_valid[1] & u_walking.behind.scrub);
    scrub_on_set = (u_walking.compare_valid & u_walking.compare_scrub & (u_walking.compare_set == resolved_data.set))
                 | (u_walking.decision_valid[0] & u_walking.head.scrub & (u_walking.head.set == resolved_data.set))
                 | (u_walking.decision_valid[1] & u_walking.behind.scrub & (u_walking.behind.set == resolved_data.set));
  end

  always @(negedge clk) begin
    if (!rst) begin
      compare("resolved_ready", 1024'(still_resolved_ready), 1024'(walking_resolved_ready));
      compare("desc_valid", 1024'(still_desc_valid), 1024'(walking_desc_valid));
      compare("record_valid", 1024'(still_record_valid), 1024'(walking_record_valid));
      compare("id_take", 1024'(still_id_take), 1024'(walking_id_take));
      compare("occupancy", 1024'(still_occupancy), 1024'(walking_occupancy));
      compare("flood", 1024'(still_flood), 1024'(walking_flood));
      compare("init_done", 1024'(still_init_done), 1024'(walking_init_done));
      compare("events", 1024'(still_events), 1024'(walking_events));
      if (still_desc_valid) begin
        compare("desc_stored", 1024'(still_desc_stored), 1024'(walking_desc_stored));
      end
      if (still_desc_valid | still_record_valid) begin
        compare("handoff_segment", 1024'(still_handoff_segment), 1024'(walking_handoff_segment));
      end
      if (still_record_valid) begin
        compare("record_id", 1024'(still_record_id), 1024'(walking_record_id));
        compare("record_hit", 1024'(still_record_hit), 1024'(walking_record_hit));
        compare("record_mss", 1024'(still_record_mss), 1024'(walking_record_mss));
        compare("record_wscale", 1024'(still_record_wscale), 1024'(walking_record_wscale));
        compare("record_sack", 1024'(still_record_sack), 1024'(walking_record_sack));
        compare("record_timestamps", 1024'(still_record_timestamps), 1024'(walking_record_timestamps));
      end

      if (u_walking.slot_pop) begin
        segments++;
        if (u_walking.head.is_syn) syns++;
        else acks++;
      end
      scrub_reads += int'(u_walking.scrub_issue);
      still_scrub_reads += int'(u_still.scrub_issue);
      walking_cycles += int'(u_walking.scrub_left != 9'd0);
      if (still_events[EV_HO_EXPIRED] | walking_events[EV_HO_EXPIRED]) begin
        expired++;
      end
      if (resolved_valid & scrub_in_flight) begin
        meetings++;
        set_meetings += int'(scrub_on_set);
      end

      if (mismatches != 0) begin
        $display("SCRUB DELAY FAIL");
        $fatal(1, "outputs differ");
      end
      if (cycle >= run_cycles) begin
        finish_run();
      end
    end
  end

  // Summary and the minimum activity for a pass
  task automatic finish_run();
    int unsigned problems;
    problems = 0;
    $display("SCRUB DELAY cycles %0d, segments decided %0d (%0d SYN, %0d ACK), scrub reads %0d, cycles with a walk under way %0d",
             run_cycles, segments, syns, acks, scrub_reads, walking_cycles);
    $display("SCRUB DELAY segments offered with a scrub in flight %0d, %0d of them on the scrub's set", meetings, set_meetings);
    if (segments < run_cycles / 20) begin
      $display("SCRUB DELAY too few segments decided: %0d", segments);
      problems++;
    end
    if (scrub_reads < run_cycles / 20) begin
      $display("SCRUB DELAY too few scrub reads: %0d", scrub_reads);
      problems++;
    end
    if (meetings < run_cycles / 1000) begin
      $display("SCRUB DELAY too few segments offered with a scrub in flight: %0d", meetings);
      problems++;
    end
    if (set_meetings < run_cycles / 10000) begin
      $display("SCRUB DELAY too few segments offered on the set of a scrub in flight: %0d", set_meetings);
      problems++;
    end
    if (still_scrub_reads != 0) begin
      $display("SCRUB DELAY the still instance made %0d scrub reads", still_scrub_reads);
      problems++;
    end
    if (expired != 0) begin
      $display("SCRUB DELAY %0d cycles with HO_EXPIRED, where no entry may expire", expired);
      problems++;
    end
    if (problems != 0) begin
      $display("SCRUB DELAY FAIL");
      $fatal(1, "run too thin or set up wrong");
    end
    $display("SCRUB DELAY PASS");
    $finish;
  endtask

endmodule

// Kit clock gate: a latch open while the clock is low, and an AND
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
