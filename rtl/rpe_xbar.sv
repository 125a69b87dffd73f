// Bank crossbar that registers the XOR of the granted heads' data for each bank.
module rpe_xbar
  import rpe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,
  input  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0]  head_data,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   gnt,
  input  logic [NUM_BANKS-1:0]                  flush_reserve,
  output logic [NUM_BANKS-1:0][DATA_WIDTH-1:0]  op_data
);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [DATA_WIDTH-1:0] merged;
    logic [DATA_WIDTH-1:0] data;
    logic                  gclk;

    // MERGE XOR
    always_comb begin
      merged = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (gnt[b][p]) begin
          merged = merged ^ head_data[p];
        end
      end
    end

    // OP DATA
    // The gate also opens for a flush read, which has no grant, so that its data is zero.
    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (|gnt[b] || flush_reserve[b]),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= merged;
      end
    end

    assign op_data[b] = data;
  end

endmodule
