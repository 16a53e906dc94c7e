# Usakos-LLR placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LLR_ODB)
read_sdc $::env(LLR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(LLR_REPORTS)
file mkdir $reports

# Sum the slack of every failing endpoint of one path group.
proc group_slack {group corner} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner $corner -path_group $group -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
  set text [sta::redirect_string_end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [list $worst $total $failing]
}

# setup per clock at the slow corner
set summary [open $reports/summary.txt w]
puts $summary [format "%-12s %10s %12s %9s" group "WNS (ps)" "TNS (ps)" failing]
foreach group {clk_link clk_sw clk_rb pclk} {
  lassign [group_slack $group slow] worst total failing
  puts $summary [format "%-12s %10s %12.1f %9d" $group $worst $total $failing]
  puts [format "report: %s WNS %s ps TNS %.1f ps, %d failing endpoints" $group $worst $total $failing]
  sta::redirect_file_begin $reports/$group.setup.rpt
  report_checks -path_delay max -corner slow -path_group $group -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# bounded crossings and other groups
sta::redirect_file_begin $reports/other.setup.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# hold at both corners, before the tree
foreach corner {slow fast} {
  sta::redirect_file_begin $reports/hold.$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 3 -endpoint_path_count 1 -digits 1
  sta::redirect_file_end
}

# constraint health
sta::redirect_file_begin $reports/check_setup.rpt
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
close $summary

# Take the supply wires out of this session only, so that the picture
# shows the cells, SRAMs and pins. The database on disk is not written.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 900 $reports/place.png
puts "report: written to $reports"
