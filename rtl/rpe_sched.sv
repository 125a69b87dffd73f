// Bank scheduler that merges same-word heads, keeps first-member order and arbitrates the banks.
module rpe_sched
  import rpe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // QUEUE HEADS
  input  logic [NUM_PORTS-1:0]                   head_valid,
  input  logic [NUM_PORTS-1:0][3:0]              head_slot,
  input  logic [NUM_PORTS-1:0][7:0]              head_offset,
  input  logic [NUM_PORTS-1:0]                   head_first,
  input  logic [NUM_PORTS-1:0][4:0]              head_die,
  input  logic [NUM_PORTS-1:0]                   head_last,
  output logic [NUM_PORTS-1:0]                   head_pop,

  // SLOT STATE AND FLUSH
  input  logic [NUM_SLOTS-1:0]                   slot_failed,
  input  logic [NUM_SLOTS-1:0]                   slot_open,
  input  logic [NUM_BANKS-1:0]                   flush_reserve,
  input  logic [WORD_WIDTH-1:0]                  flush_word,
  input  logic                                   flush_last,

  // GRANTS TO THE CROSSBAR
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0]    gnt,

  // OP REGISTERS
  output logic [NUM_BANKS-1:0]                   op_valid,
  output logic [NUM_BANKS-1:0][1:0]              op_kind,
  output logic [NUM_BANKS-1:0][WORD_WIDTH-1:0]   op_word,
  output logic [NUM_BANKS-1:0][3:0]              op_slot,
  output logic [NUM_BANKS-1:0][NUM_DIES-1:0]     op_dies,
  output logic [NUM_BANKS-1:0]                   op_last,

  output logic [NUM_SLOTS-1:0]                   busy_slots
);

  // FIRST-MEMBER PROGRESS
  // The count of first-member beats issued per slot is held in two parts. While the page is
  // issuing, the port that carries it keeps the last offset issued, and once offset 255 has
  // issued a flag per slot stands for the full count.
  logic [NUM_PORTS-1:0]      lead_active;
  logic [NUM_PORTS-1:0][3:0] lead_slot;
  logic [NUM_PORTS-1:0][7:0] lead_offset;
  logic [NUM_SLOTS-1:0]      first_done;

  // HEAD CLASSIFICATION
  logic [NUM_PORTS-1:0][1:0]            head_bank;
  logic [NUM_PORTS-1:0][WORD_WIDTH-1:0] head_word;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  same_word;
  logic [NUM_PORTS-1:0]                 failed;
  logic [NUM_PORTS-1:0]                 group_first;
  logic [NUM_PORTS-1:0]                 eligible;
  logic [NUM_PORTS-1:0]                 request;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_head
    logic [NUM_PORTS-1:0] lead_ahead;   // a first-member page has issued this offset

    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_pair
      assign same_word[p][q] = (head_slot[p] == head_slot[q]) && (head_offset[p] == head_offset[q]);
      assign lead_ahead[q]   = lead_active[q] && (lead_slot[q] == head_slot[p]) && (head_offset[p] <= lead_offset[q]);
    end

    assign head_bank[p]   = head_offset[p][1:0];
    assign head_word[p]   = {head_slot[p], head_offset[p][7:2]};
    assign failed[p]      = head_valid[p] && slot_failed[head_slot[p]];
    assign group_first[p] = |(same_word[p] & head_valid & head_first);
    assign eligible[p]    = group_first[p] || first_done[head_slot[p]] || |lead_ahead;
    assign request[p]     = head_valid[p] && !failed[p] && eligible[p] && !flush_reserve[head_bank[p]];
  end

  // BANK ARBITRATION
  logic [NUM_BANKS-1:0][1:0]           turn;     // port with the highest priority
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] leader;   // one-hot, highest-priority request
  logic [NUM_BANKS-1:0][1:0]           leader_port;
  logic [NUM_PORTS-1:0]                granted;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_PORTS-1:0] bank_request;
    logic [NUM_PORTS-1:0] first_choice;
    logic [1:0]           first_port;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign bank_request[p] = request[p] && (head_bank[p] == 2'(b));
    end

    always_comb begin
      logic       found;
      logic [1:0] port;
      found        = 1'b0;
      first_choice = '0;
      first_port   = '0;
      for (int step = 0; step < NUM_PORTS; step++) begin
        port = turn[b] + 2'(step);
        if (bank_request[port] && !found) begin
          found              = 1'b1;
          first_choice[port] = 1'b1;
          first_port         = port;
        end
      end
    end

    assign leader[b]      = first_choice;
    assign leader_port[b] = first_port;

    // The whole group of the leader's word wins together.
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_grant
      assign gnt[b][p] = bank_request[p] && |(first_choice & same_word[p]);
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_pop
    logic [NUM_BANKS-1:0] port_grants;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign port_grants[b] = gnt[b][p];
    end

    assign granted[p]  = |port_grants;
    assign head_pop[p] = granted[p] || failed[p];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (|leader[b]) begin
          turn[b] <= leader_port[b] + 2'd1;
        end
      end
    end
  end

  // PROGRESS UPDATE
  // A first-member issue wins over an OPEN of the same slot in one cycle, because only the
  // new stripe can have a beat in the queues by then.
  logic [NUM_PORTS-1:0] lead_issue;
  logic [NUM_SLOTS-1:0] done_issue;

  always_comb begin
    done_issue = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      lead_issue[p] = granted[p] && head_first[p];
      if (lead_issue[p] && head_last[p]) begin
        done_issue[head_slot[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_active <= '0;
      lead_slot   <= '0;
      lead_offset <= '0;
      first_done  <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (lead_issue[p]) begin
          lead_active[p] <= !head_last[p];
          lead_slot[p]   <= head_slot[p];
          lead_offset[p] <= head_offset[p];
        end else if (slot_open[lead_slot[p]]) begin
          lead_active[p] <= 1'b0;
        end
      end
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (done_issue[s]) begin
          first_done[s] <= 1'b1;
        end else if (slot_open[s]) begin
          first_done[s] <= 1'b0;
        end
      end
    end
  end

  // OP REGISTERS
  // A page ends only at offset 255, which always falls in the last bank, so the die mask is
  // built for that bank alone and the others carry zero.
  localparam int LAST_BANK = (BEATS_PER_PAGE - 1) % NUM_BANKS;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_op
    logic [WORD_WIDTH-1:0] grant_word;
    logic [NUM_DIES-1:0]   grant_dies;
    logic                  grant_first;

    always_comb begin
      grant_word = '0;
      grant_dies = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (leader[b][p]) begin
          grant_word = grant_word | head_word[p];
        end
        if ((b == LAST_BANK) && gnt[b][p] && head_last[p]) begin
          grant_dies[head_die[p]] = 1'b1;
        end
      end
    end

    assign grant_first = |(gnt[b] & head_first);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_valid[b] <= 1'b0;
        op_kind[b]  <= OP_FOLD;
        op_word[b]  <= '0;
        op_slot[b]  <= '0;
        op_dies[b]  <= '0;
        op_last[b]  <= 1'b0;
      end else begin
        op_valid[b] <= flush_reserve[b] || |gnt[b];
        op_dies[b]  <= grant_dies;
        op_last[b]  <= flush_reserve[b] && flush_last;
        if (flush_reserve[b]) begin
          op_kind[b] <= OP_FLUSH;
          op_word[b] <= flush_word;
          op_slot[b] <= flush_word[WORD_WIDTH-1 -: 4];
        end else begin
          op_kind[b] <= grant_first ? OP_WRITE : OP_FOLD;
          op_word[b] <= grant_word;
          op_slot[b] <= grant_word[WORD_WIDTH-1 -: 4];
        end
      end
    end
  end

  // BUSY SLOTS
  always_comb begin
    busy_slots = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (op_valid[b]) begin
        busy_slots[op_slot[b]] = 1'b1;
      end
    end
  end

  // ASSERTIONS
  a_one_flush : assert property (@(posedge clk) disable iff (!rst_n) (flush_reserve & (flush_reserve - 1'b1)) == '0)
    else $error("flush reservation on more than one bank");

endmodule
