module ctap_time_spine (
  input  logic        clk,
  input  logic [63:0] time_bus,
  output logic [63:0] spine_time
);

  logic [63:0] input_register;

  always_ff @(posedge clk) begin
    input_register <= time_bus;
  end

  assign spine_time = input_register;

endmodule
