# Clock nets without their non-default rule for detailed routing

# The tree builder gives its root nets double spacing, and on the partition
# such markers outlived every stubborn-tile pass. The top's clock nets are
# short beside the trunk, so default spacing serves.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rule cleared on $cleared nets"
