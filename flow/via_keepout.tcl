# Usakos-LLR V1 keep-outs at pins that carry their own V1 cuts
#
# The clock gates (ICGx8DC) bring their CLK, GCLK, ENA and SE pins up to M2
# through V1 cuts of their own. The technology LEF gives V1 a spacing of
# 18 nm, while the rule deck asks 23 nm corner to corner between V1 cuts
# under an M2 end cap (V1.S.2). The detailed router checks the LEF value
# alone and, on the same net, does not check the pin's own cuts at all: in
# r10 to r12 it put a VIA12 on the CLK pin's M1 finger 4 nm across and 18 nm
# up from the pin's cut at the finger's end, twice a run. A V1 obstruction
# over each such cut, grown by 5 nm, keeps a routed cut at least 18 nm from
# the grown box, so at least 23 nm from the cut in any direction.
#
# Only the masters that match the patterns given get them (the clock gates
# with fingers, ICG*DC). Other cells with pin cuts, the scan flops among
# them, have had no V1.S.2 marker in any run, and covering their cuts would
# take access points from some 25,000 flops.
#
# The global route stage adds them before its pin access analysis, whose
# access points the detailed router takes up, and the detailed route stage
# removes them before it writes its database, so that no later stage or
# view sees them. The block has no other V1 obstruction: adding stops if
# it finds one, and removing takes every V1 obstruction.

proc llr_via_keepout_add {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {int(round(0.005 * $dbu))}]
  set layer [[[ord::get_db] getTech] findLayer V1]
  if {$layer eq "NULL"} {
    error "via_keepout: no V1 layer"
  }

  # V1 cuts of each master's signal pins, in the master's coordinates.
  set cuts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $cuts $name]} {
      set boxes {}
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted 1
        }
      }
      if {!$wanted} {
        dict set cuts $name {}
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      dict set cuts $name $boxes
    }
  }

  foreach obs [$block getObstructions] {
    if {[[$obs getBBox] getTechLayer] eq $layer} {
      error "via_keepout: the block has V1 obstructions already"
    }
  }
  set ::llr_via_keepouts {}
  set per_master [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set boxes [dict get $cuts [$master getName]]
    if {[llength $boxes] == 0} continue
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      switch $orient {
        R0 { set r [list [expr {$x0 + $bx0}] [expr {$y0 + $by0}] [expr {$x0 + $bx1}] [expr {$y0 + $by1}]] }
        MX { set r [list [expr {$x0 + $bx0}] [expr {$y0 + $h - $by1}] [expr {$x0 + $bx1}] [expr {$y0 + $h - $by0}]] }
        MY { set r [list [expr {$x0 + $w - $bx1}] [expr {$y0 + $by0}] [expr {$x0 + $w - $bx0}] [expr {$y0 + $by1}]] }
        R180 { set r [list [expr {$x0 + $w - $bx1}] [expr {$y0 + $h - $by1}] [expr {$x0 + $w - $bx0}] [expr {$y0 + $h - $by0}]] }
        default { error "via_keepout: [$inst getName] has orientation $orient" }
      }
      lassign $r rx0 ry0 rx1 ry1
      lappend ::llr_via_keepouts [odb::dbObstruction_create $block $layer \
        [expr {$rx0 - $grow}] [expr {$ry0 - $grow}] [expr {$rx1 + $grow}] [expr {$ry1 + $grow}]]
    }
    dict incr per_master [$master getName]
  }
  dict for {name count} $per_master {
    puts "via_keepout: $count instances of $name"
  }
  puts "via_keepout: [llength $::llr_via_keepouts] V1 obstructions"
}

proc llr_via_keepout_remove {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer V1]
  set count 0
  foreach obs [$block getObstructions] {
    if {[[$obs getBBox] getTechLayer] eq $layer} {
      odb::dbObstruction_destroy $obs
      incr count
    }
  }
  if {$count == 0} {
    error "via_keepout: no V1 obstructions to remove"
  }
  puts "via_keepout: $count V1 obstructions removed"
}
