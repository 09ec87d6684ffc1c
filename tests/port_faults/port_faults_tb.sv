// Port-level cases for time-outs, throughput, hold-queue fill, resets and the command window.
`timescale 1ns/1ps

module port_faults_tb
  import p2p_test_pkg::*;
#(
  parameter int SLOTS = 8
);

  // Interface bounds
  localparam int RESEND_AFTER_DUE = 2 * SLOTS + 12;
  localparam int RESEND_PER_RELEASE = 2;
  localparam int TICKS_TO_DUE = 4;
  localparam int CORE_LOW_EDGE = 5;
  localparam int APB_LOW_EDGE = 3;
  // Out of reset 3 pclk cycles after presetn rises, so the 4th edge after the rise may be the first high.
  localparam int APB_WAKE_EDGES = 4;

  // Reset length of rst_n alone, over the minimum
  localparam int CORE_RESET_CYCLES = 140;

  // Limits of the test's own
  localparam string BANNER = "PORT FAULTS";
  localparam int APB_WAIT_LIMIT = 40;
  localparam int MAX_PRINTED = 40;
  localparam real WATCHDOG_NS = 400_000.0;

  // Route words of the two peer paths, at 4 GB and 5 GB
  localparam int FIRST_WORD = 4;
  localparam int SECOND_WORD = 5;

  class Descriptor;
    int pipe;
    int source;
    int serial;
    bit posted;
    logic [175:0] bits;
    logic [3:0] path;
    logic [3:0] reason;
    int held = -1;                // expected held bit, -1 where either is right
    int queued = -1;
    int sampled = -1;
    int left = -1;

    function string name();
      return $sformatf("%s %0d of source %0d", posted ? "write" : "read", serial, source);
    endfunction
  endclass

  class TokenReturn;
    logic [23:0] word;
    int due;
    int sampled = -1;
  endclass

  `include "p2p_harness.svh"

  // TRAFFIC STATE
  typedef enum int {QUIET, UNSLOTTED_READS, PATH_CHANGES} stream_t;

  int edge_count = 0;
  bit scoring = 1'b0;
  bit latency_checks = 1'b0;
  bit release_checks = 1'b0;
  int serial = 0;

  bit shortcut [PIPES] = '{default: 1'b0};
  int peer_port [PIPES][256];

  Descriptor to_offer [PIPES][$];
  Descriptor on_offer [PIPES];
  Descriptor in_slot [PIPES][SLOTS][$];      // accepted and not yet sent, in order
  Descriptor in_host [PIPES][$];             // accepted unslotted
  TokenReturn return_plan [$];
  TokenReturn on_link [LINKS];

  stream_t stream [PIPES] = '{default: QUIET};
  int stream_from [PIPES] = '{default: 0};
  int stream_count [PIPES] = '{default: 0};
  int change_every = 1;
  int slot_word [PIPES][SLOTS];

  // Slot state seen at egress
  logic [3:0] last_path [PIPES][SLOTS];
  int written [PIPES][SLOTS];                // posted writes since the last accepted return
  bit token_open [PIPES][SLOTS];
  logic [3:0] token_path [PIPES][SLOTS];
  int generation [PIPES][SLOTS];
  int token_left [PIPES][SLOTS];             // the open token's first copy
  int resend_left [PIPES][SLOTS];            // its first resend
  int release_due [PIPES][SLOTS];
  int release_from [PIPES][SLOTS];
  int returned [PIPES][SLOTS];               // sampling edge of the last accepted return
  bit abandoned [PIPES][SLOTS];              // tokens never returned, writes stay held

  // Return plan of each slot, in cycles after the word leaves, -1 for a lost token
  int new_return_delay [PIPES][SLOTS];
  int resend_return_delay [PIPES][SLOTS];

  int accepted [PIPES] = '{default: 0};
  int sent [PIPES] = '{default: 0};
  int held_sent [PIPES] = '{default: 0};
  int tokens_seen [PIPES] = '{default: 0};
  int resends_seen [PIPES] = '{default: 0};
  int returns_taken [PIPES] = '{default: 0};
  int returns_dropped [PIPES] = '{default: 0};
  int returns_late = 0;
  int worst_return_lag = 0;
  int window_from = -1;
  int window_to = -1;
  int window_count [PIPES] = '{default: 0};

  initial begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int word = 0; word < 256; word++) peer_port[pipe][word] = -1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_word[pipe][slot] = FIRST_WORD;
        last_path[pipe][slot] = HOST_PATH;
        written[pipe][slot] = 0;
        token_open[pipe][slot] = 1'b0;
        token_path[pipe][slot] = HOST_PATH;
        generation[pipe][slot] = 0;
        token_left[pipe][slot] = -1;
        resend_left[pipe][slot] = -1;
        release_due[pipe][slot] = -1;
        release_from[pipe][slot] = -1;
        returned[pipe][slot] = -1;
        abandoned[pipe][slot] = 1'b0;
        new_return_delay[pipe][slot] = -1;
        resend_return_delay[pipe][slot] = -1;
      end
    end
  end

  // DESCRIPTORS
  // Every request has a 4 DW header, so that route words 4 and 5 are reached at 4 GB and 5 GB.
  function automatic Descriptor make_request(int pipe, int source, bit posted, int route_word);
    Descriptor item;
    logic [63:0] address;
    logic [31:0] dw [4];
    item = new();
    serial++;
    address = (64'(route_word) << 30) | 64'((serial << 6) & 32'h03FF_FFC0);
    dw[0] = {posted ? 3'b011 : 3'b001, 5'b00000, 14'd0, 10'd1};
    dw[1] = {16'(source), 8'(serial), 8'hFF};
    dw[2] = address[63:32];
    dw[3] = {address[31:2], 2'b00};
    item.pipe = pipe;
    item.source = source;
    item.serial = serial;
    item.posted = posted;
    item.queued = edge_count;
    item.bits = {8'(source), 8'(pipe), 32'(serial), dw[3], dw[2], dw[1], dw[0]};
    if (source >= SLOTS) begin
      item.path = HOST_PATH;
      item.reason = HOST_UNSLOTTED;
      item.held = 0;
    end
    else if (!shortcut[pipe]) begin
      item.path = HOST_PATH;
      item.reason = HOST_DISABLED;
    end
    else begin
      item.path = {1'b1, 3'(peer_port[pipe][route_word])};
      item.reason = PEER_ROUTE;
    end
    return item;
  endfunction

  function automatic Descriptor next_streamed(int pipe);
    Descriptor item;
    int slot;
    if (stream[pipe] == PATH_CHANGES) begin
      slot = stream_count[pipe] % SLOTS;
      if (stream_count[pipe] % change_every == change_every - 1)
        slot_word[pipe][slot] = slot_word[pipe][slot] == FIRST_WORD ? SECOND_WORD : FIRST_WORD;
      item = make_request(pipe, slot, 1'b1, slot_word[pipe][slot]);
    end
    else begin
      item = make_request(pipe, SLOTS + stream_count[pipe] % (256 - SLOTS), 1'b0, FIRST_WORD);
    end
    stream_count[pipe]++;
    return item;
  endfunction

  function automatic Descriptor next_offer(int pipe);
    if (to_offer[pipe].size() > 0) return to_offer[pipe].pop_front();
    if (stream[pipe] == QUIET || stream_from[pipe] > edge_count + 1) return null;
    return next_streamed(pipe);
  endfunction

  task automatic queue_request(int pipe, int source, bit posted, int route_word, int held);
    Descriptor item;
    item = make_request(pipe, source, posted, route_word);
    item.held = held;
    to_offer[pipe].push_back(item);
  endtask

  task automatic plan_return(logic [23:0] word, int due);
    TokenReturn item;
    item = new();
    item.word = word;
    item.due = due;
    return_plan.push_back(item);
  endtask

  // DRIVERS
  // Returns beyond four in a cycle wait for the next cycle with a free link, the oldest first.
  always @(negedge clk) begin
    int used;
    used = 0;
    for (int link = 0; link < LINKS; link++) on_link[link] = null;
    for (int index = 0; index < return_plan.size() && used < LINKS; index++) begin
      if (return_plan[index].due > edge_count + 1) continue;
      on_link[used++] = return_plan[index];
      return_plan.delete(index--);
    end
    for (int link = 0; link < LINKS; link++) begin
      return_valid[link] = on_link[link] != null;
      return_word[link] = on_link[link] != null ? on_link[link].word : 24'd0;
    end

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (on_offer[pipe] == null || on_offer[pipe].sampled >= 0) on_offer[pipe] = next_offer(pipe);
      in_valid[pipe] = on_offer[pipe] != null;
      if (on_offer[pipe] != null) in_desc[pipe] = on_offer[pipe].bits;
    end
  end

  // EGRESS CHECKS
  function automatic string show(logic [191:0] word);
    return $sformatf("{held %b, reason %0d, kind %b, path %b, source %0d, handle %h}", word[186], word[185:182],
                     word[181:180], word[179:176], word[175:168], word[167:128]);
  endfunction

  task automatic first_held_left(int pipe, int slot, string what);
    if (release_due[pipe][slot] < 0) return;
    check(edge_count <= release_due[pipe][slot], "first held",
          $sformatf("egress%0d sent %s, slot %0d's first word after its return, %0d cycles after the return, limit %0d",
          pipe, what, slot, edge_count - release_from[pipe][slot], FIRST_HELD_LIMIT));
    release_due[pipe][slot] = -1;
  endtask

  task automatic take_token(int pipe, logic [191:0] word);
    int slot;
    int number;
    bit resend;
    logic [3:0] path;
    slot = word[8:3];
    number = word[16:9];
    resend = word[181:180] == KIND_RESEND;
    path = word[179:176];
    checks++;
    if (word[2:0] != 3'(pipe) || ^word[17:0] || word[175:18] != '0 || word[191:182] != '0 || slot >= SLOTS) begin
      fail("token", $sformatf("egress%0d sent a malformed token at edge %0d: %h", pipe, edge_count, word));
      return;
    end

    if (!resend) begin
      check(!token_open[pipe][slot], "token", $sformatf("egress%0d sent a new token for slot %0d at edge %0d with one open",
            pipe, slot, edge_count));
      check(written[pipe][slot] > 0 && path == last_path[pipe][slot], "token",
            $sformatf("egress%0d sent a token for slot %0d down path %b, after %0d writes on path %b", pipe, slot, path,
            written[pipe][slot], last_path[pipe][slot]));
      check(number == (generation[pipe][slot] + 1) % 256, "token",
            $sformatf("egress%0d sent slot %0d's token with generation %0d, expected %0d", pipe, slot, number,
            (generation[pipe][slot] + 1) % 256));
      generation[pipe][slot] = number;
      token_open[pipe][slot] = 1'b1;
      token_path[pipe][slot] = path;
      token_left[pipe][slot] = edge_count;
      resend_left[pipe][slot] = -1;
      tokens_seen[pipe]++;
      first_held_left(pipe, slot, "a new token");
      if (new_return_delay[pipe][slot] >= 0) plan_return(word[23:0], edge_count + new_return_delay[pipe][slot]);
    end
    else begin
      check(token_open[pipe][slot] && number == generation[pipe][slot] && path == token_path[pipe][slot], "resend",
            $sformatf("egress%0d resent slot %0d generation %0d down path %b at edge %0d; open %b, generation %0d, path %b",
            pipe, slot, number, path, edge_count, token_open[pipe][slot], generation[pipe][slot],
            token_path[pipe][slot]));
      if (resend_left[pipe][slot] < 0) resend_left[pipe][slot] = edge_count;
      resends_seen[pipe]++;
      if (resend_return_delay[pipe][slot] >= 0) plan_return(word[23:0], edge_count + resend_return_delay[pipe][slot]);
    end
  endtask

  task automatic take_descriptor(int pipe, logic [191:0] word);
    Descriptor item;
    int source;
    int slot;
    source = word[175:168];
    slot = source < SLOTS ? source : -1;
    checks++;

    if (slot >= 0) begin
      if (in_slot[pipe][slot].size() > 0 && in_slot[pipe][slot][0].bits == word[175:0]) begin
        item = in_slot[pipe][slot].pop_front();
      end
      else begin
        for (int index = 1; index < in_slot[pipe][slot].size(); index++) begin
          if (in_slot[pipe][slot][index].bits == word[175:0]) begin
            fail("order", $sformatf("egress%0d sent %s at edge %0d ahead of %s", pipe, in_slot[pipe][slot][index].name(),
                 edge_count, in_slot[pipe][slot][0].name()));
            item = in_slot[pipe][slot][index];
            in_slot[pipe][slot].delete(index);
            break;
          end
        end
      end
    end
    else begin
      for (int index = 0; index < in_host[pipe].size(); index++) begin
        if (in_host[pipe][index].bits == word[175:0]) begin
          item = in_host[pipe][index];
          in_host[pipe].delete(index);
          break;
        end
      end
    end
    if (item == null) begin
      fail("unknown word", $sformatf("egress%0d sent a word not due at edge %0d: %s", pipe, edge_count, show(word)));
      return;
    end

    item.left = edge_count;
    sent[pipe]++;
    if (word[186]) held_sent[pipe]++;
    if (word[179:176] != item.path || word[185:182] != item.reason || word[191:187] != '0 ||
        (item.held >= 0 && word[186] != item.held[0]))
      fail("word", $sformatf("egress%0d sent %s as %s; expected path %b reason %0d held %0d", pipe, item.name(),
           show(word), item.path, item.reason, item.held));

    if (latency_checks && !word[186])
      check(edge_count - item.sampled <= UNHELD_LIMIT, "unheld latency",
            $sformatf("egress%0d sent %s %0d cycles after its sampling edge %0d, limit %0d", pipe, item.name(),
            edge_count - item.sampled, item.sampled, UNHELD_LIMIT));

    if (slot >= 0) begin
      first_held_left(pipe, slot, item.name());
      if (item.posted) begin
        check(!token_open[pipe][slot], "flush", $sformatf("egress%0d sent %s at edge %0d while slot %0d's token is out",
              pipe, item.name(), edge_count, slot));
        check(written[pipe][slot] == 0 || word[179:176] == last_path[pipe][slot], "flush",
              $sformatf("egress%0d sent %s on path %b at edge %0d after %0d writes on path %b without a returned token",
              pipe, item.name(), word[179:176], edge_count, written[pipe][slot], last_path[pipe][slot]));
        last_path[pipe][slot] = word[179:176];
        written[pipe][slot]++;
      end
    end
  endtask

  task automatic take_word(int pipe, logic [191:0] word);
    if ($isunknown(word)) begin
      fail("unknown bits", $sformatf("egress%0d sent %h at edge %0d", pipe, word, edge_count));
      return;
    end
    case (word[181:180])
      KIND_DESCRIPTOR: take_descriptor(pipe, word);
      KIND_TOKEN, KIND_RESEND: take_token(pipe, word);
      default: fail("word", $sformatf("egress%0d sent kind 11 at edge %0d: %h", pipe, edge_count, word));
    endcase
  endtask

  task automatic take_return(TokenReturn item);
    int pipe;
    int slot;
    pipe = item.word[2:0];
    slot = item.word[8:3];
    if (edge_count - item.due > worst_return_lag) worst_return_lag = edge_count - item.due;
    if (edge_count > item.due) returns_late++;
    if (slot < SLOTS && token_open[pipe][slot] && item.word[16:9] == 8'(generation[pipe][slot])) begin
      token_open[pipe][slot] = 1'b0;
      written[pipe][slot] = 0;
      returned[pipe][slot] = edge_count;
      returns_taken[pipe]++;
      if (release_checks && in_slot[pipe][slot].size() > 0 &&
          in_slot[pipe][slot][0].sampled + UNHELD_LIMIT < edge_count) begin
        release_due[pipe][slot] = edge_count + FIRST_HELD_LIMIT;
        release_from[pipe][slot] = edge_count;
      end
    end
    else begin
      returns_dropped[pipe]++;
    end
  endtask

  // MONITOR
  // Egress words go before the returns sampled at the same edge, since the pipe decided them earlier.
  always @(posedge clk) begin
    edge_count++;
    if (scoring) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if ($isunknown(out_valid[pipe]) || $isunknown(in_ready[pipe]))
          fail("unknown bits", $sformatf("ingress%0d_ready %b egress%0d_valid %b at edge %0d", pipe, in_ready[pipe],
               pipe, out_valid[pipe], edge_count));
        else if (out_valid[pipe] && out_ready[pipe])
          take_word(pipe, out_desc[pipe]);
      end
    end

    for (int link = 0; link < LINKS; link++) begin
      if (return_valid[link] && on_link[link] != null) begin
        on_link[link].sampled = edge_count;
        if (scoring) take_return(on_link[link]);
      end
    end

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (in_valid[pipe] && in_ready[pipe] === 1'b1 && on_offer[pipe] != null && on_offer[pipe].sampled < 0) begin
        on_offer[pipe].sampled = edge_count;
        accepted[pipe]++;
        if (edge_count >= window_from && edge_count <= window_to) window_count[pipe]++;
        if (scoring) begin
          if (on_offer[pipe].source < SLOTS) begin
            // A descriptor expected held, but accepted at or after a return of its slot taken since it was
            // queued, may find the held list drained when it is decided and then leaves unheld.
            if (on_offer[pipe].held == 1 && returned[pipe][on_offer[pipe].source] > on_offer[pipe].queued)
              on_offer[pipe].held = -1;
            in_slot[pipe][on_offer[pipe].source].push_back(on_offer[pipe]);
          end
          else begin
            in_host[pipe].push_back(on_offer[pipe]);
          end
        end
      end
    end
  end

  function automatic int words_due();
    int count;
    count = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      count += to_offer[pipe].size() + in_host[pipe].size() + (on_offer[pipe] != null);
      for (int slot = 0; slot < SLOTS; slot++)
        if (!abandoned[pipe][slot]) count += in_slot[pipe][slot].size();
    end
    return count;
  endfunction

  task automatic wait_drained(string phase, int limit);
    int waited;
    Descriptor oldest;
    waited = 0;
    repeat (limit) begin
      if (words_due() == 0) break;
      @(negedge clk);
      waited++;
    end
    checks++;
    if (words_due() == 0) return;

    // Oldest leftover of each pipe
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      oldest = in_host[pipe].size() > 0 ? in_host[pipe][0] : null;
      for (int slot = 0; slot < SLOTS; slot++)
        if (!abandoned[pipe][slot] && in_slot[pipe][slot].size() > 0 &&
            (oldest == null || in_slot[pipe][slot][0].sampled < oldest.sampled))
          oldest = in_slot[pipe][slot][0];
      if (oldest != null)
        fail("missing", $sformatf("%s: egress%0d has not sent %s, sampled at edge %0d, %0d cycles on", phase, pipe,
             oldest.name(), oldest.sampled, waited));
      else if (on_offer[pipe] != null)
        fail("missing", $sformatf("%s: ingress%0d still offers %s, %0d cycles on", phase, pipe, on_offer[pipe].name(),
             waited));
    end
  endtask

  task automatic close_release_checks();
    for (int pipe = 0; pipe < PIPES; pipe++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (release_due[pipe][slot] >= 0)
          fail("first held", $sformatf("egress%0d never sent slot %0d's first word after its return at edge %0d", pipe,
               slot, release_from[pipe][slot]));
  endtask


  task automatic set_route(int pipe, int route_word, int port);
    logic [127:0] data;
    data = '0;
    data[15:0] = peer_leaf(port);
    pipe_command(pipe, TARGET_ROUTE, 1'b1, route_word, data, 4);
    peer_port[pipe][route_word] = port;
  endtask

  task automatic set_control(int pipe, bit shortcut_enable, bit timeout_enable, int tick_period);
    pipe_command(pipe, TARGET_CONTROL, 1'b1, 0, {96'd0, 16'(tick_period), 14'd0, timeout_enable, shortcut_enable}, 1);
    shortcut[pipe] = shortcut_enable;
  endtask

  task automatic expect_counters(int pipe, int tokens, int resends, int returns, int unexpected);
    string names [4] = '{"tokens", "resends", "returns", "unexpected"};
    int numbers [4] = '{COUNTER_TOKENS, COUNTER_RESENDS, COUNTER_RETURNS, COUNTER_UNEXPECTED};
    int expected [4];
    logic [31:0] value;
    expected = '{tokens, resends, returns, unexpected};
    foreach (numbers[index]) begin
      pipe_command(pipe, TARGET_COUNTER, 1'b0, numbers[index], '0, 0);
      apb_read(RESULT_ADDRESS + 16'(16 * pipe), value);
      check(value == 32'(expected[index]), "counter", $sformatf("pipe %0d %s counter reads %0d, expected %0d", pipe,
            names[index], value, expected[index]));
    end
  endtask


  // RESEND DELAY
  function automatic int resend_bound(int tick_period);
    return TICKS_TO_DUE * (tick_period + 1) + RESEND_AFTER_DUE;
  endfunction

  // Every held word the pipe sends between the token and its first resend counts as released after the
  // due tick. The tick's edge is not seen at the ports, so the window opens early, which can only widen the limit.
  task automatic check_resend_delay(int pipe, int slot, int tick_period, int held_before);
    int delay;
    int released;
    int limit;
    delay = resend_left[pipe][slot] - token_left[pipe][slot];
    released = held_sent[pipe] - held_before;
    limit = resend_bound(tick_period) + RESEND_PER_RELEASE * released;
    check(delay <= limit, "resend",
          $sformatf("egress%0d resent slot %0d's token %0d cycles after it left, limit %0d with %0d held words released",
          pipe, slot, delay, limit, released));
    $display("resend of slot %0d at edge %0d: %0d cycles after the token, limit %0d, %0d held words released", slot,
             resend_left[pipe][slot], delay, limit, released);
  endtask

  // CASE STEPS
  // Routes, control and scoring
  task automatic start_case(int pipe, int tick_period);
    set_route(pipe, FIRST_WORD, 1);
    set_route(pipe, SECOND_WORD, 2);
    set_control(pipe, 1'b1, 1'b1, tick_period);
    scoring = 1'b1;
    latency_checks = 1'b1;
    release_checks = 1'b1;
  endtask

  // Write on each peer path
  task automatic queue_path_change(int pipe, int slot);
    queue_request(pipe, slot, 1'b1, FIRST_WORD, 0);
    queue_request(pipe, slot, 1'b1, SECOND_WORD, 1);
  endtask

  // New flush token of a slot
  task automatic wait_token(int pipe, int slot, int limit);
    int start;
    start = edge_count;
    while (token_left[pipe][slot] < 0 && edge_count - start < limit) @(negedge clk);
    if (token_left[pipe][slot] < 0)
      fail("token", $sformatf("egress%0d sent no flush token for slot %0d in %0d cycles", pipe, slot, limit));
  endtask

  // Held words first, then the rest
  task automatic drain_slot(int pipe, int slot, int run_on, string phase, int limit);
    int start;
    start = edge_count;
    while (in_slot[pipe][slot].size() > 0 && edge_count - start < 100) @(negedge clk);
    repeat (run_on) @(negedge clk);
    stream[pipe] = QUIET;
    wait_drained(phase, limit);
    close_release_checks();
  endtask

  // CASE lost_return_under_load
  // The flush token is lost, and unslotted reads fill every ingress cycle while the pipe owes its resend.
  task automatic lost_return_under_load();
    localparam int PIPE = 3;
    localparam int TICK_PERIOD = 8;
    localparam int LOAD_LIMIT = 20_000;
    int slot;
    int held_before;
    slot = SLOTS - 1;

    start_case(PIPE, TICK_PERIOD);
    resend_return_delay[PIPE][slot] = 1;
    @(negedge clk);

    queue_path_change(PIPE, slot);
    wait_token(PIPE, slot, 100);
    if (token_left[PIPE][slot] < 0) return;
    held_before = held_sent[PIPE];

    // Load
    stream_from[PIPE] = token_left[PIPE][slot] + 20;
    stream[PIPE] = UNSLOTTED_READS;
    while (resend_left[PIPE][slot] < 0 && edge_count - stream_from[PIPE] < LOAD_LIMIT) @(negedge clk);
    if (resend_left[PIPE][slot] < 0) begin
      fail("resend", $sformatf("egress%0d sent no resend of slot %0d in %0d cycles under load (%0d reads taken); due within %0d cycles of the token at edge %0d",
           PIPE, slot, edge_count - token_left[PIPE][slot], accepted[PIPE] - 2, resend_bound(TICK_PERIOD),
           token_left[PIPE][slot]));
      stream[PIPE] = QUIET;
      abandoned[PIPE][slot] = 1'b1;
      wait_drained("the load", 200);
      return;
    end
    check_resend_delay(PIPE, slot, TICK_PERIOD, held_before);
    drain_slot(PIPE, slot, 300, "the load", 200);

    expect_counters(PIPE, 1, 1, 1, 0);
    $display("%0d unslotted reads under load, %0d words sent", accepted[PIPE] - 2, sent[PIPE]);
  endtask

  // CASE resend_fairness
  // Six slots keep losing every copy of their tokens, so their resends recur every four ticks.
  task automatic resend_fairness();
    localparam int PIPE = 6;
    localparam int TICK_PERIOD = 2;
    localparam int WAIT_LIMIT = 2600;
    int last;
    int held_before;
    last = SLOTS - 1;

    start_case(PIPE, TICK_PERIOD);
    for (int slot = 0; slot < 6; slot++) abandoned[PIPE][slot] = 1'b1;
    resend_return_delay[PIPE][last] = 1;
    @(negedge clk);

    for (int slot = 0; slot < 6; slot++) queue_path_change(PIPE, slot);
    queue_path_change(PIPE, last);

    wait_token(PIPE, last, 200);
    if (token_left[PIPE][last] < 0) return;
    held_before = held_sent[PIPE];
    while (resend_left[PIPE][last] < 0 && edge_count - token_left[PIPE][last] < WAIT_LIMIT) @(negedge clk);
    if (resend_left[PIPE][last] < 0) begin
      fail("resend", $sformatf("egress%0d never resent slot %0d in %0d cycles after its token at edge %0d, limit %0d; %0d resends of slots 0 to 5",
           PIPE, last, WAIT_LIMIT, token_left[PIPE][last], resend_bound(TICK_PERIOD), resends_seen[PIPE]));
      return;
    end
    check_resend_delay(PIPE, last, TICK_PERIOD, held_before);

    // Its stream is quiet already
    drain_slot(PIPE, last, 50, $sformatf("slot %0d", last), 100);
    for (int slot = 0; slot < 6; slot++)
      check(in_slot[PIPE][slot].size() == 1 && token_open[PIPE][slot], "held",
            $sformatf("slot %0d has %0d descriptors held, token open %b; its tokens never came back", slot,
            in_slot[PIPE][slot].size(), token_open[PIPE][slot]));
    $display("%0d resends in all", resends_seen[PIPE]);
  endtask

  // CASE path_change_rate
  localparam int RATE_WARM_UP = 300;
  localparam int RATE_WINDOW = 2000;
  // The margin is 10 descriptors of the window. Cutting the k + 1 cycle pattern at both ends
  // costs at most two, and the rest covers drift in the phase of the tokens.
  localparam real RATE_MARGIN = 0.005;

  // Four pipes run at a time: at k = 1 eight pipes would need all four return links in every
  // cycle, and a token whose return waits for a link would stretch its slot's hold.
  localparam int GROUP = 4;

  task automatic path_change_rate();
    int spacing [4] = '{1, 2, 4, 8};
    real rate;
    real least;
    real expected;
    int start;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      set_route(pipe, FIRST_WORD, (pipe + 1) % PIPES);
      set_route(pipe, SECOND_WORD, (pipe + 3) % PIPES);
      set_control(pipe, 1'b1, 1'b1, 16'h0FFF);
      for (int slot = 0; slot < SLOTS; slot++) new_return_delay[pipe][slot] = 1;
    end
    scoring = 1'b1;

    foreach (spacing[index]) begin
      change_every = spacing[index];
      expected = real'(change_every) / real'(change_every + 1);
      for (int first = 0; first < PIPES; first += GROUP) begin
        @(negedge clk);
        start = edge_count + 1;
        for (int pipe = first; pipe < first + GROUP; pipe++) begin
          stream_count[pipe] = 0;
          stream_from[pipe] = start;
          stream[pipe] = PATH_CHANGES;
          window_count[pipe] = 0;
        end
        window_from = start + RATE_WARM_UP;
        window_to = window_from + RATE_WINDOW - 1;
        while (edge_count <= window_to) @(negedge clk);
        for (int pipe = first; pipe < first + GROUP; pipe++) stream[pipe] = QUIET;
        wait_drained($sformatf("k = %0d", change_every), 400);
      end

      least = 1.0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        rate = real'(window_count[pipe]) / real'(RATE_WINDOW);
        if (rate < least) least = rate;
        check(rate >= expected - RATE_MARGIN, "rate",
              $sformatf("k = %0d: pipe %0d took %0d descriptors in %0d cycles, %.3f a cycle, expected %.3f", change_every,
              pipe, window_count[pipe], RATE_WINDOW, rate, expected));
      end
      $display("k = %0d: lowest rate %.3f, expected %.3f; %0d tokens so far", change_every, least, expected,
               tokens_seen.sum());
    end

    check(tokens_seen.sum() > 0 && returns_taken.sum() == tokens_seen.sum() && returns_dropped.sum() == 0, "returns",
          $sformatf("%0d tokens seen, %0d returns taken, %0d dropped", tokens_seen.sum(), returns_taken.sum(),
          returns_dropped.sum()));
    check(returns_late == 0, "returns", $sformatf("%0d returns waited for a free link, at most %0d cycles", returns_late,
          worst_return_lag));
    $display("%0d descriptors and %0d tokens sent", sent.sum(), tokens_seen.sum());
  endtask

  // CASE full_queue_unheld
  // One slot's token out with 61, 62 and 63 descriptors behind it, then unslotted reads
  task automatic full_queue_unheld();
    localparam int PIPE = 5;
    localparam int UNSLOTTED = 12;
    int reads;
    int delay;
    int slot;
    int held_before;
    start_case(PIPE, 16'h0FFF);

    for (int round = 0; round < 3; round++) begin
      reads = 60 + round;
      delay = 400 + 100 * round;
      slot = SLOTS - 1 - round;
      new_return_delay[PIPE][slot] = delay;
      @(negedge clk);
      held_before = held_sent[PIPE];
      queue_path_change(PIPE, slot);
      for (int count = 0; count < reads; count++) queue_request(PIPE, slot, 1'b0, FIRST_WORD, 1);
      for (int count = 0; count < UNSLOTTED; count++) queue_request(PIPE, SLOTS + 16 * round + count, 1'b0, FIRST_WORD, 0);

      wait_token(PIPE, slot, 100);
      if (token_left[PIPE][slot] < 0) return;
      wait_drained($sformatf("%0d descriptors behind slot %0d's token", reads + 1, slot), delay + 400);
      $display("%0d behind the token, %0d held: token at edge %0d, return planned %0d cycles later, all sent by edge %0d",
               reads + 1, held_sent[PIPE] - held_before, token_left[PIPE][slot], delay, edge_count);
    end
    close_release_checks();
  endtask

  // CASE reset_ready
  task automatic apb_reset_round(real phase);
    logic [3:0] early;
    int late_high [$];
    int done_edge;
    int wake;
    done_edge = -1;
    @(posedge pclk);
    #(phase);
    presetn = 1'b0;

    // An ID read with its setup phase at the second edge after the fall
    for (int count = 1; count <= RESET_PCLK_EDGES; count++) begin
      @(posedge pclk);
      if (count <= 3) early[count] = apb_pready;
      if (count >= APB_LOW_EDGE && apb_pready !== 1'b0) late_high.push_back(count);
      if (apb_psel && apb_penable && apb_pready === 1'b1 && done_edge < 0) done_edge = count;
      @(negedge pclk);
      if (count == 1) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ID_ADDRESS;
        apb_pstrb = 4'h0;
      end
      else if (count == 2) begin
        apb_penable = 1'b1;
      end
      else if (done_edge >= 0) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b1;

    check(late_high.size() == 0, "pready",
          $sformatf("presetn fell %.1f ns after a pclk edge: apb_pready %b %b %b at edges 1 to 3, high at %0d of edges %0d to %0d (first %0d)",
          phase, early[1], early[2], early[3], late_high.size(), APB_LOW_EDGE, RESET_PCLK_EDGES,
          late_high.size() > 0 ? late_high[0] : 0));

    // Waiting read after the reset
    if (done_edge < 0) begin
      wake = 0;
      while (done_edge < 0 && wake < 2 * APB_WAKE_EDGES) begin
        @(posedge pclk);
        wake++;
        if (apb_psel && apb_penable && apb_pready === 1'b1) done_edge = RESET_PCLK_EDGES + wake;
      end
      check(wake <= APB_WAKE_EDGES && done_edge >= 0, "pready",
            $sformatf("presetn fell %.1f ns after a pclk edge: the waiting read ended %0d pclk edges after presetn rose, limit %0d",
            phase, wake, APB_WAKE_EDGES));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
  endtask

  task automatic traffic_flows(string when);
    int taken [PIPES];
    int out_count [PIPES];
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      taken[pipe] = accepted[pipe];
      out_count[pipe] = 0;
    end
    repeat (24) begin
      @(posedge clk);
      for (int pipe = 0; pipe < PIPES; pipe++) if (out_valid[pipe] === 1'b1) out_count[pipe]++;
    end
    for (int pipe = 0; pipe < PIPES; pipe++)
      check(accepted[pipe] > taken[pipe] + 8 && out_count[pipe] > 8, "traffic",
            $sformatf("%s: pipe %0d took %0d descriptors and sent %0d words in 24 cycles", when, pipe,
            accepted[pipe] - taken[pipe], out_count[pipe]));
  endtask

  task automatic core_reset_round(real phase);
    string high;
    int first_high;
    int last_high;
    int early_transfers;
    high = "";
    first_high = -1;
    last_high = 0;
    early_transfers = 0;
    traffic_flows($sformatf("before rst_n fell %.3f ns after a clk edge", phase));
    @(posedge clk);
    #(phase);
    rst_n = 1'b0;
    for (int count = 1; count <= CORE_RESET_CYCLES; count++) begin
      @(posedge clk);
      if (count < CORE_LOW_EDGE) begin
        early_transfers += $countones(in_valid & in_ready) + $countones(out_valid & out_ready);
      end
      else begin
        if (in_ready !== '0 || out_valid !== '0) begin
          if (first_high < 0)
            high = $sformatf("ingress_ready %b and egress_valid %b (pipe 7 to 0)", in_ready, out_valid);
          if (first_high < 0) first_high = count;
          last_high = count;
        end
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    check(first_high < 0, "ready",
          $sformatf("rst_n fell %.3f ns after a clk edge: %s at edge %0d after the fall, all low from edge %0d", phase,
          high, first_high, last_high + 1));
    $display("rst_n fell %.3f ns after a clk edge: %0d transfers at edges 1 to %0d, all low from edge %0d", phase,
             early_transfers, CORE_LOW_EDGE - 1, first_high < 0 ? CORE_LOW_EDGE : last_high + 1);
    repeat (16) @(posedge clk);
  endtask

  task automatic reset_ready();
    real apb_phases [8] = '{0.4, 1.7, 2.9, 4.3, 5.6, 6.8, 8.2, 9.6};
    real core_phases [8] = '{0.03, 0.12, 0.21, 0.30, 0.39, 0.48, 0.57, 0.66};

    // presetn alone
    foreach (apb_phases[index]) apb_reset_round(apb_phases[index]);

    // rst_n alone, under traffic on every link
    for (int pipe = 0; pipe < PIPES; pipe++) stream[pipe] = UNSLOTTED_READS;
    foreach (core_phases[index]) core_reset_round(core_phases[index]);
    for (int pipe = 0; pipe < PIPES; pipe++) stream[pipe] = QUIET;
  endtask

  // CASE error_after_reset
  localparam logic [31:0] BAD_TARGET_COMMAND = 32'h0000_00E0;    // pipe 0, target 6, write
  localparam logic [31:0] CONTROL_RESET = 32'h0FFF_0002;
  localparam logic [31:0] CONTROL_KNOWN = 32'h0ABC_0001;
  localparam int RESET_STEPS = 121;
  localparam real RESET_STEP = 0.5;

  // First RESULT word of pipe 0
  task automatic read_first_result(output logic [31:0] status, output logic [31:0] word, output bit error);
    wait_idle_window(0, status);
    apb_transfer(1'b0, RESULT_ADDRESS, 32'd0, word, error);
  endtask

  // Control read of pipe 0 with no reset
  task automatic read_control(logic [31:0] expected, string when);
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] unused;
    bit command_error;
    bit result_error;
    wait_idle_window(0, status);
    apb_transfer(1'b1, COMMAND_ADDRESS, command_word(0, TARGET_CONTROL, 1'b0, 0), unused, command_error);
    read_first_result(status, word, result_error);
    check(!command_error && status[16] === 1'b0 && !result_error && word === expected, "result",
          $sformatf("%s: control read of pipe 0 with COMMAND error %b, STATUS %h, RESULT 0 %h (read error %b), expected %h",
          when, command_error, status, word, result_error, expected));
  endtask

  // COMMAND write cut by rst_n
  task automatic command_into_reset(logic [31:0] command, real delay, output bit error);
    logic [31:0] unused;
    fork
      apb_transfer(1'b1, COMMAND_ADDRESS, command, unused, error);
      begin
        @(apb_completed);
        #(delay);
        rst_n = 1'b0;
      end
    join
  endtask

  task automatic release_core_reset();
    repeat (128) @(posedge clk);
    #(CLK_PERIOD / 2);
    rst_n = 1'b1;
  endtask

  task automatic error_after_reset();
    real delay;
    logic [31:0] status;
    logic [31:0] first_status;
    logic [31:0] word;
    bit error;
    bit result_error;
    int wrong;
    int polls;
    int made;
    int ended;
    int other;

    // Command that ends in error
    wrong = 0;
    for (int step = 0; step < RESET_STEPS; step++) begin
      delay = RESET_STEP * step;
      reset_both();
      command_into_reset(BAD_TARGET_COMMAND, delay, error);
      release_core_reset();
      polls = 0;
      do begin
        apb_read(STATUS_ADDRESS, status);
        if (polls == 0) first_status = status;
        polls++;
      end while (status[24] && polls < STATUS_POLLS);
      check(status[16] === 1'b1 && first_status[16] === 1'b1, "pipe_error",
            $sformatf("rst_n fell %.1f ns after the COMMAND write of %h ended: STATUS reads %h, then %h once the core is out of reset",
            delay, BAD_TARGET_COMMAND, first_status, status));
      if (status[16] !== 1'b1 || first_status[16] !== 1'b1) wrong++;
    end
    $display("%0d of %0d delays lost pipe 0's error bit", wrong, RESET_STEPS);

    // Control read that returns data
    made = 0;
    ended = 0;
    other = 0;
    for (int step = 0; step < RESET_STEPS; step++) begin
      delay = RESET_STEP * step;
      reset_both();
      pipe_command(0, TARGET_CONTROL, 1'b1, 0, {96'd0, CONTROL_KNOWN}, 1);
      read_control(CONTROL_KNOWN, "before the reset");
      command_into_reset(command_word(0, TARGET_CONTROL, 1'b0, 0), delay, error);
      check(!error, "result", $sformatf("the COMMAND write of the control read ended in error (rst_n to fall %.1f ns after it)",
            delay));
      release_core_reset();

      // RESULT waits for core_reset to clear, since an access before that ends in error.
      read_first_result(status, word, result_error);
      checks++;
      if (!result_error && status[16] === 1'b0 && word === CONTROL_KNOWN) begin
        made++;
      end
      else if (!result_error && status[16] === 1'b1 && word === 32'd0) begin
        ended++;
      end
      else begin
        other++;
        fail("result", $sformatf("rst_n fell %.1f ns after the COMMAND write of a control read: STATUS %h, RESULT 0 %h (read error %b); expected pipe_error 0 with %h or pipe_error 1 with zero",
             delay, status, word, result_error, CONTROL_KNOWN));
      end
      read_control(CONTROL_RESET, $sformatf("next command after rst_n fell %.1f ns after a control read", delay));
    end
    $display("control read: %0d of %0d delays made it (pipe_error 0, RESULT %h), %0d ended it (pipe_error 1, RESULT zero), %0d neither",
             made, RESET_STEPS, CONTROL_KNOWN, ended, other);
  endtask

  // MAIN
  logic [31:0] identity;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    reset_both();
    apb_read(ID_ADDRESS, identity);
    $display("case %s, SLOTS %0d, ID %h", case_name, SLOTS, identity);
    case (case_name)
      "lost_return_under_load": lost_return_under_load();
      "resend_fairness": resend_fairness();
      "path_change_rate": path_change_rate();
      "full_queue_unheld": full_queue_unheld();
      "reset_ready": reset_ready();
      "error_after_reset": error_after_reset();
      default: fail("case", $sformatf("no case named '%s'", case_name));
    endcase
    close_case();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("time-out", $sformatf("the case did not end in %.0f ns", WATCHDOG_NS));
    close_case();
  end

endmodule
