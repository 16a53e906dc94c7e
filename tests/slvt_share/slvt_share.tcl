# SLVT share of a database

read_db $::env(SLVT_ODB)
set total 0
set slvt 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr total
  if {$vt eq "SL"} {
    incr slvt
  }
}
puts "slvt: $total standard cells, $slvt SLVT, $physical tap, filler and decap cells left out"
puts "slvt: counts $total $slvt"
