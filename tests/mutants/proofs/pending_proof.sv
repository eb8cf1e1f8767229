// Chain store and sweep, read data of mutant 106
module pending_proof #(
  parameter logic [15:0] CHECKED_PHASES = 16'h00c4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   store_write_enable,
  input  logic [9:0]   store_write_address,
  input  logic [127:0] store_write_data,
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic         head_batch_end,
  input  logic         trap_ready
);
  logic        store_read_enable;
  logic [9:0]  store_read_address;
  logic [63:0] store_read_data;
  logic [63:0] mutant_data;
  logic [3:0]  phase;

  mcd_chain_store u_store (
    .clk, .reset, .scan_en, .store_write_enable, .store_write_address, .store_write_data,
    .store_read_enable, .store_read_address, .store_read_data, .mutant_data
  );

  mcd_sweep u_sweep (
    .clk, .reset, .scan_en, .head_valid, .head_ready (), .head_data, .head_batch_end,
    .store_read_enable, .store_read_address, .store_read_port (store_read_data),
    .free_read_data (64'd0), .trap_valid (), .trap_ready, .trap_data (), .batch_done (),
    .event_table_error (), .event_trapezoid (), .sweep_busy (), .phase_out (phase)
  );

  // Start from the reset
  logic reset_first = 1'b1;
  always_ff @(posedge clk) reset_first <= 1'b0;
  always_comb if (reset_first) assume (reset);

  // Compare in the checked phases
  always_comb begin
    if (!reset_first && CHECKED_PHASES[phase])
      read_equal: assert (store_read_data == mutant_data);
  end
endmodule
