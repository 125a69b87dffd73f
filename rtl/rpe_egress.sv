// Flush beat collection, skid FIFO and output register of the parity egress stream.
module rpe_egress
  import rpe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic [NUM_BANKS-1:0]                 flush_valid,
  input  logic [NUM_BANKS-1:0][DATA_WIDTH-1:0] flush_data,
  input  logic [NUM_BANKS-1:0]                 flush_last,
  input  logic                                 flush_issued,
  input  logic                                 flush_start,
  input  logic [15:0]                          flush_stripe_id,
  output logic                                 flush_done,
  output logic                                 egr_space_ok,

  output logic [DATA_WIDTH-1:0]                egr_tdata,
  output logic [15:0]                          egr_tuser,
  output logic                                 egr_tlast,
  output logic                                 egr_tvalid,
  input  logic                                 egr_tready
);

  // With egr_tready low, six beats can still land behind the one in the output register after a
  // credit decision: the read just decided and five in the reservation, op, bank input, read and
  // capture registers.
  localparam int FIFO_DEPTH = 6;
  localparam int READ_LAG   = 5;
  localparam int ID_DEPTH   = 2;

  // BANK COLLECTION
  logic                  arrive_valid;
  logic                  arrive_last;
  logic [DATA_WIDTH-1:0] arrive_data;

  always_comb begin
    arrive_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      arrive_data = arrive_data | ({DATA_WIDTH{flush_valid[b]}} & flush_data[b]);
    end
  end

  assign arrive_valid = |flush_valid;
  assign arrive_last  = |(flush_valid & flush_last);

  // FIFO CONTROL
  logic [2:0]            fifo_count;
  logic [2:0]            fifo_count_next;
  logic [FIFO_DEPTH-1:0] write_sel;
  logic [FIFO_DEPTH-1:0] read_sel;
  logic                  out_free;
  logic                  from_fifo;
  logic                  load_out;
  logic                  push;
  logic                  pop;
  logic                  handshake;
  logic                  last_handshake;
  logic                  tvalid_next;

  assign handshake      = egr_tvalid && egr_tready;
  assign last_handshake = handshake && egr_tlast;
  assign out_free       = !egr_tvalid || egr_tready;
  assign from_fifo      = fifo_count != 3'd0;
  assign load_out       = out_free && (from_fifo || arrive_valid);
  assign pop            = out_free && from_fifo;
  assign push           = arrive_valid && (from_fifo || !out_free);
  assign tvalid_next    = load_out || (egr_tvalid && !egr_tready);

  always_comb begin
    fifo_count_next = fifo_count;
    if (push && !pop) begin
      fifo_count_next = fifo_count + 3'd1;
    end else if (pop && !push) begin
      fifo_count_next = fifo_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_sel  <= FIFO_DEPTH'(1);
      read_sel   <= FIFO_DEPTH'(1);
      egr_tvalid <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (push) begin
        write_sel <= {write_sel[FIFO_DEPTH-2:0], write_sel[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[FIFO_DEPTH-2:0], read_sel[FIFO_DEPTH-1]};
      end
      egr_tvalid <= tvalid_next;
      flush_done <= last_handshake;
    end
  end

  // FIFO ENTRIES
  // Every arriving beat is written at the write pointer, and the pointer moves only on a push. A
  // beat that goes straight to the output register leaves a copy in a free entry. This keeps
  // egr_tready off the gate enables, which are checked against the early clock of the gate.
  logic [DATA_WIDTH:0] fifo_entry [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [DATA_WIDTH:0] entry;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_valid && write_sel[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {arrive_last, arrive_data};
    end

    assign fifo_entry[i] = entry;
  end

  // CREDIT TO THE SEQUENCER
  // Reads of the last four cycles are counted from the sequencer's registered record of each read
  // it issued and its delayed copies, so a credit that found no slot to flush takes no place. The
  // current cycle's credit counts as a read, because its read is not registered yet.
  logic [READ_LAG-3:0] read_history;
  logic [3:0]          reserved_next;

  always_comb begin
    reserved_next = 4'(fifo_count_next) + 4'(tvalid_next) + 4'(egr_space_ok) + 4'(flush_issued);
    for (int i = 0; i < READ_LAG - 2; i++) begin
      reserved_next = reserved_next + 4'(read_history[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
      egr_space_ok <= 1'b0;
    end else begin
      read_history <= {read_history[READ_LAG-4:0], flush_issued};
      egr_space_ok <= (reserved_next <= 4'(FIFO_DEPTH));
    end
  end

  // STRIPE ID QUEUE
  logic [15:0] id_entry [ID_DEPTH];
  logic [1:0]  id_write_ptr;
  logic [1:0]  id_read_ptr;
  logic [1:0]  id_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_write_ptr <= '0;
      id_read_ptr  <= '0;
    end else begin
      if (flush_start) begin
        id_write_ptr <= id_write_ptr + 2'd1;
      end
      if (last_handshake) begin
        id_read_ptr <= id_read_ptr + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < ID_DEPTH; i++) begin : g_id
    logic        id_clk;
    logic [15:0] stripe_id;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (flush_start && id_write_ptr[0] == 1'(i)),
      .test_enable (test_enable),
      .gclk        (id_clk)
    );

    always_ff @(posedge id_clk) begin
      stripe_id <= flush_stripe_id;
    end

    assign id_entry[i] = stripe_id;
  end

  assign id_count = id_write_ptr - id_read_ptr;

  // OUTPUT REGISTER
  logic [DATA_WIDTH:0] out_next;

  always_comb begin
    out_next = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      out_next = out_next | ({(DATA_WIDTH + 1){from_fifo && read_sel[i]}} & fifo_entry[i]);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      out_next = out_next | ({(DATA_WIDTH + 1){!from_fifo && flush_valid[b]}} & {flush_last[b], flush_data[b]});
    end
  end

  // The output register holds by a recirculating enable rather than a clock gate, because
  // load_out depends on egr_tready within the cycle.
  always_ff @(posedge clk) begin
    if (load_out) begin
      egr_tdata <= out_next[DATA_WIDTH-1:0];
    end
  end

  // A beat that follows a departing TLAST belongs to the next stripe in the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_tlast <= 1'b0;
      egr_tuser <= '0;
    end else if (load_out) begin
      egr_tlast <= out_next[DATA_WIDTH];
      egr_tuser <= id_entry[id_read_ptr[0] ^ last_handshake];
    end
  end

  // FLOW CHECKS
  // The checks pass on unknown operands, so that they stay quiet before the reset.
  always @(posedge clk) begin
    a_one_bank: assert (((flush_valid & (flush_valid - 1'b1)) != '0) !== 1'b1)
      else $error("egress: flush beats from several banks in one cycle (%b)", flush_valid);
    a_fifo_overflow: assert ((push && !pop && fifo_count == 3'(FIFO_DEPTH)) !== 1'b1)
      else $error("egress: flush beat arrived with the skid FIFO full");
    a_id_overflow: assert ((flush_start && !last_handshake && id_count == 2'(ID_DEPTH)) !== 1'b1)
      else $error("egress: flush started with two stripes already queued");
    a_id_missing: assert ((load_out && id_count <= 2'(last_handshake)) !== 1'b1)
      else $error("egress: flush beat without a queued stripe ID");
  end

endmodule
