# Clock nets without their non-default rule for detailed routing

# The tree builder gives its root nets double spacing. Three markers between
# such a root net and two signal nets on Metal2 survived every stubborn-tile
# pass (4 minutes each), so detailed routing uses default spacing throughout.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "non-default rule cleared on $cleared nets"
