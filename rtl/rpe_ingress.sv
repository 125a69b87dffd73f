// Ingress port with its pin register, page checks, admission and head-of-line queue.
module rpe_ingress
  import rpe_pkg::*;
#(
  parameter int PORT  = 0,
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // AXI4-STREAM SLAVE
  input  logic [DATA_WIDTH-1:0] s_tdata,
  input  logic [12:0]           s_tuser,
  input  logic [4:0]            s_tdest,
  input  logic                  s_tlast,
  input  logic                  s_tvalid,
  output logic                  s_tready,

  // ADMISSION
  output logic                  start_req,
  output logic [3:0]            start_slot,
  output logic [4:0]            start_die,
  output logic                  start_first,
  input  logic                  start_ok,
  input  logic [NUM_SLOTS-1:0]  slot_kill,
  output logic                  page_fail,
  output logic [3:0]            page_fail_slot,

  // ERROR EVENTS
  output logic                  err_refused,
  output logic                  err_order,
  output logic                  err_field,
  output logic                  err_killed,
  output logic                  page_dropped,

  // QUEUE HEAD
  output logic                  head_valid,
  output logic [DATA_WIDTH-1:0] head_data,
  output logic [3:0]            head_slot,
  output logic [7:0]            head_offset,
  output logic                  head_first,
  output logic [4:0]            head_die,
  output logic                  head_last,
  input  logic                  head_pop,

  output logic [NUM_SLOTS-1:0]  busy_slots
);

  localparam int TAIL = DEPTH - 1;

  typedef struct packed {
    logic [DATA_WIDTH-1:0] data;
    logic                  first;
    logic [7:0]            offset;
    logic [3:0]            slot;
    logic [4:0]            die;
    logic                  last;
  } beat_t;

  // INPUT REGISTER
  beat_t in_beat;
  logic  in_valid;
  logic  in_held;      // checked and admitted, waiting for a queue entry
  logic  in_gclk;
  logic  accept;

  assign accept = s_tvalid && s_tready;

  // Load whenever TREADY is high. A beat that must stay here always has TREADY low, and the
  // enable then comes straight from a flop.
  rpe_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (s_tready),
    .test_enable (test_enable),
    .gclk        (in_gclk)
  );

  always_ff @(posedge in_gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_beat <= '0;
    end else begin
      in_beat.data   <= s_tdata;
      in_beat.first  <= s_tuser[12];
      in_beat.offset <= s_tuser[11:4];
      in_beat.slot   <= s_tuser[3:0];
      in_beat.die    <= s_tdest;
      in_beat.last   <= s_tlast;
    end
  end

  // PAGE STATE
  logic       page_active;   // inside a page, TLAST not yet seen
  logic       page_keep;     // page admitted and not dropped since
  logic [3:0] page_slot;
  logic [4:0] page_die;
  logic       page_first;
  logic [7:0] page_offset;   // offset expected next

  // PAGE CHECKS
  logic new_beat;
  logic page_start;
  logic start_shape_ok;
  logic admitted;
  logic refused;
  logic page_killed;
  logic follow;
  logic order_bad;
  logic field_bad;
  logic follow_fail;
  logic keep;

  assign new_beat       = in_valid && !in_held;
  assign page_start     = new_beat && !page_active;
  assign start_shape_ok = (in_beat.offset == 8'd0) && !in_beat.last;

  assign start_req   = page_start && start_shape_ok;
  assign start_slot  = in_beat.slot;
  assign start_die   = in_beat.die;
  assign start_first = in_beat.first;

  assign admitted = start_req && start_ok;
  assign refused  = page_start && !admitted;

  assign page_killed = page_active && page_keep && slot_kill[page_slot];
  assign follow      = new_beat && page_active && page_keep && !page_killed;
  assign order_bad   = (in_beat.offset != page_offset) || (in_beat.last != (page_offset == 8'd255));
  assign field_bad   = (in_beat.slot != page_slot) || (in_beat.die != page_die) || (in_beat.first != page_first);
  assign follow_fail = follow && (order_bad || field_bad);

  assign keep = in_held || admitted || (follow && !follow_fail);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_active <= 1'b0;
      page_keep   <= 1'b0;
      page_slot   <= '0;
      page_die    <= '0;
      page_first  <= 1'b0;
      page_offset <= '0;
    end else begin
      if (new_beat) begin
        page_active <= !in_beat.last;
      end
      if (page_start) begin
        page_keep   <= admitted;
        page_slot   <= in_beat.slot;
        page_die    <= in_beat.die;
        page_first  <= in_beat.first;
        page_offset <= 8'd1;
      end else if (page_killed || follow_fail) begin
        page_keep <= 1'b0;
      end else if (follow) begin
        page_offset <= page_offset + 8'd1;
      end
    end
  end

  // ERROR EVENTS
  // page_slot keeps the failed page's slot through the cycle of the pulse, because a new
  // page can only start in that cycle and is recorded at its end.
  assign page_fail_slot = page_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_refused  <= 1'b0;
      err_order    <= 1'b0;
      err_field    <= 1'b0;
      err_killed   <= 1'b0;
      page_dropped <= 1'b0;
      page_fail    <= 1'b0;
    end else begin
      err_refused  <= refused;
      err_order    <= (page_start && !start_shape_ok) || (follow && order_bad);
      err_field    <= follow && field_bad;
      err_killed   <= page_killed;
      page_dropped <= refused || follow_fail || page_killed;
      page_fail    <= follow_fail;
    end
  end

  // QUEUE
  // The head is its own register so that it comes straight from flops. The other entries
  // form a ring written from the input register.
  beat_t            head;
  beat_t [TAIL-1:0] tail;
  logic  [TAIL-1:0] tail_valid;
  logic  [TAIL-1:0] read_ptr;    // one-hot
  logic  [TAIL-1:0] write_ptr;   // one-hot
  logic             tail_empty;
  logic             queue_space;
  logic             head_load;
  logic             move;
  logic             to_tail;
  logic             tail_read;
  logic             hold;

  assign tail_empty  = !(|tail_valid);
  assign queue_space = !(head_valid && (&tail_valid)) || head_pop;
  assign head_load   = head_pop || (!head_valid && in_valid);
  assign tail_read   = head_load && !tail_empty;
  assign hold        = in_valid && keep && !queue_space;

  // The payload moves whenever there is room, so that the clock enables do not wait for the
  // admission answer. A discarded beat lands only in an entry that stays invalid.
  assign move    = in_valid && queue_space;
  assign to_tail = move && !(head_load && tail_empty);

  // Head entry
  beat_t head_next;
  logic  head_gclk;

  always_comb begin
    head_next = tail_empty ? in_beat : '0;
    for (int i = 0; i < TAIL; i++) begin
      if (read_ptr[i] && !tail_empty) begin
        head_next = head_next | tail[i];
      end
    end
  end

  rpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head_next;
    end
  end

  // Ring entries
  logic [TAIL-1:0] tail_write;

  assign tail_write = to_tail ? write_ptr : '0;

  for (genvar i = 0; i < TAIL; i++) begin : g_tail
    beat_t entry;
    logic  tail_gclk;

    rpe_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_write[i]),
      .test_enable (test_enable),
      .gclk        (tail_gclk)
    );

    always_ff @(posedge tail_gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= in_beat;
      end
    end

    assign tail[i] = entry;
  end

  // Occupancy and flow control
  function automatic logic [TAIL-1:0] rotate(input logic [TAIL-1:0] pointer);
    return TAIL'(pointer << 1) | TAIL'(pointer >> (TAIL - 1));
  endfunction

  logic [TAIL-1:0] tail_take;
  logic [TAIL-1:0] tail_drop;
  logic [3:0]      occupancy;

  assign tail_take = keep ? tail_write : '0;
  assign tail_drop = tail_read ? read_ptr : '0;

  // The input register beat is counted whatever its verdict, so a discarded beat holds
  // TREADY low for one cycle at most.
  always_comb begin
    occupancy = 4'(head_valid) + 4'(in_valid) + 4'(accept) - 4'(head_pop);
    for (int i = 0; i < TAIL; i++) begin
      occupancy = occupancy + 4'(tail_valid[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_held    <= 1'b0;
      s_tready   <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= '0;
      read_ptr   <= TAIL'(1);
      write_ptr  <= TAIL'(1);
    end else begin
      in_valid   <= accept || hold;
      in_held    <= hold;
      s_tready   <= occupancy <= 4'(DEPTH);
      tail_valid <= (tail_valid & ~tail_drop) | tail_take;
      if (head_load) begin
        head_valid <= !tail_empty || (move && keep);
      end
      if (tail_read) begin
        read_ptr <= rotate(read_ptr);
      end
      if (to_tail && keep) begin
        write_ptr <= rotate(write_ptr);
      end
    end
  end

  assign head_data   = head.data;
  assign head_slot   = head.slot;
  assign head_offset = head.offset;
  assign head_first  = head.first;
  assign head_die    = head.die;
  assign head_last   = head.last;

  // BUSY SLOTS
  // Only beats that are or will be kept count, so that a sender which keeps sending to a FAILED
  // slot does not hold off its drain. A page start is left out while it is being judged. It can be
  // admitted only on an OPEN slot, which is not draining, and it is counted in the queue or as held
  // from the next cycle on.
  logic in_kept;

  assign in_kept = in_held || (follow && !follow_fail);

  always_comb begin
    busy_slots = '0;
    if (in_kept) begin
      busy_slots[in_beat.slot] = 1'b1;
    end
    if (head_valid) begin
      busy_slots[head.slot] = 1'b1;
    end
    for (int i = 0; i < TAIL; i++) begin
      if (tail_valid[i]) begin
        busy_slots[tail[i].slot] = 1'b1;
      end
    end
  end

  // ASSERTIONS
  a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n) !head_pop || head_valid)
    else $error("port %0d: pop of an empty queue", PORT);

  a_no_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(hold && s_tready))
    else $error("port %0d: beat accepted while the input register is held", PORT);

endmodule
