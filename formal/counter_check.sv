// Event counter properties of cse_regs, bound into the unchanged RTL
//
// The formal runs start from a free state, with no reset in the first cycle,
// so every counter's start value is free. From reset, all ones takes 2^32
// events, far past any bounded search, and every 32-bit value is reachable
// from reset by counting, so a free start stands for the count after that
// many events. The proofs hold from every state, reachable or not. Every
// input but the clock, scan_en among them, is free at each solver step, which
// is half a clock cycle.
module cse_regs_counter_check
  import cse_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic [NUM_EVENTS-1:0] event_pulse,
  input logic [NUM_EVENTS-1:0] counter_clear,
  input logic [31:0]           counter [NUM_EVENTS]
);

  localparam logic [31:0] FULL = '1;

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  for (genvar i = 0; i < NUM_EVENTS; i++) begin : g_check
    logic       reached = 1'b0;
    logic [1:0] held_events = '0;
    logic       event_taken;

    assign event_taken = event_pulse[i] & ~rst & ~counter_clear[i];

    // Saturation reached by an event, then events taken while full
    always_ff @(posedge clk) begin
      if (counter[i] == FULL - 1 && event_taken) begin
        reached <= 1'b1;
      end
      if (counter[i] != FULL) begin
        held_events <= '0;
      end else if (reached && event_taken && held_events != 2'd3) begin
        held_events <= held_events + 1'b1;
      end
    end

    // Clear and reset win, a full counter stays full
    always_ff @(posedge clk) begin
      if (past_valid) begin
        if ($past(rst) || $past(counter_clear[i])) begin
          assert (counter[i] == '0);
        end else if ($past(counter[i]) == FULL) begin
          assert (counter[i] == FULL);
        end
      end
    end

    // Reached, held over two events, then cleared or reset
    always_ff @(posedge clk) begin
      if (past_valid) begin
        cover (reached && counter[i] == FULL);
        cover (held_events == 2'd2 && counter[i] == FULL);
        cover (held_events == 2'd2 && $past(counter_clear[i]) && !$past(rst) && counter[i] == '0);
        cover (held_events == 2'd2 && $past(rst) && counter[i] == '0);
      end
    end
  end

endmodule

bind cse_regs cse_regs_counter_check u_counter_check (
  .clk(clk),
  .rst(rst),
  .event_pulse(event_pulse),
  .counter_clear(counter_clear),
  .counter(counter)
);

bind cse_regs formal_clock_alternation u_clock_alternation (
  .clk(clk)
);
