# MODES
[[mode]]
name = "func"
sdc = ["constraints/planet_p2p_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/planet_p2p_shift.sdc"]

# PORT BUDGETS BEYOND THE LOCKED ONES
# The scan ports are timed against the core clock in every mode, with 200 ps outside.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# In shift the functional ports keep their functional delays, of 200 ps and more.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# MACROS
# The kit's models of these memories OR a write into the old word, and its register file model has
# other pin names, so the project's own models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "reset pins, synchronized in each domain by two plain flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.u_sync.sync_stage2*", "u_reset_apb.u_sync.sync_stage2*", "u_reset_apb_core.sync_stage2*"]
reason = "each domain's synchronized reset is synchronized again into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle*", "u_agent.acknowledge_toggle*", "g_pipe*.u_pipe.u_config.cfg_done_toggle*"]
reason = "toggle handshake of the command window and the per-pipe done toggles"

[[crossing]]
scheme = "qualified"
from = ["u_apb.data_register*", "u_apb.window_*"]
reason = "the command window is held stable from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["g_pipe*.u_pipe.u_config.cfg_result*", "g_pipe*.u_pipe.u_config.cfg_error*"]
reason = "a pipe's result and error change only at the end of its command, together with the done toggle, or at a cancel by the APB reset while every pipe reads busy, and are read only while the synchronized done shows the pipe idle"

# POWER
[power]
workload = "test=workload,seed=1"
