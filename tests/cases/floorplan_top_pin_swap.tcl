# Planted fault: two neighbouring request pins of port 2 trade places on the south edge
set block [ord::get_db_block]
set places {}
foreach name { {req2_data[3]} {req2_data[4]} } {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend places [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name { {req2_data[4]} {req2_data[3]} } place $places {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$place
  $bpin setPlacementStatus FIRM
}
