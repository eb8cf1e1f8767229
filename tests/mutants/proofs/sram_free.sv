// SRAM with free read data
module mcd_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
  (* anyseq *) logic [63:0] free_data;
  assign read_data = free_data;
endmodule
