# After global placement: south port buffers, the north strip, scan chains and repeaters
source $::env(TOP_HOOKS)/port_buffers.tcl

# Open the north strip beside the top logic's block
set block [ord::get_db_block]
set core_y1 [[$block getCoreArea] yMax]
set partition_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rwv_group"} {
    set partition_top [[$inst getBBox] yMax]
  }
}
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == $partition_top && [$box yMax] == $core_y1} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 2} {
  utl::error FLW 21 "expected 2 keep-outs beside the top logic, found $opened"
}

source $::env(TOP_HOOKS)/stitch_scan.tcl

# Repeaters on the long wires. The keep-outs pull into the block the buffers
# that timing-driven placement put on the wires to the outer partitions, so
# the last one can drive 3 to 5 mm alone. The stock repair sees no fault there,
# since the partition pins carry no slew limit. A 1 mm hop with sg13g2_buf_8
# costs about 0.45 ns at the slow corner.
estimate_parasitics -placement
repair_design -max_wire_length 1000
