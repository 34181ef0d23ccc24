# Deliberate test bug for the floorplan check: two west lane pads trade
# places, so the side is out of order.
read_db build/flow/place.odb
set block [ord::get_db_block]
set first [$block findInst {g_lane_pad\[0\].u_pad}]
set second [$block findInst {g_lane_pad\[1\].u_pad}]
set first_location [$first getLocation]
foreach pad [list $first $second] {
    $pad setPlacementStatus PLACED
}
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_location
foreach pad [list $first $second] {
    $pad setPlacementStatus FIRM
}
write_db build/flow/place.odb
