// Corvus-RPE die-level RAID parity accumulator.
module corvus_rpe
  import rpe_pkg::*;
#(
  parameter int INGRESS_DEPTH = 2
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_cfg,
  input  logic                  rst_cfg_n,

  // INGRESS
  input  logic [DATA_WIDTH-1:0] ing0_tdata,
  input  logic [12:0]           ing0_tuser,
  input  logic [4:0]            ing0_tdest,
  input  logic                  ing0_tlast,
  input  logic                  ing0_tvalid,
  output logic                  ing0_tready,
  input  logic [DATA_WIDTH-1:0] ing1_tdata,
  input  logic [12:0]           ing1_tuser,
  input  logic [4:0]            ing1_tdest,
  input  logic                  ing1_tlast,
  input  logic                  ing1_tvalid,
  output logic                  ing1_tready,
  input  logic [DATA_WIDTH-1:0] ing2_tdata,
  input  logic [12:0]           ing2_tuser,
  input  logic [4:0]            ing2_tdest,
  input  logic                  ing2_tlast,
  input  logic                  ing2_tvalid,
  output logic                  ing2_tready,
  input  logic [DATA_WIDTH-1:0] ing3_tdata,
  input  logic [12:0]           ing3_tuser,
  input  logic [4:0]            ing3_tdest,
  input  logic                  ing3_tlast,
  input  logic                  ing3_tvalid,
  output logic                  ing3_tready,

  // EGRESS
  output logic [DATA_WIDTH-1:0] egr_tdata,
  output logic [15:0]           egr_tuser,
  output logic                  egr_tlast,
  output logic                  egr_tvalid,
  input  logic                  egr_tready,

  // AXI4-LITE AND INTERRUPT
  input  logic [11:0]           cfg_awaddr,
  input  logic                  cfg_awvalid,
  output logic                  cfg_awready,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  input  logic                  cfg_wvalid,
  output logic                  cfg_wready,
  output logic [1:0]            cfg_bresp,
  output logic                  cfg_bvalid,
  input  logic                  cfg_bready,
  input  logic [11:0]           cfg_araddr,
  input  logic                  cfg_arvalid,
  output logic                  cfg_arready,
  output logic [31:0]           cfg_rdata,
  output logic [1:0]            cfg_rresp,
  output logic                  cfg_rvalid,
  input  logic                  cfg_rready,
  output logic                  cfg_irq,

  // TEST
  // Scan chains are stitched by the flow, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out,
  input  logic                  scan_en,
  input  logic                  scan_mode
);

  // RESETS
  logic core_early_n;
  logic core_notice;
  logic cfg_rst_n;

  // The units' assertions name core_rst_n in their disable clause, which the linter takes for a
  // synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // Three hold stages make the notice lead the core reset by more than one clk_cfg cycle, so the
  // slave drops its ready signals before the core logic enters reset.
  rpe_reset_sync #(
    .SYNC_STAGES (2),
    .HOLD_STAGES (3)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .early_n   (core_early_n),
    .rst_n_out (core_rst_n)
  );

  // A reset pulse shorter than the hold stages lets early_n rise again before core_rst_n falls,
  // so the notice is held from the early tap until the core logic is in reset.
  logic notice_pending;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      notice_pending <= 1'b0;
    end else if (!core_early_n) begin
      notice_pending <= 1'b1;
    end
  end

  assign core_notice = ~core_early_n | notice_pending | ~core_rst_n;

  // The cfg side announces nothing to the core, so its early tap is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  rpe_reset_sync #(
    .SYNC_STAGES (2),
    .HOLD_STAGES (0)
  ) u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (scan_mode),
    .early_n   (),
    .rst_n_out (cfg_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // INGRESS PORTS
  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0] ing_tdata;
  logic [NUM_PORTS-1:0][12:0]           ing_tuser;
  logic [NUM_PORTS-1:0][4:0]            ing_tdest;
  logic [NUM_PORTS-1:0]                 ing_tlast;
  logic [NUM_PORTS-1:0]                 ing_tvalid;
  logic [NUM_PORTS-1:0]                 ing_tready;

  assign ing_tdata  = {ing3_tdata, ing2_tdata, ing1_tdata, ing0_tdata};
  assign ing_tuser  = {ing3_tuser, ing2_tuser, ing1_tuser, ing0_tuser};
  assign ing_tdest  = {ing3_tdest, ing2_tdest, ing1_tdest, ing0_tdest};
  assign ing_tlast  = {ing3_tlast, ing2_tlast, ing1_tlast, ing0_tlast};
  assign ing_tvalid = {ing3_tvalid, ing2_tvalid, ing1_tvalid, ing0_tvalid};

  assign ing0_tready = ing_tready[0];
  assign ing1_tready = ing_tready[1];
  assign ing2_tready = ing_tready[2];
  assign ing3_tready = ing_tready[3];

  logic [NUM_PORTS-1:0]                 start_req;
  logic [NUM_PORTS-1:0][3:0]            start_slot;
  logic [NUM_PORTS-1:0][4:0]            start_die;
  logic [NUM_PORTS-1:0]                 start_first;
  logic [NUM_PORTS-1:0]                 start_ok;
  logic [NUM_PORTS-1:0]                 page_fail;
  logic [NUM_PORTS-1:0][3:0]            page_fail_slot;
  logic [NUM_PORTS-1:0]                 err_refused;
  logic [NUM_PORTS-1:0]                 err_order;
  logic [NUM_PORTS-1:0]                 err_field;
  logic [NUM_PORTS-1:0]                 err_killed;
  logic [NUM_PORTS-1:0]                 page_dropped;
  logic [NUM_PORTS-1:0]                 head_valid;
  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0] head_data;
  logic [NUM_PORTS-1:0][3:0]            head_slot;
  logic [NUM_PORTS-1:0][7:0]            head_offset;
  logic [NUM_PORTS-1:0]                 head_first;
  logic [NUM_PORTS-1:0][4:0]            head_die;
  logic [NUM_PORTS-1:0]                 head_last;
  logic [NUM_PORTS-1:0]                 head_pop;
  logic [NUM_PORTS-1:0][NUM_SLOTS-1:0]  busy_ingress;
  logic [NUM_SLOTS-1:0]                 slot_kill;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ingress
    rpe_ingress #(
      .PORT  (p),
      .DEPTH (INGRESS_DEPTH)
    ) u_ingress (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_enable    (scan_en),
      .s_tdata        (ing_tdata[p]),
      .s_tuser        (ing_tuser[p]),
      .s_tdest        (ing_tdest[p]),
      .s_tlast        (ing_tlast[p]),
      .s_tvalid       (ing_tvalid[p]),
      .s_tready       (ing_tready[p]),
      .start_req      (start_req[p]),
      .start_slot     (start_slot[p]),
      .start_die      (start_die[p]),
      .start_first    (start_first[p]),
      .start_ok       (start_ok[p]),
      .slot_kill      (slot_kill),
      .page_fail      (page_fail[p]),
      .page_fail_slot (page_fail_slot[p]),
      .err_refused    (err_refused[p]),
      .err_order      (err_order[p]),
      .err_field      (err_field[p]),
      .err_killed     (err_killed[p]),
      .page_dropped   (page_dropped[p]),
      .head_valid     (head_valid[p]),
      .head_data      (head_data[p]),
      .head_slot      (head_slot[p]),
      .head_offset    (head_offset[p]),
      .head_first     (head_first[p]),
      .head_die       (head_die[p]),
      .head_last      (head_last[p]),
      .head_pop       (head_pop[p]),
      .busy_slots     (busy_ingress[p])
    );
  end

  // SCHEDULER AND CROSSBAR
  logic [NUM_SLOTS-1:0]                   slot_failed;
  logic [NUM_SLOTS-1:0]                   slot_open;
  logic [NUM_BANKS-1:0]                   flush_reserve;
  logic [WORD_WIDTH-1:0]                  flush_word;
  logic                                   flush_read_last;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]    gnt;
  logic [NUM_BANKS-1:0]                   op_valid;
  logic [NUM_BANKS-1:0][1:0]              op_kind;
  logic [NUM_BANKS-1:0][WORD_WIDTH-1:0]   op_word;
  logic [NUM_BANKS-1:0][3:0]              op_slot;
  logic [NUM_BANKS-1:0][NUM_DIES-1:0]     op_dies;
  logic [NUM_BANKS-1:0]                   op_last;
  logic [NUM_BANKS-1:0][DATA_WIDTH-1:0]   op_data;
  logic [NUM_SLOTS-1:0]                   busy_sched;

  rpe_sched u_sched (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_offset   (head_offset),
    .head_first    (head_first),
    .head_die      (head_die),
    .head_last     (head_last),
    .head_pop      (head_pop),
    .slot_failed   (slot_failed),
    .slot_open     (slot_open),
    .flush_reserve (flush_reserve),
    .flush_word    (flush_word),
    .flush_last    (flush_read_last),
    .gnt           (gnt),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_word       (op_word),
    .op_slot       (op_slot),
    .op_dies       (op_dies),
    .op_last       (op_last),
    .busy_slots    (busy_sched)
  );

  rpe_xbar u_xbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .head_data     (head_data),
    .gnt           (gnt),
    .flush_reserve (flush_reserve),
    .op_data       (op_data)
  );

  // BANKS
  // Offset 255 always falls in bank 3, so only bank 3 can report the end of a page, and the
  // page-end outputs of the other banks are left without load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0]                   done_valid;
  logic [NUM_BANKS-1:0][3:0]              done_slot;
  logic [NUM_BANKS-1:0][NUM_DIES-1:0]     done_dies;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0]                   bank_flush_valid;
  logic [NUM_BANKS-1:0][DATA_WIDTH-1:0]   bank_flush_data;
  logic [NUM_BANKS-1:0]                   bank_flush_last;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0]    busy_bank;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rpe_bank #(
      .BANK (b)
    ) u_bank (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .op_valid    (op_valid[b]),
      .op_kind     (op_kind[b]),
      .op_word     (op_word[b]),
      .op_slot     (op_slot[b]),
      .op_dies     (op_dies[b]),
      .op_last     (op_last[b]),
      .op_data     (op_data[b]),
      .done_valid  (done_valid[b]),
      .done_slot   (done_slot[b]),
      .done_dies   (done_dies[b]),
      .flush_valid (bank_flush_valid[b]),
      .flush_data  (bank_flush_data[b]),
      .flush_last  (bank_flush_last[b]),
      .busy_slots  (busy_bank[b])
    );
  end

  // CONTEXT TABLE AND FLUSH SEQUENCER
  logic                                   egr_space_ok;
  logic                                   flush_issued;
  logic                                   flush_start;
  logic [15:0]                            flush_stripe_id;
  logic                                   flush_done;
  logic                                   cmd_valid;
  logic [1:0]                             cmd_op;
  logic [3:0]                             cmd_slot;
  logic [15:0]                            stage_id;
  logic [NUM_DIES-1:0]                    stage_mask;
  logic [5:0]                             stage_count;
  logic                                   cmd_refused;
  logic [NUM_SLOTS-1:0][2:0]              slot_state_flat;
  logic [NUM_SLOTS-1:0]                   abort_flat;
  logic [NUM_SLOTS-1:0][15:0]             id_flat;
  logic [NUM_SLOTS-1:0][NUM_DIES-1:0]     mask_flat;
  logic [NUM_SLOTS-1:0][NUM_DIES-1:0]     missing_flat;
  logic [NUM_SLOTS-1:0][5:0]              count_flat;
  logic [NUM_SLOTS-1:0]                   first_started_flat;
  logic [NUM_SLOTS-1:0]                   slot_done_pulse;

  rpe_context u_context (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .start_req          (start_req),
    .start_slot         (start_slot),
    .start_die          (start_die),
    .start_first        (start_first),
    .start_ok           (start_ok),
    .page_fail          (page_fail),
    .page_fail_slot     (page_fail_slot),
    .slot_kill          (slot_kill),
    .slot_failed        (slot_failed),
    .slot_open          (slot_open),
    .done_valid         (done_valid[3]),
    .done_slot          (done_slot[3]),
    .done_dies          (done_dies[3]),
    .busy_ingress       (busy_ingress),
    .busy_sched         (busy_sched),
    .busy_bank          (busy_bank),
    .flush_reserve      (flush_reserve),
    .flush_word         (flush_word),
    .flush_last         (flush_read_last),
    .egr_space_ok       (egr_space_ok),
    .flush_issued       (flush_issued),
    .flush_start        (flush_start),
    .flush_stripe_id    (flush_stripe_id),
    .flush_done         (flush_done),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_slot           (cmd_slot),
    .stage_id           (stage_id),
    .stage_mask         (stage_mask),
    .stage_count        (stage_count),
    .cmd_refused        (cmd_refused),
    .slot_state_flat    (slot_state_flat),
    .abort_flat         (abort_flat),
    .id_flat            (id_flat),
    .mask_flat          (mask_flat),
    .missing_flat       (missing_flat),
    .count_flat         (count_flat),
    .first_started_flat (first_started_flat),
    .slot_done_pulse    (slot_done_pulse)
  );

  // EGRESS
  rpe_egress u_egress (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .flush_valid     (bank_flush_valid),
    .flush_data      (bank_flush_data),
    .flush_last      (bank_flush_last),
    .flush_issued    (flush_issued),
    .flush_start     (flush_start),
    .flush_stripe_id (flush_stripe_id),
    .flush_done      (flush_done),
    .egr_space_ok    (egr_space_ok),
    .egr_tdata       (egr_tdata),
    .egr_tuser       (egr_tuser),
    .egr_tlast       (egr_tlast),
    .egr_tvalid      (egr_tvalid),
    .egr_tready      (egr_tready)
  );

  // REGISTER INTERFACE
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [1:0]  ack_resp;
  logic [31:0] ack_rdata;
  logic        irq_level;

  rpe_regs u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .ack                (ack),
    .ack_resp           (ack_resp),
    .ack_rdata          (ack_rdata),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_slot           (cmd_slot),
    .stage_id           (stage_id),
    .stage_mask         (stage_mask),
    .stage_count        (stage_count),
    .cmd_refused        (cmd_refused),
    .slot_state_flat    (slot_state_flat),
    .abort_flat         (abort_flat),
    .id_flat            (id_flat),
    .mask_flat          (mask_flat),
    .missing_flat       (missing_flat),
    .count_flat         (count_flat),
    .first_started_flat (first_started_flat),
    .slot_done_pulse    (slot_done_pulse),
    .err_refused        (err_refused),
    .err_order          (err_order),
    .err_field          (err_field),
    .err_killed         (err_killed),
    .page_dropped       (page_dropped),
    .irq_level          (irq_level)
  );

  rpe_cfg u_cfg (
    .clk         (clk_cfg),
    .rst_n       (cfg_rst_n),
    .test_enable (scan_en),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_irq     (cfg_irq),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack         (ack),
    .ack_resp    (ack_resp),
    .ack_rdata   (ack_rdata),
    .irq_level   (irq_level),
    .core_notice (core_notice)
  );

  // TEST
  assign scan_out = '0;

endmodule
