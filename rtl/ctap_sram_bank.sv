module ctap_sram_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_row,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic [31:0] read_register;

  // port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0(clk),
    .csb0(~write_enable),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_row),
    .din0(write_data),
    .dout0(macro_dout0),
    .clk1(clk),
    .csb1(~read_enable),
    .addr1(read_row),
    .dout1(macro_dout1)
  );

  // read data arrives after the falling edge, one full cycle after the address
  always_ff @(posedge clk) begin
    read_register <= macro_dout1;
  end

  assign read_data = read_register;

endmodule
