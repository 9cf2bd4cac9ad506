# strong SLVT gates and two flops inside the issue check, where the stepping-B arbitration must fit in
# its one-cycle path
set region [$block findRegion issue_check]
set box [lindex [$region getBoundaries] 0]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
# The two-lane rotating priority maps onto 4 INVx4, 4 NOR2x2, 1 NAND2x2, 3 AOI22x1 and one flop, and the
# group holds about half as many again.
set members [spare_group spare_issue_0 $centre_x $centre_y {
  INVx4_ASAP7_75t_SL 6 NOR2x2_ASAP7_75t_SL 6 NAND2x2_ASAP7_75t_SL 2 AOI22x1_ASAP7_75t_SL 5 SDFHx1_ASAP7_75t_L 2
}]
foreach inst $members {
  $region addInst $inst
}

# a spare flop beside each spare pin
foreach port {spare_in[0] spare_in[1] spare_out[0] spare_out[1]} {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set pin_box [lindex [$pin getBoxes] 0]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
  set y [expr {[$pin_box yMin] / double($unit) - 2.0}]
  regsub -all {[^a-z0-9]} $port {} label
  spare_group spare_${label}_0 $x $y {SDFHx1_ASAP7_75t_L 1}
}
