include = "signoff/labasa_qx_eco.limits.toml"
design = "design.json"

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/labasa_qx/aborted_beat/1_synth.v"
odb = "build/labasa_qx_eco/6_final.odb"
gds = "build/labasa_qx_eco/6_final.gds"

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

# DECKS
# As for the base, the kit's extra rules are left out on this die.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field lies in write data bits 17:11 or 31:25 (interface, register map)"

# FROZEN DESIGN
# The revision is the base's signed-off final database after the closure
# ECO. Placement and netlist are not kept, because resized cells are placed
# again and repair and hold buffers split nets, which logic allows. Antenna
# diodes and upsized registers pass logic and clock_tree, so nothing is
# excepted.
[frozen]
start = "build/labasa_qx/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# HAND-OFF VIEWS
# Copied from this level's final build by make views-commit.
[[rebuilt]]
committed = "views/labasa_qx_eco/*.lef"
built = "build/labasa_qx_eco/views/*.lef"

[[rebuilt]]
committed = "views/labasa_qx_eco/*.lib"
built = "build/labasa_qx_eco/views/*.lib"

[[rebuilt]]
committed = "views/labasa_qx_eco/*.sdc"
built = "build/labasa_qx_eco/views/*.sdc"
