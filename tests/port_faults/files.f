+incdir+tests/common
-f tb/models/files.f
tests/common/p2p_test_pkg.sv
tests/port_faults/port_faults_tb.sv
