# The four-lane derivative of dpd_top: the same RTL at LANES = 4 (set by a define in its design description), at
# 115 MHz, in an outline of its own with the same ports in the same order.
# The feed points of the power grid are generated from the grid stage by make power-sources (POWER below).
include = ["signoff/dpd_top_4lane.limits.toml", "signoff/dpd_top_common.toml", "signoff/dpd_top_4lane_power.toml"]
design = "designs/dpd_top_4lane.json"

# The build folder; -D flow=FOLDER signs off another build of the derivative, such as a capped pass
[vars]
flow = "build/flow_4lane"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_top_func.sdc"]
vars = { DPD_CORE_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top_shift.sdc"]
vars = { DPD_CORE_PERIOD = "8.695" }
