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

# Check that each lockup latch takes the clock net of the flop that
# launches into it. A zero-delay simulation cannot show a latch that opens
# later than its source, so the layout is read for it instead.
set lockups 0
set misplaced 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  incr lockups
  set source NULL
  set net [[$inst findITerm D] getNet]
  while {$source eq "NULL" && $net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set source [$driver findITerm CLK]
    set input [$driver findITerm A]
    set net [expr {$source eq "NULL" && $input ne "NULL" ? [$input getNet] : "NULL"}]
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$source eq "NULL" || $clock ne [$source getNet]} {
    set from [expr {$source eq "NULL" ? "no flop" : [[$source getNet] getName]}]
    puts "shift: lockup [$inst getName] is clocked from [$clock getName], its source from $from"
    incr misplaced
  }
}
puts "shift: lockup clocks: $misplaced of $lockups latches off their source's clock net"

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
