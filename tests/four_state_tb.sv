`timescale 1ns/1ps
// Four-state reset check of trento_cse, run by scripts/four_state_sim.py
module four_state_tb;
  import cse_pkg::*;

  localparam realtime CORE_HALF_NS = 0.4545;
  localparam realtime FAB_HALF_NS = 1.25;
  localparam realtime RESET_START_NS = 3.0;
  // The specification's minimum reset length
  localparam realtime RESET_NS = 40.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 2500;

  logic                     core_clk = 1'b0;
  logic                     fab_clk = 1'b0;
  logic                     core_rst_n;
  logic                     fab_rst_n;
  logic                     scan_en;
  wire  [7:0]               scan_in;
  logic [7:0]               scan_out;
  logic [SEG_DATA_W-1:0]    seg_tdata;
  logic [SEG_KEEP_W-1:0]    seg_tkeep;
  logic                     seg_tlast;
  logic [SEG_USER_W-1:0]    seg_tuser;
  logic                     seg_tvalid;
  logic                     seg_tready;
  logic [SYNACK_DATA_W-1:0] synack_tdata;
  logic [SYNACK_KEEP_W-1:0] synack_tkeep;
  logic                     synack_tlast;
  logic                     synack_tvalid;
  logic                     synack_tready;
  logic [CTX_DATA_W-1:0]    ctx_data;
  logic                     ctx_valid;
  logic                     ctx_ready;
  logic [CONN_ID_W-1:0]     idret_id;
  logic                     idret_valid;
  logic                     idret_ready;
  logic                     ahb_hsel;
  logic [AHB_ADDR_W-1:0]    ahb_haddr;
  logic [1:0]               ahb_htrans;
  logic                     ahb_hwrite;
  logic [2:0]               ahb_hsize;
  logic [AHB_DATA_W-1:0]    ahb_hwdata;
  logic                     ahb_hready;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic [AHB_DATA_W-1:0]    ahb_hrdata;
  logic [PT_DATA_W-1:0]     pt_in_data;
  logic [PT_SIDE_W-1:0]     pt_in_side;
  logic [PT_DATA_W-1:0]     pt_out_data;
  logic [PT_SIDE_W-1:0]     pt_out_side;

  trento_cse dut (.*);

  // Functional clocks first, scan shift at 100 MHz later
  realtime core_half_ns = CORE_HALF_NS;
  realtime fab_half_ns = FAB_HALF_NS;

  always #(core_half_ns) core_clk = ~core_clk;
  always #(fab_half_ns) fab_clk = ~fab_clk;

  // Read by the clock gate model
  logic gates_settled = 1'b0;
  int   unknown_enables = 0;

  // Pass-through input, known from the reset on
  logic driving = 1'b0;

  always @(posedge core_clk) begin
    if (driving) begin
      pt_in_data <= {16{$urandom}};
      pt_in_side <= {2{$urandom}};
    end
  end

  // Output checks, the first unknown of each output is printed
  localparam int OUTPUTS = 14;

  logic               checking = 1'b0;
  logic [OUTPUTS-1:0] unknown_seen = '0;
  int                 unknown_samples = 0;
  int                 core_samples = 0;
  int                 fab_samples = 0;

  task automatic look(input int index, input string group, input string name, input logic unknown);
    if (unknown) begin
      unknown_samples++;
      if (!unknown_seen[index]) begin
        $display("FOUR-STATE X %s output %s at %t", group, name, $realtime);
      end
      unknown_seen[index] = 1'b1;
    end
  endtask

  // Registers that a reset clears, listed by the script for the RTL alone
  int unknown_registers = 0;

`ifdef REGISTER_CHECKS
  task automatic look_register(input string name, input logic unknown);
    if (unknown) begin
      unknown_registers++;
      $display("FOUR-STATE X register %s at %t", name, $realtime);
    end
  endtask

  `include "four_state_registers.svh"
`endif

  // scan_out outside shift
  // scan_en stays low from the first reset to the flush, so from the end of
  // that reset on every scan_out bit must be known and 0, in the traffic below
  // and through a later reset of each domain alone. Without the scan_out gates
  // a bit carries its chain's last flop, which no reset need clear.
  localparam int PARTS = 5;

  logic    judging = 1'b0;
  int      part = 0;
  int      scan_out_samples = 0;
  int      scan_out_unknown [8];
  int      scan_out_high [8];
  int      part_samples [PARTS];
  int      part_unknown [PARTS];
  int      part_high [PARTS];
  realtime part_start [PARTS];
  realtime part_first [PARTS];
  realtime part_last [PARTS];

  // Parts of the run between the first release and the flush
  function automatic string part_name(input int index);
    case (index)
      0: return "after the reset of both domains";
      1: return "while core_rst_n is low";
      2: return "after the core reset";
      3: return "while fab_rst_n is low";
      default: return "after the fabric reset";
    endcase
  endfunction

  task automatic start_part(input int index);
    part = index;
    part_start[index] = $realtime;
  endtask

  task automatic look_scan_out();
    scan_out_samples++;
    if (part_samples[part] == 0) begin
      part_first[part] = $realtime;
    end
    part_samples[part]++;
    part_last[part] = $realtime;
    for (int chain = 0; chain < 8; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        if (scan_out_unknown[chain] == 0) begin
          $display("FOUR-STATE X functional output scan_out[%0d] with scan_en %b at %t", chain, scan_en, $realtime);
        end
        scan_out_unknown[chain]++;
        part_unknown[part]++;
      end else if (scan_out[chain] !== 1'b0) begin
        if (scan_out_high[chain] == 0) begin
          $display("FOUR-STATE WRONG functional output scan_out[%0d] is 1 with scan_en %b at %t", chain, scan_en, $realtime);
        end
        scan_out_high[chain]++;
        part_high[part]++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (judging) begin
      look_scan_out();
    end
  end

  always @(negedge fab_clk) begin
    if (judging) begin
      look_scan_out();
    end
  end

  // Traffic after the first checks
  // The segment source and the far ends of the SYN-ACK, context and ID return
  // ports are reset with the core domain, as the specification asks. Every
  // IPv4 SYN-ACK descriptor is answered with the ACK that its peer would send,
  // and the ID of every record goes back on the ID return port. These ends
  // sample the block's outputs at the falling edge and drive its inputs there,
  // so that no rising edge races with a cell model.
  localparam int TRAFFIC_CYCLES = 800;
  localparam int INIT_CYCLES = 3000;
  localparam int STOP_CYCLES = 500;
  localparam int IPV4_BYTES = 28;
  localparam logic [31:0] LOCAL_ADDRESS = 32'h0A00_0001;
  localparam logic [15:0] LOCAL_PORT = 16'd4791;
  localparam logic [7:0] TCP_SYN = 8'h02;
  localparam logic [7:0] TCP_ACK = 8'h10;

  logic                  traffic = 1'b0;
  logic                  ports_driven = 1'b0;
  logic                  seg_taken = 1'b0;
  logic                  idret_taken = 1'b0;
  logic [SEG_DATA_W-1:0] answers [$];
  logic [CONN_ID_W-1:0]  used_ids [$];
  int                    seg_beats [PARTS];
  int                    synack_beats [PARTS];
  int                    records [PARTS];
  int                    ids_returned [PARTS];

  // One beat of an IPv4 segment without options, header bytes in wire order from lane 0
  function automatic logic [SEG_DATA_W-1:0] ipv4_segment(input logic [31:0] peer, input logic [31:0] local_address,
                                                          input logic [15:0] peer_port, input logic [15:0] local_port,
                                                          input logic [31:0] sequence_number,
                                                          input logic [31:0] acknowledgement, input logic [7:0] flags);
    logic [8*IPV4_BYTES-1:0] header;
    logic [SEG_DATA_W-1:0]   beat;
    header = {peer, local_address, peer_port, local_port, sequence_number, acknowledgement, 8'h50, flags,
              16'hFFFF, 32'd0};
    beat = '0;
    for (int lane = 0; lane < IPV4_BYTES; lane++) begin
      beat[8*lane +: 8] = header[8*(IPV4_BYTES-1-lane) +: 8];
    end
    return beat;
  endfunction

  always @(negedge core_clk) begin
    if (ports_driven) begin
      if (core_rst_n !== 1'b1) begin
        seg_tvalid = 1'b0;
        idret_valid = 1'b0;
        synack_tready = 1'b0;
        ctx_ready = 1'b0;
        answers.delete();
        used_ids.delete();
      end else begin
        if (seg_tvalid !== 1'b1 || seg_taken) begin
          seg_tvalid = traffic;
          seg_tkeep = (SEG_KEEP_W'(1) << IPV4_BYTES) - 1;
          seg_tlast = 1'b1;
          seg_tuser = SEG_USER_W'(1) << SEG_USER_FIRST;
          if (answers.size() > 0) begin
            seg_tdata = answers.pop_front();
          end else begin
            seg_tdata = ipv4_segment($urandom, LOCAL_ADDRESS, $urandom, LOCAL_PORT, $urandom, 32'd0, TCP_SYN);
          end
        end
        if (idret_valid !== 1'b1 || idret_taken) begin
          idret_valid = traffic && used_ids.size() > 0;
          if (idret_valid) begin
            idret_id = used_ids.pop_front();
          end
        end
        synack_tready = $urandom_range(3) != 0;
        ctx_ready = $urandom_range(3) != 0;
      end

      // Transfers at the next rising edge
      seg_taken = seg_tvalid === 1'b1 && seg_tready === 1'b1;
      idret_taken = idret_valid === 1'b1 && idret_ready === 1'b1;
      seg_beats[part] += seg_taken;
      ids_returned[part] += idret_taken;
      if (synack_tvalid === 1'b1 && synack_tready === 1'b1) begin
        synack_beats[part]++;
        if (traffic && synack_tdata[7:0] === DESC_FIRST_IPV4 && !$isunknown(synack_tdata)) begin
          answers.push_back(ipv4_segment(synack_tdata[159:128], synack_tdata[191:160], synack_tdata[207:192],
                                         synack_tdata[223:208], synack_tdata[95:64], synack_tdata[63:32] + 32'd1,
                                         TCP_ACK));
        end
      end
      if (ctx_valid === 1'b1 && ctx_ready === 1'b1) begin
        records[part]++;
        if (!$isunknown(ctx_data[CONN_ID_W-1:0])) begin
          used_ids.push_back(ctx_data[CONN_ID_W-1:0]);
        end
      end
    end
  end

  // Register traffic
  // The AHB master is reset with the fabric domain. It starts no access while
  // fab_rst_n is low, nor in the two cycles after it rises that the block
  // still spends in reset, and an access in flight ends when the reset raises
  // ahb_hreadyout. It drives at the rising edge, as the pass-through source
  // does, and samples at the falling edge. Each round programs a key when none
  // is valid or armed, so that SYNs are answered, and then reads the status and
  // counters.
  localparam int AHB_WAIT_CYCLES = 100;
  localparam logic [AHB_ADDR_W-1:0] STATUS_ADDRESS = 10'h004;
  localparam logic [AHB_ADDR_W-1:0] TICK_PERIOD_ADDRESS = 10'h008;
  localparam logic [AHB_ADDR_W-1:0] KEY_STAGE_ADDRESS = 10'h030;
  localparam logic [AHB_ADDR_W-1:0] KEY_COMMIT_ADDRESS = 10'h040;
  localparam int READS = 7;
  // CONN_OPEN, SYNACK_SENT, SEG_SYN, FREE_IDS, OCCUPANCY, TICK_COUNT and ID
  localparam logic [READS*AHB_ADDR_W-1:0] READ_ADDRESSES = {10'h138, 10'h120, 10'h100, 10'h020, 10'h01C, 10'h00C,
                                                            10'h000};

  int   fab_awake = 0;
  logic ahb_busy = 1'b0;
  int   register_okay [PARTS];
  int   register_error [PARTS];
  int   register_cut [PARTS];
  int   register_stalls = 0;

  always @(negedge fab_clk) begin
    fab_awake = fab_rst_n === 1'b1 ? fab_awake + 1 : 0;
  end

  always @(ahb_hreadyout or ports_driven) begin
    if (ports_driven) begin
      ahb_hready = ahb_hreadyout;
    end
  end

  task automatic ahb_access(input logic write, input logic [AHB_ADDR_W-1:0] address,
                            input logic [AHB_DATA_W-1:0] data, output logic okay,
                            output logic [AHB_DATA_W-1:0] read_data);
    int waited;
    okay = 1'b0;
    read_data = 'x;
    if (traffic) begin
      ahb_busy = 1'b1;
      @(posedge fab_clk);
      while (fab_awake < 3) begin
        @(posedge fab_clk);
      end

      // Address phase, then the data phase up to the first edge with hready high
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address;
      ahb_hwrite <= write;
      ahb_hsize <= 3'd2;
      @(posedge fab_clk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= write ? data : $urandom;
      waited = 0;
      do begin
        @(negedge fab_clk);
        waited++;
      end while (ahb_hready !== 1'b1 && waited < AHB_WAIT_CYCLES);

      if (ahb_hready !== 1'b1) begin
        register_stalls++;
      end else if (fab_awake < 3) begin
        register_cut[part]++;
      end else begin
        okay = ahb_hresp === 1'b0;
        read_data = ahb_hrdata;
        register_okay[part] += okay;
        register_error[part] += ahb_hresp === 1'b1;
      end
      ahb_busy = 1'b0;
    end
  endtask

  task automatic register_round();
    logic                  okay;
    logic [AHB_DATA_W-1:0] data;
    ahb_access(1'b0, STATUS_ADDRESS, '0, okay, data);
    if (okay && data[2] === 1'b0 && data[4] === 1'b0) begin
      ahb_access(1'b1, TICK_PERIOD_ADDRESS, 32'd1, okay, data);
      for (int word = 0; word < 4; word++) begin
        ahb_access(1'b1, KEY_STAGE_ADDRESS + 4 * word, $urandom, okay, data);
      end
      ahb_access(1'b1, KEY_COMMIT_ADDRESS, 32'd1, okay, data);
    end
    for (int index = 0; index < READS; index++) begin
      ahb_access(1'b0, READ_ADDRESSES[AHB_ADDR_W*index +: AHB_ADDR_W], '0, okay, data);
    end
  endtask

  always begin
    wait (traffic === 1'b1);
    register_round();
  end

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      look(0, "control", "seg_tready", $isunknown(seg_tready));
      look(1, "control", "synack_tvalid", $isunknown(synack_tvalid));
      look(2, "control", "synack_tlast", $isunknown(synack_tlast));
      look(3, "control", "ctx_valid", $isunknown(ctx_valid));
      look(4, "control", "idret_ready", $isunknown(idret_ready));
      look(6, "data", "synack_tdata", $isunknown(synack_tdata));
      look(7, "data", "synack_tkeep", $isunknown(synack_tkeep));
      look(8, "data", "ctx_data", $isunknown(ctx_data));
      look(9, "data", "pt_out_data", $isunknown(pt_out_data));
      look(10, "data", "pt_out_side", $isunknown(pt_out_side));
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fab_samples++;
      look(11, "control", "ahb_hreadyout", $isunknown(ahb_hreadyout));
      look(12, "control", "ahb_hresp", $isunknown(ahb_hresp));
      look(13, "data", "ahb_hrdata", $isunknown(ahb_hrdata));
    end
  end

  // Scan flush
  // Both clocks drop to 100 MHz with scan_en high. Each chain is filled twice,
  // with one value and then its complement, for the longest chain and a margin.
  // Once a chain's own length has passed, scan_out must be known and equal to
  // the value shifted in, complemented where the chain report says so. The
  // script writes the chain lengths and polarities, or for the RTL, whose
  // scan_out is a tie, the tie value with no length.
  localparam realtime SHIFT_HALF_NS = 5.0;
  localparam logic [7:0] FLUSH_VALUE = 8'b1010_0101;
  localparam logic [7:0] CORE_CHAINS = 8'b0111_1111;

  `include "four_state_scan.svh"

  int   scan_samples [8];
  int   scan_unknown [8];
  int   scan_wrong [8];
  int   unknown_scan_in = -1;
  logic [7:0] core_scan_in;
  logic [7:0] fab_scan_in;

  string failures = "";

  assign scan_in = (core_scan_in & CORE_CHAINS) | (fab_scan_in & ~CORE_CHAINS);

  function automatic logic expected_out(input int chain, input logic value);
    return SCAN_TIED ? SCAN_TIE_VALUE[chain] : value ^ SCAN_OUT_INVERTED[chain];
  endfunction

  task automatic flush_domain(input bit fabric);
    logic [7:0] chains;
    logic [7:0] value;
    logic       wanted;

    chains = fabric ? ~CORE_CHAINS : CORE_CHAINS;
    for (int phase = 0; phase < 2; phase++) begin
      value = phase ? ~FLUSH_VALUE : FLUSH_VALUE;
      for (int cycle = 0; cycle < SCAN_FLUSH_CYCLES; cycle++) begin
        if (fabric) begin
          @(negedge fab_clk);
        end else begin
          @(negedge core_clk);
        end

        // cycle rising edges have shifted value in so far
        for (int chain = 0; chain < 8; chain++) begin
          if (chains[chain] && cycle >= SCAN_LENGTH[16*chain +: 16]) begin
            wanted = expected_out(chain, value[chain]);
            scan_samples[chain]++;
            if ($isunknown(scan_out[chain])) begin
              if (scan_unknown[chain] == 0) begin
                $display("FOUR-STATE X scan output scan_out[%0d] at flush cycle %0d of pass %0d, %t", chain, cycle, phase, $realtime);
              end
              scan_unknown[chain]++;
            end else if (scan_out[chain] !== wanted) begin
              if (scan_wrong[chain] == 0) begin
                $display("FOUR-STATE WRONG scan output scan_out[%0d] is %b, not %b, at flush cycle %0d of pass %0d, %t",
                         chain, scan_out[chain], wanted, cycle, phase, $realtime);
              end
              scan_wrong[chain]++;
            end
          end
        end

        for (int chain = 0; chain < 8; chain++) begin
          if (chains[chain]) begin
            if (fabric) begin
              fab_scan_in[chain] = chain == unknown_scan_in ? 1'bx : value[chain];
            end else begin
              core_scan_in[chain] = chain == unknown_scan_in ? 1'bx : value[chain];
            end
          end
        end
      end
    end
  endtask

  task automatic scan_flush();
    if ($value$plusargs("unknown_scan_in=%d", unknown_scan_in)) begin
      $display("FOUR-STATE scan_in[%0d] driven unknown in the flush", unknown_scan_in);
    end
    core_half_ns = SHIFT_HALF_NS;
    fab_half_ns = SHIFT_HALF_NS;
    core_scan_in = FLUSH_VALUE;
    fab_scan_in = FLUSH_VALUE;
    scan_en = 1'b1;
    fork
      flush_domain(1'b0);
      flush_domain(1'b1);
    join

    for (int chain = 0; chain < 8; chain++) begin
      $display("FOUR-STATE scan chain %0d: %0d of %0d flush cycles judged in each of 2 passes, %0d unknown, %0d wrong, %s",
               chain, scan_samples[chain] / 2, SCAN_FLUSH_CYCLES, scan_unknown[chain], scan_wrong[chain],
               SCAN_TIED ? $sformatf("tie %b", SCAN_TIE_VALUE[chain])
                         : $sformatf("length %0d, out inverted %b", SCAN_LENGTH[16*chain +: 16], SCAN_OUT_INVERTED[chain]));
      if (scan_samples[chain] == 0) begin
        failures = {failures, $sformatf(" scan_out[%0d] never judged,", chain)};
      end else if (scan_unknown[chain] != 0 || scan_wrong[chain] != 0) begin
        failures = {failures, $sformatf(" scan_out[%0d],", chain)};
      end
    end
  endtask

  // Array elements are copied before %t, which prints a real array element truncated
  task automatic show_reset(input string pin, input int index);
    realtime low;
    realtime high;
    low = part_start[index];
    high = part_start[index + 1];
    $display("FOUR-STATE %s low alone from %t to %t", pin, low, high);
  endtask

  // Both readies must rise again once the init sequence after the core reset is done
  task automatic wait_init();
    bit seg_ready_seen = 1'b0;
    bit idret_ready_seen = 1'b0;
    int waited = 0;
    while (!(seg_ready_seen && idret_ready_seen) && waited < INIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
      seg_ready_seen |= seg_tready === 1'b1;
      idret_ready_seen |= idret_ready === 1'b1;
    end
    $display("FOUR-STATE ready %b/%b %0d cycles after the core reset", seg_ready_seen, idret_ready_seen, waited);
    if (!(seg_ready_seen && idret_ready_seen)) begin
      failures = {failures, " the init sequence after the core reset did not end,"};
    end
  endtask

  // New beats and accesses stop, and those under way end
  task automatic stop_traffic();
    int waited = 0;
    traffic = 1'b0;
    while ((seg_tvalid === 1'b1 || idret_valid === 1'b1 || ahb_busy) && waited < STOP_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (seg_tvalid === 1'b1 || idret_valid === 1'b1 || ahb_busy) begin
      failures = {failures, " the traffic did not stop,"};
    end
    @(negedge core_clk);
    ports_driven = 1'b0;
    seg_tvalid = 1'b0;
    idret_valid = 1'b0;
    synack_tready = 1'b0;
    ctx_ready = 1'b0;
    ahb_hready = 1'b1;
  endtask

  // Every part must be judged from its first cycle, and must have carried traffic
  task automatic report_parts();
    bit      busy;
    realtime first;
    realtime last;
    for (int index = 0; index < PARTS; index++) begin
      first = part_first[index];
      last = part_last[index];
      $display("FOUR-STATE scan_out with scan_en low %s: %0d samples from %t to %t, %0d unknown, %0d at 1",
               part_name(index), part_samples[index], first, last, part_unknown[index], part_high[index]);
      if (part_samples[index] == 0 || part_first[index] - part_start[index] > 2 * CORE_HALF_NS) begin
        failures = {failures, $sformatf(" scan_out not judged from the first cycle %s,", part_name(index))};
      end
    end
    for (int index = 0; index < PARTS; index++) begin
      $display("FOUR-STATE traffic %s: %0d segment beats, %0d SYN-ACK beats, %0d records, %0d IDs returned, %0d register accesses with OKAY, %0d with ERROR and %0d cut off by the fabric reset",
               part_name(index), seg_beats[index], synack_beats[index], records[index], ids_returned[index],
               register_okay[index], register_error[index], register_cut[index]);
      case (index)
        1: busy = register_okay[index] + register_error[index] > 0;
        3: busy = seg_beats[index] > 0;
        default: busy = seg_beats[index] > 0 && synack_beats[index] > 0 && records[index] > 0
                        && ids_returned[index] > 0 && register_okay[index] > 0;
      endcase
      if (!busy) begin
        failures = {failures, $sformatf(" too little traffic %s,", part_name(index))};
      end
    end
    if (register_stalls != 0) begin
      $display("FOUR-STATE %0d register accesses without ahb_hreadyout", register_stalls);
      failures = {failures, " register accesses stalled,"};
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Every input and every flop starts unknown
    core_rst_n = 1'bx;
    fab_rst_n = 1'bx;
    scan_en = 1'bx;
    core_scan_in = 'x;
    fab_scan_in = 'x;
    seg_tdata = 'x;
    seg_tkeep = 'x;
    seg_tlast = 1'bx;
    seg_tuser = 'x;
    seg_tvalid = 1'bx;
    synack_tready = 1'bx;
    ctx_ready = 1'bx;
    idret_id = 'x;
    idret_valid = 1'bx;
    ahb_hsel = 1'bx;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'bx;
    pt_in_data = 'x;
    pt_in_side = 'x;

    // Both resets for the minimum length. The neighbours are reset with
    // the core domain, so their handshakes go idle, and their data stays
    // unknown throughout.
    #(RESET_START_NS);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_en = 1'b0;
    seg_tvalid = 1'b0;
    synack_tready = 1'b0;
    ctx_ready = 1'b0;
    idret_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    driving = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    gates_settled = 1'b1;

    #(RESET_START_NS + RESET_NS - $realtime);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("FOUR-STATE resets released at %t after %t", $realtime, RESET_NS);
`ifdef REGISTER_CHECKS
    check_registers();
    $display("FOUR-STATE checked %0d registers that a reset clears", CHECKED_REGISTERS);
`endif

    // Past the init sequence, so both readies have risen
    checking = 1'b1;
    judging = 1'b1;
    start_part(0);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("FOUR-STATE checked %0d core and %0d fabric samples, ready %b/%b, %0d unknown samples, %0d unknown gate enables, %0d unknown registers",
             core_samples, fab_samples, seg_tready, idret_ready, unknown_samples, unknown_enables, unknown_registers);
    if (seg_tready !== 1'b1 || idret_ready !== 1'b1) begin
      failures = {failures, " the init sequence did not end,"};
    end else if (unknown_samples != 0 || unknown_enables != 0 || unknown_registers != 0) begin
      failures = {failures, " unknown after reset,"};
    end

    // Traffic, then a reset of the core domain alone and one of the fabric
    // domain alone in it, each at the minimum length
    ports_driven = 1'b1;
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    @(posedge core_clk);
    #(0.6 * CORE_HALF_NS);
    core_rst_n = 1'b0;
    start_part(1);
    #(RESET_NS);
    core_rst_n = 1'b1;
    start_part(2);
    show_reset("core_rst_n", 1);
    wait_init();
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    @(posedge fab_clk);
    #(0.6 * FAB_HALF_NS);
    fab_rst_n = 1'b0;
    start_part(3);
    #(RESET_NS);
    fab_rst_n = 1'b1;
    start_part(4);
    show_reset("fab_rst_n", 3);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    stop_traffic();
    judging = 1'b0;

    for (int chain = 0; chain < 8; chain++) begin
      $display("FOUR-STATE scan_out[%0d] with scan_en low: %0d samples, %0d unknown, %0d at 1",
               chain, scan_out_samples, scan_out_unknown[chain], scan_out_high[chain]);
      if (scan_out_samples == 0) begin
        failures = {failures, $sformatf(" scan_out[%0d] not judged outside shift,", chain)};
      end else if (scan_out_unknown[chain] != 0 || scan_out_high[chain] != 0) begin
        failures = {failures, $sformatf(" scan_out[%0d] not 0 outside shift,", chain)};
      end
    end
    report_parts();

    scan_flush();

    if (failures == "") begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL%s", failures);
    end
    $finish;
  end

endmodule
