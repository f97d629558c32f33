// Trento-CSE: SYN-cookie connection-setup engine of one 100 GbE port.
// Segments flow from the parser through the dispatcher, one of the SipHash
// engines and the result stage into the half-open table, which hands SYN-ACK
// descriptors and context-init records to the hand-off builder. Registers sit
// in the core domain behind a request/acknowledge crossing from the AHB-Lite
// slave on the fabric clock.
module trento_cse
  import cse_pkg::*;
(
  // Clocks and resets
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,

  // Scan
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  // Segment input
  input  logic [SEG_DATA_W-1:0]    seg_tdata,
  input  logic [SEG_KEEP_W-1:0]    seg_tkeep,
  input  logic                     seg_tlast,
  input  logic [SEG_USER_W-1:0]    seg_tuser,
  input  logic                     seg_tvalid,
  output logic                     seg_tready,

  // SYN-ACK descriptors
  output logic [SYNACK_DATA_W-1:0] synack_tdata,
  output logic [SYNACK_KEEP_W-1:0] synack_tkeep,
  output logic                     synack_tlast,
  output logic                     synack_tvalid,
  input  logic                     synack_tready,

  // Context-init records
  output logic [CTX_DATA_W-1:0]    ctx_data,
  output logic                     ctx_valid,
  input  logic                     ctx_ready,

  // ID return
  input  logic [CONN_ID_W-1:0]     idret_id,
  input  logic                     idret_valid,
  output logic                     idret_ready,

  // AHB-Lite
  input  logic                     ahb_hsel,
  input  logic [AHB_ADDR_W-1:0]    ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [AHB_DATA_W-1:0]    ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [AHB_DATA_W-1:0]    ahb_hrdata,

  // Pass-through bus
  input  logic [PT_DATA_W-1:0]     pt_in_data,
  input  logic [PT_SIDE_W-1:0]     pt_in_side,
  output logic [PT_DATA_W-1:0]     pt_out_data,
  output logic [PT_SIDE_W-1:0]     pt_out_side
);

  // Chains are stitched by the flow, which drives these outputs from the
  // last flop of each chain.
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n_sync;
  logic fab_rst_n_sync;
  logic core_rst;
  logic fab_rst;

  cse_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  cse_sync #(.WIDTH(1)) u_fab_rst_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign fab_rst = ~fab_rst_n_sync;

  // Pass-through
  cse_passthru u_passthru (
    .clk         (core_clk),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side)
  );

  // Register file outputs
  logic [127:0]     key_current;
  logic [127:0]     key_previous;
  logic             key_current_valid;
  logic             key_previous_valid;
  logic [3:0]       ticks_since_commit;
  logic [31:0]      tick_count;
  logic [3:0]       max_age;
  logic [10:0]      flood_high;
  logic [10:0]      flood_low;
  logic [7:0][15:0] mss_table;

  // Status and events
  logic [10:0]           occupancy;
  logic                  flood;
  logic [13:0]           free_ids;
  logic                  init_done;
  logic                  alloc_fill_done;
  logic [NUM_EVENTS-1:0] parser_events;
  logic [NUM_EVENTS-1:0] dispatch_events;
  logic [NUM_EVENTS-1:0] result_events;
  logic [NUM_EVENTS-1:0] halfopen_events;
  logic [NUM_EVENTS-1:0] alloc_events;
  logic [NUM_EVENTS-1:0] handoff_events;
  logic [NUM_EVENTS-1:0] events;

  assign events = parser_events
                | dispatch_events
                | result_events
                | halfopen_events
                | alloc_events
                | handoff_events;

  // Header parser
  segment_t parsed_data;
  logic     parsed_valid;
  logic     parsed_ready;
  logic     parsed_ready_next;

  cse_parser u_parser (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .seg_tdata    (seg_tdata),
    .seg_tkeep    (seg_tkeep),
    .seg_tlast    (seg_tlast),
    .seg_tuser    (seg_tuser),
    .seg_tvalid   (seg_tvalid),
    .seg_tready   (seg_tready),
    .parsed_data  (parsed_data),
    .parsed_valid (parsed_valid),
    .parsed_ready      (parsed_ready),
    .parsed_ready_next (parsed_ready_next),
    .events            (parser_events)
  );

  // Dispatcher
  logic [NUM_ENGINES-1:0] engine_free;
  logic [NUM_ENGINES-1:0] engine_take;
  logic [NUM_ENGINES-1:0] engine_sample;
  logic [NUM_ENGINES-1:0] engine_load;
  logic [127:0]           load_key;
  logic [383:0]           load_message;
  logic [2:0]             load_words;
  segment_t               load_segment;
  logic [31:0]            load_cookie;

  cse_dispatch u_dispatch (
    .clk                (core_clk),
    .rst                (core_rst),
    .parsed_data        (parsed_data),
    .parsed_valid       (parsed_valid),
    .parsed_ready       (parsed_ready),
    .parsed_ready_next  (parsed_ready_next),
    .key_current        (key_current),
    .key_previous       (key_previous),
    .key_current_valid  (key_current_valid),
    .key_previous_valid (key_previous_valid),
    .ticks_since_commit (ticks_since_commit),
    .tick_count         (tick_count),
    .max_age            (max_age),
    .mss_table          (mss_table),
    .engine_free        (engine_free),
    .engine_take        (engine_take),
    .engine_sample      (engine_sample),
    .engine_load        (engine_load),
    .load_key           (load_key),
    .load_message       (load_message),
    .load_words         (load_words),
    .load_segment       (load_segment),
    .load_cookie        (load_cookie),
    .events             (dispatch_events)
  );

  // SipHash engines
  logic [NUM_ENGINES-1:0]        engine_done;
  logic [NUM_ENGINES-1:0][63:0]  engine_hash;
  logic [NUM_ENGINES-1:0][383:0] engine_message;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    cse_siphash u_siphash (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .sample       (engine_sample[engine]),
      .load         (engine_load[engine]),
      .load_key     (load_key),
      .load_message (load_message),
      .load_words   (load_words),
      .free         (engine_free[engine]),
      .done         (engine_done[engine]),
      .hash         (engine_hash[engine]),
      .message      (engine_message[engine]),
      .take         (engine_take[engine])
    );
  end

  // Result stage
  resolved_t resolved_data;
  logic      resolved_valid;
  logic      resolved_ready;

  cse_result u_result (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .engine_sample  (engine_sample),
    .load_segment   (load_segment),
    .load_cookie    (load_cookie),
    .mss_table      (mss_table),
    .engine_done    (engine_done),
    .engine_hash    (engine_hash),
    .engine_message (engine_message),
    .engine_take    (engine_take),
    .resolved_data  (resolved_data),
    .resolved_valid (resolved_valid),
    .resolved_ready (resolved_ready),
    .events         (result_events)
  );

  // Half-open table
  logic                 id_valid;
  logic [CONN_ID_W-1:0] id_value;
  logic                 id_take;
  resolved_t            handoff_segment;
  logic                 desc_valid;
  logic                 desc_ready;
  logic                 desc_stored;
  logic                 record_valid;
  logic                 record_ready;
  logic [CONN_ID_W-1:0] record_id;
  logic                 record_hit;
  logic [15:0]          record_mss;
  logic [3:0]           record_wscale;
  logic                 record_sack;
  logic                 record_timestamps;

  cse_halfopen u_halfopen (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .resolved_data     (resolved_data),
    .resolved_valid    (resolved_valid),
    .resolved_ready    (resolved_ready),
    .resolved_next     (|engine_take),
    .tick_count        (tick_count),
    .max_age           (max_age),
    .flood_high        (flood_high),
    .flood_low         (flood_low),
    .alloc_fill_done   (alloc_fill_done),
    .id_valid          (id_valid),
    .id_value          (id_value),
    .id_take           (id_take),
    .handoff_segment   (handoff_segment),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_stored       (desc_stored),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_id         (record_id),
    .record_hit        (record_hit),
    .record_mss        (record_mss),
    .record_wscale     (record_wscale),
    .record_sack       (record_sack),
    .record_timestamps (record_timestamps),
    .occupancy         (occupancy),
    .flood             (flood),
    .init_done         (init_done),
    .events            (halfopen_events)
  );

  // Context allocator
  cse_alloc u_alloc (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .id_valid    (id_valid),
    .id_value    (id_value),
    .id_take     (id_take),
    .idret_id    (idret_id),
    .idret_valid (idret_valid),
    .idret_ready (idret_ready),
    .init_done   (init_done),
    .fill_done   (alloc_fill_done),
    .free_ids    (free_ids),
    .events      (alloc_events)
  );

  // Hand-off builder
  cse_handoff u_handoff (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .handoff_segment   (handoff_segment),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_stored       (desc_stored),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_id         (record_id),
    .record_hit        (record_hit),
    .record_mss        (record_mss),
    .record_wscale     (record_wscale),
    .record_sack       (record_sack),
    .record_timestamps (record_timestamps),
    .synack_tdata      (synack_tdata),
    .synack_tkeep      (synack_tkeep),
    .synack_tlast      (synack_tlast),
    .synack_tvalid     (synack_tvalid),
    .synack_tready     (synack_tready),
    .ctx_data          (ctx_data),
    .ctx_valid         (ctx_valid),
    .ctx_ready         (ctx_ready),
    .events            (handoff_events)
  );

  // Register file and its crossing
  logic                  reg_req;
  logic [AHB_ADDR_W-3:0] reg_addr;
  logic                  reg_write;
  logic [AHB_DATA_W-1:0] reg_wdata;
  logic                  reg_ack;
  logic [AHB_DATA_W-1:0] reg_rdata;

  cse_regs u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_addr           (reg_addr),
    .reg_write          (reg_write),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .events             (events),
    .occupancy          (occupancy),
    .flood              (flood),
    .free_ids           (free_ids),
    .init_done          (init_done),
    .key_current        (key_current),
    .key_previous       (key_previous),
    .key_current_valid  (key_current_valid),
    .key_previous_valid (key_previous_valid),
    .ticks_since_commit (ticks_since_commit),
    .tick_count         (tick_count),
    .max_age            (max_age),
    .flood_high         (flood_high),
    .flood_low          (flood_low),
    .mss_table          (mss_table)
  );

  cse_ahb u_ahb (
    .clk           (fab_clk),
    .rst           (fab_rst),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

endmodule
