# Every RVT logic cell becomes its SLVT twin
set db [ord::get_db]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [string match TAPCELL* $name] } continue
  if { [string match FILLER* $name] || [string match DECAP* $name] } continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if { $twin == "NULL" } continue
  $inst swapMaster $twin
  incr moved
}
puts "$moved cells moved to SLVT"
