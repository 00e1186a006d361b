set out $::env(SYNTH_OUT)

# READ
# FIELD_IMAGE picks the image: 1 for the field image, 0 for the golden one.
yosys read_slang flow/ecp5_cells.sv -f rtl/files.f --top otdr_top -G FIELD_IMAGE=$::env(FIELD_IMAGE)
yosys hierarchy -check -top otdr_top

# REPLICAS
# A register named *_replica copies a broadcast beside the unit that reads it.
# Yosys would merge the identical copies back into one flop far from most of
# its loads, so each copy is kept. Too few matches means a rename lost them.
yosys proc
yosys select -set replicas w:*_replica %ci1 t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$sdffe %u %u %u %u %i
yosys select -assert-min 40 @replicas
yosys setattr -set keep 1 @replicas

# SYNTHESIS, hierarchy kept for the per-unit figures
# Adders and compares go through flow/ecp5_alu_map.v, whose chains carry their own carry in
# and carry out, instead of Yosys's map, behind which nextpnr adds a CCU2C at each end.
yosys synth_ecp5 -top otdr_top -noflatten -run :map_gates
yosys techmap -map +/techmap.v -map flow/ecp5_alu_map.v
yosys synth_ecp5 -top otdr_top -noflatten -run map_gates:
yosys tee -o $out/utilization_by_unit.txt stat -top otdr_top

# FLATTEN AND WRITE
yosys flatten
# The shot flag copies are instances, because Yosys merged them as flops, and each gate's set and
# next state registers are instances, which the floorplan fixes beside the gate's output stage.
yosys select -assert-count 8 c:u_scheduler.g_fire_twin*twin_flop
yosys select -assert-count 8 c:u_scheduler.g_set*set_flop
yosys select -assert-count 8 c:u_scheduler.g_set*next_flop

# CHAIN HEADS
# Synthesis ties the undriven CIN of each chain head to zero, and nextpnr would put a CCU2C in
# front of it for that constant. The head ignores its CIN, which is left undriven again.
yosys select -assert-min 100 a:ecp5_alu_head
yosys cd otdr_top
foreach head [yosys tee -q -s result.string select -list a:ecp5_alu_head] {
  set name [lindex [split $head /] end]
  if {[string index $name 0] ne "\$"} { set name "\\$name" }
  yosys connect -port $name CIN 1'bx
}
yosys cd

yosys opt_clean -purge
yosys tee -o $out/utilization.txt stat
yosys check -assert
yosys write_json $out/otdr_top.json
