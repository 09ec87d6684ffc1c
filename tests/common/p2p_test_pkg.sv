// Constants that the RTL tests of Planet-P2P share.
`timescale 1ns/1ps

package p2p_test_pkg;

  // CLOCKS AND SIZES
  localparam real CLK_PERIOD = 0.714;
  localparam real PCLK_PERIOD = 10.0;
  localparam int PIPES = 8;
  localparam int LINKS = 4;
  localparam int HOLD_ENTRIES = 64;

  // Reset lengths, above both minimums
  localparam int RESET_CLK_EDGES = 160;
  localparam int RESET_PCLK_EDGES = 8;

  // Latency bounds of the interface
  localparam int UNHELD_LIMIT = 8;
  localparam int FIRST_HELD_LIMIT = 5;

  // APB limits of the tests' own
  localparam int APB_TIMEOUT = 100;
  localparam int STATUS_POLLS = 100;

  // APB MAP
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] PARAMS_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] DATA_ADDRESS = 16'h0010;
  localparam logic [15:0] COMMAND_ADDRESS = 16'h0020;
  localparam logic [15:0] RESULT_ADDRESS = 16'h0100;

  // Command targets
  localparam int TARGET_ROUTE = 0;
  localparam int TARGET_MAP = 1;
  localparam int TARGET_CONTROL = 2;
  localparam int TARGET_COUNTER = 3;

  // Counter indices
  localparam int COUNTER_TOKENS = 2;
  localparam int COUNTER_RETURNS = 3;
  localparam int COUNTER_RESENDS = 4;
  localparam int COUNTER_UNEXPECTED = 5;

  // EGRESS WORD CODES
  localparam logic [3:0] HOST_PATH = 4'b0000;
  localparam logic [3:0] PEER_ROUTE = 4'd7;
  localparam logic [3:0] PEER_MAP = 4'd8;
  localparam logic [3:0] HOST_UNSLOTTED = 4'd2;
  localparam logic [3:0] HOST_DISABLED = 4'd3;

  localparam logic [1:0] KIND_DESCRIPTOR = 2'b00;
  localparam logic [1:0] KIND_TOKEN = 2'b01;
  localparam logic [1:0] KIND_RESEND = 2'b10;

endpackage
