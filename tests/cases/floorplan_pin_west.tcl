# Planted fault: one request pin moved from the south edge to the west edge
set block [ord::get_db_block]
set bterm [$block findBTerm {req_data[5]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set pin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer M4]
odb::dbBox_create $pin $layer [$die xMin] 50000 [expr { [$die xMin] + 200 }] 50024
$pin setPlacementStatus FIRM
