# A small routed layout with echo filter register names: two window nets, one of them detoured
# 100 um north and back, and one reduction net routed straight. The route ratio check must fail
# the window-to-lane group and pass the reduction group.
source $::env(CHECK_SETTINGS)
foreach lef $lef_files { read_lef $lef }

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] loop_canceller]
$block setDefUnits 1000
$block setDieArea [odb::Rect x 0 0 300000 300000]
set metal2 [$tech findLayer Metal2]

set clock [odb::dbNet_create $block core_clk]
set port [odb::dbBTerm_create $clock core_clk]
$port setIoType INPUT
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [$tech findLayer Metal3] 0 149000 400 149400
$pin setPlacementStatus PLACED

proc cell {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {$x * 1000}] [expr {$y * 1000}]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $::clock
    return $inst
}

# a flop driving the D pin of another flop, wired along x then y, with an optional detour north
proc routed_net {name from to detour} {
    set net [odb::dbNet_create $::block $name]
    [$from findITerm Q] connect $net
    [$to findITerm D] connect $net
    lassign [[$from findITerm Q] getAvgXY] ok x1 y1
    lassign [[$to findITerm D] getAvgXY] ok x2 y2
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $::metal2 ROUTED
    $encoder addPoint $x1 $y1
    if {$detour > 0} {
        $encoder addPoint $x1 [expr {$y1 + $detour * 1000}]
        $encoder addPoint $x2 [expr {$y1 + $detour * 1000}]
    } else {
        $encoder addPoint $x2 $y1
    }
    $encoder addPoint $x2 $y2
    $encoder end
}

set lane "u_echo_filter.g_lane\[0\].u_lane"
set window0 [cell "$lane.window\[0\]\[0\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 20 20]
set window1 [cell "$lane.window\[1\]\[0\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 80 20]
set window2 [cell "$lane.window\[2\]\[0\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 140 20]
set sum0 [cell "$lane.lane_sum_re\[0\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 20 200]
set estimate0 [cell "u_echo_filter.estimate_re\[0\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 100 210]

routed_net straight $window0 $window1 0
routed_net detoured $window1 $window2 100
routed_net reduction $sum0 $estimate0 0

write_def $::env(CHECK_OUTPUT_DEF)
