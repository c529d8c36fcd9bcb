include = "signoff/labasa_qx.limits.toml"
design = "design.json"

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/labasa_qx/aborted_beat/1_synth.v"
odb = "build/labasa_qx/6_final.odb"
gds = "build/labasa_qx/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/labasa_qx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/labasa_qx/shift.sdc"]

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
# The kit's extra rules are left out, as a release of a block over 10,000
# cells does, because they more than double the deck's time on this die.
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
# The base is the closure ECO's database of release 1.2 with the aborted
# beat's status mended in metal and spare cells. Every cell, filler and tie
# stays in its place, and the patch draws on Metal1 to Metal4 and Via1 to
# Via3 (make fix-figures lists them), so every layer from Via4 up must stay.
[frozen]
start = "build/labasa_qx/5_2_eco.odb"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change of the aborted beat's status on the closure database of release 1.2"

# HAND-OFF VIEWS
# Copied from this level's final build by make views-commit.
[[rebuilt]]
committed = "views/labasa_qx/*.lef"
built = "build/labasa_qx/views/*.lef"

[[rebuilt]]
committed = "views/labasa_qx/*.lib"
built = "build/labasa_qx/views/*.lib"

[[rebuilt]]
committed = "views/labasa_qx/*.sdc"
built = "build/labasa_qx/views/*.sdc"
