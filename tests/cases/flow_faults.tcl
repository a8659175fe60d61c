# The finished slice with one fault of each kind that the flow check must name: an unrouted net, a cell's
# supply on a net without grid, a bank off the manufacturing grid, a cell moved off its wires and an output
# port without a delay.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Unrouted net
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    puts "unrouted [$net getName]"
    break
}

# Supply without grid
set floating [odb::dbNet_create $block VDD_floating]
$floating setSigType POWER
$floating setSpecial
foreach inst [$block getInsts] {
    if {![string match sg13g2_nand2_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm VDD]
    $pin disconnect
    $pin connect $floating
    puts "floating supply [$inst getName]"
    break
}

# Bank off the grid
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 1}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName]"
    break
}

# Cell off its wires
foreach inst [$block getInsts] {
    if {![string match sg13g2_xor2_* [[$inst getMaster] getName]]} continue
    lassign [$inst getOrigin] x y
    $inst setOrigin [expr {$x + 3840}] $y
    puts "shifted [$inst getName]"
    break
}

# Output without a delay
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set port [odb::dbBTerm_create $net spare_out]
    $port setIoType OUTPUT
    puts "port spare_out on [$net getName]"
    break
}

write_db $::env(STAGE_OUT).odb
