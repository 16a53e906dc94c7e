# Usakos-LLR pin lists for the hold stage and the ECO

# Return the pins whose delay counts in func mode: register data pins but
# the scan input and enable, clock gate enables and SRAM inputs but the
# clock.
proc timing_func_inputs {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"]] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return a pin's setup slack, unconstrained as 1 us.
proc timing_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}
