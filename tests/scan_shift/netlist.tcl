# Scan netlist for the shift simulation

read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]

# Cut one link when asked, to show that the check fails: the named flop's
# SI is left open, so the rest of its chain shifts unknowns.
if {$::env(SHIFT_CUT) ne ""} {
  set inst [$block findInst $::env(SHIFT_CUT)]
  if {$inst eq "NULL"} {
    error "shift: no instance $::env(SHIFT_CUT) to cut"
  }
  [$inst findITerm SI] disconnect
  puts "shift: cut the link into $::env(SHIFT_CUT)"
}

# Leave out cells without logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} \
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SHIFT_NETLIST)
puts "shift: wrote $::env(SHIFT_NETLIST) from [llength [$block getInsts]] instances"
