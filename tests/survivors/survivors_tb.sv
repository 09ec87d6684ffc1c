`timescale 1ns/1ps

module survivors_tb
  import p2p_test_pkg::*;
#(
  parameter int SLOTS = 8
);

  // Limits of the test's own
  localparam string BANNER = "SURVIVORS";
  localparam int APB_WAIT_LIMIT = 40;
  localparam int MAX_PRINTED = 40;
  localparam real WATCHDOG_NS = 300_000.0;

  // Counter indices beyond the shared ones
  localparam int COUNTER_HELD = 7;

  // Route words of the two peer paths, at 4 GB and 5 GB
  localparam int FIRST_WORD = 4;
  localparam int SECOND_WORD = 5;
  localparam int FIRST_PORT = 2;
  localparam int SECOND_PORT = 6;

  class Request;
    int source;
    int serial;
    bit posted;
    int gap;                      // idle ingress cycles before it is offered
    logic [175:0] bits;
    logic [3:0] path;
    logic [3:0] reason;
    int sampled = -1;
    int left = -1;

    function string name();
      return $sformatf("%s %0d of source %0d", posted ? "write" : "read", serial, source);
    endfunction
  endclass

  `include "p2p_harness.svh"

  // STATE SEEN AT THE PORTS
  int edge_count = 0;
  int serial = 0;
  int peer_port [256];

  Request to_offer [PIPES][$];
  Request on_offer [PIPES];
  int last_taken [PIPES] = '{default: 0};
  Request in_slot [PIPES][SLOTS][$];        // accepted and not yet sent, in order
  Request in_host [PIPES][$];               // accepted unslotted
  Request sent_before [int];                // by serial

  logic [3:0] last_path [PIPES][SLOTS];
  int written [PIPES][SLOTS];               // posted writes since the last accepted return
  bit token_open [PIPES][SLOTS];
  logic [3:0] token_path [PIPES][SLOTS];
  logic [23:0] token_word [PIPES][SLOTS];
  int generation [PIPES][SLOTS];
  int token_left [PIPES][SLOTS];
  int resend_left [PIPES][SLOTS];
  int return_delay [PIPES][SLOTS];          // cycles from the new token to its return, -1 for none

  int tokens_seen [PIPES] = '{default: 0};
  int resends_seen [PIPES] = '{default: 0};
  int returns_taken [PIPES] = '{default: 0};
  int held_seen [PIPES] = '{default: 0};
  int last_host_left [PIPES] = '{default: -1};

  logic [23:0] return_plan_word [$];
  int return_plan_edge [$];

  initial begin
    foreach (peer_port[word]) peer_port[word] = -1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        last_path[pipe][slot] = 4'b0000;
        written[pipe][slot] = 0;
        token_open[pipe][slot] = 1'b0;
        token_path[pipe][slot] = 4'b0000;
        token_word[pipe][slot] = '0;
        generation[pipe][slot] = 0;
        token_left[pipe][slot] = -1;
        resend_left[pipe][slot] = -1;
        return_delay[pipe][slot] = -1;
      end
    end
  end

  // REQUESTS
  // Every request has a 4 DW header, so that address bits 37:30 pick route word 4 or 5.
  function automatic Request make_request(int pipe, int source, bit posted, int route_word, int gap);
    Request item;
    logic [63:0] address;
    logic [31:0] dw [4];
    item = new();
    serial++;
    address = (64'(route_word) << 30) | 64'((serial << 6) & 32'h03FF_FFC0);
    dw[0] = {posted ? 3'b011 : 3'b001, 5'b00000, 14'd0, 10'd1};
    dw[1] = {16'(source), 8'(serial), 8'hFF};
    dw[2] = address[63:32];
    dw[3] = {address[31:2], 2'b00};
    item.source = source;
    item.serial = serial;
    item.posted = posted;
    item.gap = gap;
    item.bits = {8'(source), 8'(pipe), 32'(serial), dw[3], dw[2], dw[1], dw[0]};
    if (source >= SLOTS) begin
      item.path = 4'b0000;
      item.reason = HOST_UNSLOTTED;
    end
    else begin
      item.path = {1'b1, 3'(peer_port[route_word])};
      item.reason = PEER_ROUTE;
    end
    return item;
  endfunction

  task automatic queue_request(int pipe, int source, bit posted, int route_word, int gap);
    to_offer[pipe].push_back(make_request(pipe, source, posted, route_word, gap));
  endtask

  // DRIVERS
  always @(negedge clk) begin
    int used;
    used = 0;
    for (int link = 0; link < LINKS; link++) begin
      return_valid[link] = 1'b0;
      return_word[link] = '0;
    end
    for (int index = 0; index < return_plan_edge.size() && used < LINKS; index++) begin
      if (return_plan_edge[index] > edge_count + 1) continue;
      return_valid[used] = 1'b1;
      return_word[used] = return_plan_word[index];
      used++;
      return_plan_edge.delete(index);
      return_plan_word.delete(index);
      index--;
    end

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (on_offer[pipe] != null && on_offer[pipe].sampled >= 0) on_offer[pipe] = null;
      if (on_offer[pipe] == null && to_offer[pipe].size() > 0 &&
          edge_count + 1 >= last_taken[pipe] + 1 + to_offer[pipe][0].gap)
        on_offer[pipe] = to_offer[pipe].pop_front();
      in_valid[pipe] = on_offer[pipe] != null;
      in_desc[pipe] = on_offer[pipe] != null ? on_offer[pipe].bits : '0;
    end
  end

  // EGRESS CHECKS
  function automatic string show(logic [191:0] word);
    return $sformatf("{held %b, reason %0d, kind %b, path %b, source %0d, handle %h}", word[186], word[185:182],
                     word[181:180], word[179:176], word[175:168], word[167:128]);
  endfunction

  task automatic take_token(int pipe, logic [191:0] word);
    int slot;
    int number;
    logic [3:0] path;
    slot = word[8:3];
    number = word[16:9];
    path = word[179:176];
    checks++;
    if (word[2:0] != 3'(pipe) || ^word[17:0] || word[175:18] != '0 || word[191:182] != '0 || slot >= SLOTS) begin
      fail("token", $sformatf("egress%0d sent a malformed token at edge %0d: %h", pipe, edge_count, word));
      return;
    end

    if (word[181:180] == KIND_TOKEN) begin
      check(!token_open[pipe][slot] && written[pipe][slot] > 0 && path == last_path[pipe][slot], "token",
            $sformatf("egress%0d sent a token for slot %0d down path %b at edge %0d; open %b, %0d writes on path %b",
            pipe, slot, path, edge_count, token_open[pipe][slot], written[pipe][slot], last_path[pipe][slot]));
      check(number == (generation[pipe][slot] + 1) % 256, "token",
            $sformatf("egress%0d sent slot %0d's token with generation %0d, expected %0d", pipe, slot, number,
            (generation[pipe][slot] + 1) % 256));
      generation[pipe][slot] = number;
      token_open[pipe][slot] = 1'b1;
      token_path[pipe][slot] = path;
      token_word[pipe][slot] = word[23:0];
      token_left[pipe][slot] = edge_count;
      resend_left[pipe][slot] = -1;
      tokens_seen[pipe]++;
      if (return_delay[pipe][slot] > 0) begin
        return_plan_word.push_back(word[23:0]);
        return_plan_edge.push_back(edge_count + return_delay[pipe][slot]);
      end
    end
    else begin
      check(token_open[pipe][slot] && number == generation[pipe][slot] && path == token_path[pipe][slot], "resend",
            $sformatf("egress%0d resent slot %0d generation %0d down path %b at edge %0d; open %b, generation %0d, path %b",
            pipe, slot, number, path, edge_count, token_open[pipe][slot], generation[pipe][slot], token_path[pipe][slot]));
      if (resend_left[pipe][slot] < 0) resend_left[pipe][slot] = edge_count;
      resends_seen[pipe]++;
    end
  endtask

  task automatic take_descriptor(int pipe, logic [191:0] word);
    Request item;
    int source;
    int slot;
    source = word[175:168];
    slot = source < SLOTS ? source : -1;
    checks++;

    // A slot's descriptors leave in the order of acceptance
    if (slot >= 0) begin
      if (in_slot[pipe][slot].size() > 0 && in_slot[pipe][slot][0].bits == word[175:0]) begin
        item = in_slot[pipe][slot].pop_front();
      end
      else begin
        for (int index = 1; index < in_slot[pipe][slot].size(); index++) begin
          if (in_slot[pipe][slot][index].bits == word[175:0]) begin
            fail("release order", $sformatf("egress%0d sent %s at edge %0d ahead of %s, accepted before it", pipe,
                 in_slot[pipe][slot][index].name(), edge_count, in_slot[pipe][slot][0].name()));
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
      if (sent_before.exists(int'(word[159:128])) && sent_before[int'(word[159:128])].bits == word[175:0])
        fail("release order", $sformatf("egress%0d sent %s again at edge %0d, after it left at edge %0d%s", pipe,
             sent_before[int'(word[159:128])].name(), edge_count, sent_before[int'(word[159:128])].left,
             slot >= 0 && in_slot[pipe][slot].size() > 0 ? $sformatf("; %s is owed next", in_slot[pipe][slot][0].name()) : ""));
      else
        fail("release order", $sformatf("egress%0d sent a word that is not owed at edge %0d: %s", pipe, edge_count,
             show(word)));
      return;
    end

    item.left = edge_count;
    sent_before[item.serial] = item;

    if (word[186]) held_seen[pipe]++;
    if (slot < 0) last_host_left[pipe] = edge_count;
    check(word[179:176] == item.path && word[185:182] == item.reason && word[191:187] == '0, "word",
          $sformatf("egress%0d sent %s as %s; expected path %b reason %0d", pipe, item.name(), show(word), item.path,
          item.reason));

    // Posted writes change path only behind a returned token
    if (slot >= 0 && item.posted) begin
      check(!token_open[pipe][slot], "flush", $sformatf("egress%0d sent %s at edge %0d while slot %0d's token is out",
            pipe, item.name(), edge_count, slot));
      check(written[pipe][slot] == 0 || word[179:176] == last_path[pipe][slot], "flush",
            $sformatf("egress%0d sent %s on path %b at edge %0d after %0d writes on path %b without a returned token",
            pipe, item.name(), word[179:176], edge_count, written[pipe][slot], last_path[pipe][slot]));
      last_path[pipe][slot] = word[179:176];
      written[pipe][slot]++;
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

  task automatic take_return(logic [23:0] word);
    int pipe;
    int slot;
    pipe = word[2:0];
    slot = word[8:3];
    if (slot < SLOTS && token_open[pipe][slot] && word[16:9] == 8'(generation[pipe][slot])) begin
      token_open[pipe][slot] = 1'b0;
      written[pipe][slot] = 0;
      returns_taken[pipe]++;
    end
  endtask

  // MONITOR
  // A word that leaves at the edge that samples a return was decided before that return, so it is scored first.
  always @(posedge clk) begin
    edge_count++;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if ($isunknown(out_valid[pipe]) || $isunknown(in_ready[pipe])) begin
        if (rst_n && presetn)
          fail("unknown bits", $sformatf("ingress%0d_ready %b egress%0d_valid %b at edge %0d", pipe, in_ready[pipe],
               pipe, out_valid[pipe], edge_count));
      end
      else if (out_valid[pipe] && out_ready[pipe]) begin
        take_word(pipe, out_desc[pipe]);
      end
    end

    for (int link = 0; link < LINKS; link++) if (return_valid[link]) take_return(return_word[link]);

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (in_valid[pipe] && in_ready[pipe] === 1'b1 && on_offer[pipe] != null && on_offer[pipe].sampled < 0) begin
        on_offer[pipe].sampled = edge_count;
        last_taken[pipe] = edge_count;
        if (on_offer[pipe].source < SLOTS) in_slot[pipe][on_offer[pipe].source].push_back(on_offer[pipe]);
        else in_host[pipe].push_back(on_offer[pipe]);
      end
    end
  end

  function automatic int owed(int pipe);
    int count;
    count = to_offer[pipe].size() + in_host[pipe].size() + (on_offer[pipe] != null);
    for (int slot = 0; slot < SLOTS; slot++) count += in_slot[pipe][slot].size();
    return count;
  endfunction

  task automatic wait_sent(int pipe, string phase, int limit);
    int waited;
    Request oldest;
    waited = 0;
    while (owed(pipe) > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (owed(pipe) == 0) return;

    oldest = in_host[pipe].size() > 0 ? in_host[pipe][0] : null;
    for (int slot = 0; slot < SLOTS; slot++)
      if (in_slot[pipe][slot].size() > 0 && (oldest == null || in_slot[pipe][slot][0].sampled < oldest.sampled))
        oldest = in_slot[pipe][slot][0];
    if (oldest != null)
      fail("held release", $sformatf("%s: egress%0d has not sent %s, sampled at edge %0d, %0d cycles on; %0d words owed",
           phase, pipe, oldest.name(), oldest.sampled, waited, owed(pipe)));
    else
      fail("held release", $sformatf("%s: ingress%0d has not taken its last %0d requests in %0d cycles", phase, pipe,
           owed(pipe), waited));

    // Forget the leftovers, so that one lost word fails once
    to_offer[pipe].delete();
    in_host[pipe].delete();
    for (int slot = 0; slot < SLOTS; slot++) in_slot[pipe][slot].delete();
  endtask

  // COMMANDS
  task automatic set_route(int pipe, int route_word, int port);
    logic [127:0] data;
    data = '0;
    data[15:0] = peer_leaf(port);
    pipe_command(pipe, TARGET_ROUTE, 1'b1, route_word, data, 4);
    peer_port[route_word] = port;
  endtask

  task automatic set_control(int pipe, bit shortcut_enable, bit timeout_enable, int tick_period);
    pipe_command(pipe, TARGET_CONTROL, 1'b1, 0, {96'd0, 16'(tick_period), 14'd0, timeout_enable, shortcut_enable}, 1);
  endtask

  task automatic expect_counter(int pipe, int index, string counter_name, int expected);
    logic [31:0] value;
    pipe_command(pipe, TARGET_COUNTER, 1'b0, index, '0, 0);
    apb_read(RESULT_ADDRESS + 16'(16 * pipe), value);
    check(value == 32'(expected), "counter", $sformatf("pipe %0d %s counter reads %0d, expected %0d", pipe,
          counter_name, value, expected));
  endtask

  // CASE drain_append
  // A slot's token comes back while more of the slot's descriptors are still in the pipe, with
  // bubbles between them. The return is swept over the stream, so that at some round the drain
  // has just read the last entry of the list when the next descriptor of the slot is appended.
  localparam int DRAIN_PIPE = 1;
  localparam int DRAIN_SLOT = 5;
  localparam int DRAIN_STREAM = 10;
  localparam int DRAIN_DELAYS = 16;
  // The drain reads only while S3 is empty, so it overtakes the appends, and reaches the tail
  // just ahead of one, only when two or more idle cycles separate the slot's words.
  localparam int DRAIN_FIRST_GAP = 2;
  localparam int DRAIN_LAST_GAP = 5;

  task automatic drain_append();
    int route_word;
    int rounds;
    set_route(DRAIN_PIPE, FIRST_WORD, FIRST_PORT);
    set_route(DRAIN_PIPE, SECOND_WORD, SECOND_PORT);

    // No time-out, so that no resend holds the drain
    set_control(DRAIN_PIPE, 1'b1, 1'b0, 16'h0FFF);
    route_word = FIRST_WORD;
    queue_request(DRAIN_PIPE, DRAIN_SLOT, 1'b1, route_word, 0);
    wait_sent(DRAIN_PIPE, "opening write", 100);

    rounds = 0;
    for (int gap = DRAIN_FIRST_GAP; gap <= DRAIN_LAST_GAP && failures == 0; gap++) begin
      for (int delay = 1; delay <= DRAIN_DELAYS && failures == 0; delay++) begin
        route_word = route_word == FIRST_WORD ? SECOND_WORD : FIRST_WORD;
        return_delay[DRAIN_PIPE][DRAIN_SLOT] = delay;

        // Path change, then writes and reads on the new path
        queue_request(DRAIN_PIPE, DRAIN_SLOT, 1'b1, route_word, 0);
        for (int count = 1; count < DRAIN_STREAM; count++)
          queue_request(DRAIN_PIPE, DRAIN_SLOT, count % 3 != 2, route_word, gap);
        wait_sent(DRAIN_PIPE, $sformatf("gap %0d, return %0d cycles after the token", gap, delay), 400);
        check(!token_open[DRAIN_PIPE][DRAIN_SLOT], "held release",
              $sformatf("gap %0d, return %0d cycles after the token: slot %0d's token is still open", gap, delay,
              DRAIN_SLOT));
        return_delay[DRAIN_PIPE][DRAIN_SLOT] = -1;
        rounds++;
        repeat (8) @(negedge clk);
      end
    end

    check(tokens_seen[DRAIN_PIPE] == rounds && returns_taken[DRAIN_PIPE] == rounds, "held release",
          $sformatf("%0d rounds, %0d tokens seen, %0d returns taken", rounds, tokens_seen[DRAIN_PIPE],
          returns_taken[DRAIN_PIPE]));
    expect_counter(DRAIN_PIPE, COUNTER_TOKENS, "tokens", rounds);
    expect_counter(DRAIN_PIPE, COUNTER_RETURNS, "returns", rounds);
    expect_counter(DRAIN_PIPE, COUNTER_UNEXPECTED, "unexpected", 0);
    expect_counter(DRAIN_PIPE, COUNTER_HELD, "held", held_seen[DRAIN_PIPE]);
    $display("%0d rounds, %0d tokens, %0d held descriptors released", rounds, tokens_seen[DRAIN_PIPE],
             held_seen[DRAIN_PIPE]);
  endtask

  // CASE staged_resend
  // A lost token falls due while an unslotted read sits in the egress output register under
  // back-pressure. When ready returns, the read leaves and the resend must take the very next
  // cycle, in which the register is empty and nothing else is pushed.
  localparam int RESEND_PIPE = 4;
  localparam int RESEND_SLOT = 2;
  localparam int RESEND_TICK = 7;
  localparam int RESEND_ROUNDS = 6;
  // Cycles from the fall of ingress ready to the rise of egress ready in the first round. The
  // pick and the staging of a due slot take two cycles, so the count starts above that. Each
  // round waits one cycle longer, so that ready rises both an odd and an even number of cycles
  // after the staging.
  localparam int RESEND_FIRST_WAIT = 3;

  task automatic staged_resend();
    int route_word;
    int waited;
    int due_edge;
    int blocker_left;
    set_route(RESEND_PIPE, FIRST_WORD, FIRST_PORT);
    set_route(RESEND_PIPE, SECOND_WORD, SECOND_PORT);
    set_control(RESEND_PIPE, 1'b1, 1'b1, RESEND_TICK);
    route_word = FIRST_WORD;
    queue_request(RESEND_PIPE, RESEND_SLOT, 1'b1, route_word, 0);
    wait_sent(RESEND_PIPE, "opening write", 100);

    for (int round = 0; round < RESEND_ROUNDS; round++) begin
      route_word = route_word == FIRST_WORD ? SECOND_WORD : FIRST_WORD;
      queue_request(RESEND_PIPE, RESEND_SLOT, 1'b1, route_word, 0);

      // Token out, no return
      waited = 0;
      while (!token_open[RESEND_PIPE][RESEND_SLOT] && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (!token_open[RESEND_PIPE][RESEND_SLOT]) begin
        fail("token", $sformatf("round %0d: egress%0d sent no flush token for slot %0d", round, RESEND_PIPE,
             RESEND_SLOT));
        break;
      end

      // Unslotted read held in the output register
      out_ready[RESEND_PIPE] = 1'b0;
      queue_request(RESEND_PIPE, SLOTS + round, 1'b0, FIRST_WORD, 0);
      waited = 0;
      while (!(out_valid[RESEND_PIPE] === 1'b1 && in_host[RESEND_PIPE].size() > 0) && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      check(out_valid[RESEND_PIPE] === 1'b1 && resend_left[RESEND_PIPE][RESEND_SLOT] < 0, "resend timing",
            $sformatf("round %0d: egress%0d valid %b with the unslotted read, slot %0d resent at edge %0d already",
            round, RESEND_PIPE, out_valid[RESEND_PIPE], RESEND_SLOT, resend_left[RESEND_PIPE][RESEND_SLOT]));

      // Slot due
      waited = 0;
      while (in_ready[RESEND_PIPE] !== 1'b0 && waited < 8 * (RESEND_TICK + 1)) begin
        @(negedge clk);
        waited++;
      end
      due_edge = edge_count;
      check(in_ready[RESEND_PIPE] === 1'b0, "resend timing",
            $sformatf("round %0d: ingress%0d_ready never fell for due slot %0d, token at edge %0d, tick period %0d",
            round, RESEND_PIPE, RESEND_SLOT, token_left[RESEND_PIPE][RESEND_SLOT], RESEND_TICK + 1));
      repeat (RESEND_FIRST_WAIT + round - 1) @(negedge clk);

      // Back-pressure ends
      out_ready[RESEND_PIPE] = 1'b1;
      waited = 0;
      while (resend_left[RESEND_PIPE][RESEND_SLOT] < 0 && waited < 2 * SLOTS + 12) begin
        @(negedge clk);
        waited++;
      end
      blocker_left = last_host_left[RESEND_PIPE];
      check(resend_left[RESEND_PIPE][RESEND_SLOT] == blocker_left + 2, "resend timing",
            $sformatf("round %0d: slot %0d due since ingress%0d_ready fell at edge %0d; the unslotted read left egress%0d at edge %0d and the output register was empty at edge %0d, so the staged resend was due to leave at edge %0d, but it left at edge %0d",
            round, RESEND_SLOT, RESEND_PIPE, due_edge, RESEND_PIPE, blocker_left, blocker_left + 1, blocker_left + 2,
            resend_left[RESEND_PIPE][RESEND_SLOT]));

      // Return releases the held write
      return_plan_word.push_back(token_word[RESEND_PIPE][RESEND_SLOT]);
      return_plan_edge.push_back(edge_count + 2);
      wait_sent(RESEND_PIPE, $sformatf("round %0d", round), 100);
      check(!token_open[RESEND_PIPE][RESEND_SLOT], "held release",
            $sformatf("round %0d: slot %0d's token is still open after its return", round, RESEND_SLOT));
      repeat (8) @(negedge clk);
    end

    expect_counter(RESEND_PIPE, COUNTER_TOKENS, "tokens", RESEND_ROUNDS);
    expect_counter(RESEND_PIPE, COUNTER_RESENDS, "resends", RESEND_ROUNDS);
    expect_counter(RESEND_PIPE, COUNTER_RETURNS, "returns", RESEND_ROUNDS);
    expect_counter(RESEND_PIPE, COUNTER_UNEXPECTED, "unexpected", 0);
    $display("%0d rounds, %0d tokens, %0d resends", RESEND_ROUNDS, tokens_seen[RESEND_PIPE], resends_seen[RESEND_PIPE]);
  endtask

  // MAIN
  logic [31:0] identity;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    reset_both();
    apb_read(ID_ADDRESS, identity);
    $display("case %s, SLOTS %0d, ID %h", case_name, SLOTS, identity);
    case (case_name)
      "drain_append": drain_append();
      "staged_resend": staged_resend();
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
