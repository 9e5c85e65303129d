module ctap_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // shift mode holds both the raw input and the output inactive, because scan flops drive the raw input
  assign clear_n = raw_reset_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n = stage2 | scan_mode;

endmodule
