-f tb/models/files.f
tests/group_write/group_write_tb.sv
