-f tb/models/files.f
tests/idle_return/idle_return_tb.sv
