# Usakos-LLR placement settings

# Buffer the scan controls at their pins. buffer_ports skips inputs under
# case analysis, and both switch in test.
set block [ord::get_db_block]
foreach port {scan_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name ${port}_input_buffer
    puts "place: buffered $port"
  }
}
