// Slot table of the sixteen open stripes, with page admission and the close-and-flush sequencer.
module rpe_context
  import rpe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  // PAGE STARTS
  input  logic [NUM_PORTS-1:0]                 start_req,
  input  logic [NUM_PORTS-1:0][3:0]            start_slot,
  input  logic [NUM_PORTS-1:0][4:0]            start_die,
  input  logic [NUM_PORTS-1:0]                 start_first,
  output logic [NUM_PORTS-1:0]                 start_ok,
  input  logic [NUM_PORTS-1:0]                 page_fail,
  input  logic [NUM_PORTS-1:0][3:0]            page_fail_slot,

  // SLOT EVENTS
  output logic [NUM_SLOTS-1:0]                 slot_kill,
  output logic [NUM_SLOTS-1:0]                 slot_failed,
  output logic [NUM_SLOTS-1:0]                 slot_open,

  // PAGE COMPLETION FROM BANK 3, ONE STAGE EARLY
  input  logic                                 done_valid,
  input  logic [3:0]                           done_slot,
  input  logic [NUM_DIES-1:0]                  done_dies,

  // BEATS IN FLIGHT
  input  logic [NUM_PORTS-1:0][NUM_SLOTS-1:0]  busy_ingress,
  input  logic [NUM_SLOTS-1:0]                 busy_sched,
  input  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0]  busy_bank,

  // FLUSH
  output logic [NUM_BANKS-1:0]                 flush_reserve,
  output logic [WORD_WIDTH-1:0]                flush_word,
  output logic                                 flush_last,
  input  logic                                 egr_space_ok,
  output logic                                 flush_issued,
  output logic                                 flush_start,
  output logic [15:0]                          flush_stripe_id,
  input  logic                                 flush_done,

  // COMMANDS
  input  logic                                 cmd_valid,
  input  logic [1:0]                           cmd_op,
  input  logic [3:0]                           cmd_slot,
  input  logic [15:0]                          stage_id,
  input  logic [NUM_DIES-1:0]                  stage_mask,
  input  logic [5:0]                           stage_count,
  output logic                                 cmd_refused,

  // READBACK
  output logic [NUM_SLOTS-1:0][2:0]            slot_state_flat,
  output logic [NUM_SLOTS-1:0]                 abort_flat,
  output logic [NUM_SLOTS-1:0][15:0]           id_flat,
  output logic [NUM_SLOTS-1:0][NUM_DIES-1:0]   mask_flat,
  output logic [NUM_SLOTS-1:0][NUM_DIES-1:0]   missing_flat,
  output logic [NUM_SLOTS-1:0][5:0]            count_flat,
  output logic [NUM_SLOTS-1:0]                 first_started_flat,
  output logic [NUM_SLOTS-1:0]                 slot_done_pulse
);

  // SLOT TABLE
  logic [NUM_SLOTS-1:0][2:0]           state;
  logic [NUM_SLOTS-1:0]                abort_flag;
  logic [NUM_SLOTS-1:0]                first_started;
  logic [NUM_SLOTS-1:0][15:0]          stripe_id;
  logic [NUM_SLOTS-1:0][NUM_DIES-1:0]  member_mask;
  logic [NUM_SLOTS-1:0][5:0]           expected_count;
  logic [NUM_SLOTS-1:0][NUM_DIES-1:0]  unstarted;     // members whose page has not started
  logic [NUM_SLOTS-1:0][NUM_DIES-1:0]  missing;       // members whose page has not completed

  logic [NUM_SLOTS-1:0] is_free;
  logic [NUM_SLOTS-1:0] is_open;
  logic [NUM_SLOTS-1:0] is_failed;
  logic [NUM_SLOTS-1:0] is_flush;
  logic [NUM_SLOTS-1:0] is_done;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      is_free[s]   = state[s] == SLOT_FREE;
      is_open[s]   = state[s] == SLOT_OPEN;
      is_failed[s] = state[s] == SLOT_FAILED;
      is_flush[s]  = state[s] == SLOT_FLUSH;
      is_done[s]   = state[s] == SLOT_DONE;
    end
  end

  // ACCEPTED STARTS
  // Accepted starts are registered at the edge of their cycle and written into unstarted and
  // first_started one edge later, so that the start lookup does not feed the slot table. Until
  // then the lookup takes them from these registers, and each verdict stays the one that the
  // updated table would give.
  logic [NUM_PORTS-1:0]      accepted_valid;
  logic [NUM_PORTS-1:0][3:0] accepted_slot;
  logic [NUM_PORTS-1:0][4:0] accepted_die;
  logic [NUM_PORTS-1:0]      accepted_first;

  // START CHECK PER PORT
  // The table lookup is an AND-OR over one-hot slot and die selects, which maps to fewer levels
  // and cells than a mux tree on the slot followed by one on the die.
  logic [NUM_PORTS-1:0][NUM_DIES-1:0]  start_die_hot;
  logic [NUM_PORTS*NUM_SLOTS-1:0]      unstarted_hit;   // port p, slot s is bit NUM_SLOTS * p + s
  logic [NUM_PORTS-1:0]               die_pending;
  logic [NUM_PORTS-1:0]               first_pending;
  logic [NUM_PORTS-1:0]               start_open;
  logic [NUM_PORTS-1:0]               start_first_seen;
  logic [NUM_PORTS-1:0]               start_unstarted;
  logic [NUM_PORTS-1:0]               first_candidate;
  logic [NUM_PORTS-1:0]               other_candidate;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      start_die_hot[p] = NUM_DIES'(1) << start_die[p];
      for (int s = 0; s < NUM_SLOTS; s++) begin
        unstarted_hit[NUM_SLOTS*p + s] = (start_slot[p] == 4'(s)) & |(unstarted[s] & start_die_hot[p]);
      end
      die_pending[p]   = 1'b0;
      first_pending[p] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (accepted_valid[q] & (accepted_slot[q] == start_slot[p]) & (accepted_die[q] == start_die[p])) begin
          die_pending[p] = 1'b1;
        end
        if (accepted_first[q] & (accepted_slot[q] == start_slot[p])) begin
          first_pending[p] = 1'b1;
        end
      end
      start_open[p]       = is_open[start_slot[p]];
      start_first_seen[p] = first_started[start_slot[p]] | first_pending[p];
      start_unstarted[p]  = |unstarted_hit[NUM_SLOTS*p +: NUM_SLOTS] & ~die_pending[p];
      first_candidate[p]  = start_req[p] & start_first[p] & start_open[p] & start_unstarted[p] & ~start_first_seen[p];
      other_candidate[p]  = start_req[p] & ~start_first[p] & start_open[p] & start_unstarted[p];
    end
  end

  // SAME-CYCLE RESOLUTION
  // First members are resolved before the other starts, so that a member page may start in the
  // same cycle as its first member on any port. Port order only breaks ties between two first
  // members of one slot or two pages of one die.
  // Pair p, q of ports is bit NUM_PORTS * p + q.
  logic [NUM_PORTS*NUM_PORTS-1:0] same_slot;
  logic [NUM_PORTS*NUM_PORTS-1:0] same_die;
  logic [NUM_PORTS-1:0]           first_win;
  logic [NUM_PORTS-1:0]           first_now;
  logic [NUM_PORTS-1:0]           die_taken;
  logic [NUM_PORTS-1:0]           other_win;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        same_slot[NUM_PORTS*p + q] = start_slot[p] == start_slot[q];
        same_die[NUM_PORTS*p + q]  = (start_slot[p] == start_slot[q]) & (start_die[p] == start_die[q]);
      end
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      first_win[p] = first_candidate[p];
      for (int q = 0; q < NUM_PORTS; q++) begin
        if ((q < p) & first_candidate[q] & same_slot[NUM_PORTS*p + q]) begin
          first_win[p] = 1'b0;
        end
      end
    end

    // Any first candidate on the slot will do for first_now, because the lowest of them wins.
    for (int p = 0; p < NUM_PORTS; p++) begin
      first_now[p] = start_first_seen[p];
      die_taken[p] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (first_candidate[q] & same_slot[NUM_PORTS*p + q]) begin
          first_now[p] = 1'b1;
        end
        if (first_win[q] & same_die[NUM_PORTS*p + q]) begin
          die_taken[p] = 1'b1;
        end
        if ((q < p) & other_candidate[q] & same_die[NUM_PORTS*p + q]) begin
          die_taken[p] = 1'b1;
        end
      end
      other_win[p] = other_candidate[p] & first_now[p] & ~die_taken[p];
    end
  end

  assign start_ok = first_win | other_win;

  // Accepted starts register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_valid <= '0;
      accepted_slot  <= '0;
      accepted_die   <= '0;
      accepted_first <= '0;
    end else begin
      accepted_valid <= start_ok;
      accepted_slot  <= start_slot;
      accepted_die   <= start_die;
      accepted_first <= first_win;
    end
  end

  // START UPDATES PER SLOT
  logic [NUM_SLOTS-1:0][NUM_DIES-1:0] pending_started;
  logic [NUM_SLOTS-1:0]               pending_first_started;
  logic [NUM_SLOTS-1:0]               fail_now;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      pending_started[s]       = '0;
      pending_first_started[s] = 1'b0;
      fail_now[s]              = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (accepted_valid[p] & (accepted_slot[p] == 4'(s))) begin
          pending_started[s] = pending_started[s] | (NUM_DIES'(1) << accepted_die[p]);
        end
        if (accepted_first[p] & (accepted_slot[p] == 4'(s))) begin
          pending_first_started[s] = 1'b1;
        end
        if (page_fail[p] & (page_fail_slot[p] == 4'(s))) begin
          fail_now[s] = 1'b1;
        end
      end
    end
  end

  // BANK REPORTS
  // The banks sit up to 2.5 mm away, so their reports are registered on arrival. The banks send
  // them one stage early, and delayed copies of the scheduler's busy slots cover the bank input
  // and read stages, so completion and drain keep their edges. The copies also count flush reads,
  // which never belong to a FAILED slot.
  logic                 report_valid;
  logic [3:0]           report_slot;
  logic [NUM_DIES-1:0]  report_dies;
  logic [NUM_SLOTS-1:0] bank_busy;       // capture and result stages
  logic [NUM_SLOTS-1:0] sched_busy_1;    // op registers one cycle ago, now bank input registers
  logic [NUM_SLOTS-1:0] sched_busy_2;    // op registers two cycles ago, now read stages
  logic [NUM_SLOTS-1:0] any_bank_busy;

  always_comb begin
    any_bank_busy = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      any_bank_busy = any_bank_busy | busy_bank[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_slot  <= '0;
      report_dies  <= '0;
      bank_busy    <= '0;
      sched_busy_1 <= '0;
      sched_busy_2 <= '0;
    end else begin
      report_valid <= done_valid;
      report_slot  <= done_slot;
      report_dies  <= done_dies;
      bank_busy    <= any_bank_busy;
      sched_busy_1 <= busy_sched;
      sched_busy_2 <= sched_busy_1;
    end
  end

  // COMPLETION
  logic [NUM_SLOTS-1:0] done_hit;
  logic [NUM_SLOTS-1:0] complete;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      done_hit[s] = report_valid & (report_slot == 4'(s));
      complete[s] = is_open[s] & ~|missing[s];
    end
  end

  // COMMANDS
  logic [15:0][1:0] pair_count;
  logic [7:0][2:0]  quad_count;
  logic [3:0][3:0]  octet_count;
  logic [1:0][4:0]  half_count;
  logic [5:0]       stage_population;
  logic             stage_valid;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_count[i] = 2'(stage_mask[2*i]) + 2'(stage_mask[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      quad_count[i] = 3'(pair_count[2*i]) + 3'(pair_count[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      octet_count[i] = 4'(quad_count[2*i]) + 4'(quad_count[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      half_count[i] = 5'(octet_count[2*i]) + 5'(octet_count[2*i+1]);
    end
    stage_population = 6'(half_count[0]) + 6'(half_count[1]);
  end

  assign stage_valid = (stage_count == stage_population) & (stage_count != 6'd0);

  logic [NUM_SLOTS-1:0] open_go;
  logic [NUM_SLOTS-1:0] free_go;
  logic [NUM_SLOTS-1:0] abort_go;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      open_go[s]  = cmd_valid & (cmd_slot == 4'(s)) & (cmd_op == CMD_OPEN) & is_free[s] & stage_valid;
      free_go[s]  = cmd_valid & (cmd_slot == 4'(s)) & (cmd_op == CMD_FREE) & is_done[s];
      // A slot that completes in the command's cycle is taken as FLUSH, so its ABORT is refused.
      abort_go[s] = cmd_valid & (cmd_slot == 4'(s)) & (cmd_op == CMD_ABORT) & ((is_open[s] & ~complete[s]) | is_failed[s]);
    end
  end

  assign cmd_refused = cmd_valid & ~|(open_go | free_go | abort_go);

  // DRAIN
  logic [NUM_SLOTS-1:0] busy;

  always_comb begin
    busy = busy_sched | sched_busy_1 | sched_busy_2 | bank_busy;
    for (int p = 0; p < NUM_PORTS; p++) begin
      busy = busy | busy_ingress[p];
    end
  end

  // FLUSH SEQUENCER
  logic                  seq_active;
  logic [3:0]            seq_slot;
  logic [7:0]            seq_offset;
  logic                  drain_valid;
  logic [3:0]            drain_slot;
  logic [NUM_SLOTS-1:0]  flush_wait;
  logic [NUM_SLOTS-1:0]  pick;
  logic                  pick_lower;
  logic [3:0]            pick_slot;
  logic [15:0]           pick_id;
  logic                  issue;
  logic                  issue_last;
  logic [3:0]            issue_slot;
  logic [NUM_BANKS-1:0]  issue_bank;
  logic [NUM_SLOTS-1:0]  flush_end;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      flush_wait[s] = (is_flush[s] & ~(drain_valid & (drain_slot == 4'(s)))) | complete[s];
    end

    pick_lower = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      pick[s]    = flush_wait[s] & ~pick_lower;
      pick_lower = pick_lower | flush_wait[s];
    end

    pick_slot = '0;
    pick_id   = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (pick[s]) begin
        pick_slot = pick_slot | 4'(s);
        pick_id   = pick_id | stripe_id[s];
      end
    end
  end

  assign issue      = egr_space_ok & (seq_active | |flush_wait);
  assign issue_last = issue & (seq_offset == 8'(BEATS_PER_PAGE - 1));
  assign issue_slot = seq_active ? seq_slot : pick_slot;
  assign issue_bank = issue ? NUM_BANKS'(1 << seq_offset[1:0]) : '0;

  // The sequencer starts in the cycle of the completion compare, so the first reservation is
  // registered at the edge that samples the last write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active      <= 1'b0;
      seq_slot        <= '0;
      seq_offset      <= '0;
      flush_reserve   <= '0;
      flush_word      <= '0;
      flush_last      <= 1'b0;
      flush_issued    <= 1'b0;
      flush_start     <= 1'b0;
      flush_stripe_id <= '0;
    end else begin
      flush_reserve   <= issue_bank;
      flush_word      <= {issue_slot, seq_offset[7:2]};
      flush_last      <= issue_last;
      flush_issued    <= issue;
      flush_start     <= issue & ~seq_active;
      flush_stripe_id <= pick_id;
      if (issue) begin
        seq_active <= ~issue_last;
        seq_slot   <= issue_slot;
        seq_offset <= seq_offset + 8'd1;
      end
    end
  end

  // Egress returns flush_done in flush order, and a flush has more beats than the credit window,
  // so at most one fully issued flush waits for its last beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_slot  <= '0;
    end else begin
      if (issue_last) begin
        drain_valid <= 1'b1;
        drain_slot  <= seq_slot;
      end else if (flush_done) begin
        drain_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      flush_end[s] = flush_done & drain_valid & (drain_slot == 4'(s));
    end
  end

  // SLOT STATE
  logic [NUM_SLOTS-1:0][2:0] state_next;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (open_go[s]) begin
        state_next[s] = SLOT_OPEN;
      end else if (complete[s]) begin
        state_next[s] = SLOT_FLUSH;
      end else if (is_failed[s] & abort_flag[s] & ~busy[s]) begin
        state_next[s] = SLOT_FREE;
      end else if ((is_open[s] & fail_now[s]) | abort_go[s]) begin
        state_next[s] = SLOT_FAILED;
      end else if (flush_end[s]) begin
        state_next[s] = SLOT_DONE;
      end else if (free_go[s]) begin
        state_next[s] = SLOT_FREE;
      end else begin
        state_next[s] = state[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= '0;
      abort_flag    <= '0;
      first_started <= '0;
      unstarted     <= '0;
      missing       <= '0;
      slot_kill     <= '0;
      slot_open     <= '0;
    end else begin
      state     <= state_next;
      slot_open <= open_go;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_kill[s] <= is_open[s] & (state_next[s] == SLOT_FAILED);
        // OPEN wins over an update applied at the same edge. A start accepted in the cycle of the
        // OPEN itself is never for this slot, because OPEN needs a FREE slot and a start an OPEN one.
        if (open_go[s]) begin
          abort_flag[s]    <= 1'b0;
          first_started[s] <= 1'b0;
          unstarted[s]     <= stage_mask;
          missing[s]       <= stage_mask;
        end else begin
          if (abort_go[s]) begin
            abort_flag[s] <= 1'b1;
          end
          if (pending_first_started[s]) begin
            first_started[s] <= 1'b1;
          end
          unstarted[s] <= unstarted[s] & ~pending_started[s];
          if (done_hit[s]) begin
            missing[s] <= missing[s] & ~report_dies;
          end
        end
      end
    end
  end

  // SLOT FIELDS WRITTEN BY OPEN
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_entry
    logic                entry_clk;
    logic [15:0]         entry_id;
    logic [NUM_DIES-1:0] entry_mask;
    logic [5:0]          entry_count;

    rpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (open_go[s]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_id    <= '0;
        entry_mask  <= '0;
        entry_count <= '0;
      end else begin
        entry_id    <= stage_id;
        entry_mask  <= stage_mask;
        entry_count <= stage_count;
      end
    end

    assign stripe_id[s]      = entry_id;
    assign member_mask[s]    = entry_mask;
    assign expected_count[s] = entry_count;
  end

  // OUTPUTS
  assign slot_failed        = is_failed;
  assign slot_done_pulse    = flush_end;
  assign slot_state_flat    = state;
  assign abort_flat         = abort_flag;
  assign id_flat            = stripe_id;
  assign mask_flat          = member_mask;
  assign missing_flat       = missing;
  assign count_flat         = expected_count;
  assign first_started_flat = first_started | pending_first_started;

endmodule
