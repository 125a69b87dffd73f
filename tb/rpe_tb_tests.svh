  // TASKS FOR DIRECTED CASES
  task automatic wait_ports();
    int waited;
    waited = 0;
    while (!ports_idle()) begin
      core_cycles(1);
      if (++waited > 20000)
        fail("ingress queues of the bench did not drain");
    end
  endtask

  task automatic expect_same_start(input logic [3:0] ports, input string what);
    longint reference;
    reference = -1;
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        if (reference < 0)
          reference = start_cycle[p];
        else if (start_cycle[p] != reference)
          fail($sformatf("case not reached (%s): page starts on ports %b not in one cycle", what, ports));
      end
  endtask

  task automatic expect_same_end(input logic [3:0] ports, input string what);
    longint reference;
    reference = -1;
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        if (reference < 0)
          reference = last_cycle[p];
        else if (last_cycle[p] != reference)
          fail($sformatf("case not reached (%s): last beats on ports %b not in one cycle", what, ports));
      end
  endtask

  task automatic expect_start_lag(input int lead, input int trail, input int lag);
    if (start_cycle[trail] - start_cycle[lead] != lag)
      fail($sformatf("case not reached: port %0d started %0d cycles after port %0d, not %0d",
                     trail, start_cycle[trail] - start_cycle[lead], lead, lag));
  endtask

  // Waits until port p has presented one beat for the given number of cycles without a handshake.
  task automatic wait_stalled(input int p, input int cycles);
    int stalled;
    int waited;
    stalled = 0;
    waited = 0;
    while (stalled < cycles) begin
      core_cycles(1);
      stalled = (presenting[p] && ing_tready[p] === 1'b0) ? stalled + 1 : 0;
      if (++waited > 5000)
        fail($sformatf("case not reached: port %0d was never held", p));
    end
  endtask

  task automatic wait_state(input int slot, input logic [2:0] state);
    logic [31:0] data;
    int waited;
    waited = 0;
    forever begin
      cfg_read(slot < 8 ? ADDR_SLOT_STATE0 : ADDR_SLOT_STATE1, data);
      if (data[4 * (slot % 8) +: 3] == state)
        break;
      if (++waited > 200)
        fail($sformatf("slot %0d never reached state %0d", slot, state));
    end
  endtask

  function automatic logic [31:0] two_dies(int first, int second);
    return (32'h1 << first) | (32'h1 << second);
  endfunction

  task automatic settle_and_check();
    wait_idle();
    check_status();
  endtask

  // Opens a stripe on a slot and sends all its pages on the given ports.
  task automatic stripe_on(input int slot, input int width, input logic [3:0] ports, input int gap_percent = 0);
    logic [31:0] mask;
    mask = random_mask(width);
    open_stripe(slot, mask);
    queue_stripe(slot, mask, ports, gap_percent);
  endtask

  // WORKLOAD
  task automatic test_workload();
    cycle_limit = 150000;
    restart_figures();
    run_workload(24, 4, 32, 10);
    wait_idle();
    if (model.folded_beats != accepted_beats)
      fail($sformatf("%0d beats accepted but %0d folded", accepted_beats, model.folded_beats));
    $display("FIGURE fold_rate %0.3f", fold_rate());
    if (fold_rate() < FOLD_RATE_MIN)
      fail($sformatf("fold rate %0.3f beats per cycle, requirement %0.1f", fold_rate(), FOLD_RATE_MIN));
    $display("FIGURE egress_rate %0.3f", egress_rate_min);
  endtask

  task automatic test_narrow();
    cycle_limit = 60000;
    restart_figures();
    run_workload(16, 4, 4, 10);
    wait_idle();
    $display("FIGURE narrow_fold_rate %0.3f", fold_rate());
  endtask

  // MERGES AND BANK CONFLICTS
  task automatic test_merge();
    logic [31:0] mask;
    cycle_limit = 60000;

    // four pages in lockstep, first member on port 2
    mask = random_mask(4);
    open_stripe(0, mask);
    for (int p = 0; p < PORTS; p++)
      queue_page(p, 0, nth_die(mask, p), p == 2);
    wait_ports();
    expect_same_start(4'b1111, "four-way merge with a write-through");
    expect_same_end(4'b1111, "four-way merge with a write-through");

    // three folds in lockstep behind the first member
    mask = random_mask(4);
    open_stripe(1, mask);
    queue_page(0, 1, nth_die(mask, 0), 1);
    for (int p = 1; p < PORTS; p++)
      queue_page(p, 1, nth_die(mask, p), 0, 16);
    wait_ports();
    expect_same_start(4'b1110, "three-way fold merge");

    // four slots on one bank at once
    for (int s = 2; s < 6; s++)
      open_stripe(s, random_mask(2));
    for (int p = 0; p < PORTS; p++)
      queue_page(p, p + 2, nth_die(model.member_mask[p + 2], 0), 1);
    for (int p = 0; p < PORTS; p++)
      queue_page(p, p + 2, nth_die(model.member_mask[p + 2], 1), 0);
    wait_ports();

    // merge pairs that also conflict on their bank
    open_stripe(6, random_mask(2));
    open_stripe(7, random_mask(2));
    queue_page(0, 6, nth_die(model.member_mask[6], 0), 1);
    queue_page(1, 7, nth_die(model.member_mask[7], 0), 1);
    queue_page(2, 6, nth_die(model.member_mask[6], 1), 0);
    queue_page(3, 7, nth_die(model.member_mask[7], 1), 0);
    wait_ports();
    expect_same_end(4'b0101, "merged pair on a shared bank");
    expect_same_end(4'b1010, "merged pair on a shared bank");

    // merges and conflicts at random from gaps in the streams
    stripe_on(8, 12, 4'b1111, 20);
    stripe_on(9, 6, 4'b0011, 10);
    stripe_on(10, 6, 4'b1100, 10);
    wait_ports();

    // same word from two ports while two others conflict with it
    mask = random_mask(3);
    open_stripe(11, mask);
    open_stripe(12, random_mask(1));
    open_stripe(13, random_mask(1));
    queue_page(0, 11, nth_die(mask, 0), 1);
    queue_page(1, 11, nth_die(mask, 1), 0);
    queue_page(2, 12, nth_die(model.member_mask[12], 0), 1);
    queue_page(3, 13, nth_die(model.member_mask[13], 0), 1);
    queue_page(1, 11, nth_die(mask, 2), 0);
    settle_and_check();
  endtask

  // SAME-WORD LAGS
  task automatic test_lag();
    logic [31:0] mask;
    int slot;
    int trail;
    int lead;
    cycle_limit = 60000;

    // a member page trailing its first member by 1 to 4 beats, with the first member on each port,
    // keeps up one beat per cycle
    for (lead = 0; lead < PORTS; lead++)
      for (int lag = 1; lag <= 4; lag++) begin
        slot = 4 * lead + lag - 1;
        trail = (lead + 1 + (lag - 1) % (PORTS - 1)) % PORTS;
        mask = random_mask(2);
        open_stripe(slot, mask);
        queue_page(lead, slot, nth_die(mask, 0), 1);
        queue_page(trail, slot, nth_die(mask, 1), 0, lag);
        wait_ports();
        expect_start_lag(lead, trail, lag);
        if (last_cycle[trail] - start_cycle[trail] + 1 > BEATS + PAGE_SLACK)
          fail($sformatf("member page %0d beats behind its first member took %0d cycles", lag,
                         last_cycle[trail] - start_cycle[trail] + 1));
      end
    wait_idle();
    for (int s = 0; s < SLOTS; s++)
      free_done(s);

    // two pairs of ports at once, each a first member with gaps and a close member without, with
    // the roles and slots changing every round
    for (int round = 0; round < 6; round++) begin
      int order [PORTS];
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int pair = 0; pair < 2; pair++) begin
        slot = (2 * round + pair + 12) % SLOTS;
        mask = random_mask(2);
        open_stripe(slot, mask);
        queue_page(order[2 * pair], slot, nth_die(mask, 0), 1, 0, 40);
        queue_page(order[2 * pair + 1], slot, nth_die(mask, 1), 0, $urandom_range(1, 3));
      end
      wait_ports();
    end
    wait_idle();
    for (int round = 0; round < 6; round++)
      for (int pair = 0; pair < 2; pair++)
        free_done((2 * round + pair + 12) % SLOTS);

    // three members trailing by 1, 2 and 3 beats at once
    lead = $urandom_range(PORTS - 1);
    mask = random_mask(4);
    open_stripe(5, mask);
    queue_page(lead, 5, nth_die(mask, 0), 1);
    for (int k = 1; k < PORTS; k++)
      queue_page((lead + k) % PORTS, 5, nth_die(mask, k), 0, k);
    wait_ports();
    expect_start_lag(lead, (lead + 3) % PORTS, 3);

    // folds trailing folds by 1 to 4 beats, well behind the first member
    mask = random_mask(4);
    open_stripe(6, mask);
    queue_page(0, 6, nth_die(mask, 0), 1);
    queue_page(1, 6, nth_die(mask, 1), 0, 10);
    queue_page(2, 6, nth_die(mask, 2), 0, 11);
    queue_page(3, 6, nth_die(mask, 3), 0, 13);
    wait_ports();
    expect_start_lag(1, 2, 1);
    expect_start_lag(2, 3, 2);
    mask = random_mask(3);
    open_stripe(7, mask);
    queue_page(0, 7, nth_die(mask, 0), 1);
    queue_page(1, 7, nth_die(mask, 1), 0, 8);
    queue_page(2, 7, nth_die(mask, 2), 0, 12);
    wait_ports();
    expect_start_lag(1, 2, 4);

    // members that catch up with a first member whose stream has gaps, and are held
    for (lead = 0; lead < PORTS; lead++) begin
      mask = random_mask(4);
      open_stripe(8 + lead, mask);
      queue_page(lead, 8 + lead, nth_die(mask, 0), 1, 0, 30);
      for (int k = 1; k < PORTS; k++)
        queue_page((lead + k) % PORTS, 8 + lead, nth_die(mask, k), 0, $urandom_range(1, 5), (k == 1) ? 0 : 20);
      wait_ports();
    end

    // a member held behind its paused first member stays held while the first member of another
    // slot, on each port in turn, runs far ahead
    wait_idle();
    for (int ahead = 0; ahead < PORTS; ahead++) begin
      logic [31:0] other_mask;
      int paused;
      int held;
      int follower;
      paused = (ahead + 1) % PORTS;
      held = (ahead + 2) % PORTS;
      follower = (ahead + 3) % PORTS;
      other_mask = random_mask(2);
      mask = random_mask(2);
      open_stripe(ahead + 1, other_mask);
      open_stripe(0, mask);
      queue_page(ahead, ahead + 1, nth_die(other_mask, 0), 1);
      queue_page(follower, ahead + 1, nth_die(other_mask, 1), 0, 2);
      queue_range(paused, 0, nth_die(mask, 0), 1, 0, 99, 20);
      queue_range(paused, 0, nth_die(mask, 0), 1, 100, BEATS - 1, 80);
      queue_page(held, 0, nth_die(mask, 1), 0, 22);
      wait_stalled(held, 40);
      settle_and_check();
      free_done(0);
      free_done(ahead + 1);
    end
    settle_and_check();
  endtask

  // FLUSH SCHEDULE
  task automatic test_flush();
    logic [31:0] mask;
    longint latency;
    int expected_order [$];
    bit running;
    cycle_limit = 80000;

    // completion to first egress beat on an idle design
    mask = random_mask(2);
    open_stripe(3, mask);
    queue_page(0, 3, nth_die(mask, 0), 1);
    queue_page(1, 3, nth_die(mask, 1), 0, 3);
    wait_ports();
    wait_flushes(1);
    latency = egress_valid_cycle - last_cycle[1] - 1;
    $display("FIGURE flush_latency %0d", latency);
    if (latency > FLUSH_LATENCY)
      fail($sformatf("first egress beat %0d cycles after the last beat, limit %0d", latency, FLUSH_LATENCY));

    // waiting slots leave in slot order
    egress_ready_percent = 0;
    stripe_on(5, 2, 4'b0011);
    wait_ports();
    core_cycles(60);
    stripe_on(9, 2, 4'b0011);
    stripe_on(2, 2, 4'b1100);
    wait_ports();
    core_cycles(60);
    flush_order.delete();
    egress_ready_percent = 100;
    wait_flushes(3);
    expected_order = '{5, 2, 9};
    if (flush_order != expected_order)
      fail($sformatf("flush order %p, expected %p", flush_order, expected_order));

    // flushes that stop and restart while four ports fold
    running = 1;
    work_gap_percent = 15;
    fork
      begin
        run_workload(10, 4, 6, 8);
        running = 0;
      end
      begin
        while (running) begin
          egress_ready_percent = ($urandom_range(2) == 0) ? 0 : ($urandom_range(1) ? 100 : 50);
          core_cycles($urandom_range(4, 40));
        end
        egress_ready_percent = 100;
      end
    join
    work_gap_percent = 0;
    settle_and_check();
  endtask

  // OPEN AGAINST A PAGE START
  // The edge at which an OPEN takes effect is not seen at the ports, so the page is offered at a
  // growing delay after the OPEN write and the first admitted start stands for that edge. The
  // model is told the order only once the ports have shown it.
  task automatic open_against_start();
    logic [31:0] mask;
    logic [31:0] command_word;
    logic [1:0]  resp;
    bit          lost;
    bit          admitted;
    longint      distance;
    longint      response_distance;
    longint      last_refused;
    longint      first_admitted;
    int          after_response;
    mask = random_mask(1);
    command_word = {22'h0, OP_OPEN, 8'h00};
    cfg_write(ADDR_STAGE_ID, 32'h0000_0E00);
    cfg_write(ADDR_STAGE_MASK, mask);
    cfg_write(ADDR_STAGE_COUNT, 32'd1);
    last_refused = -(1 << 30);
    first_admitted = 1 << 30;
    after_response = 0;
    egress_ready_percent = 0;

    for (int delay = 0; delay < 16; delay++) begin
      model_hold = 1;
      fork
        axi_write_raw(ADDR_COMMAND, command_word, 4'hF, 0, resp, lost);
        begin
          cfg_tick();
          core_cycles(delay);
          queue_page(0, 0, nth_die(mask, 0), 1);
        end
      join
      if (lost || resp !== OKAY)
        fail($sformatf("OPEN beside a page start got response %b", resp));
      wait_ports();
      core_cycles(FLUSH_LATENCY + 8);

      // outcome at the ports: an admitted page completes the stripe, which waits on egress
      admitted = egr_tvalid === 1'b1;
      distance = start_cycle[0] - address_edge;
      response_distance = response_edge - address_edge;
      if (admitted && distance <= 0)
        fail($sformatf("page accepted %0d cycles after the OPEN address handshake was admitted, before the OPEN could take effect",
                       distance));
      if (admitted && distance < first_admitted)
        first_admitted = distance;
      if (!admitted && distance > last_refused)
        last_refused = distance;
      if (distance > response_distance) begin
        after_response++;
        if (!admitted)
          fail($sformatf("page started %0d cycles after the OPEN response was refused",
                         distance - response_distance));
      end

      // the model takes the command and the page in the order that the ports showed
      if (admitted) begin
        void'(model.write(ADDR_COMMAND, command_word, 4'hF));
        release_held();
      end
      else begin
        release_held();
        void'(model.write(ADDR_COMMAND, command_word, 4'hF));
      end
      check_status();
      check_slot(0);
      if (admitted) begin
        egress_ready_percent = 100;
        wait_flushes(1);
        egress_ready_percent = 0;
        free_done(0);
      end
      else
        abort_slot(0);
      clear_errors();
    end
    egress_ready_percent = 100;

    if (last_refused == -(1 << 30))
      fail("case not reached: no page start was refused");
    if (after_response == 0)
      fail("case not reached: no page started after the OPEN response");
    if (first_admitted != last_refused + 1)
      fail($sformatf("starts refused up to %0d cycles after the OPEN address, admitted from %0d",
                     last_refused, first_admitted));
    $display("OPEN against a page start: refused up to %0d cycles after the address handshake, admitted from %0d",
             last_refused, first_admitted);
  endtask

  // Starts a page and, lag cycles later on another port, one that must be refused, either of the
  // same member die or a second first member. The stripe is then completed and freed.
  task automatic late_repeat(input int earlier, input int later, input int slot, input int lag, input bit first);
    logic [31:0] mask;
    int lead;
    mask = random_mask(2);
    open_stripe(slot, mask);
    if (first) begin
      queue_page(earlier, slot, nth_die(mask, 0), 1);
      queue_page(later, slot, nth_die(mask, 1), 1, lag);
      core_cycles(8);
      expect_start_lag(earlier, later, lag);
      queue_page(later, slot, nth_die(mask, 1), 0);
    end
    else begin
      lead = 0;
      while (lead == earlier || lead == later)
        lead++;
      queue_page(lead, slot, nth_die(mask, 0), 1);
      queue_page(earlier, slot, nth_die(mask, 1), 0, 2);
      queue_page(later, slot, nth_die(mask, 1), 0, 2 + lag);
      core_cycles(8);
      expect_start_lag(earlier, later, lag);
    end
    settle_and_check();
    free_done(slot);
    clear_errors();
  endtask

  // SAME-CYCLE PAGE STARTS
  task automatic test_starts();
    logic [31:0] mask;
    cycle_limit = 250000;

    // first-member page started one edge before and at the edge at which its OPEN takes effect
    open_against_start();

    // first member on the highest port, three members below it
    mask = random_mask(4);
    open_stripe(1, mask);
    for (int p = 0; p < PORTS; p++)
      queue_page(p, 1, nth_die(mask, p), p == 3);
    wait_ports();
    expect_same_start(4'b1111, "first member on a higher port");
    settle_and_check();

    // two first members and two members; the lower port's first member wins
    mask = random_mask(4);
    open_stripe(2, mask);
    queue_page(0, 2, nth_die(mask, 2), 0);
    queue_page(1, 2, nth_die(mask, 0), 1);
    queue_page(2, 2, nth_die(mask, 3), 0);
    queue_page(3, 2, nth_die(mask, 1), 1);
    wait_ports();
    expect_same_start(4'b1111, "two first members");
    queue_page(3, 2, nth_die(mask, 1), 0);
    settle_and_check();
    clear_errors();

    // a repeated die; the lower port's page wins
    mask = random_mask(3);
    open_stripe(3, mask);
    queue_page(0, 3, nth_die(mask, 1), 0);
    queue_page(1, 3, nth_die(mask, 0), 1);
    queue_page(2, 3, nth_die(mask, 1), 0);
    queue_page(3, 3, nth_die(mask, 2), 0);
    wait_ports();
    expect_same_start(4'b1111, "repeated die");
    settle_and_check();
    clear_errors();

    // two first members and a repeated die in one cycle
    mask = random_mask(3);
    open_stripe(4, mask);
    queue_page(0, 4, nth_die(mask, 0), 1);
    queue_page(1, 4, nth_die(mask, 1), 1);
    queue_page(2, 4, nth_die(mask, 2), 0);
    queue_page(3, 4, nth_die(mask, 2), 0);
    wait_ports();
    expect_same_start(4'b1111, "two first members and a repeated die");
    queue_page(1, 4, nth_die(mask, 1), 0);
    settle_and_check();
    clear_errors();

    // a member page and a first-member page of one die in one cycle on every ordered port pair,
    // which the first member wins from either side
    for (int first_port = 0; first_port < PORTS; first_port++)
      for (int other = 0; other < PORTS; other++) begin
        if (other == first_port)
          continue;
        mask = random_mask(2);
        open_stripe(0, mask);
        queue_page(other, 0, nth_die(mask, 0), 0);
        queue_page(first_port, 0, nth_die(mask, 0), 1);
        core_cycles(8);
        expect_same_start((4'b1 << other) | (4'b1 << first_port), "one die as member and first member");
        queue_page(other, 0, nth_die(mask, 1), 0, 2);
        settle_and_check();
        free_done(0);
        clear_errors();
      end

    // two member pages of one die in one cycle on every port pair, behind a first member that
    // started two cycles earlier, which the lower port's page wins
    for (int low = 0; low < PORTS - 1; low++)
      for (int high = low + 1; high < PORTS; high++) begin
        int lead;
        lead = 0;
        while (lead == low || lead == high)
          lead++;
        mask = random_mask(2);
        open_stripe(0, mask);
        queue_page(lead, 0, nth_die(mask, 0), 1);
        queue_page(low, 0, nth_die(mask, 1), 0, 2);
        queue_page(high, 0, nth_die(mask, 1), 0, 2);
        core_cycles(8);
        expect_same_start((4'b1 << low) | (4'b1 << high), "one die on two ports");
        expect_start_lag(lead, low, 2);
        settle_and_check();
        free_done(0);
        clear_errors();
      end

    // a member die or a first member started again one cycle after the first start, on every
    // ordered port pair and on slots 0 and 15, and a member die two cycles after
    for (int earlier = 0; earlier < PORTS; earlier++)
      for (int later = 0; later < PORTS; later++)
        if (later != earlier) begin
          for (int slot = 0; slot < SLOTS; slot += SLOTS - 1) begin
            late_repeat(earlier, later, slot, 1, 0);
            late_repeat(earlier, later, slot, 1, 1);
          end
          late_repeat(earlier, later, 0, 2, 0);
        end

    // one die starting on two slots one cycle apart, the slots differing in one bit of their
    // number, is admitted on both
    for (int later = 0; later < PORTS; later++) begin
      int die;
      int earlier;
      die = $urandom_range(DIES - 1);
      earlier = (later + 1) % PORTS;
      open_stripe(15, 32'h1 << die);
      open_stripe(15 ^ (1 << later), 32'h1 << die);
      queue_page(earlier, 15, die, 1);
      queue_page(later, 15 ^ (1 << later), die, 1, 1);
      core_cycles(8);
      expect_start_lag(earlier, later, 1);
      settle_and_check();
      free_done(15);
      free_done(15 ^ (1 << later));
    end

    // a refused first member takes the member that starts with it along
    mask = random_mask(2);
    open_stripe(5, mask);
    queue_page(0, 5, nth_die(~mask, 0), 1);
    queue_page(1, 5, nth_die(mask, 1), 0);
    wait_ports();
    expect_same_start(4'b0011, "refused first member");
    settle_and_check();
    clear_errors();
    queue_page(0, 5, nth_die(mask, 0), 1);
    queue_page(1, 5, nth_die(mask, 1), 0, 2);
    wait_ports();

    // pages that would wait on each other without the start-order rule: each port sends a member
    // page of one slot ahead of the other slot's first member
    open_stripe(10, random_mask(2));
    open_stripe(11, random_mask(2));
    queue_page(0, 10, nth_die(model.member_mask[10], 1), 0);
    queue_page(1, 11, nth_die(model.member_mask[11], 1), 0);
    queue_page(0, 11, nth_die(model.member_mask[11], 0), 1);
    queue_page(1, 10, nth_die(model.member_mask[10], 0), 1);
    queue_page(0, 10, nth_die(model.member_mask[10], 1), 0);
    queue_page(1, 11, nth_die(model.member_mask[11], 1), 0);
    core_cycles(16);
    expect_same_start(4'b0011, "member pages ahead of their first members");
    wait_ports();

    // the only page of a one-die stripe sent without its first flag, then with it
    mask = random_mask(1);
    open_stripe(12, mask);
    queue_page(2, 12, nth_die(mask, 0), 0);
    queue_page(2, 12, nth_die(mask, 0), 1);
    settle_and_check();
    clear_errors();

    // four first members of four slots
    for (int s = 6; s < 10; s++)
      open_stripe(s, random_mask(1));
    for (int p = 0; p < PORTS; p++)
      queue_page(p, p + 6, nth_die(model.member_mask[p + 6], 0), 1);
    wait_ports();
    expect_same_start(4'b1111, "four slots");
    settle_and_check();
  endtask

  // MERGED LAST BEATS
  task automatic test_lastmerge();
    logic [31:0] mask;
    logic [3:0] ports;
    cycle_limit = 60000;

    // two, three and four pages in lockstep that end the stripe
    for (int width = 2; width <= 4; width++) begin
      mask = random_mask(width);
      open_stripe(width, mask);
      ports = '0;
      for (int p = 0; p < width; p++) begin
        queue_page(p, width, nth_die(mask, p), p == width - 1);
        ports[p] = 1'b1;
      end
      wait_ports();
      expect_same_end(ports, "merged last beats");
      wait_idle();
      if (model.state[width] != DONE)
        fail("bench lost track of the merged stripe");
    end

    // four folds in lockstep that end a stripe of six
    mask = random_mask(6);
    open_stripe(5, mask);
    queue_page(0, 5, nth_die(mask, 0), 1);
    queue_page(1, 5, nth_die(mask, 1), 0, 2);
    wait_ports();
    for (int p = 0; p < PORTS; p++)
      queue_page(p, 5, nth_die(mask, p + 2), 0);
    wait_ports();
    expect_same_end(4'b1111, "four merged folds");

    // three folds in lockstep while port 0 works on another slot
    mask = random_mask(4);
    open_stripe(6, mask);
    open_stripe(7, random_mask(2));
    queue_page(0, 6, nth_die(mask, 0), 1);
    wait_ports();
    queue_page(0, 7, nth_die(model.member_mask[7], 0), 1);
    for (int p = 1; p < PORTS; p++)
      queue_page(p, 6, nth_die(mask, p), 0);
    queue_page(0, 7, nth_die(model.member_mask[7], 1), 0);
    wait_ports();
    expect_same_end(4'b1110, "three merged folds");
    settle_and_check();
  endtask

  // MALFORMED PAGES
  typedef enum int {
    BAD_SKIP, BAD_TWICE, BAD_EARLY_LAST, BAD_NO_LAST, BAD_SLOT, BAD_DIE, BAD_FIRST,
    BAD_LATE_START, BAD_START_LAST, BAD_FREE_SLOT, BAD_NOT_MEMBER, BAD_REPEAT, BAD_SECOND_FIRST,
    BAD_BEFORE_FIRST
  } bad_form_t;

  // Sends a page on port p with one fault, at a random offset for faults inside the page.
  function automatic void queue_bad_page(int p, bad_form_t form, int slot, int die, bit first, int other_die);
    int at;
    beat_t b;
    at = $urandom_range(20, 200);
    case (form)
      BAD_SKIP: begin
        queue_range(p, slot, die, first, 0, at - 1);
        queue_range(p, slot, die, first, at + 1, BEATS - 1);
      end
      BAD_TWICE: begin
        queue_range(p, slot, die, first, 0, at);
        queue_range(p, slot, die, first, at, BEATS - 1);
      end
      BAD_EARLY_LAST: begin
        queue_range(p, slot, die, first, 0, at - 1);
        b = make_beat(slot, die, first, at);
        b.last = 1'b1;
        queue_beat(p, b);
      end
      BAD_NO_LAST: begin
        queue_range(p, slot, die, first, 0, BEATS - 2);
        b = make_beat(slot, die, first, BEATS - 1);
        b.last = 1'b0;
        queue_beat(p, b);
        queue_range(p, slot, die, first, 0, 2);
        b = make_beat(slot, die, first, 3);
        b.last = 1'b1;
        queue_beat(p, b);
      end
      BAD_SLOT, BAD_DIE, BAD_FIRST: begin
        queue_range(p, slot, die, first, 0, at - 1);
        b = make_beat(slot, die, first, at);
        if (form == BAD_SLOT)
          b.slot = b.slot ^ 4'h8;
        else if (form == BAD_DIE)
          b.die = 5'(other_die);
        else
          b.first = !first;
        queue_beat(p, b);
        queue_range(p, slot, die, first, at + 1, BEATS - 1);
      end
      BAD_LATE_START:
        queue_range(p, slot, die, first, at, BEATS - 1);
      BAD_START_LAST: begin
        b = make_beat(slot, die, first, 0);
        b.last = 1'b1;
        queue_beat(p, b);
      end
      default:
        queue_page(p, slot, die, first);
    endcase
  endfunction

  // Sends the member pages that an OPEN slot still lacks, spread over the given ports.
  function automatic void complete_slot(int slot, logic [3:0] ports);
    logic [31:0] missing;
    int p;
    missing = model.member_mask[slot] & ~model.started[slot];
    if (!model.first_started[slot]) begin
      queue_stripe(slot, missing, ports);
      return;
    end
    p = 0;
    for (int n = 0; n < $countones(missing); n++) begin
      while (!ports[p])
        p = (p + 1) % PORTS;
      queue_page(p, slot, nth_die(missing, n), 0);
      p = (p + 1) % PORTS;
    end
  endfunction

  task automatic test_malformed();
    logic [31:0] mask;
    int die [3];
    int victim;
    int other;
    int port;
    int mate;
    logic [3:0] other_ports;
    bit fails_slot;
    cycle_limit = 150000;

    // every slot holds an open stripe, so that each fault is seen to leave the other slots alone
    for (int s = 0; s < SLOTS; s++)
      open_stripe(s, random_mask(3));

    for (int f = BAD_SKIP; f <= BAD_BEFORE_FIRST; f++) begin
      bad_form_t form;
      form = bad_form_t'(f);
      fails_slot = form <= BAD_FIRST;
      victim = f;
      other = (f + 8) % SLOTS;
      port = f % PORTS;
      mate = (port + 3) % PORTS;
      mask = model.member_mask[victim];
      for (int k = 0; k < 3; k++)
        die[k] = nth_die(mask, k);
      if (form == BAD_FREE_SLOT)
        abort_slot(victim);

      // the faulty page, a member page of the same slot that is paused when the slot fails, and
      // a stripe of another slot on the remaining ports
      other_ports = 4'b1111 & ~(4'b1 << port);
      if (fails_slot) begin
        queue_range(mate, victim, die[2], 0, 0, 40, 6);
        queue_range(mate, victim, die[2], 0, 41, BEATS - 1, 300);
        other_ports[mate] = 1'b0;
      end
      case (form)
        BAD_NOT_MEMBER:
          queue_bad_page(port, form, victim, nth_die(~mask, 0), 1, 0);
        BAD_REPEAT: begin
          queue_page(port, victim, die[0], 1);
          queue_bad_page(port, form, victim, die[0], 0, 0);
        end
        BAD_SECOND_FIRST: begin
          queue_page(port, victim, die[0], 1);
          queue_bad_page(port, form, victim, die[1], 1, 0);
        end
        BAD_BEFORE_FIRST:
          queue_bad_page(port, form, victim, die[1], 0, 0);
        default:
          queue_bad_page(port, form, victim, die[0], 1, die[1]);
      endcase
      complete_slot(other, other_ports);
      settle_and_check();
      check_slot(victim);

      // both slots get a new open stripe
      if (model.state[victim] == FAILED)
        abort_slot(victim);
      else if (model.state[victim] == OPEN) begin
        complete_slot(victim, 4'b1111);
        wait_idle();
        free_done(victim);
      end
      open_stripe(victim, random_mask(3));
      free_done(other);
      open_stripe(other, random_mask(3));
      clear_errors();
      check_status();
    end

    // a first-member page failing at its second beat, on every port and every slot, while the
    // other slots stay open
    for (int round = 0; round < SLOTS; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        beat_t b;
        victim = (round + PORTS * p) % SLOTS;
        mask = model.member_mask[victim];
        queue_range(p, victim, nth_die(mask, 0), 1, 0, 0);
        b = make_beat(victim, nth_die(mask, 0), 1, 1);
        case ((round + p) % 4)
          0: b.offset = 8'd2;
          1: b.last = 1'b1;
          2: b.die = 5'(nth_die(mask, 1));
          default: b.first = 1'b0;
        endcase
        queue_beat(p, b);
        if (!b.last)
          queue_beat(p, make_beat(victim, nth_die(mask, 0), 1, BEATS - 1));
      end
      settle_and_check();
      for (int p = 0; p < PORTS; p++)
        command(OP_ABORT, (round + PORTS * p) % SLOTS, 1);
      wait_idle();
      for (int p = 0; p < PORTS; p++)
        open_stripe((round + PORTS * p) % SLOTS, random_mask(3));
      clear_errors();
    end
    for (int s = 0; s < SLOTS; s++)
      command(OP_ABORT, s, 1);
    wait_idle();

    // a member page that fails right after its start
    mask = random_mask(2);
    open_stripe(14, mask);
    queue_page(0, 14, nth_die(mask, 0), 1);
    queue_range(1, 14, nth_die(mask, 1), 0, 0, 0, 2);
    queue_range(1, 14, nth_die(mask, 1), 0, 2, BEATS - 1);
    settle_and_check();
    check_slot(14);
    command(OP_OPEN, 14, 0);
    command(OP_FREE, 14, 0);
    abort_slot(14);

    // a first-member page that fails right after its start
    mask = random_mask(2);
    open_stripe(15, mask);
    queue_range(3, 15, nth_die(mask, 0), 1, 0, 0);
    queue_beat(3, make_beat(6, nth_die(mask, 0), 1, 1));
    queue_range(3, 15, nth_die(mask, 0), 1, 2, BEATS - 1);
    settle_and_check();
    abort_slot(15);
    clear_errors();

    // first-member pages sent to a FREE slot and to a slot in FLUSH change nothing
    queue_page(2, 7, 3, 1);
    settle_and_check();
    open_stripe(7, random_mask(2));
    egress_ready_percent = 0;
    mask = random_mask(2);
    open_stripe(8, mask);
    queue_page(0, 8, nth_die(mask, 0), 1);
    queue_page(1, 8, nth_die(mask, 1), 0, 3);
    wait_ports();
    core_cycles(40);
    queue_page(2, 8, nth_die(mask, 0), 1);
    queue_page(3, 8, nth_die(~mask, 0), 1);
    wait_ports();
    core_cycles(IDLE_SETTLE);
    check_status();
    egress_ready_percent = 100;
    settle_and_check();
    free_done(8);
    abort_slot(7);
    clear_errors();
  endtask

  // ABORT
  task automatic test_abort();
    logic [31:0] mask;
    logic [31:0] new_mask;
    cycle_limit = 100000;

    // an OPEN slot whose held member page blocks its port, with the held page on each port
    for (int held = 0; held < PORTS; held++) begin
      int lead;
      int slot;
      int other;
      lead = (held + 1) % PORTS;
      slot = 3 + 4 * held;
      other = (slot + 1) % SLOTS;
      mask = two_dies(4, 9);
      open_stripe(slot, mask);
      stripe_on(other, 4, ~((4'b1 << held) | (4'b1 << lead)));
      queue_range(lead, slot, 4, 1, 0, 99);
      queue_page(held, slot, 9, 0, 10);
      wait_stalled(held, 20);
      command(OP_ABORT, slot, 1);
      wait_ports();
      queue_range(lead, slot, 4, 1, 100, BEATS - 1);
      settle_and_check();
      check_slot(slot);
      stripe_on(slot, 3, (4'b1 << held) | (4'b1 << lead));
      settle_and_check();
      free_done(slot);
      free_done(other);
      clear_errors();
    end

    // a paused member page resumed after its slot was aborted and opened again
    mask = two_dies(2, 7);
    open_stripe(3, mask);
    queue_page(0, 3, 2, 1);
    queue_range(1, 3, 7, 0, 0, 100, 4);
    settle_and_check();
    command(OP_ABORT, 3, 1);
    wait_idle();
    wait_state(3, FREE);
    new_mask = two_dies(9, 7);
    open_stripe(3, new_mask);
    queue_page(0, 3, 9, 1);
    queue_range(1, 3, 7, 0, 101, BEATS - 1, 8);
    queue_page(1, 3, 7, 0);
    settle_and_check();
    check_slot(3);
    free_done(3);
    clear_errors();

    // a paused first-member page on each port, killed by ABORT, for every slot
    for (int round = 0; round < SLOTS / PORTS; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        mask = random_mask(2);
        open_stripe(PORTS * round + p, mask);
        queue_range(p, PORTS * round + p, nth_die(mask, 0), 1, 0, $urandom_range(10, 60));
      end
      settle_and_check();
      for (int p = 0; p < PORTS; p++)
        command(OP_ABORT, PORTS * round + p, 1);
      for (int p = 0; p < PORTS; p++)
        queue_range(p, PORTS * round + p, nth_die(model.member_mask[PORTS * round + p], 0), 1,
                    model.next_offset[p], BEATS - 1);
      settle_and_check();
      clear_errors();
    end

    // ABORT of an idle OPEN slot and of a FAILED one, with traffic elsewhere
    open_stripe(10, random_mask(5));
    stripe_on(11, 6, 4'b1110);
    command(OP_ABORT, 10, 1);
    mask = random_mask(2);
    open_stripe(12, mask);
    queue_range(0, 12, nth_die(mask, 0), 1, 0, 30);
    queue_range(0, 12, nth_die(mask, 0), 1, 32, BEATS - 1);
    settle_and_check();
    command(OP_ABORT, 12, 1);
    settle_and_check();
    free_done(11);

    // slots without beats, aborted while slot 15 and then slot 0 flush, go to FREE at once, each
    // differing from the flushing slot in one bit of its number
    for (int round = 0; round < 2; round++) begin
      int flushing;
      flushing = (round == 0) ? 15 : 0;
      for (int bit_index = 0; bit_index < 4; bit_index++)
        open_stripe(flushing ^ (1 << bit_index), random_mask(3));
      mask = random_mask(2);
      open_stripe(flushing, mask);
      queue_stripe(flushing, mask, 4'b0011);
      wait_ports();
      while (!egress_active)
        core_cycles(1);
      for (int bit_index = 0; bit_index < 4; bit_index++)
        cfg_write(ADDR_COMMAND, {22'h0, OP_ABORT, 4'h0, 4'(flushing ^ (1 << bit_index))});
      core_cycles(DRAIN_TIME);
      if (!egress_active)
        fail("case not reached: the flush ended before the aborted slots were checked");
      model.drain();
      cfg_check(ADDR_SLOT_STATE0);
      cfg_check(ADDR_SLOT_STATE1);
      settle_and_check();
      free_done(flushing);
    end
  endtask

  // RESETS
  task automatic check_first_access(input longint released, input string what);
    if (write_accept_cycle - released > 2 * FIRST_ACCESS_CFG + 2)
      fail($sformatf("AXI4-Lite write accepted %0d core cycles after %s", write_accept_cycle - released, what));
  endtask

  task automatic test_resets();
    logic [31:0] mask;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          lost;
    longint      released;
    logic [15:0] value;
    int          core_length [4];
    int          cfg_length [4];
    cycle_limit = 120000;

    // core reset alone while four ports fold and a flush runs
    cfg_write(ADDR_IRQ_ENABLE, 32'h3_FFFF);
    stripe_on(1, 2, 4'b0011);
    wait_ports();
    stripe_on(2, 8, 4'b1111);
    core_cycles($urandom_range(20, 120));
    if (!egress_active)
      fail("case not reached: no flush runs at the core reset");
    fork
      apply_resets(3 * CORE_RESET_MIN, 0);
      begin
        core_cycles(CORE_QUIET + 2);
        cfg_check(ADDR_ID);
        if (read_accept_cycle <= core_reset_end)
          fail("read accepted while the core was in reset");
      end
    join
    check_registers();
    stripe_on(3, 4, 4'b1111);
    settle_and_check();

    // clk_cfg reset alone while four ports fold, with an interrupt pending
    cfg_write(ADDR_IRQ_ENABLE, 32'h3_FFFF);
    stripe_on(4, 8, 4'b1111);
    core_cycles($urandom_range(50, 300));
    if (cfg_irq !== 1'b1)
      fail("case not reached: no interrupt pending at the clk_cfg reset");
    apply_resets(0, 6 * CFG_RESET_MIN);
    core_cycles(IRQ_LAG + 4);
    check_status();
    settle_and_check();
    check_registers();

    // clk_cfg reset in each cycle of an OPEN command, then with the response held back
    cfg_write(ADDR_STAGE_ID, 32'h0000_7A00);
    cfg_write(ADDR_STAGE_MASK, 32'h0000_0011);
    cfg_write(ADDR_STAGE_COUNT, 32'd2);
    for (int phase = 0; phase < 48; phase++) begin
      axi_ready_delay = (phase < 24) ? 0 : 6;
      fork
        begin
          axi_write_raw(ADDR_COMMAND, {22'h0, OP_OPEN, 8'h06}, 4'hF, 0, resp, lost);
          if (!lost) begin
            if (resp !== OKAY)
              fail($sformatf("OPEN finished around a clk_cfg reset with response %b", resp));
            void'(model.write(ADDR_COMMAND, {22'h0, OP_OPEN, 8'h06}, 4'hF));
          end
        end
        begin
          core_cycles(phase % 24);
          apply_resets(0, 2 * CFG_RESET_MIN);
        end
      join
      cfg_read(ADDR_SLOT_STATE0, data);
      if (data[26:24] == OPEN && model.state[6] == FREE)
        void'(model.write(ADDR_COMMAND, {22'h0, OP_OPEN, 8'h06}, 4'hF));
      check_status();
      cfg_check(ADDR_CMD_STATUS);
      if (model.state[6] == OPEN) begin
        check_slot(6);
        abort_slot(6);
        clear_errors();
      end
    end
    axi_ready_delay = 0;

    // clk_cfg reset in each cycle of a read
    for (int phase = 0; phase < 16; phase++) begin
      fork
        begin
          axi_read_raw(ADDR_STAGE_MASK, data, resp, lost);
          if (!lost && (resp !== OKAY || data !== 32'h11))
            fail($sformatf("read finished around a clk_cfg reset with %08h, response %b", data, resp));
        end
        begin
          core_cycles(phase);
          apply_resets(0, 2 * CFG_RESET_MIN);
        end
      join
      cfg_check(ADDR_STAGE_MASK);
    end

    // core reset alone, and both resets, in each cycle of a write and a read
    for (int phase = 0; phase < 48; phase++) begin
      value = 16'(16'h1200 + phase);
      released = 1 << 40;
      fork
        begin
          axi_write_raw(ADDR_STAGE_ID, {16'h0, value}, 4'hF, 0, resp, lost);
          if (lost && phase < 24)
            fail("write lost in a core reset");
          if (!lost && write_accept_cycle >= released && resp !== OKAY)
            fail($sformatf("write accepted after a core reset got response %b", resp));
          if (!lost && resp !== OKAY && resp !== SLVERR)
            fail($sformatf("write around a core reset got response %b", resp));
          if (!lost && write_accept_cycle >= released)
            void'(model.write(ADDR_STAGE_ID, {16'h0, value}, 4'hF));
        end
        begin
          core_cycles(1);
          axi_read_raw(ADDR_ID, data, resp, lost);
          if (!lost && !((resp === OKAY && data === ID_VALUE) || (resp === SLVERR && data === 32'h0)))
            fail($sformatf("read around a core reset got %08h, response %b", data, resp));
        end
        begin
          core_cycles(phase % 24);
          apply_resets(CORE_RESET_MIN, (phase < 24) ? 0 : 2 * CFG_RESET_MIN);
          released = core_reset_end;
        end
      join
      cfg_check(ADDR_STAGE_ID);
      cfg_check(ADDR_CMD_STATUS);
    end

    // heads held by the first-member ordering when the core is reset, on every port over two
    // rounds; the slot then carries a new stripe on all ports
    for (int lead = 0; lead < 2; lead++) begin
      mask = random_mask(4);
      open_stripe(9, mask);
      queue_range(lead, 9, nth_die(mask, 0), 1, 0, 9);
      for (int k = 1; k < PORTS; k++)
        queue_page((lead + k) % PORTS, 9, nth_die(mask, k), 0, 3);
      for (int k = 1; k < PORTS; k++)
        wait_stalled((lead + k) % PORTS, 4);
      apply_resets(CORE_RESET_MIN, 0);
      core_cycles(8);
      stripe_on(9, 4, 4'b1111);
      settle_and_check();
      free_done(9);
    end

    // a stale first-member page continued after a core reset
    mask = random_mask(3);
    open_stripe(5, mask);
    queue_range(0, 5, nth_die(mask, 0), 1, 0, 100);
    wait_ports();
    apply_resets(CORE_RESET_MIN, 0);
    core_cycles(8);
    open_stripe(5, mask);
    queue_range(0, 5, nth_die(mask, 0), 1, 101, BEATS - 1);
    settle_and_check();
    check_slot(5);
    queue_stripe(5, mask, 4'b0111);
    settle_and_check();
    free_done(5);
    clear_errors();

    // accesses in the first cycle after each reset, and after both in either order
    core_length = '{CORE_RESET_MIN, 0, CORE_RESET_MIN, 3 * CORE_RESET_MIN};
    cfg_length = '{0, 2 * CFG_RESET_MIN, 3 * CORE_RESET_MIN, 2 * CFG_RESET_MIN};
    for (int round = 0; round < 4; round++) begin
      open_stripe(1, random_mask(2));
      apply_resets(core_length[round], cfg_length[round]);
      released = (core_reset_end > cfg_reset_end) ? core_reset_end : cfg_reset_end;
      queue_page(0, 1, 0, 1);
      fork
        cfg_write(ADDR_STAGE_ID, 32'h0000_0BAD);
        cfg_check(ADDR_ID);
      join
      check_first_access(released, "the last reset ended");
      if (core_length[round] != 0 && start_cycle[0] > core_reset_end + FIRST_BEAT_CORE &&
          start_cycle[0] > released + 2)
        fail($sformatf("first ingress beat taken %0d cycles after the core reset",
                       start_cycle[0] - core_reset_end));
      settle_and_check();
      clear_errors();
      if (model.state[1] == OPEN)
        abort_slot(1);
      check_registers();
    end

    // both resets together from a random state, at their minimum lengths, and the same slot again
    for (int round = 0; round < 3; round++) begin
      stripe_on(round, $urandom_range(2, 6), 4'b1111, 10);
      cfg_write(ADDR_IRQ_ENABLE, $urandom());
      core_cycles($urandom_range(10, 400));
      apply_resets(CORE_RESET_MIN, 2 * CFG_RESET_MIN);
      check_registers();
      stripe_on(round, 4, 4'b1111);
      settle_and_check();
    end
  endtask

  // REGISTER ACCESSES
  task automatic test_registers();
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [31:0] mask;
    logic [1:0]  resp;
    logic [31:0] data;
    bit          lost;
    cycle_limit = 80000;

    // read-write registers with every strobe pattern
    for (int strb = 0; strb < 16; strb++) begin
      cfg_write(ADDR_STAGE_MASK, $urandom(), 4'(strb));
      cfg_check(ADDR_STAGE_MASK);
      cfg_write(ADDR_STAGE_ID, $urandom(), 4'(strb));
      cfg_check(ADDR_STAGE_ID);
      cfg_write(ADDR_STAGE_COUNT, $urandom(), 4'(strb));
      cfg_check(ADDR_STAGE_COUNT);
      cfg_write(ADDR_IRQ_ENABLE, $urandom(), 4'(strb));
      cfg_check(ADDR_IRQ_ENABLE);
    end
    cfg_write(ADDR_IRQ_ENABLE, 32'h0);

    // read-only and unmapped addresses
    read_only = '{ADDR_ID, ADDR_CMD_STATUS, ADDR_SLOT_STATE0, ADDR_SLOT_STATE1, 12'h060, 12'h064,
                  12'h068, 12'h06C, 12'h100, 12'h104, 12'h108, 12'h10C, 12'h1F0, 12'h1FC};
    unmapped = '{12'h004, 12'h008, 12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h048,
                 12'h04C, 12'h054, 12'h058, 12'h070, 12'h080, 12'h0FC, 12'h200, 12'h400, 12'h800,
                 12'hFFC};
    foreach (read_only[k]) begin
      cfg_write(read_only[k], 32'hFFFF_FFFF);
      cfg_check(read_only[k]);
    end
    foreach (unmapped[k]) begin
      cfg_write(unmapped[k], 32'hFFFF_FFFF);
      cfg_check(unmapped[k]);
    end
    check_registers();

    // OPEN with an empty mask or a wrong count
    cfg_write(ADDR_STAGE_ID, 32'h0000_00A1);
    cfg_write(ADDR_STAGE_MASK, 32'h0);
    cfg_write(ADDR_STAGE_COUNT, 32'h0);
    command(OP_OPEN, 4, 0);
    mask = random_mask(5);
    cfg_write(ADDR_STAGE_MASK, mask);
    cfg_write(ADDR_STAGE_COUNT, 32'd4);
    command(OP_OPEN, 4, 0);
    cfg_write(ADDR_STAGE_COUNT, 32'd6);
    command(OP_OPEN, 4, 0);
    cfg_write(ADDR_STAGE_COUNT, 32'd37);
    command(OP_OPEN, 4, 0);
    check_status();
    clear_errors();

    // every command at every state
    command(OP_FREE, 4, 0);
    command(OP_ABORT, 4, 0);
    cfg_write(ADDR_STAGE_COUNT, 32'd5);
    command(OP_OPEN, 4, 1);
    check_slot(4);
    command(OP_OPEN, 4, 0);
    command(OP_FREE, 4, 0);
    queue_range(0, 4, nth_die(mask, 0), 1, 0, 9);
    queue_beat(0, make_beat(4, nth_die(mask, 0), 1, 11));
    queue_beat(0, make_beat(4, nth_die(mask, 0), 1, 255));
    settle_and_check();
    command(OP_OPEN, 4, 0);
    command(OP_FREE, 4, 0);
    check_slot(4);
    command(OP_ABORT, 4, 1);
    wait_idle();
    check_slot(4);
    command(OP_ABORT, 4, 0);
    egress_ready_percent = 0;
    stripe_on(4, 2, 4'b0011);
    wait_ports();
    core_cycles(IDLE_SETTLE);
    command(OP_OPEN, 4, 0);
    command(OP_FREE, 4, 0);
    command(OP_ABORT, 4, 0);
    check_slot(4);
    egress_ready_percent = 100;
    wait_idle();
    command(OP_OPEN, 4, 0);
    command(OP_ABORT, 4, 0);
    check_slot(4);
    command(OP_FREE, 4, 1);
    check_slot(4);
    check_status();

    // wrong commands on every slot, FREE and then OPEN
    for (int s = 0; s < SLOTS; s++) begin
      command(OP_FREE, s, model.state[s] == DONE);
      command(OP_ABORT, s, model.state[s] == OPEN || model.state[s] == FAILED);
    end
    wait_idle();
    cfg_write(ADDR_STAGE_MASK, mask);
    cfg_write(ADDR_STAGE_COUNT, 32'd5);
    for (int s = 0; s < SLOTS; s++)
      command(OP_OPEN, s, 1);
    for (int s = 0; s < SLOTS; s++) begin
      command(OP_OPEN, s, 0);
      command(OP_FREE, s, 0);
    end
    check_status();
    for (int s = 0; s < SLOTS; s++)
      command(OP_ABORT, s, 1);
    wait_idle();
    check_status();

    // commands with partial strobes or no operation
    cfg_write(ADDR_STAGE_MASK, mask);
    cfg_write(ADDR_STAGE_COUNT, 32'd5);
    cfg_write(ADDR_COMMAND, {22'h0, OP_OPEN, 8'h04}, 4'b0001);
    cfg_check(ADDR_CMD_STATUS);
    cfg_write(ADDR_COMMAND, {22'h0, OP_OPEN, 8'h04}, 4'b0010);
    cfg_check(ADDR_CMD_STATUS);
    cfg_write(ADDR_COMMAND, {22'h0, OP_NONE, 8'h09}, 4'b1111);
    check_status();
    command(OP_ABORT, 0, 1);
    wait_idle();

    // interrupt causes one by one
    cfg_write(ADDR_IRQ_ENABLE, 32'h3_FFFF);
    command(OP_FREE, 9, 0);
    core_cycles(IRQ_LAG);
    check_status();
    cfg_write(ADDR_IRQ_STATUS, 32'h0002_0000, 4'b1011);
    check_status();
    cfg_write(ADDR_IRQ_STATUS, 32'h0002_0000, 4'b0100);
    check_status();
    queue_page(2, 13, 0, 1);
    queue_page(0, 13, 1, 1);
    settle_and_check();
    cfg_write(ADDR_IRQ_ENABLE, 32'h0000_FFFF);
    check_status();
    cfg_write(ADDR_PORT_ERROR, 32'hFFFF_FFFF, 4'b1101);
    check_status();
    cfg_write(ADDR_PORT_ERROR, 32'hFFFF_FFFF, 4'b0010);
    check_status();
    cfg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    check_status();
    cfg_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
    stripe_on(6, 3, 4'b1111);
    settle_and_check();
    cfg_write(ADDR_IRQ_ENABLE, 32'h0000_0040);
    core_cycles(IRQ_LAG);
    check_status();
    cfg_write(ADDR_IRQ_STATUS, 32'h0000_0040, 4'b1110);
    check_status();
    free_done(6);
    check_status();

    // a read and a write of one register in the same cycle
    fork
      cfg_write(ADDR_STAGE_ID, 32'h0000_5A5A);
      begin
        axi_read_raw(ADDR_STAGE_ID, data, resp, lost);
        if (resp !== OKAY || data !== 32'h0000_5A5A)
          fail($sformatf("read beside a write returned %08h, response %b", data, resp));
      end
    join
    fork
      cfg_write(ADDR_STAGE_COUNT, 32'd3);
      cfg_check(ADDR_STAGE_MASK);
    join
    axi_ready_delay = 6;
    for (int k = 0; k < 8; k++) begin
      cfg_write(ADDR_STAGE_MASK, $urandom());
      cfg_check(ADDR_STAGE_MASK);
    end
    axi_ready_delay = 0;

    // slot fields while pages arrive
    mask = random_mask(4);
    open_stripe(15, mask);
    queue_page(0, 15, nth_die(mask, 0), 1);
    queue_page(1, 15, nth_die(mask, 1), 0, 3);
    settle_and_check();
    check_slot(15);
    queue_page(2, 15, nth_die(mask, 2), 0);
    queue_page(3, 15, nth_die(mask, 3), 0);
    settle_and_check();
    check_slot(15);
    free_done(15);
    check_slot(15);
  endtask

  // EGRESS BACK-PRESSURE
  task automatic test_backpressure();
    cycle_limit = 80000;
    axi_ready_delay = 3;
    work_gap_percent = 25;
    egress_ready_percent = 10;
    run_workload(4, 4, 8, 6);
    egress_ready_percent = 50;
    run_workload(4, 4, 8, 6);
    egress_ready_percent = 90;
    run_workload(4, 4, 8, 6);
    work_gap_percent = 0;
    wait_idle();

    // a long stall while other slots keep folding
    egress_ready_percent = 0;
    stripe_on(1, 2, 4'b0011);
    wait_ports();
    stripe_on(2, 4, 4'b1111);
    stripe_on(3, 4, 4'b1111);
    core_cycles(600);
    egress_ready_percent = 100;
    settle_and_check();

    // a one-cycle stall in the last beats of a flush that the next flush follows at once
    for (int lag = 1; lag <= 4; lag++)
      for (int stall = 251; stall <= 254; stall++) begin
        int waited;
        open_stripe(4, 32'h2);
        open_stripe(12, 32'h4);
        queue_page(0, 4, 1, 1);
        queue_page(0, 12, 2, 1, lag);
        waited = 0;
        while (!(egress_active && egress_slot == 4 && egress_index >= stall)) begin
          core_cycles(1);
          if (++waited > 2000)
            fail("case not reached: the first flush did not reach its last beats");
        end
        egress_ready_percent = 0;
        core_cycles(1);
        egress_ready_percent = 100;
        wait_flushes(2);
        free_done(4);
        free_done(12);
      end
    settle_and_check();
    axi_ready_delay = 0;
  endtask
