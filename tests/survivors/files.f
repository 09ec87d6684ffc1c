+incdir+tests/common
-f tb/models/files.f
tests/common/p2p_test_pkg.sv
tests/survivors/survivors_tb.sv
