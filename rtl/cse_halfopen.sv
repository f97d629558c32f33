// Half-open table.
// Each resolved segment reads its set in all four ways, compares fingerprints
// and ages in the read data's cycle, and in the next cycle stores a SYN, or
// takes an ID and invalidates the hit of an ACK, while the hand-off builder
// receives the descriptor or record request. A read of a set waits while an
// earlier operation on that set has not made its write, and a scrubber retires
// expired entries in idle table cycles. After reset the ways are cleared.
module cse_halfopen
  import cse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Result stage
  input  resolved_t                resolved_data,
  input  logic                     resolved_valid,
  output logic                     resolved_ready,
  input  logic                     resolved_next,

  // Register file
  input  logic [31:0]              tick_count,
  input  logic [3:0]               max_age,
  input  logic [10:0]              flood_high,
  input  logic [10:0]              flood_low,

  // Allocator
  input  logic                     alloc_fill_done,
  input  logic                     id_valid,
  input  logic [CONN_ID_W-1:0]     id_value,
  output logic                     id_take,

  // Hand-off builder
  output resolved_t                handoff_segment,
  output logic                     desc_valid,
  input  logic                     desc_ready,
  output logic                     desc_stored,
  output logic                     record_valid,
  input  logic                     record_ready,
  output logic [CONN_ID_W-1:0]     record_id,
  output logic                     record_hit,
  output logic [15:0]              record_mss,
  output logic [3:0]               record_wscale,
  output logic                     record_sack,
  output logic                     record_timestamps,

  // Status
  output logic [10:0]              occupancy,
  output logic                     flood,
  output logic                     init_done,
  output logic [NUM_EVENTS-1:0]    events
);

  localparam logic [15:0] DEFAULT_MSS = 16'd536;

  // What the compare cycle hands to the decision stage
  typedef struct packed {
    logic                scrub;
    logic                is_syn;
    logic [HO_SET_W-1:0] set;
    logic [HO_WAYS-1:0]  hit;
    logic [HO_WAYS-1:0]  live;
    logic [HO_WAYS-1:0]  expired;
    logic [15:0]         mss;
    logic [3:0]          wscale;
    logic                sack_ok;
    logic                ts_present;
  } decision_t;

  // Init sequencer
  logic                clearing;
  logic [HO_SET_W-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_set <= '0;
      init_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_set <= clear_set + 1'b1;
        clearing <= clear_set != {HO_SET_W{1'b1}};
      end
      init_done <= ~clearing & alloc_fill_done;
    end
  end

  // Segment slots.
  // A segment stays in its slot from the transfer until its decision, so the
  // two slots cover the read, compare and decision of two segments.
  resolved_t  slot [2];
  logic       slot_write;
  logic       slot_read;
  logic       slot_issue;
  logic [1:0] slot_count;
  logic [1:0] slot_waiting;
  logic       accept;
  logic       slot_pop;
  logic       segment_issue;

  assign accept = resolved_valid & resolved_ready;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic      slot_clk;
    resolved_t data;

    cse_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (accept & (slot_write == 1'(s))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= resolved_data;
    end

    assign slot[s] = data;
  end

  logic [1:0] slot_count_next;

  assign slot_count_next = slot_count + 2'(accept) - 2'(slot_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      slot_issue <= 1'b0;
      slot_count <= '0;
      slot_waiting <= '0;
      resolved_ready <= 1'b0;
    end else begin
      slot_write <= slot_write ^ accept;
      slot_read <= slot_read ^ slot_pop;
      slot_issue <= slot_issue ^ segment_issue;
      slot_count <= slot_count_next;
      slot_waiting <= slot_waiting + 2'(accept) - 2'(segment_issue);
      resolved_ready <= init_done & (slot_count_next != 2'd2);
    end
  end

  assign handoff_segment = slot[slot_read];

  // Compare stage and decision queue
  logic                     compare_valid;
  logic                     compare_scrub;
  logic                     compare_syn;
  logic [HO_SET_W-1:0]      compare_set;
  logic [FINGERPRINT_W-1:0] compare_fingerprint;

  decision_t  head;
  decision_t  behind;
  logic [1:0] decision_valid;
  logic [1:0] decision_count;
  logic       fire;

  assign decision_count = 2'(decision_valid[0]) + 2'(decision_valid[1]);

  // Scrubber state
  logic [HO_SET_W-1:0] scrub_set;
  logic [8:0]          scrub_left;

  // Read issue.
  // A read may go when no write uses the ways, when the decision queue will
  // have room for its result, and when no operation still in the compare
  // cycle or the queue holds the same set.
  //
  // A scrub holds its set for two cycles after its read and may write in the
  // second, so it only issues when no segment can meet it there: none waits
  // in the slots, none is offered or being resolved (resolved_next), and none
  // sits in the compare cycle or the queue, where a stalled one would keep the
  // scrub ahead of the segments behind it.
  logic                table_write;
  logic                read_ready;
  logic                read_issue;
  logic                scrub_issue;
  // Only the class, set and fingerprint of the next segment are read here
  /* verilator lint_off UNUSEDSIGNAL */
  resolved_t           issue_segment;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HO_SET_W-1:0] read_set;
  logic                set_pending;
  logic                queue_room;
  logic                segment_near;

  assign issue_segment = slot[slot_issue];
  assign read_set = (slot_waiting != 2'd0) ? issue_segment.set : scrub_set;
  assign set_pending = (compare_valid & (compare_set == read_set))
                     | (decision_valid[0] & (head.set == read_set))
                     | (decision_valid[1] & (behind.set == read_set));
  assign queue_room = (decision_count + 2'(compare_valid) - 2'(fire)) <= 2'd1;
  assign read_ready = ~clearing & queue_room & ~table_write & ~set_pending;
  assign segment_near = resolved_valid | resolved_next
                      | (compare_valid & ~compare_scrub)
                      | (decision_valid[0] & ~head.scrub & ~fire)
                      | (decision_valid[1] & ~behind.scrub);
  assign segment_issue = read_ready & (slot_waiting != 2'd0);
  assign scrub_issue = read_ready & (slot_waiting == 2'd0) & (scrub_left != 9'd0) & ~segment_near;
  assign read_issue = segment_issue | scrub_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    compare_scrub <= scrub_issue;
    compare_syn <= issue_segment.is_syn;
    compare_set <= read_set;
    compare_fingerprint <= issue_segment.fingerprint;
  end

  // Way compare in the read data's cycle
  logic [HO_ENTRY_W-1:0] way_rdata [HO_WAYS];
  ho_entry_t [HO_WAYS-1:0] way_entry;
  logic [HO_WAYS-1:0]    way_match;
  logic [HO_WAYS-1:0]    way_old;
  logic [HO_WAYS-1:0]    way_valid;
  logic [HO_WAYS-1:0]    hit_way;
  decision_t             compared;

  always_comb begin
    for (int w = 0; w < HO_WAYS; w++) begin
      way_entry[w] = ho_entry_t'(way_rdata[w]);
      way_valid[w] = way_entry[w].valid;
      way_old[w] = (tick_count - way_entry[w].tick) > 32'(max_age);
      way_match[w] = way_entry[w].valid & (way_entry[w].fingerprint == compare_fingerprint);
    end
    hit_way = way_match & (~way_match + 1'b1);

    compared = '0;
    compared.scrub = compare_scrub;
    compared.is_syn = compare_syn;
    compared.set = compare_set;
    compared.hit = hit_way;
    compared.live = way_valid & ~way_old;
    compared.expired = way_valid & way_old;
    for (int w = 0; w < HO_WAYS; w++) begin
      if (hit_way[w]) begin
        compared.mss = compared.mss | way_entry[w].mss;
        compared.wscale = compared.wscale | way_entry[w].wscale;
        compared.sack_ok = compared.sack_ok | way_entry[w].sack_ok;
        compared.ts_present = compared.ts_present | way_entry[w].ts_present;
      end
    end
  end

  // Decision queue, two entries
  always_ff @(posedge clk) begin
    if (fire | ~decision_valid[0]) begin
      head <= (fire & decision_valid[1]) ? behind : compared;
    end
    if (fire | ~decision_valid[1]) begin
      behind <= compared;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= '0;
    end else if (fire) begin
      decision_valid[0] <= decision_valid[1] | compare_valid;
      decision_valid[1] <= decision_valid[1] & compare_valid;
    end else begin
      decision_valid[0] <= decision_valid[0] | compare_valid;
      decision_valid[1] <= decision_valid[1] | (decision_valid[0] & compare_valid);
    end
  end

  // Decision.
  // A SYN takes the lowest way that is invalid or expired. An ACK that finds
  // no free ID is dropped at once and leaves its entry, so running out of IDs
  // never stalls the table. The scrubber invalidates every expired way of its
  // set in one write.
  logic               head_syn;
  logic               head_ack;
  logic               head_hit;
  logic [HO_WAYS-1:0] free_way;
  logic [HO_WAYS-1:0] insert_way;
  logic               set_full;
  logic               store;
  logic               takes_expired;
  logic               retire;
  logic               invalidate;
  logic [HO_WAYS-1:0] write_way;

  assign head_syn = ~head.scrub & head.is_syn;
  assign head_ack = ~head.scrub & ~head.is_syn;
  assign head_hit = |head.hit;
  assign free_way = ~head.live;
  assign insert_way = free_way & (~free_way + 1'b1);
  assign set_full = ~|free_way;
  assign store = head_syn & ~flood & ~set_full;
  assign takes_expired = |(insert_way & head.expired);
  assign retire = head.scrub & |head.expired;
  assign invalidate = head_ack & head_hit & id_valid;

  assign fire = decision_valid[0]
              & (head.scrub | (head.is_syn ? desc_ready : (record_ready | ~id_valid)));
  assign slot_pop = fire & ~head.scrub;

  always_comb begin
    write_way = '0;
    if (fire) begin
      if (store) begin
        write_way = insert_way;
      end else if (invalidate) begin
        write_way = head.hit;
      end else if (retire) begin
        write_way = head.expired;
      end
    end
  end

  assign table_write = |write_way;

  // Hand-off requests
  assign desc_valid = decision_valid[0] & head_syn;
  assign desc_stored = store;
  assign record_valid = decision_valid[0] & head_ack & id_valid;
  assign record_id = id_value;
  assign record_hit = head_hit;
  assign record_mss = head_hit ? head.mss : handoff_segment.table_mss;
  assign record_wscale = head_hit ? head.wscale : handoff_segment.cookie[24:21];
  assign record_sack = head_hit & head.sack_ok;
  assign record_timestamps = head_hit & head.ts_present;
  assign id_take = record_valid & record_ready;

  // Occupancy and flood state.
  // Flood follows every decision in the next cycle, so the next SYN decided
  // sees the occupancy that the one before it left.
  logic [2:0]  retired;
  logic        occupancy_up;
  logic [2:0]  occupancy_down;
  logic [10:0] occupancy_next;

  assign retired = 3'(head.expired[0]) + 3'(head.expired[1]) + 3'(head.expired[2]) + 3'(head.expired[3]);
  assign occupancy_up = fire & store & ~takes_expired;
  assign occupancy_down = fire ? (invalidate ? 3'd1 : (head.scrub ? retired : 3'd0)) : 3'd0;
  assign occupancy_next = occupancy + 11'(occupancy_up) - 11'(occupancy_down);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      flood <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      flood <= (occupancy_next >= flood_high) | (flood & (occupancy_next > flood_low));
    end
  end

  // Expired entries.
  // A scrub can retire four entries at once, but the counter takes one event
  // a cycle, so the events wait in a backlog that covers the whole table.
  logic [10:0] expired_backlog;
  logic [10:0] expired_pending;
  logic [2:0]  expired_now;
  logic        expired_event;

  assign expired_now = head.scrub ? retired : 3'(store & takes_expired);
  assign expired_pending = expired_backlog + (fire ? 11'(expired_now) : 11'd0);
  assign expired_event = expired_pending != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      expired_backlog <= '0;
    end else begin
      expired_backlog <= expired_pending - 11'(expired_event);
    end
  end

  // Scrubber.
  // Entries only expire when the tick count moves, so each tick starts one
  // walk over all 256 sets from wherever the last walk stopped.
  logic tick_parity;
  logic scrub_step;

  assign scrub_step = fire & head.scrub;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_parity <= 1'b0;
      scrub_set <= '0;
      scrub_left <= '0;
    end else begin
      tick_parity <= tick_count[0];
      scrub_set <= scrub_set + HO_SET_W'(scrub_step);
      if (tick_parity != tick_count[0]) begin
        scrub_left <= 9'(HO_SETS);
      end else begin
        scrub_left <= scrub_left - 9'(scrub_step);
      end
    end
  end

  // Ways
  ho_entry_t             new_entry;
  logic [HO_ENTRY_W-1:0] way_wdata;
  logic [HO_SET_W-1:0]   way_addr;

  always_comb begin
    new_entry = '0;
    new_entry.valid = 1'b1;
    new_entry.fingerprint = handoff_segment.fingerprint;
    new_entry.tick = handoff_segment.tick;
    new_entry.mss = handoff_segment.seg.mss_present ? handoff_segment.seg.mss : DEFAULT_MSS;
    new_entry.wscale = handoff_segment.seg.wscale;
    new_entry.sack_ok = handoff_segment.seg.sack_ok;
    new_entry.ts_present = handoff_segment.seg.ts_present;
    new_entry.ts_val = handoff_segment.seg.ts_val;
  end

  assign way_wdata = (fire & store) ? HO_ENTRY_W'(new_entry) : '0;

  always_comb begin
    if (clearing) begin
      way_addr = clear_set;
    end else if (table_write) begin
      way_addr = head.set;
    end else begin
      way_addr = read_set;
    end
  end

  for (genvar w = 0; w < HO_WAYS; w++) begin : g_way
    cse_sram_256x128 u_way (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (clearing | read_issue | write_way[w]),
      .we     (clearing | write_way[w]),
      .addr   (way_addr),
      .wdata  (way_wdata),
      .rdata  (way_rdata[w])
    );
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EV_HO_INSERT] <= fire & store;
      events[EV_HO_SET_FULL] <= fire & head_syn & ~flood & set_full;
      events[EV_HO_FLOOD_SKIP] <= fire & head_syn & flood;
      events[EV_HO_EXPIRED] <= expired_event;
      events[EV_HO_HIT] <= fire & head_ack & head_hit;
      events[EV_DROP_NO_ID] <= fire & head_ack & ~id_valid;
    end
  end

endmodule
