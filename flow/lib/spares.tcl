# SPARE MIX
# One group: the gates below, one clk_core flop (two beside the cluster
# hash) and, in groups near the register file, one clk_cfg flop. Every input is tied through the group's
# own tie cells, at most eight pins to a tie cell (the Liberty fanout limit).
set spare_gates {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  and2  sg13g2_and2_1
  or2   sg13g2_or2_1
  xor2  sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
  mux2  sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  inv1  sg13g2_inv_1
  inv4  sg13g2_inv_4
  buf1  sg13g2_buf_1
  buf4  sg13g2_buf_4
  delay sg13g2_dlygate4sd3_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flops_core 1
set spare_flops_hash 2
set spare_tie_fanout 8
set spare_prefix spare_g

# Spare instances by group, from their names: spare_g07_nand2 is a gate,
# spare_g07_core_1 a flop and spare_g07_tielo_0 a tie cell of group 07.
# Returns group -> kind -> list of instances.
proc spare_groups {block} {
  global spare_prefix
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(\[a-z0-9\]+)(_\\d+)?\$" [$inst getName] -> group kind]} continue
    dict update groups $group kinds { dict lappend kinds $kind $inst }
  }
  return $groups
}
