// One-port 128 x 64-bit memory. The chip enable is held low in test mode so
// that scan shift leaves the contents alone and the array draws no power.
module sgm_sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (enable & ~test_mode),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
