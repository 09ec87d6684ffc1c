// Every group written to every slot of every pipe must read back and steer the permission matrix at egress.
`timescale 1ns/1ps

module group_write_tb
  import p2p_test_pkg::*;
#(
  parameter int SLOTS = 8
);

  localparam int GROUPS = 8;
  localparam int ROUNDS = 2;                    // a value for each slot, then its complement
  localparam int EXPECTED_WORDS = PIPES * ROUNDS * SLOTS * 2;

  localparam int SETTLE_CYCLES = 200;
  localparam int REPORT_LIMIT = 12;             // failures printed for each check name

  localparam logic [31:0] REVISION_B_ID = 32'h5032_500B;

  localparam int TARGET_GROUP = 4;
  localparam int TARGET_PERMISSION = 5;

  localparam int COUNTER_HOST = 0;
  localparam int COUNTER_PEER = 1;
  localparam int COUNTER_REFUSED = 9;

  localparam logic [31:0] CONTROL_VALUE = {16'h0FFF, 14'd0, 1'b1, 1'b1};    // shortcut on, time-out as at reset

  // REASON CODES
  localparam logic [3:0] HOST_REFUSED = 4'd6;

  // TABLE PLACES
  // Route words 0x20 to 0x27 hold a peer leaf of destination group index - 0x20 in both halves,
  // for memory reads and for completions of requester bus 0x20 to 0x27. Route word 0x30 points
  // to map block 6, whose words 0x62 and 0x63 hold the peer leaves of groups 0 to 3 and 4 to 7.
  localparam logic [7:0] ROUTE_BASE = 8'h20;
  localparam logic [7:0] POINTER_INDEX = 8'h30;
  localparam logic [3:0] MAP_BLOCK = 4'h6;
  localparam logic [3:0] MAP_FIRST = 4'h2;      // address bits 29:26 of groups 0 to 3

  typedef enum int {ROUTE_READ, MAP_READ, COMPLETION} request_t;

  typedef struct {
    logic [191:0] word;
    int slot;
    logic [2:0] group;                          // written to the slot
    int destination;
    bit allowed;
  } expected_t;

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

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  initial for (int pipe = 0; pipe < PIPES; pipe++) ingress_desc[pipe] = '0;

  planet_p2p #(
    .SLOTS (SLOTS)
  ) dut (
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
    .token_ret0_valid(1'b0), .token_ret0_data('0),
    .token_ret1_valid(1'b0), .token_ret1_data('0),
    .token_ret2_valid(1'b0), .token_ret2_data('0),
    .token_ret3_valid(1'b0), .token_ret3_data('0),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // CHECK RECORD
  int checks = 0;
  int word_checks = 0;
  int failures = 0;
  int failures_by_check [string];
  string first_failure = "";

  task automatic fail(string check_name, string message);
    if (!failures_by_check.exists(check_name)) failures_by_check[check_name] = 0;
    if (failures_by_check[check_name] < REPORT_LIMIT) $display("FAIL %s: %s", check_name, message);
    if (failures == 0) first_failure = {check_name, ": ", message};
    failures_by_check[check_name]++;
    failures++;
  endtask

  task automatic check(bit condition, string check_name, string message);
    checks++;
    if (!condition) fail(check_name, message);
  endtask

  // TABLES AND MATRIX
  function automatic logic [15:0] table_entry(logic [1:0] kind, logic [5:0] low_bits);
    logic [15:0] value;
    value = {1'b0, kind, 7'd0, low_bits};
    value[15] = ^value[14:0];
    return value;
  endfunction

  function automatic logic [2:0] leaf_port(request_t request, int group);
    case (request)
      ROUTE_READ: return 3'(group + 1);
      COMPLETION: return 3'(group + 4);
      default:    return 3'(7 - group);
    endcase
  endfunction

  function automatic logic [15:0] peer_leaf(request_t request, int group);
    return table_entry(2'b01, {3'(group), leaf_port(request, group)});
  endfunction

  // Row g of pipe p allows the single destination group (g + 2p + 1) mod 8. No row allows its
  // own group and the matrix is not symmetric, so a transposed matrix shows as well.
  function automatic int allowed_destination(int pipe, int group);
    return (group + 2 * pipe + 1) % GROUPS;
  endfunction

  function automatic logic [63:0] matrix_value(int pipe);
    logic [63:0] value;
    value = '0;
    for (int group = 0; group < GROUPS; group++) value[8 * group + allowed_destination(pipe, group)] = 1'b1;
    return value;
  endfunction

  // The first round gives the slots of a pipe distinct values and the second their complements,
  // so each slot stores every bit both set and clear.
  function automatic logic [2:0] group_value(int pipe, int slot, int round);
    logic [2:0] value;
    value = 3'(3 * slot + pipe);
    return round == 0 ? value : ~value;
  endfunction

  // DESCRIPTORS
  int serial = 0;

  function automatic logic [175:0] make_descriptor(int pipe, int slot, request_t request, int group);
    logic [31:0] dw [4];
    logic [63:0] address;
    serial++;
    address = '0;
    address[23:6] = 18'(serial);
    dw[0] = {3'b001, 5'b00000, 24'h000001};                  // memory read, 64-bit address, 1 DW
    dw[1] = {8'h00, 8'(slot), 8'(serial), 8'h0F};
    case (request)
      ROUTE_READ: address[37:30] = ROUTE_BASE + 8'(group);
      MAP_READ: begin
        address[37:30] = POINTER_INDEX;
        address[29:26] = MAP_FIRST + 4'(group / 4);
        address[25:24] = 2'(group % 4);
      end
      default: ;
    endcase
    dw[2] = address[63:32];
    dw[3] = {address[31:2], 2'b00};
    if (request == COMPLETION) begin
      dw[0] = {3'b010, 5'b01010, 24'h000001};
      dw[1] = {8'h0C, 8'(pipe), 16'h0004};
      dw[2] = {ROUTE_BASE + 8'(group), 8'(slot), 8'(serial), 8'h00};
      dw[3] = 32'(serial);
    end
    return {8'(slot), 8'hA7, 8'(pipe), 24'(serial), dw[3], dw[2], dw[1], dw[0]};
  endfunction

  function automatic logic [191:0] egress_word(logic [175:0] desc, request_t request, int group, bit allowed);
    logic [3:0] path;
    logic [3:0] reason;
    path = allowed ? {1'b1, leaf_port(request, group)} : 4'b0000;
    reason = !allowed ? HOST_REFUSED : request == MAP_READ ? PEER_MAP : PEER_ROUTE;
    return {5'd0, 1'b0, reason, 2'b00, path, desc};
  endfunction

  // SCENARIO STATE
  logic [175:0] offers [PIPES][$];
  expected_t due [PIPES][SLOTS][$];
  bit [PIPES-1:0] taken = '0;
  bit monitoring = 1'b0;
  int offered_total = 0;
  int words_seen = 0;
  int peer_due [PIPES];
  int refused_due [PIPES];
  bit confirmed [PIPES][SLOTS][3][2];           // bit of a written group proven at egress, by value

  // A slot's written group is checked twice: against the one destination its row allows, and
  // against the destination that a group with one bit flipped would reach.
  task automatic offer_pair(int pipe, int slot, int round, logic [2:0] written);
    logic [2:0] flipped;
    logic [63:0] matrix;
    request_t kinds [2];
    int destinations [2];
    matrix = matrix_value(pipe);
    flipped = written ^ 3'(1 << ((slot + round) % 3));
    destinations = '{allowed_destination(pipe, written), allowed_destination(pipe, flipped)};
    kinds = '{request_t'((slot + round + pipe) % 3), request_t'((slot + round + pipe + 1) % 3)};
    for (int index = 0; index < 2; index++) begin
      expected_t item;
      logic [175:0] desc;
      item.slot = slot;
      item.group = written;
      item.destination = destinations[index];
      item.allowed = matrix[8 * written + destinations[index]];
      desc = make_descriptor(pipe, slot, kinds[index], destinations[index]);
      item.word = egress_word(desc, kinds[index], destinations[index], item.allowed);
      offers[pipe].push_back(desc);
      due[pipe][slot].push_back(item);
      offered_total++;
      if (item.allowed) peer_due[pipe]++;
      else refused_due[pipe]++;
    end
  endtask

  // INGRESS DRIVER
  always @(negedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (taken[pipe]) ingress_valid[pipe] = 1'b0;
      taken[pipe] = 1'b0;
      if (!ingress_valid[pipe] && offers[pipe].size() > 0) begin
        ingress_valid[pipe] = 1'b1;
        ingress_desc[pipe] = offers[pipe].pop_front();
      end
    end
  end

  // EGRESS CHECKS
  function automatic string describe(logic [191:0] value);
    return $sformatf("path %b kind %b reason %0d held %b", value[179:176], value[181:180], value[185:182],
                     value[186]);
  endfunction

  task automatic take_word(int pipe, logic [191:0] value);
    int slot;
    int position;
    expected_t item;
    word_checks++;
    if ($isunknown(value)) begin
      fail("unknown bits", $sformatf("egress%0d sent %h", pipe, value));
      return;
    end
    slot = value[175:168];
    position = -1;
    if (value[181:180] == 2'b00 && slot < SLOTS) begin
      for (int index = 0; index < due[pipe][slot].size() && position < 0; index++)
        if (due[pipe][slot][index].word[175:0] == value[175:0]) position = index;
    end
    if (position < 0) begin
      fail("stray", $sformatf("egress%0d sent a word that was never offered to it: source %0d %s", pipe,
           value[175:168], describe(value)));
      return;
    end

    item = due[pipe][slot][position];
    due[pipe][slot].delete(position);
    words_seen++;
    check(position == 0, "order", $sformatf("egress%0d sent a word of slot %0d ahead of %0d older ones", pipe, slot,
          position));
    check(value == item.word, "word", $sformatf(
          "egress%0d slot %0d with group %0d to destination group %0d: got %s, expected %s (%s)", pipe, slot,
          item.group, item.destination, describe(value), describe(item.word), item.allowed ? "allowed" : "refused"));
    if (value == item.word && item.allowed) begin
      for (int bit_index = 0; bit_index < 3; bit_index++)
        confirmed[pipe][slot][bit_index][item.group[bit_index]] = 1'b1;
    end
  endtask

  // MONITOR
  always @(posedge clk) begin
    if (monitoring) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if ($isunknown({ingress_ready[pipe], egress_valid[pipe]})) begin
          fail("unknown bits", $sformatf("ingress%0d_ready %b egress%0d_valid %b", pipe, ingress_ready[pipe], pipe,
               egress_valid[pipe]));
          continue;
        end
        if (ingress_valid[pipe] && ingress_ready[pipe]) taken[pipe] = 1'b1;
        if (egress_valid[pipe] && egress_ready[pipe]) take_word(pipe, egress_desc[pipe]);
      end
    end
  end

  function automatic int words_due();
    int count;
    count = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      count += offers[pipe].size();
      for (int slot = 0; slot < SLOTS; slot++) count += due[pipe][slot].size();
    end
    return count;
  endfunction

  task automatic wait_settled(string phase);
    int cycles;
    cycles = 0;
    while (words_due() > 0 && cycles < SETTLE_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    check(words_due() == 0, "missing", $sformatf("%0d words of %s not seen after %0d cycles", words_due(), phase,
          SETTLE_CYCLES));
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int slot = 0; slot < SLOTS; slot++) due[pipe][slot].delete();
      offers[pipe].delete();
    end
  endtask

  // APB
  // A transfer that follows another at once starts at the negedge that ends it, so psel stays
  // high across back-to-back transfers and each takes two pclk cycles.
  realtime apb_free_time = -1.0;

  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit error);
    int waited;
    if ($realtime != apb_free_time) @(negedge pclk);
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
    error = apb_pslverr !== 1'b0;
    check(apb_pready === 1'b1, "apb", $sformatf("%s of 0x%04h never completed", write ? "write" : "read", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    check(!error, "apb", $sformatf("write of %h to 0x%04h ended in error", data, address));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    check(!error, "apb", $sformatf("read of 0x%04h ended in error", address));
  endtask

  // COMMANDS
  // Commands to different pipes overlap. A pipe's error bit is checked when the next poll finds
  // it free. DATA keeps its value across commands, so a word is written only when it changes.
  logic [31:0] data_written [4];
  bit [3:0] data_known = '0;
  bit [PIPES-1:0] outcome_due = '0;
  bit [PIPES-1:0] error_due = '0;
  string command_name [PIPES];

  task automatic wait_free(logic [PIPES-1:0] pipes);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      polls++;
    end while ((status[0] || |(status[15:8] & pipes)) && polls < STATUS_POLLS);
    check(!status[0] && !(status[15:8] & pipes), "apb", $sformatf("STATUS %h: window or pipes %b still busy", status,
          pipes));
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipes[pipe] && outcome_due[pipe]) begin
        check(status[16 + pipe] == error_due[pipe], "apb", $sformatf("pipe %0d %s %s", pipe, command_name[pipe],
              error_due[pipe] ? "did not end in error" : "ended in error"));
        outcome_due[pipe] = 1'b0;
      end
    end
  endtask

  task automatic start_command(int pipe, int target, bit write, int index, logic [127:0] data, int words,
                               bit error = 1'b0);
    wait_free(PIPES'(1) << pipe);
    for (int position = 0; position < words; position++) begin
      if (!data_known[position] || data_written[position] != data[32 * position +: 32]) begin
        apb_write(DATA_ADDRESS + 16'(4 * position), data[32 * position +: 32]);
        data_written[position] = data[32 * position +: 32];
        data_known[position] = 1'b1;
      end
    end
    apb_write(COMMAND_ADDRESS, {16'd0, 8'(index), write, 3'(target), 1'b0, 3'(pipe)});
    outcome_due[pipe] = 1'b1;
    error_due[pipe] = error;
    command_name[pipe] = $sformatf("%s of target %0d index %0d", write ? "write" : "read", target, index);
  endtask

  task automatic read_result(int pipe, output logic [127:0] result);
    for (int position = 0; position < 4; position++)
      apb_read(RESULT_ADDRESS + 16'(16 * pipe + 4 * position), result[32 * position +: 32]);
  endtask

  task automatic write_all_pipes(int target, int index, logic [127:0] data, int words);
    for (int pipe = 0; pipe < PIPES; pipe++) start_command(pipe, target, 1'b1, index, data, words);
  endtask

  // SCENARIO
  logic [31:0] read_value;
  logic [127:0] result;
  logic [127:0] route_word;
  logic [63:0] map_word;
  logic [2:0] written [PIPES][SLOTS];
  int polls;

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
    check(read_value == REVISION_B_ID, "apb", $sformatf("ID reads %h, expected revision B's %h", read_value,
          REVISION_B_ID));
    apb_read(PARAMS_ADDRESS, read_value);
    check(read_value[23:0] == {8'(HOLD_ENTRIES), 8'(PIPES), 8'(SLOTS)}, "apb", $sformatf(
          "PARAMS reads %h, expected %0d slots, %0d pipes, %0d hold entries", read_value, SLOTS, PIPES, HOLD_ENTRIES));
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, read_value);
      polls++;
    end while (read_value[24] && polls < STATUS_POLLS);
    check(!read_value[24], "apb", "STATUS.core_reset stays set");

    // TABLES
    for (int group = 0; group < GROUPS; group++) begin
      route_word = '0;
      route_word[15:0] = peer_leaf(ROUTE_READ, group);
      route_word[79:64] = peer_leaf(COMPLETION, group);
      write_all_pipes(TARGET_ROUTE, ROUTE_BASE + group, route_word, 4);
    end
    route_word = '0;
    route_word[15:0] = table_entry(2'b10, {2'd0, MAP_BLOCK});
    route_word[79:64] = table_entry(2'b00, 6'd0);
    write_all_pipes(TARGET_ROUTE, POINTER_INDEX, route_word, 4);
    for (int word = 0; word < 2; word++) begin
      for (int entry = 0; entry < 4; entry++) map_word[16 * entry +: 16] = peer_leaf(MAP_READ, 4 * word + entry);
      write_all_pipes(TARGET_MAP, {MAP_BLOCK, MAP_FIRST + 4'(word)}, {64'd0, map_word}, 2);
    end

    // PERMISSION MATRIX
    for (int pipe = 0; pipe < PIPES; pipe++)
      start_command(pipe, TARGET_PERMISSION, 1'b1, 0, {64'd0, matrix_value(pipe)}, 2);
    for (int pipe = 0; pipe < PIPES; pipe++) start_command(pipe, TARGET_PERMISSION, 1'b0, 0, '0, 0);
    wait_free('1);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      read_result(pipe, result);
      check(result == {64'd0, matrix_value(pipe)}, "read-back", $sformatf("pipe %0d matrix reads %h, written %h", pipe,
            result, matrix_value(pipe)));
    end

    for (int round = 0; round < ROUNDS; round++) begin
      // GROUP WRITES
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          written[pipe][slot] = group_value(pipe, slot, round);
          start_command(pipe, TARGET_GROUP, 1'b1, slot, {125'd0, written[pipe][slot]}, 1);
        end
      end

      // A write past the last slot must end in error. Slot 0, which a cut index would reach, is
      // read back after it.
      for (int pipe = 0; pipe < PIPES; pipe++)
        start_command(pipe, TARGET_GROUP, 1'b1, SLOTS, {125'd0, ~written[pipe][0]}, 1, 1'b1);

      // Software sets shortcut_en after the groups and the matrix
      if (round == 0) write_all_pipes(TARGET_CONTROL, 0, {96'd0, CONTROL_VALUE}, 1);

      // GROUP READ-BACK
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int pipe = 0; pipe < PIPES; pipe++) start_command(pipe, TARGET_GROUP, 1'b0, slot, '0, 0);
        wait_free('1);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          read_result(pipe, result);
          check(result == {125'd0, written[pipe][slot]}, "read-back", $sformatf(
                "round %0d pipe %0d group of slot %0d reads %h, written %0d", round, pipe, slot, result,
                written[pipe][slot]));
        end
      end

      // TRAFFIC
      // Reads and completions only, so that no slot ever holds and each word leaves on the path of its check
      @(negedge clk);
      for (int slot = 0; slot < SLOTS; slot++)
        for (int pipe = 0; pipe < PIPES; pipe++) offer_pair(pipe, slot, round, written[pipe][slot]);
      wait_settled($sformatf("round %0d", round));
      $display("round %0d: %0d words checked so far, %0d failures", round, word_checks, failures);
    end

    // COUNTERS
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      int expected [3];
      int counters [3];
      expected = '{refused_due[pipe], peer_due[pipe], refused_due[pipe]};
      counters = '{COUNTER_HOST, COUNTER_PEER, COUNTER_REFUSED};
      for (int index = 0; index < 3; index++) begin
        start_command(pipe, TARGET_COUNTER, 1'b0, counters[index], '0, 0);
        wait_free(PIPES'(1) << pipe);
        read_result(pipe, result);
        check(result == 128'(expected[index]), "counter", $sformatf("pipe %0d counter %0d reads %0d, expected %0d",
              pipe, counters[index], result[31:0], expected[index]));
      end
    end

    // COVERAGE
    for (int pipe = 0; pipe < PIPES; pipe++)
      for (int slot = 0; slot < SLOTS; slot++)
        for (int bit_index = 0; bit_index < 3; bit_index++)
          check(confirmed[pipe][slot][bit_index][0] && confirmed[pipe][slot][bit_index][1], "coverage", $sformatf(
                "pipe %0d slot %0d: group bit %0d not shown at egress both clear (%b) and set (%b)", pipe, slot,
                bit_index, confirmed[pipe][slot][bit_index][0], confirmed[pipe][slot][bit_index][1]));

    // RESULT
    $display("%0d checks, %0d of them on egress words, %0d failed", checks, word_checks, failures);
    $display("%0d of %0d expected words seen at egress", words_seen, EXPECTED_WORDS);
    if (checks == 0 || word_checks == 0) fail("result", "nothing was checked");
    if (words_seen != EXPECTED_WORDS || offered_total != EXPECTED_WORDS)
      fail("result", $sformatf("%0d words seen and %0d offered, expected %0d", words_seen, offered_total,
           EXPECTED_WORDS));
    foreach (failures_by_check[check_name])
      $display("failed %s checks: %0d", check_name, failures_by_check[check_name]);
    if (failures == 0) begin
      $display("GROUP WRITE PASSED");
      $finish;
    end
    $display("GROUP WRITE FAILED: %0d of %0d checks failed, first %s", failures, checks, first_failure);
    $fatal(1, "group write test failed");
  end

  // Watchdog
  initial begin
    #(400_000 * CLK_PERIOD);
    $display("GROUP WRITE FAILED: the run did not finish, %0d checks, %0d failed, first %s", checks, failures,
             first_failure);
    $fatal(1, "group write test timed out");
  end

endmodule
