include = ["signoff/planet_p2p.limits.toml", "signoff/planet_p2p_common.toml"]
design = "$build/design.json"
# The constraint audits search from each of the 3,231 ports alone, one thread each. In a whole
# run of revision B's rb3 they took over three hours a mode.
patience = 5

[vars]
build = "build/planet_p2p_reva1"

[files]
synth = "$build/synth/planet_p2p.v"
def = "$build/final.def"
gds = "$build/final.gds"

# FROZEN FLOORPLAN
[frozen]
start = "$build/start/floorplan_a.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
reason = "revision A1 is laid out on revision A's signed-off floorplan, so its pins, outline, macros, taps and upper supply grid must stay where revision A has them"
