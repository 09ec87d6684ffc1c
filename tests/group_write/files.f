-f tb/models/files.f
tests/common/p2p_test_pkg.sv
tests/group_write/group_write_tb.sv
