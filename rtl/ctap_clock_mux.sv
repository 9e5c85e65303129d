module ctap_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  sky130_fd_sc_hd__mux2_4 mux (
    .A0(functional_clk),
    .A1(scan_clk),
    .S(scan_mode),
    .X(clk)
  );

endmodule
