# Four delay cells in front of the clock pin of the bus output register, so that a register on a
# port path is clocked far behind the mean. The clock report must fail it at both corners.
read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]

# wires are removed, since the new cells sit on the register and extraction would refuse the overlap
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set register [$block findInst {u_carrier_bus_pipe.stage_east_valid$_DFF_PN0_}]
if {$register eq "NULL"} { error "no bus output register in $::env(FLOW_INPUT_DB)" }

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$register getLocation] x y
for {set i 0} {$i < 4} {incr i} {
    set delay [odb::dbInst_create $block $master late_clock_delay_$i]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_$i]
    [$delay findITerm X] connect $net
}
$clock_pin connect $net
global_connect
write_db $::env(FLOW_OUTPUT)
