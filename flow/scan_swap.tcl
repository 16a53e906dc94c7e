# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same edge, drive and Vt.
# SDFH and SDFL have the D, CLK and QN of DFFHQN and DFFLQN, so D keeps its
# net and the flop keeps its inversion. Flops with an asynchronous set or
# reset (DFFASRHQN) have no scan twin and stay as they are.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[string match DFFASR* $master_name]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin of $master_name for [$inst getName]"
  }

  # note the nets, then replace the instance under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  # Tie SI to the flop's own QN until the chains are stitched, so that shift
  # holds each flop's inverted state and no input floats.
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops swapped to scan flops, $kept with asynchronous set or reset kept"
