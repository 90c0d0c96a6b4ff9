module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Neither stage has a reset because the reset synchronizer passes rst_n through this cell.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
