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

  // scan_out is judged in the scan flush below, not here. In a netlist it
  // carries each chain's last flop, which no reset clears.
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
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("FOUR-STATE checked %0d core and %0d fabric samples, ready %b/%b, %0d unknown samples, %0d unknown gate enables, %0d unknown registers",
             core_samples, fab_samples, seg_tready, idret_ready, unknown_samples, unknown_enables, unknown_registers);
    if (seg_tready !== 1'b1 || idret_ready !== 1'b1) begin
      failures = {failures, " the init sequence did not end,"};
    end else if (unknown_samples != 0 || unknown_enables != 0 || unknown_registers != 0) begin
      failures = {failures, " unknown after reset,"};
    end

    scan_flush();

    if (failures == "") begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL%s", failures);
    end
    $finish;
  end

endmodule
