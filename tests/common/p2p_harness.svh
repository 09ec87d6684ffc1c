  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  logic [PIPES-1:0] in_valid = '0;
  wire [PIPES-1:0] in_ready;
  logic [175:0] in_desc [PIPES] = '{default: '0};
  wire [PIPES-1:0] out_valid;
  logic [PIPES-1:0] out_ready = '1;
  wire [191:0] out_desc [PIPES];
  logic [LINKS-1:0] return_valid = '0;
  logic [23:0] return_word [LINKS] = '{default: '0};

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  planet_p2p #(.SLOTS(SLOTS)) dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),

    .ingress0_valid(in_valid[0]), .ingress0_ready(in_ready[0]), .ingress0_desc(in_desc[0]),
    .egress0_valid(out_valid[0]), .egress0_ready(out_ready[0]), .egress0_desc(out_desc[0]),
    .ingress1_valid(in_valid[1]), .ingress1_ready(in_ready[1]), .ingress1_desc(in_desc[1]),
    .egress1_valid(out_valid[1]), .egress1_ready(out_ready[1]), .egress1_desc(out_desc[1]),
    .ingress2_valid(in_valid[2]), .ingress2_ready(in_ready[2]), .ingress2_desc(in_desc[2]),
    .egress2_valid(out_valid[2]), .egress2_ready(out_ready[2]), .egress2_desc(out_desc[2]),
    .ingress3_valid(in_valid[3]), .ingress3_ready(in_ready[3]), .ingress3_desc(in_desc[3]),
    .egress3_valid(out_valid[3]), .egress3_ready(out_ready[3]), .egress3_desc(out_desc[3]),
    .ingress4_valid(in_valid[4]), .ingress4_ready(in_ready[4]), .ingress4_desc(in_desc[4]),
    .egress4_valid(out_valid[4]), .egress4_ready(out_ready[4]), .egress4_desc(out_desc[4]),
    .ingress5_valid(in_valid[5]), .ingress5_ready(in_ready[5]), .ingress5_desc(in_desc[5]),
    .egress5_valid(out_valid[5]), .egress5_ready(out_ready[5]), .egress5_desc(out_desc[5]),
    .ingress6_valid(in_valid[6]), .ingress6_ready(in_ready[6]), .ingress6_desc(in_desc[6]),
    .egress6_valid(out_valid[6]), .egress6_ready(out_ready[6]), .egress6_desc(out_desc[6]),
    .ingress7_valid(in_valid[7]), .ingress7_ready(in_ready[7]), .ingress7_desc(in_desc[7]),
    .egress7_valid(out_valid[7]), .egress7_ready(out_ready[7]), .egress7_desc(out_desc[7]),

    .token_ret0_valid(return_valid[0]), .token_ret0_data(return_word[0]),
    .token_ret1_valid(return_valid[1]), .token_ret1_data(return_word[1]),
    .token_ret2_valid(return_valid[2]), .token_ret2_data(return_word[2]),
    .token_ret3_valid(return_valid[3]), .token_ret3_data(return_word[3]),

    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),

    .test_mode(1'b0), .scan_en(1'b0), .scan_in(32'd0), .scan_out()
  );

  // RESULT RECORD
  string case_name = "";
  int checks = 0;
  int failures = 0;

  task automatic fail(string check_name, string detail);
    failures++;
    if (failures <= MAX_PRINTED) $display("FAIL %s: %s", check_name, detail);
    if (failures == MAX_PRINTED + 1) $display("FAIL %s: further failures not printed", check_name);
  endtask

  task automatic check(bit condition, string check_name, string detail);
    checks++;
    if (!condition) fail(check_name, detail);
  endtask

  task automatic close_case();
    if (checks == 0) fail("result", "the case made no check");
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("%s %s PASSED", BANNER, case_name);
      $finish;
    end
    else begin
      $error("%0d of %0d checks failed", failures, checks);
      $display("%s %s FAILED", BANNER, case_name);
      $finish;
    end
  endtask

  // APB
  event apb_completed;

  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit error);
    int waited;
    @(negedge pclk);
    {apb_psel, apb_penable, apb_pwrite} = {1'b1, 1'b0, write};
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    apb_pstrb = {4{write}};
    @(negedge pclk) apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    -> apb_completed;
    read_data = apb_prdata;
    error = apb_pslverr !== 1'b0;
    check(apb_pready === 1'b1, "apb", $sformatf("%s of 0x%04h got no pready in %0d pclk cycles",
          write ? "write" : "read", address, waited));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    check(!error, "apb", $sformatf("write of %h to 0x%04h ended in error", data, address));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    check(!error, "apb", $sformatf("read of 0x%04h ended in error", address));
  endtask

  // COMMANDS
  task automatic wait_idle_window(int pipe, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      polls++;
    end while ((status[0] || status[8 + pipe] || status[24]) && polls < STATUS_POLLS);
    check(!status[0] && !status[8 + pipe] && !status[24], "apb",
          $sformatf("STATUS still %h after %0d reads, waiting for pipe %0d", status, polls, pipe));
  endtask

  function automatic logic [31:0] command_word(int pipe, int target, bit write, int index);
    logic [31:0] word;
    word = '0;
    word[2:0] = 3'(pipe);
    word[6:4] = 3'(target);
    word[7] = write;
    word[15:8] = 8'(index);
    return word;
  endfunction

  task automatic pipe_command(int pipe, int target, bit write, int index, logic [127:0] data, int data_words);
    logic [31:0] status;
    wait_idle_window(pipe, status);
    for (int position = 0; position < data_words; position++)
      apb_write(DATA_ADDRESS + 16'(4 * position), data[32 * position +: 32]);
    apb_write(COMMAND_ADDRESS, command_word(pipe, target, write, index));
    wait_idle_window(pipe, status);
    check(!status[16 + pipe], "apb", $sformatf("%s command to pipe %0d, target %0d, index %0d ended in error",
          write ? "write" : "read", pipe, target, index));
  endtask

  function automatic logic [15:0] peer_leaf(int port);
    logic [15:0] entry;
    entry = {1'b0, 2'b01, 10'd0, 3'(port)};
    entry[15] = ^entry[14:0];
    return entry;
  endfunction

  // RESETS
  task automatic reset_both();
    logic [31:0] status;
    int polls;
    {rst_n, presetn} = 2'b00;
    #(RESET_CLK_EDGES * CLK_PERIOD);     // also longer than 8 pclk cycles
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    #(16 * CLK_PERIOD);
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      polls++;
    end while (status[24:0] != '0 && polls < STATUS_POLLS);
    check(status == '0, "apb", $sformatf("STATUS reads %h %0d reads after the resets", status, polls));
  endtask
