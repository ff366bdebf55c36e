# scan flops go in before the grid, since scan_replace fails on a database
# that holds one; the chains are stitched after placement
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan flops: $scan_flops"
