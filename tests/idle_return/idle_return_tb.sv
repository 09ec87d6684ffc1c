// Token returns after a long idle stretch must release exactly the held descriptors, fresh and in order.
`timescale 1ns/1ps

module idle_return_tb
  import p2p_test_pkg::*;
#(
  parameter int IDLE_CYCLES = 3000
);

  localparam int SLOTS = 8;
  localparam int QUEUES = SLOTS + 1;        // one a slot, the last for unslotted sources

  // Interface bound of a first held descriptor alone in its pipe
  localparam int FIRST_ALONE_LIMIT = 4;

  // The documents bound neither a flush token, nor the rest of a drain, nor a word that met low
  // egress ready in the eight cycles before it, so those get this limit of the test's own.
  localparam int SETTLE_CYCLES = 64;
  localparam int TRAIL_CYCLES = 200;

  localparam int COUNTER_HELD = 7;

  // Shortcut on, time-out off, so that no token is sent again however long the idle stretch
  localparam logic [31:0] CONTROL_VALUE = {16'h0FFF, 14'd0, 1'b0, 1'b1};

  // REASON CODES
  localparam logic [3:0] HOST_TYPE = 4'd0;
  localparam logic [3:0] HOST_ADDRESS = 4'd1;

  // TABLE PLACES
  // Route word 0 decides 3 DW requests below 1 GB and completions of bus 0. Route word 1
  // points to map block 3, whose word 0x35 decides entry 2 for the map address below.
  localparam logic [31:0] ROUTE_ADDRESS = 32'h0012_0000;
  localparam logic [31:0] MAP_ADDRESS = 32'h5600_0000;
  localparam logic [3:0] MAP_BLOCK = 4'd3;
  localparam logic [7:0] MAP_INDEX = 8'h35;
  localparam logic [31:0] FAR_ADDRESS_HIGH = 32'h0000_0100;    // 1 TB, above the 256 GB limit

  typedef enum int {UNHELD, FIRST, DRAIN, BEHIND, TOKEN} release_kind_t;
  typedef enum int {WRITE_PEER, WRITE_HOST, READ_ROUTE, READ_MAP, COMPLETION, MESSAGE} request_t;

  // EXPECTED WORDS
  class TokenReturn;
    int pipe;
    int slot;
    int link;
    logic [23:0] data;
    int due_edge = -1;
    int sampled_edge = -1;
    bit alone;                  // nothing else competes in its pipe
  endclass

  class Expected;
    string label;
    int pipe;
    int queue_index;
    release_kind_t release_kind;
    logic [175:0] desc;
    logic [3:0] path;
    logic [3:0] reason;
    bit held;
    bit held_open;              // the interface leaves its held bit open
    logic [191:0] token_word;
    TokenReturn released_by;
    Expected trigger;           // a token's write
    int offer_edge;
    int sampled_edge = -1;
    int seen_edge = -1;

    function logic [191:0] word();
      if (release_kind == TOKEN) return token_word;
      return {5'd0, held, reason, 2'b00, path, desc};
    endfunction

    function bit fits(logic [191:0] value);
      logic [191:0] mask;
      mask = '1;
      if (held_open) mask[186] = 1'b0;
      return ((value ^ word()) & mask) == '0;
    endfunction
  endclass

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  logic [PIPES-1:0] ingress_valid = '0;
  wire [PIPES-1:0] ingress_ready;
  logic [175:0] ingress_desc [PIPES];
  wire [PIPES-1:0] egress_valid;
  logic [PIPES-1:0] egress_ready = '1;
  wire [191:0] egress_desc [PIPES];
  logic [LINKS-1:0] return_valid = '0;
  logic [23:0] return_data [LINKS];

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  initial begin
    for (int pipe = 0; pipe < PIPES; pipe++) ingress_desc[pipe] = '0;
    for (int link = 0; link < LINKS; link++) return_data[link] = '0;
  end

  planet_p2p dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .ingress0_valid(ingress_valid[0]), .ingress0_ready(ingress_ready[0]), .ingress0_desc(ingress_desc[0]),
    .ingress1_valid(ingress_valid[1]), .ingress1_ready(ingress_ready[1]), .ingress1_desc(ingress_desc[1]),
    .ingress2_valid(ingress_valid[2]), .ingress2_ready(ingress_ready[2]), .ingress2_desc(ingress_desc[2]),
    .ingress3_valid(ingress_valid[3]), .ingress3_ready(ingress_ready[3]), .ingress3_desc(ingress_desc[3]),
    .ingress4_valid(ingress_valid[4]), .ingress4_ready(ingress_ready[4]), .ingress4_desc(ingress_desc[4]),
    .ingress5_valid(ingress_valid[5]), .ingress5_ready(ingress_ready[5]), .ingress5_desc(ingress_desc[5]),
    .ingress6_valid(ingress_valid[6]), .ingress6_ready(ingress_ready[6]), .ingress6_desc(ingress_desc[6]),
    .ingress7_valid(ingress_valid[7]), .ingress7_ready(ingress_ready[7]), .ingress7_desc(ingress_desc[7]),
    .egress0_valid(egress_valid[0]), .egress0_ready(egress_ready[0]), .egress0_desc(egress_desc[0]),
    .egress1_valid(egress_valid[1]), .egress1_ready(egress_ready[1]), .egress1_desc(egress_desc[1]),
    .egress2_valid(egress_valid[2]), .egress2_ready(egress_ready[2]), .egress2_desc(egress_desc[2]),
    .egress3_valid(egress_valid[3]), .egress3_ready(egress_ready[3]), .egress3_desc(egress_desc[3]),
    .egress4_valid(egress_valid[4]), .egress4_ready(egress_ready[4]), .egress4_desc(egress_desc[4]),
    .egress5_valid(egress_valid[5]), .egress5_ready(egress_ready[5]), .egress5_desc(egress_desc[5]),
    .egress6_valid(egress_valid[6]), .egress6_ready(egress_ready[6]), .egress6_desc(egress_desc[6]),
    .egress7_valid(egress_valid[7]), .egress7_ready(egress_ready[7]), .egress7_desc(egress_desc[7]),
    .token_ret0_valid(return_valid[0]), .token_ret0_data(return_data[0]),
    .token_ret1_valid(return_valid[1]), .token_ret1_data(return_data[1]),
    .token_ret2_valid(return_valid[2]), .token_ret2_data(return_data[2]),
    .token_ret3_valid(return_valid[3]), .token_ret3_data(return_data[3]),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // CHECK RECORD
  int checks = 0;
  int word_checks = 0;
  int failures = 0;
  string first_failure = "";

  task automatic fail(string check_name, string message);
    string line;
    line = $sformatf("%s: %s", check_name, message);
    if (failures < 40) $display("FAIL %s", line);
    if (failures == 0) first_failure = line;
    failures++;
  endtask

  task automatic check(bit condition, string check_name, string message);
    checks++;
    if (!condition) fail(check_name, message);
  endtask

  // SCENARIO STATE
  Expected pending [PIPES][$];                // offered in this order at ingress
  Expected offered [PIPES];
  Expected slot_queue [PIPES][QUEUES][$];     // expected at egress, in order, per source
  Expected token_queue [PIPES][$];
  Expected strict_order [PIPES][$];           // the whole order of a pipe, where it is fixed
  Expected delivered [PIPES][$];
  Expected all_descriptors [$];
  TokenReturn scheduled [$];
  TokenReturn all_returns [$];
  TokenReturn presented [LINKS];

  int generation [PIPES][SLOTS];
  int serial = 0;
  int descriptors_seen = 0;
  int tokens_seen = 0;
  int tokens_expected = 0;
  int edge_number = 0;
  bit monitoring = 1'b0;
  int idle_first = -1;
  int idle_last = -1;
  int ready_low_edge [PIPES] = '{default: -1000};
  bit [PIPES-1:0] stalled = '0;
  logic [191:0] stalled_word [PIPES];

  // DESCRIPTORS
  function automatic logic [3:0] peer_path(int port);
    return {1'b1, 3'(port)};
  endfunction

  function automatic logic [3:0] granule_path(int pipe);
    return peer_path((pipe + 1) % PIPES);
  endfunction

  function automatic logic [3:0] bus_path(int pipe);
    return peer_path((pipe + 2) % PIPES);
  endfunction

  function automatic logic [3:0] map_path(int pipe);
    return peer_path((pipe + 3) % PIPES);
  endfunction

  function automatic logic [15:0] table_entry(logic [1:0] kind, logic [5:0] low_bits);
    logic [15:0] value;
    value = {1'b0, kind, 7'd0, low_bits};
    value[15] = ^value[14:0];
    return value;
  endfunction

  function automatic Expected make_descriptor(int pipe, int source, request_t request, string label);
    Expected item;
    logic [31:0] dw [4];
    logic [39:0] handle;
    item = new();
    serial++;
    handle = {8'hC5, 8'(pipe), 8'(source), 16'(serial)};
    dw[0] = 32'h0000_0001;
    dw[1] = {8'h01, 8'(source), 8'(serial), 8'hFF};
    dw[3] = {16'h5EED, 16'(serial)};
    case (request)
      WRITE_PEER: begin
        dw[0][31:24] = {3'b010, 5'b00000};
        dw[2] = ROUTE_ADDRESS + 32'(serial << 6);
        item.path = granule_path(pipe);
        item.reason = PEER_ROUTE;
      end
      WRITE_HOST: begin
        dw[0][31:24] = {3'b011, 5'b00000};
        dw[2] = FAR_ADDRESS_HIGH;
        dw[3] = 32'(serial << 6);
        item.path = HOST_PATH;
        item.reason = HOST_ADDRESS;
      end
      READ_ROUTE: begin
        dw[0][31:24] = {3'b000, 5'b00000};
        dw[2] = ROUTE_ADDRESS + 32'(serial << 6);
        item.path = granule_path(pipe);
        item.reason = PEER_ROUTE;
      end
      READ_MAP: begin
        dw[0][31:24] = {3'b000, 5'b00000};
        dw[2] = MAP_ADDRESS + 32'(serial << 6);
        item.path = map_path(pipe);
        item.reason = PEER_MAP;
      end
      COMPLETION: begin
        dw[0][31:24] = {3'b010, 5'b01010};
        dw[2] = {8'h00, 8'(source), 16'(serial)};
        item.path = bus_path(pipe);
        item.reason = PEER_ROUTE;
      end
      MESSAGE: begin
        dw[0][31:24] = {3'b001, 5'b10000};
        dw[2] = 32'h0000_0000;
        item.path = HOST_PATH;
        item.reason = HOST_TYPE;
      end
    endcase
    item.label = $sformatf("%s (pipe %0d source %0d)", label, pipe, source);
    item.pipe = pipe;
    item.queue_index = source < SLOTS ? source : SLOTS;
    item.desc = {8'(source), handle, dw[3], dw[2], dw[1], dw[0]};
    return item;
  endfunction

  // Offered descriptors
  task automatic offer(Expected item, release_kind_t release_kind, TokenReturn released_by = null,
                       int offer_edge = 0);
    item.release_kind = release_kind;
    item.released_by = released_by;
    item.held = release_kind != UNHELD;
    item.offer_edge = offer_edge;
    pending[item.pipe].push_back(item);
    slot_queue[item.pipe][item.queue_index].push_back(item);
    all_descriptors.push_back(item);
  endtask

  // Flush tokens
  function automatic TokenReturn expect_token(int pipe, int slot, logic [3:0] old_path, Expected trigger);
    Expected item;
    TokenReturn token_return;
    logic [191:0] value;
    generation[pipe][slot]++;
    value = '0;
    value[2:0] = 3'(pipe);
    value[8:3] = 6'(slot);
    value[16:9] = 8'(generation[pipe][slot]);
    value[17] = ^value[16:0];
    value[179:176] = old_path;
    value[181:180] = 2'b01;
    item = new();
    item.label = $sformatf("flush token (pipe %0d slot %0d generation %0d)", pipe, slot, generation[pipe][slot]);
    item.pipe = pipe;
    item.release_kind = TOKEN;
    item.token_word = value;
    item.trigger = trigger;
    token_queue[pipe].push_back(item);
    tokens_expected++;
    token_return = new();
    token_return.pipe = pipe;
    token_return.slot = slot;
    token_return.data = value[23:0];
    return token_return;
  endfunction

  task automatic schedule_return(TokenReturn token_return, int link, int due_edge, bit alone);
    token_return.link = link;
    token_return.due_edge = due_edge;
    token_return.alone = alone;
    scheduled.push_back(token_return);
    all_returns.push_back(token_return);
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      count += pending[pipe].size() + token_queue[pipe].size();
      for (int index = 0; index < QUEUES; index++) count += slot_queue[pipe][index].size();
    end
    return count;
  endfunction

  // INPUT DRIVERS
  always @(negedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      presented[link] = null;
      foreach (scheduled[index]) begin
        if (scheduled[index].link == link && scheduled[index].due_edge == edge_number + 1)
          presented[link] = scheduled[index];
      end
      return_valid[link] = presented[link] != null;
      return_data[link] = presented[link] != null ? presented[link].data : '0;
    end

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (offered[pipe] != null && offered[pipe].sampled_edge >= 0) offered[pipe] = null;
      if (offered[pipe] == null && pending[pipe].size() > 0 && pending[pipe][0].offer_edge <= edge_number + 1)
        offered[pipe] = pending[pipe].pop_front();
      ingress_valid[pipe] = offered[pipe] != null;
      ingress_desc[pipe] = offered[pipe] != null ? offered[pipe].desc : '0;
    end
  end

  // EGRESS CHECKS
  function automatic string describe(logic [191:0] value);
    return $sformatf("source %0d handle %h path %b kind %b reason %0d held %b", value[175:168],
                     value[167:128], value[179:176], value[181:180], value[185:182], value[186]);
  endfunction

  task automatic take_token(int pipe, logic [191:0] value);
    Expected head;
    int latency;
    if (token_queue[pipe].size() == 0) begin
      fail("token", $sformatf("egress%0d sent a token that no write called for: %h", pipe, value));
      return;
    end
    head = token_queue[pipe][0];
    check(value == head.word(), "token", $sformatf("egress%0d sent %h for %s, expected %h", pipe, value,
          head.label, head.word()));
    if (value != head.word()) return;
    void'(token_queue[pipe].pop_front());
    tokens_seen++;
    latency = edge_number - head.trigger.sampled_edge;
    check(head.trigger.sampled_edge >= 0 && latency <= SETTLE_CYCLES, "token latency",
          $sformatf("%s after %0d cycles", head.label, latency));
    $display("edge %0d egress%0d: %s", edge_number, pipe, head.label);
  endtask

  // Wrong words
  task automatic report_wrong_word(int pipe, logic [191:0] value, Expected head);
    for (int index = 0; index < delivered[pipe].size(); index++) begin
      if (delivered[pipe][index].desc == value[175:0]) begin
        fail("stale", $sformatf("egress%0d sent %s again at edge %0d, first sent at edge %0d%s", pipe,
             delivered[pipe][index].label, edge_number, delivered[pipe][index].seen_edge,
             head != null ? $sformatf(", in place of %s", head.label) : ""));
        return;
      end
    end
    if (head != null && head.desc == value[175:0]) begin
      fail("content", $sformatf("egress%0d %s: got %s, expected %s", pipe, head.label, describe(value),
           describe(head.word())));
      return;
    end
    for (int index = 0; index < QUEUES; index++) begin
      for (int position = 0; position < slot_queue[pipe][index].size(); position++) begin
        if (slot_queue[pipe][index][position].desc == value[175:0]) begin
          fail("order", $sformatf("egress%0d sent %s ahead of %s", pipe, slot_queue[pipe][index][position].label,
               head != null ? head.label : "nothing"));
          slot_queue[pipe][index].delete(position);
          return;
        end
      end
    end
    fail("unknown word", $sformatf("egress%0d sent a word that was never offered to it: %s%s", pipe,
         describe(value), head != null ? $sformatf(", expected %s", head.label) : ""));
  endtask

  task automatic take_descriptor(int pipe, logic [191:0] value);
    Expected head;
    int queue_index;
    int reference_edge;
    int latency;
    int bound;
    string bound_name;
    queue_index = value[175:168] < SLOTS ? int'(value[175:168]) : SLOTS;
    head = slot_queue[pipe][queue_index].size() > 0 ? slot_queue[pipe][queue_index][0] : null;
    checks++;
    if (head == null || !head.fits(value)) begin
      report_wrong_word(pipe, value, head);
      return;
    end

    void'(slot_queue[pipe][queue_index].pop_front());
    head.seen_edge = edge_number;
    delivered[pipe].push_back(head);
    descriptors_seen++;

    if (strict_order[pipe].size() > 0) begin
      check(strict_order[pipe][0] == head, "order", $sformatf("egress%0d sent %s where %s was due", pipe,
            head.label, strict_order[pipe][0].label));
      for (int index = 0; index < strict_order[pipe].size(); index++) begin
        if (strict_order[pipe][index] == head) begin
          strict_order[pipe].delete(index);
          break;
        end
      end
    end

    if (head.released_by != null) begin
      check(head.released_by.sampled_edge >= 0 && head.released_by.sampled_edge < edge_number, "early release",
            $sformatf("egress%0d sent %s before its return", pipe, head.label));
    end

    case (head.release_kind)
      UNHELD: begin
        reference_edge = head.sampled_edge;
        bound = UNHELD_LIMIT;
        bound_name = "unheld descriptor";
      end
      FIRST: begin
        reference_edge = head.released_by.sampled_edge;
        bound = head.released_by.alone ? FIRST_ALONE_LIMIT : FIRST_HELD_LIMIT;
        bound_name = head.released_by.alone ? "first held descriptor, nothing competing" : "first held descriptor";
      end
      DRAIN: begin
        reference_edge = head.released_by.sampled_edge;
        bound = SETTLE_CYCLES;
        bound_name = "rest of a drain, the test's own limit";
      end
      default: begin
        reference_edge = head.sampled_edge;
        bound = SETTLE_CYCLES;
        bound_name = "behind a drain, the test's own limit";
      end
    endcase
    if (head.release_kind inside {UNHELD, FIRST} && ready_low_edge[pipe] >= reference_edge - 8) begin
      bound = SETTLE_CYCLES;
      bound_name = "egress ready was low, the test's own limit";
    end
    latency = edge_number - reference_edge;
    check(reference_edge >= 0 && latency <= bound, "latency",
          $sformatf("egress%0d sent %s %0d cycles after its %s, bound %0d (%s)", pipe, head.label, latency,
          head.released_by == null ? "sampling edge" : "return", bound, bound_name));
    if (head.held_open) head.held = value[186];
    $display("edge %0d egress%0d: %s, held %b, %0d cycles", edge_number, pipe, head.label, value[186], latency);
  endtask

  // MONITOR
  // One process samples every port, so that the edge count and the records never race.
  always @(posedge clk) begin
    edge_number++;
    if (monitoring) begin
      for (int link = 0; link < LINKS; link++) begin
        if (return_valid[link] && presented[link] != null) begin
          presented[link].sampled_edge = edge_number;
          for (int index = scheduled.size() - 1; index >= 0; index--) begin
            if (scheduled[index] == presented[link]) scheduled.delete(index);
          end
        end
      end

      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if ($isunknown(ingress_ready[pipe]) || $isunknown(egress_valid[pipe])) begin
          fail("unknown bits", $sformatf("ingress%0d_ready %b egress%0d_valid %b at edge %0d", pipe,
               ingress_ready[pipe], pipe, egress_valid[pipe], edge_number));
          continue;
        end
        if (ingress_valid[pipe] && ingress_ready[pipe] && offered[pipe] != null)
          offered[pipe].sampled_edge = edge_number;
        if (stalled[pipe]) begin
          check(egress_valid[pipe] === 1'b1 && egress_desc[pipe] === stalled_word[pipe], "egress hold",
                $sformatf("egress%0d changed its word under back-pressure at edge %0d", pipe, edge_number));
        end
        stalled[pipe] = egress_valid[pipe] && !egress_ready[pipe];
        if (!egress_ready[pipe]) ready_low_edge[pipe] = edge_number;
        stalled_word[pipe] = egress_desc[pipe];
        if (egress_valid[pipe] && egress_ready[pipe]) begin
          if (edge_number >= idle_first && edge_number <= idle_last) begin
            fail("idle", $sformatf("egress%0d sent a word at edge %0d of the idle stretch", pipe, edge_number));
          end
          word_checks++;
          if ($isunknown(egress_desc[pipe])) begin
            fail("unknown bits", $sformatf("egress%0d sent %h at edge %0d", pipe, egress_desc[pipe], edge_number));
          end
          else if (egress_desc[pipe][181:180] != 2'b00) begin
            take_token(pipe, egress_desc[pipe]);
          end
          else begin
            take_descriptor(pipe, egress_desc[pipe]);
          end
        end
      end
    end
  end

  // APB
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    read_data = apb_prdata;
    check(apb_pready === 1'b1 && apb_pslverr === 1'b0, "apb", $sformatf("%s of 0x%04h: pready %b pslverr %b",
          write ? "write" : "read", address, apb_pready, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  task automatic wait_pipe_free(int pipe, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      polls++;
    end while ((status[0] || status[8 + pipe]) && polls < STATUS_POLLS);
    check(!status[0] && !status[8 + pipe], "apb", $sformatf("pipe %0d still busy after %0d STATUS reads", pipe, polls));
  endtask

  task automatic pipe_command(int pipe, int target, bit write, int index, logic [127:0] data,
                              output logic [127:0] result);
    logic [31:0] status;
    logic [31:0] word;
    wait_pipe_free(pipe, status);
    if (write) begin
      for (int position = 0; position < 4; position++)
        apb_write(DATA_ADDRESS + 16'(4 * position), data[32 * position +: 32]);
    end
    apb_write(COMMAND_ADDRESS, {16'd0, 8'(index), write, 3'(target), 1'b0, 3'(pipe)});
    wait_pipe_free(pipe, status);
    check(!status[16 + pipe], "apb", $sformatf("command to pipe %0d target %0d index %0d ended in error", pipe,
          target, index));
    result = '0;
    if (!write) begin
      for (int position = 0; position < 4; position++) begin
        apb_read(RESULT_ADDRESS + 16'(16 * pipe + 4 * position), word);
        result[32 * position +: 32] = word;
      end
    end
  endtask

  task automatic check_counter(int pipe, int index, string name, int expected);
    logic [127:0] result;
    pipe_command(pipe, TARGET_COUNTER, 1'b0, index, '0, result);
    check(result[31:0] == 32'(expected), "counter", $sformatf("pipe %0d %s counter reads %0d, expected %0d", pipe,
          name, result[31:0], expected));
  endtask

  // SCENARIO
  // Pipes 1, 4, 6 and 7 each hold descriptors over the idle stretch. Before it, each pipe has
  // released a held list once, so that a read missed after it would bring back an earlier word.
  localparam int USED_PIPES [4] = '{1, 4, 6, 7};
  localparam int MAIN_SLOT [4] = '{3, 2, 0, 1};
  localparam int SECOND_SLOT = 5;         // pipe 4's second held slot, never used before
  localparam int FRESH_SLOT = 6;          // pipe 7's new source after the idle stretch
  localparam int SPARE_SLOT = 7;          // reads that fill the egress buffers
  localparam int FILLERS = 6;

  TokenReturn warm_return [PIPES];
  TokenReturn idle_return [PIPES];
  TokenReturn second_return;
  Expected behind_return;
  Expected after_return;
  int held_total [PIPES];
  int tokens_total [PIPES];
  int returns_total [PIPES];

  task automatic offer_held(Expected item, release_kind_t release_kind, TokenReturn released_by);
    offer(item, release_kind, released_by);
    held_total[item.pipe]++;
  endtask

  task automatic add_strict_order(int pipe, int slot, release_kind_t release_kind);
    for (int position = 0; position < slot_queue[pipe][slot].size(); position++)
      if (slot_queue[pipe][slot][position].release_kind == release_kind)
        strict_order[pipe].push_back(slot_queue[pipe][slot][position]);
  endtask

  task automatic wait_settled(string phase, int limit);
    int start;
    start = edge_number;
    while (outstanding() > 0 && edge_number - start < limit) @(posedge clk);
    check(outstanding() == 0, "missing", $sformatf("%0d words of %s still due after %0d cycles", outstanding(), phase,
          limit));
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int index = 0; index < QUEUES; index++) begin
        for (int position = 0; position < slot_queue[pipe][index].size(); position++)
          fail("missing", $sformatf("egress%0d never sent %s", pipe, slot_queue[pipe][index][position].label));
        slot_queue[pipe][index].delete();
      end
      for (int position = 0; position < token_queue[pipe].size(); position++)
        fail("missing", $sformatf("egress%0d never sent %s", pipe, token_queue[pipe][position].label));
      token_queue[pipe].delete();
    end
  endtask

  task automatic wait_tokens(string phase);
    int start;
    bit waiting;
    start = edge_number;
    do begin
      @(posedge clk);
      waiting = 1'b0;
      for (int pipe = 0; pipe < PIPES; pipe++) waiting |= token_queue[pipe].size() > 0 || pending[pipe].size() > 0;
    end while (waiting && edge_number - start < SETTLE_CYCLES);
    check(!waiting, "missing", $sformatf("flush tokens of %s not sent after %0d cycles", phase, SETTLE_CYCLES));
  endtask

  logic [31:0] read_value;
  logic [127:0] result;
  logic [127:0] route_word;
  logic [63:0] map_word;
  int slot;
  int polls;
  int warm_edge;
  int first_return_edge;

  initial begin
    // RESETS
    fork
      repeat (RESET_CLK_EDGES) @(posedge clk);
      repeat (RESET_PCLK_EDGES) @(posedge pclk);
    join
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    monitoring = 1'b1;

    // IDENTITY
    apb_read(ID_ADDRESS, read_value);
    check(read_value == 32'h5032_500A || read_value == 32'h5032_500B, "apb", $sformatf("ID reads %h", read_value));
    $display("ID %h, revision %s, idle stretch %0d cycles", read_value, read_value[3:0] == 4'hB ? "B" : "A",
             IDLE_CYCLES);
    apb_read(PARAMS_ADDRESS, read_value);
    check(read_value[23:0] == {8'(HOLD_ENTRIES), 8'(PIPES), 8'(SLOTS)}, "apb",
          $sformatf("PARAMS reads %h, expected %0d slots, %0d pipes, %0d hold entries", read_value, SLOTS, PIPES,
          HOLD_ENTRIES));
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, read_value);
      polls++;
    end while (read_value[24] && polls < STATUS_POLLS);
    check(!read_value[24], "apb", "STATUS.core_reset stays set");

    // TABLES AND CONTROL
    foreach (USED_PIPES[index]) begin
      automatic int pipe = USED_PIPES[index];
      route_word = '0;
      route_word[15:0] = table_entry(2'b01, {3'd0, granule_path(pipe)[2:0]});
      route_word[79:64] = table_entry(2'b01, {3'd0, bus_path(pipe)[2:0]});
      pipe_command(pipe, TARGET_ROUTE, 1'b1, 0, route_word, result);
      pipe_command(pipe, TARGET_ROUTE, 1'b0, 0, '0, result);
      check(result == route_word, "apb", $sformatf("pipe %0d route word 0 reads %h, written %h", pipe, result,
            route_word));
      route_word = '0;
      route_word[15:0] = table_entry(2'b10, {2'd0, MAP_BLOCK});
      route_word[79:64] = table_entry(2'b00, 6'd0);
      pipe_command(pipe, TARGET_ROUTE, 1'b1, 1, route_word, result);
      for (int entry = 0; entry < 4; entry++)
        map_word[16 * entry +: 16] = entry == int'(MAP_ADDRESS[25:24]) ? table_entry(2'b01, {3'd0, map_path(pipe)[2:0]})
                                                                          : table_entry(2'b00, 6'd0);
      pipe_command(pipe, TARGET_MAP, 1'b1, MAP_INDEX, {64'd0, map_word}, result);
      pipe_command(pipe, TARGET_CONTROL, 1'b1, 0, {96'd0, CONTROL_VALUE}, result);
    end

    // WARM-UP RELEASES
    // Peer write, flushed host write, held read
    foreach (USED_PIPES[index]) begin
      automatic int pipe = USED_PIPES[index];
      automatic Expected trigger;
      slot = MAIN_SLOT[index];
      offer(make_descriptor(pipe, slot, WRITE_PEER, "warm-up peer write"), UNHELD);
      trigger = make_descriptor(pipe, slot, WRITE_HOST, "warm-up host write");
      warm_return[pipe] = expect_token(pipe, slot, granule_path(pipe), trigger);
      offer_held(trigger, FIRST, warm_return[pipe]);
      offer_held(make_descriptor(pipe, slot, READ_ROUTE, "warm-up read"), DRAIN, warm_return[pipe]);
      tokens_total[pipe]++;
    end
    wait_tokens("the warm-up");

    // Returns under back-pressure, with the egress buffers full
    @(negedge clk);
    foreach (USED_PIPES[index]) begin
      automatic int pipe = USED_PIPES[index];
      egress_ready[pipe] = 1'b0;
      for (int count = 0; count < FILLERS; count++)
        offer(make_descriptor(pipe, SPARE_SLOT, READ_ROUTE, $sformatf("read %0d under back-pressure", count)), UNHELD);
    end
    warm_edge = edge_number + 24;
    foreach (USED_PIPES[index]) begin
      schedule_return(warm_return[USED_PIPES[index]], index, warm_edge, 1'b0);
      returns_total[USED_PIPES[index]]++;
    end
    while (edge_number < warm_edge + 12) @(posedge clk);
    @(negedge clk);
    egress_ready = '1;
    wait_settled("the warm-up", 4 * SETTLE_CYCLES);

    // HELD LISTS
    // The warmed slots last sent a posted write to the host, so a peer write flushes the host path.
    foreach (USED_PIPES[index]) begin
      automatic int pipe = USED_PIPES[index];
      automatic Expected trigger;
      slot = MAIN_SLOT[index];
      trigger = make_descriptor(pipe, slot, WRITE_PEER, "held peer write");
      idle_return[pipe] = expect_token(pipe, slot, HOST_PATH, trigger);
      tokens_total[pipe]++;
      offer_held(trigger, FIRST, idle_return[pipe]);
      case (pipe)
        1: begin
          offer_held(make_descriptor(pipe, slot, COMPLETION, "held completion"), DRAIN, idle_return[pipe]);
          offer_held(make_descriptor(pipe, slot, MESSAGE, "held message"), DRAIN, idle_return[pipe]);
          offer_held(make_descriptor(pipe, slot, WRITE_PEER, "second held peer write"), DRAIN, idle_return[pipe]);
        end
        4: begin
          offer_held(make_descriptor(pipe, slot, READ_ROUTE, "held read"), DRAIN, idle_return[pipe]);
          offer_held(make_descriptor(pipe, slot, MESSAGE, "held message"), DRAIN, idle_return[pipe]);
          offer_held(make_descriptor(pipe, slot, WRITE_PEER, "second held peer write"), DRAIN, idle_return[pipe]);

          // Fresh slot
          offer(make_descriptor(pipe, SECOND_SLOT, WRITE_PEER, "peer write"), UNHELD);
          trigger = make_descriptor(pipe, SECOND_SLOT, WRITE_HOST, "held host write");
          second_return = expect_token(pipe, SECOND_SLOT, granule_path(pipe), trigger);
          tokens_total[pipe]++;
          offer_held(trigger, FIRST, second_return);
          offer_held(make_descriptor(pipe, SECOND_SLOT, READ_MAP, "held map read"), DRAIN, second_return);
          offer_held(make_descriptor(pipe, SECOND_SLOT, COMPLETION, "held completion"), DRAIN, second_return);
        end
        6: begin
          offer_held(make_descriptor(pipe, slot, MESSAGE, "held message"), DRAIN, idle_return[pipe]);
          offer_held(make_descriptor(pipe, slot, WRITE_PEER, "second held peer write"), DRAIN, idle_return[pipe]);
        end
        7: begin
          offer_held(make_descriptor(pipe, slot, READ_MAP, "held map read"), DRAIN, idle_return[pipe]);
          offer_held(make_descriptor(pipe, slot, COMPLETION, "held completion"), DRAIN, idle_return[pipe]);
        end
      endcase
    end
    wait_tokens("the held lists");
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Counters before the idle stretch
    foreach (USED_PIPES[index]) begin
      automatic int pipe = USED_PIPES[index];
      check_counter(pipe, COUNTER_HELD, "held", held_total[pipe]);
      check_counter(pipe, COUNTER_TOKENS, "tokens", tokens_total[pipe]);
      check_counter(pipe, COUNTER_RETURNS, "returns", returns_total[pipe]);
    end

    // IDLE STRETCH
    @(negedge clk);
    idle_first = edge_number + 1;
    idle_last = edge_number + IDLE_CYCLES;
    first_return_edge = idle_last + 1;

    schedule_return(idle_return[1], 0, first_return_edge, 1'b1);
    returns_total[1]++;

    // Pipe 4: two returns in one cycle, the higher slot on the lower link
    schedule_return(second_return, 1, first_return_edge, 1'b0);
    schedule_return(idle_return[4], 2, first_return_edge, 1'b0);
    returns_total[4] += 2;
    // First entries in slot order, then one drain at a time, lowest slot first
    add_strict_order(4, MAIN_SLOT[1], FIRST);
    add_strict_order(4, SECOND_SLOT, FIRST);
    add_strict_order(4, MAIN_SLOT[1], DRAIN);
    add_strict_order(4, SECOND_SLOT, DRAIN);

    // Pipe 6: a new descriptor of the returned slot in the cycle of the return
    schedule_return(idle_return[6], 3, first_return_edge, 1'b0);
    returns_total[6]++;
    behind_return = make_descriptor(6, MAIN_SLOT[2], READ_MAP, "map read with the return");
    behind_return.held_open = 1'b1;
    offer(behind_return, BEHIND, null, first_return_edge);

    // Pipe 7: a return in the second cycle, and a new source's descriptor one cycle after it
    schedule_return(idle_return[7], 0, first_return_edge + 1, 1'b1);
    returns_total[7]++;
    after_return = make_descriptor(7, FRESH_SLOT, READ_MAP, "map read after the return");
    offer(after_return, UNHELD, null, first_return_edge + 2);

    while (edge_number < first_return_edge) @(posedge clk);
    $display("idle stretch: edges %0d to %0d, first returns at edge %0d", idle_first, idle_last, first_return_edge);

    // RELEASES AFTER THE IDLE STRETCH
    wait_settled("the releases after the idle stretch", 4 * SETTLE_CYCLES);
    foreach (all_returns[index]) begin
      check(all_returns[index].sampled_edge == all_returns[index].due_edge, "scenario",
            $sformatf("return of pipe %0d slot %0d sampled at edge %0d, planned for edge %0d", all_returns[index].pipe,
            all_returns[index].slot, all_returns[index].sampled_edge, all_returns[index].due_edge));
    end
    check(behind_return.sampled_edge == first_return_edge, "scenario",
          $sformatf("%s was sampled at edge %0d, not with the return at edge %0d", behind_return.label,
          behind_return.sampled_edge, first_return_edge));
    if (behind_return.held) held_total[6]++;
    $display("%s sampled at edge %0d, held bit %b; %s sampled at edge %0d", behind_return.label,
             behind_return.sampled_edge, behind_return.held, after_return.label, after_return.sampled_edge);

    // Quiet tail
    repeat (TRAIL_CYCLES) @(posedge clk);

    foreach (USED_PIPES[index]) begin
      automatic int pipe = USED_PIPES[index];
      check_counter(pipe, COUNTER_RETURNS, "returns", returns_total[pipe]);
      check_counter(pipe, COUNTER_UNEXPECTED, "unexpected", 0);
      check_counter(pipe, COUNTER_RESENDS, "resends", 0);
      check_counter(pipe, COUNTER_TOKENS, "tokens", tokens_total[pipe]);
      check_counter(pipe, COUNTER_HELD, "held", held_total[pipe]);
    end

    // RESULT
    $display("%0d checks on %0d egress words and the APB port, %0d failed", checks + word_checks, word_checks,
             failures);
    $display("%0d of %0d descriptors and %0d of %0d flush tokens seen at egress", descriptors_seen,
             all_descriptors.size(), tokens_seen, tokens_expected);
    if (word_checks == 0) fail("result", "no egress word was checked");
    if (descriptors_seen != all_descriptors.size() || all_descriptors.size() == 0)
      fail("result", $sformatf("%0d descriptors seen, %0d expected", descriptors_seen, all_descriptors.size()));
    if (failures == 0) begin
      $display("IDLE RETURN PASSED");
      $finish;
    end
    $display("IDLE RETURN FAILED: %0d failed checks, first %s", failures, first_failure);
    $fatal(1, "idle return test failed");
  end

  // Watchdog
  initial begin
    #((200_000 + 2 * IDLE_CYCLES) * CLK_PERIOD);
    $display("IDLE RETURN FAILED: the run did not finish, %0d checks, %0d failed, first %s", checks + word_checks,
             failures, first_failure);
    $fatal(1, "idle return test timed out");
  end

endmodule
