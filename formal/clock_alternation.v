// Core clock for formal runs, one edge at every solver step
module formal_clock_alternation (
  input clk
);

  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (started) begin
      assume (clk != $past(clk));
    end
  end

endmodule
