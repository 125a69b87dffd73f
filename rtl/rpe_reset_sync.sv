// Reset synchronizer that asserts and releases on the domain's own clock edge.
module rpe_reset_sync #(
  parameter int SYNC_STAGES = 2,
  parameter int HOLD_STAGES = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic early_n,
  output logic rst_n_out
);

  localparam int STAGES = SYNC_STAGES + HOLD_STAGES;

  logic [STAGES-1:0] chain;

  // The chain has no reset of its own: the raw reset is its data, so that assertion is
  // also taken on a clock edge and the logic behind it never sees an untimed edge.
  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_n_in};
  end

  // SCAN BYPASS
  assign early_n   = scan_mode ? rst_n_in : chain[SYNC_STAGES-1];
  assign rst_n_out = scan_mode ? rst_n_in : chain[STAGES-1];

endmodule
