# Pin lists of the abstract and the timing models

set work $::env(CHECK_WORK)
set design usakos_llr
set failed 0

proc write_list {path names} {
  set handle [open $path w]
  puts $handle [join $names \n]
  close $handle
}

# abstract, on top of the kit's technology LEF
puts "views_check: reading [file tail $::env(CHECK_LEF)]"
if {[catch {
  read_lef -tech $::env(CHECK_TECH_LEF)
  read_lef -library $::env(CHECK_LEF)
} message]} {
  puts "views_check: FAIL reading [file tail $::env(CHECK_LEF)]: $message"
  incr failed
} else {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    puts "views_check: FAIL [file tail $::env(CHECK_LEF)] has no macro $design"
    incr failed
  } else {
    set names {}
    foreach mterm [$master getMTerms] {
      lappend names "[$mterm getName] [$mterm getSigType]"
    }
    write_list $work/pins_lef.txt $names
    puts "views_check: [file tail $::env(CHECK_LEF)] has [llength $names] pins"
  }
}

# timing models, every bus taken bit by bit
foreach library $::env(CHECK_LIBS) {
  set name [file rootname [file tail $library]]
  puts "views_check: reading [file tail $library]"
  if {[catch {read_liberty $library} message]} {
    puts "views_check: FAIL reading [file tail $library]: $message"
    incr failed
    continue
  }
  set found [get_lib_cells -quiet $name/$design]
  if {[llength $found] != 1} {
    puts "views_check: FAIL [file tail $library] has no library $name with cell $design"
    incr failed
    continue
  }
  set names {}
  set ports [$found liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [get_name [$members next]]
      }
      $members finish
    } else {
      lappend names [get_name $port]
    }
  }
  $ports finish
  write_list $work/pins_$name.txt $names
  puts "views_check: [file tail $library] has [llength $names] pins"
}

if {$failed} {
  puts "views_check: FAIL $failed views unreadable"
  exit 1
}
puts "views_check: OpenROAD read every view"
exit 0
