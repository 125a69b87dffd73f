`timescale 1ns/1ps

package rpe_ref_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int SLOTS = 16;
  localparam int DIES  = 32;
  localparam int BEATS = 256;

  // SLOT STATES
  localparam logic [2:0] FREE   = 3'd0;
  localparam logic [2:0] OPEN   = 3'd1;
  localparam logic [2:0] FAILED = 3'd2;
  localparam logic [2:0] FLUSH  = 3'd3;
  localparam logic [2:0] DONE   = 3'd4;

  // COMMANDS AND RESPONSES
  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_OPEN  = 2'd1;
  localparam logic [1:0] OP_FREE  = 2'd2;
  localparam logic [1:0] OP_ABORT = 2'd3;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STAGE_ID    = 12'h010;
  localparam logic [11:0] ADDR_STAGE_MASK  = 12'h014;
  localparam logic [11:0] ADDR_STAGE_COUNT = 12'h018;
  localparam logic [11:0] ADDR_COMMAND     = 12'h020;
  localparam logic [11:0] ADDR_CMD_STATUS  = 12'h024;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h030;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h034;
  localparam logic [11:0] ADDR_SLOT_STATE0 = 12'h040;
  localparam logic [11:0] ADDR_SLOT_STATE1 = 12'h044;
  localparam logic [11:0] ADDR_PORT_ERROR  = 12'h050;
  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h060;
  localparam logic [11:0] ADDR_SLOT_BASE   = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5250_0100;

  // PORT_ERROR BITS, PER PORT
  localparam int ERR_REFUSED = 0;
  localparam int ERR_ORDER   = 1;
  localparam int ERR_FIELD   = 2;
  localparam int ERR_KILLED  = 3;

  // IRQ_STATUS BITS ABOVE THE SLOTS
  localparam int IRQ_PAGE_ERROR  = 16;
  localparam int IRQ_CMD_REFUSED = 17;
  localparam logic [31:0] IRQ_BITS = 32'h0003_FFFF;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   slot;
    logic [7:0]   offset;
    logic         first;
    logic [4:0]   die;
    logic         last;
  } beat_t;

  class rpe_ref;

    // SLOT TABLE
    logic [2:0]   state         [SLOTS];
    bit           abort_flag    [SLOTS];
    logic [15:0]  stripe_id     [SLOTS];
    logic [31:0]  member_mask   [SLOTS];
    logic [5:0]   count         [SLOTS];
    logic [31:0]  received      [SLOTS];
    logic [31:0]  started       [SLOTS];
    bit           first_started [SLOTS];
    logic [127:0] parity        [SLOTS][BEATS];
    longint       complete_cycle [SLOTS];

    // PORT PAGE TRACKING
    bit           in_page     [PORTS];
    bit           admitted    [PORTS];
    bit           discarding  [PORTS];
    logic [3:0]   page_slot   [PORTS];
    logic [4:0]   page_die    [PORTS];
    bit           page_first  [PORTS];
    int           next_offset [PORTS];

    // BEATS OF THE CURRENT CYCLE
    bit           pending      [PORTS];
    beat_t        pending_beat [PORTS];
    bit           fail_now     [SLOTS];
    logic [31:0]  ends         [SLOTS];

    // REGISTERS
    logic [15:0]  stage_id;
    logic [31:0]  stage_mask;
    logic [5:0]   stage_count;
    logic [1:0]   cmd_status;
    logic [31:0]  irq_status;
    logic [31:0]  irq_enable;
    logic [15:0]  port_error;
    logic [15:0]  drop_count [PORTS];

    // STATISTICS
    longint       folded_beats;
    longint       refused_pages;
    longint       failed_pages;
    longint       killed_pages;
    longint       completed_stripes;

    function new();
      reset_core();
      folded_beats = 0;
      refused_pages = 0;
      failed_pages = 0;
      killed_pages = 0;
      completed_stripes = 0;
    endfunction

    // RESET OF THE CORE DOMAIN
    function void reset_core();
      for (int s = 0; s < SLOTS; s++) begin
        state[s] = FREE;
        abort_flag[s] = 0;
        stripe_id[s] = '0;
        member_mask[s] = '0;
        count[s] = '0;
        received[s] = '0;
        started[s] = '0;
        first_started[s] = 0;
        complete_cycle[s] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        in_page[p] = 0;
        admitted[p] = 0;
        discarding[p] = 0;
        page_slot[p] = '0;
        page_die[p] = '0;
        page_first[p] = 0;
        next_offset[p] = 0;
        pending[p] = 0;
        drop_count[p] = '0;
      end
      stage_id = '0;
      stage_mask = '0;
      stage_count = '0;
      cmd_status = '0;
      irq_status = '0;
      irq_enable = '0;
      port_error = '0;
    endfunction

    function bit irq_level();
      return |(irq_status & irq_enable & IRQ_BITS);
    endfunction

    // PAGE ERRORS
    function void count_drop(int p);
      if (drop_count[p] != 16'hFFFF)
        drop_count[p]++;
    endfunction

    function void port_flag(int p, int bit_index);
      port_error[4 * p + bit_index] = 1'b1;
      irq_status[IRQ_PAGE_ERROR] = 1'b1;
    endfunction

    // A slot entering FAILED kills every admitted page of it that is still running.
    function void fail_slot(int s);
      if (state[s] != OPEN)
        return;
      state[s] = FAILED;
      for (int q = 0; q < PORTS; q++) begin
        if (in_page[q] && admitted[q] && !discarding[q] && page_slot[q] == s) begin
          discarding[q] = 1;
          port_flag(q, ERR_KILLED);
          count_drop(q);
          killed_pages++;
        end
      end
    endfunction

    // INGRESS
    function void accept(int p, beat_t b);
      pending[p] = 1;
      pending_beat[p] = b;
    endfunction

    function void fold(int p, beat_t b);
      parity[b.slot][b.offset] ^= b.data;
      folded_beats++;
    endfunction

    function void refuse_start(int p, bit order_error);
      discarding[p] = 1;
      admitted[p] = 0;
      port_flag(p, ERR_REFUSED);
      if (order_error)
        port_flag(p, ERR_ORDER);
      count_drop(p);
      refused_pages++;
    endfunction

    function void start_page(int p, beat_t b);
      int s;
      s = b.slot;
      in_page[p] = 1;
      page_slot[p] = b.slot;
      page_die[p] = b.die;
      page_first[p] = b.first;
      next_offset[p] = b.offset + 1;
      admitted[p] = 0;
      discarding[p] = 0;
      if (b.offset != 0 || b.last)
        refuse_start(p, 1);
      else if (state[s] != OPEN)
        refuse_start(p, 0);
      else if (!member_mask[s][b.die] || started[s][b.die])
        refuse_start(p, 0);
      else if (b.first && first_started[s])
        refuse_start(p, 0);
      else if (!b.first && !first_started[s])
        refuse_start(p, 0);
      else begin
        admitted[p] = 1;
        started[s][b.die] = 1'b1;
        if (b.first)
          first_started[s] = 1;
        fold(p, b);
      end
      if (b.last)
        in_page[p] = 0;
    endfunction

    function void continue_page(int p, beat_t b);
      bit order_bad;
      bit field_bad;
      if (discarding[p]) begin
        if (b.last)
          in_page[p] = 0;
        return;
      end
      order_bad = (b.offset != next_offset[p]) || (b.last != (b.offset == 8'd255));
      field_bad = (b.slot != page_slot[p]) || (b.die != page_die[p]) || (b.first != page_first[p]);
      if (order_bad || field_bad) begin
        discarding[p] = 1;
        if (order_bad)
          port_flag(p, ERR_ORDER);
        if (field_bad)
          port_flag(p, ERR_FIELD);
        count_drop(p);
        failed_pages++;
        fail_now[page_slot[p]] = 1;
      end
      else begin
        fold(p, b);
        next_offset[p] = b.offset + 1;
        if (b.last)
          ends[b.slot][b.die] = 1'b1;
      end
      if (b.last)
        in_page[p] = 0;
    endfunction

    // Starts see the slot table as it was at the start of the cycle; first-member starts are
    // resolved before the others, each group in port order.
    function void end_cycle(longint now);
      bit was_in_page [PORTS];
      for (int s = 0; s < SLOTS; s++) begin
        fail_now[s] = 0;
        ends[s] = '0;
      end
      for (int p = 0; p < PORTS; p++)
        was_in_page[p] = in_page[p];

      for (int pass = 0; pass < 2; pass++)
        for (int p = 0; p < PORTS; p++)
          if (pending[p] && !was_in_page[p] && (pending_beat[p].first == (pass == 0)))
            start_page(p, pending_beat[p]);

      for (int p = 0; p < PORTS; p++)
        if (pending[p] && was_in_page[p])
          continue_page(p, pending_beat[p]);

      for (int s = 0; s < SLOTS; s++)
        if (fail_now[s])
          fail_slot(s);

      for (int s = 0; s < SLOTS; s++) begin
        if (ends[s] != 0 && state[s] == OPEN) begin
          received[s] |= ends[s];
          if (received[s] == member_mask[s]) begin
            state[s] = FLUSH;
            complete_cycle[s] = now;
          end
        end
      end

      for (int p = 0; p < PORTS; p++)
        pending[p] = 0;
    endfunction

    // EGRESS
    function void flush_done(int s);
      state[s] = DONE;
      irq_status[s] = 1'b1;
      completed_stripes++;
    endfunction

    // An aborted slot returns to FREE once its beats have drained; the bench calls this when
    // the design has been idle long enough for that.
    function void drain();
      for (int s = 0; s < SLOTS; s++)
        if (state[s] == FAILED && abort_flag[s])
          state[s] = FREE;
    endfunction

    function int slot_of_stripe(logic [15:0] id);
      for (int s = 0; s < SLOTS; s++)
        if (state[s] == FLUSH && stripe_id[s] == id)
          return s;
      return -1;
    endfunction

    // COMMANDS
    function bit command(logic [1:0] op, int s);
      bit ok;
      ok = 0;
      case (op)
        OP_NONE:
          return 1;
        OP_OPEN:
          ok = state[s] == FREE && stage_mask != 0 && stage_count == $countones(stage_mask);
        OP_FREE:
          ok = state[s] == DONE;
        OP_ABORT:
          ok = state[s] == OPEN || state[s] == FAILED;
      endcase
      if (!ok) begin
        cmd_status = 2'b01;
        irq_status[IRQ_CMD_REFUSED] = 1'b1;
        return 0;
      end
      cmd_status = 2'b10;
      case (op)
        OP_OPEN: begin
          state[s] = OPEN;
          stripe_id[s] = stage_id;
          member_mask[s] = stage_mask;
          count[s] = stage_count;
          received[s] = '0;
          started[s] = '0;
          first_started[s] = 0;
          abort_flag[s] = 0;
          for (int o = 0; o < BEATS; o++)
            parity[s][o] = '0;
        end
        OP_FREE:
          state[s] = FREE;
        OP_ABORT: begin
          abort_flag[s] = 1;
          fail_slot(s);
        end
        default: ;
      endcase
      return 1;
    endfunction

    // REGISTER ACCESS
    function bit writable(logic [11:0] addr);
      return addr == ADDR_STAGE_ID || addr == ADDR_STAGE_MASK || addr == ADDR_STAGE_COUNT ||
             addr == ADDR_COMMAND || addr == ADDR_IRQ_STATUS || addr == ADDR_IRQ_ENABLE ||
             addr == ADDR_PORT_ERROR;
    endfunction

    function bit readable(logic [11:0] addr);
      if (writable(addr) || addr == ADDR_ID || addr == ADDR_CMD_STATUS ||
          addr == ADDR_SLOT_STATE0 || addr == ADDR_SLOT_STATE1)
        return 1;
      if (addr >= ADDR_DROP_COUNT && addr < ADDR_DROP_COUNT + 4 * PORTS && addr[1:0] == 2'b00)
        return 1;
      if (addr >= ADDR_SLOT_BASE && addr < ADDR_SLOT_BASE + 16 * SLOTS && addr[1:0] == 2'b00)
        return 1;
      return 0;
    endfunction

    function logic [1:0] write(logic [11:0] addr, logic [31:0] wdata, logic [3:0] wstrb);
      logic [31:0] lanes;
      logic [31:0] value;
      bit unused;
      lanes = {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};
      value = wdata & lanes;
      if (!writable(addr))
        return SLVERR;
      case (addr)
        ADDR_STAGE_ID:
          stage_id = (stage_id & ~lanes[15:0]) | value[15:0];
        ADDR_STAGE_MASK:
          stage_mask = (stage_mask & ~lanes) | value;
        ADDR_STAGE_COUNT:
          stage_count = (stage_count & ~lanes[5:0]) | value[5:0];
        ADDR_COMMAND:
          unused = command(value[9:8], int'(value[3:0]));
        ADDR_IRQ_STATUS:
          irq_status &= ~(value & IRQ_BITS);
        ADDR_IRQ_ENABLE:
          irq_enable = ((irq_enable & ~lanes) | value) & IRQ_BITS;
        ADDR_PORT_ERROR:
          port_error &= ~value[15:0];
        default: ;
      endcase
      return OKAY;
    endfunction

    function logic [1:0] read(logic [11:0] addr, output logic [31:0] data);
      int s;
      int p;
      data = '0;
      if (!readable(addr))
        return SLVERR;
      case (addr)
        ADDR_ID:          data = ID_VALUE;
        ADDR_STAGE_ID:    data = {16'h0, stage_id};
        ADDR_STAGE_MASK:  data = stage_mask;
        ADDR_STAGE_COUNT: data = {26'h0, stage_count};
        ADDR_COMMAND:     data = '0;
        ADDR_CMD_STATUS:  data = {30'h0, cmd_status};
        ADDR_IRQ_STATUS:  data = irq_status & IRQ_BITS;
        ADDR_IRQ_ENABLE:  data = irq_enable & IRQ_BITS;
        ADDR_SLOT_STATE0, ADDR_SLOT_STATE1: begin
          for (int k = 0; k < 8; k++) begin
            s = (addr == ADDR_SLOT_STATE1) ? k + 8 : k;
            data[4 * k +: 4] = {abort_flag[s], state[s]};
          end
        end
        ADDR_PORT_ERROR:  data = {16'h0, port_error};
        default: begin
          if (addr < ADDR_SLOT_BASE) begin
            p = (addr - ADDR_DROP_COUNT) / 4;
            data = {16'h0, drop_count[p]};
          end
          else begin
            s = (addr - ADDR_SLOT_BASE) / 16;
            case (addr[3:0])
              4'h0: data = {16'h0, stripe_id[s]};
              4'h4: data = member_mask[s];
              4'h8: data = received[s];
              default:
                data = {19'h0, first_started[s], abort_flag[s], state[s], 2'b00, count[s]};
            endcase
          end
        end
      endcase
      return OKAY;
    endfunction

  endclass

endpackage
