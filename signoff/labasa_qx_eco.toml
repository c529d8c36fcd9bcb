include = "signoff/labasa_qx_eco.limits.toml"
design = "design.json"

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/labasa_qx/1_synth.v"
odb = "build/labasa_qx_eco/6_final.odb"
gds = "build/labasa_qx_eco/6_final.gds"

# ECO TARGETS
# The industrial grade needs 60 ps of hold uncertainty and a 0.8 ns transition
# limit. The locked ECO limits still carry the base values, so they are tightened here.
[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk_core"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "clk_cfg"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "clk_scan"
uncertainty_ns = [0.06, 0.25]

# MODES
[[mode]]
name = "func"
sdc = ["flow/labasa_qx/func.sdc"]
vars = { REVISION = "eco" }

[[mode]]
name = "shift"
sdc = ["flow/labasa_qx/shift.sdc"]
vars = { REVISION = "eco" }

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the eight chains are stitched after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each domain's reset asserts asynchronously and is released through its own two-stage synchronizer"

# FROZEN DESIGN
[frozen]
start = "build/labasa_qx/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
