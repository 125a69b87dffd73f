// Register file on clk_core, serving the requests that the AXI4-Lite slave passes across.
module rpe_regs
  import rpe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // REQUEST FROM CLK_CFG
  input  logic                                req,
  input  logic                                req_write,
  input  logic [11:0]                         req_addr,
  input  logic [31:0]                         req_wdata,
  input  logic [3:0]                          req_wstrb,
  output logic                                ack,
  output logic [1:0]                          ack_resp,
  output logic [31:0]                         ack_rdata,

  // COMMANDS
  output logic                                cmd_valid,
  output logic [1:0]                          cmd_op,
  output logic [3:0]                          cmd_slot,
  output logic [15:0]                         stage_id,
  output logic [NUM_DIES-1:0]                 stage_mask,
  output logic [5:0]                          stage_count,
  input  logic                                cmd_refused,

  // READBACK
  input  logic [NUM_SLOTS-1:0][2:0]           slot_state_flat,
  input  logic [NUM_SLOTS-1:0]                abort_flat,
  input  logic [NUM_SLOTS-1:0][15:0]          id_flat,
  input  logic [NUM_SLOTS-1:0][NUM_DIES-1:0]  mask_flat,
  input  logic [NUM_SLOTS-1:0][NUM_DIES-1:0]  missing_flat,
  input  logic [NUM_SLOTS-1:0][5:0]           count_flat,
  input  logic [NUM_SLOTS-1:0]                first_started_flat,
  input  logic [NUM_SLOTS-1:0]                slot_done_pulse,

  // PORT EVENTS
  input  logic [NUM_PORTS-1:0]                err_refused,
  input  logic [NUM_PORTS-1:0]                err_order,
  input  logic [NUM_PORTS-1:0]                err_field,
  input  logic [NUM_PORTS-1:0]                err_killed,
  input  logic [NUM_PORTS-1:0]                page_dropped,

  output logic                                irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h5250_0100;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       aligned;
  logic       execute;
  logic       write;

  assign word    = req_addr[11:2];
  assign aligned = req_addr[1:0] == 2'd0;
  assign execute = req & ~ack;
  assign write   = execute & req_write;

  logic at_id;
  logic at_stage_id;
  logic at_stage_mask;
  logic at_stage_count;
  logic at_command;
  logic at_cmd_status;
  logic at_irq_status;
  logic at_irq_enable;
  logic at_slot_state0;
  logic at_slot_state1;
  logic at_port_error;
  logic at_drop_count;
  logic at_slot_entry;

  assign at_id          = aligned & (word == 10'h000);
  assign at_stage_id    = aligned & (word == 10'h004);
  assign at_stage_mask  = aligned & (word == 10'h005);
  assign at_stage_count = aligned & (word == 10'h006);
  assign at_command     = aligned & (word == 10'h008);
  assign at_cmd_status  = aligned & (word == 10'h009);
  assign at_irq_status  = aligned & (word == 10'h00C);
  assign at_irq_enable  = aligned & (word == 10'h00D);
  assign at_slot_state0 = aligned & (word == 10'h010);
  assign at_slot_state1 = aligned & (word == 10'h011);
  assign at_port_error  = aligned & (word == 10'h014);
  assign at_drop_count  = aligned & (word[9:2] == 8'h06);
  assign at_slot_entry  = aligned & (word[9:6] == 4'h1);

  logic writable;
  logic readonly;
  logic resp_error;

  assign writable   = at_stage_id | at_stage_mask | at_stage_count | at_command | at_irq_status | at_irq_enable | at_port_error;
  assign readonly   = at_id | at_cmd_status | at_slot_state0 | at_slot_state1 | at_drop_count | at_slot_entry;
  assign resp_error = req_write ? ~writable : ~(writable | readonly);

  // Bytes whose strobe is low write zeros to COMMAND and the W1C registers.
  logic [17:0] write_bits;

  assign write_bits = req_wdata[17:0] & {{2{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  // STAGING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_id    <= '0;
      stage_mask  <= '0;
      stage_count <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (write & at_stage_id & req_wstrb[i]) begin
          stage_id[8*i +: 8] <= req_wdata[8*i +: 8];
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (write & at_stage_mask & req_wstrb[i]) begin
          stage_mask[8*i +: 8] <= req_wdata[8*i +: 8];
        end
      end
      if (write & at_stage_count & req_wstrb[0]) begin
        stage_count <= req_wdata[5:0];
      end
    end
  end

  // COMMAND
  logic cmd_refused_flag;
  logic cmd_accepted_flag;

  assign cmd_op    = write_bits[9:8];
  assign cmd_slot  = write_bits[3:0];
  assign cmd_valid = write & at_command & (cmd_op != CMD_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_refused_flag  <= 1'b0;
      cmd_accepted_flag <= 1'b0;
    end else if (cmd_valid) begin
      cmd_refused_flag  <= cmd_refused;
      cmd_accepted_flag <= ~cmd_refused;
    end
  end

  // INTERRUPTS
  localparam int IRQ_BITS = 18;

  logic                page_error;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;

  assign page_error = |{err_refused, err_order, err_field, err_killed};
  assign irq_set    = {cmd_valid & cmd_refused, page_error, slot_done_pulse};
  assign irq_clear  = (write & at_irq_status) ? write_bits : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      for (int i = 0; i < 2; i++) begin
        if (write & at_irq_enable & req_wstrb[i]) begin
          irq_enable[8*i +: 8] <= req_wdata[8*i +: 8];
        end
      end
      if (write & at_irq_enable & req_wstrb[2]) begin
        irq_enable[17:16] <= req_wdata[17:16];
      end
    end
  end

  assign irq_level = |(irq_status & irq_enable);

  // PORT ERRORS
  logic [4*NUM_PORTS-1:0] port_error;
  logic [4*NUM_PORTS-1:0] port_error_set;
  logic [4*NUM_PORTS-1:0] port_error_clear;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_error_set[4*p +: 4] = {err_killed[p], err_field[p], err_order[p], err_refused[p]};
    end
  end

  assign port_error_clear = (write & at_port_error) ? write_bits[4*NUM_PORTS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_error <= '0;
    end else begin
      port_error <= (port_error & ~port_error_clear) | port_error_set;
    end
  end

  // DROP COUNTERS
  logic [NUM_PORTS-1:0][15:0] drop_count;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_drop
    logic        count_clk;
    logic [15:0] count;

    rpe_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (page_dropped[p] & ~&count),
      .test_enable (test_enable),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign drop_count[p] = count;
  end

  // READ DATA
  logic [3:0]          entry_slot;
  logic [NUM_DIES-1:0] entry_mask;
  logic [31:0]         entry_word;
  logic [31:0]         state_word0;
  logic [31:0]         state_word1;
  logic [31:0]         read_word;

  assign entry_slot = word[5:2];
  assign entry_mask = mask_flat[entry_slot];

  always_comb begin
    case (word[1:0])
      2'd0:    entry_word = 32'(id_flat[entry_slot]);
      2'd1:    entry_word = entry_mask;
      2'd2:    entry_word = entry_mask & ~missing_flat[entry_slot];
      default: entry_word = 32'({first_started_flat[entry_slot], abort_flat[entry_slot], slot_state_flat[entry_slot], 2'b00, count_flat[entry_slot]});
    endcase
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      state_word0[4*s +: 4] = {abort_flat[s], slot_state_flat[s]};
      state_word1[4*s +: 4] = {abort_flat[s + 8], slot_state_flat[s + 8]};
    end
  end

  assign read_word = ({32{at_id}} & ID_VALUE)
                   | ({32{at_stage_id}} & 32'(stage_id))
                   | ({32{at_stage_mask}} & stage_mask)
                   | ({32{at_stage_count}} & 32'(stage_count))
                   | ({32{at_cmd_status}} & {30'd0, cmd_accepted_flag, cmd_refused_flag})
                   | ({32{at_irq_status}} & 32'(irq_status))
                   | ({32{at_irq_enable}} & 32'(irq_enable))
                   | ({32{at_slot_state0}} & state_word0)
                   | ({32{at_slot_state1}} & state_word1)
                   | ({32{at_port_error}} & 32'(port_error))
                   | ({32{at_drop_count}} & 32'(drop_count[word[1:0]]))
                   | ({32{at_slot_entry}} & entry_word);

  // RESPONSE
  logic response_clk;
  logic ack_error;

  rpe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (test_enable),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else begin
      ack_rdata <= read_word;
      ack_error <= resp_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  assign ack_resp = ack_error ? RESP_SLVERR : RESP_OKAY;

endmodule
