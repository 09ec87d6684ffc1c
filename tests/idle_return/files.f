-f tb/models/files.f
tests/common/p2p_test_pkg.sv
tests/idle_return/idle_return_tb.sv
