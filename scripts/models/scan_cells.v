// Zero-delay model of the kit's scan flop, for the scan shift simulation
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  // A non-blocking update, so that a flop clocked through more buffers than
  // the one before it still takes that flop's old output. The kit's
  // primitive model updates at once in Verilator, and a chain across two
  // branches of the clock tree then skips a place.
  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
