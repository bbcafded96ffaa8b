// -----------------------------------------------------------------------------
// kr_sync2.sv  Two-stage synchronizer
// -----------------------------------------------------------------------------

module kr_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // No reset: the input is the asynchronous reset itself
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
