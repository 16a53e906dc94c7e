# Usakos-LLR clock trunks

# Route clock nets on M4 to M7. In r07, 84% of the routed clock wire lay on
# M2 to M4 and 66% on M2 and M3, which have 2.4 and 1.9 times M5's
# resistance per micron, while the tree was built on an M5 estimate. M4 to
# M7 lie within 20 ohm per micron.
set_routing_layers -clock M4-M7

# Give every clock net that feeds only tree buffers (the trunks from the
# muxes and the upper tree levels) double width and spacing on M6 and M7.
# On M4 and M5 the double width left about 2,000 rect-only markers after
# three passes of detailed routing, which did not converge.
# Leaf nets keep the default rule, since their wires are short and the
# pins on them many, and so do the x4 delay chains, whose buffers stand
# together.
create_ndr -name clock_trunk -width {M6:M7 0.064} -spacing {M6:M7 0.064}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUFx4_* [[[$driver getInst] getMaster] getName]]} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunks: $trunks nets on double width and spacing"
