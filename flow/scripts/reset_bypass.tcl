# RESET BYPASS MUX
# A reset synchroniser's test bypass selects the reset pin in test mode and
# the second stage otherwise. Synthesis can map that mux as an OA222 that
# also holds the consensus term (rst | second):
#   Y = (~tm | rst) & (tm | second) & (rst | second)
# With test_mode held at 0 the reset pin still enters the gate through the
# consensus term, so a structural trace of the reset reaches every load of
# the synchroniser as if it were not synchronised. The same function as an
# AO22, Y = tm & rst | ~tm & second, has the reset pin behind test_mode
# alone, and test_mode = 0 blocks it.
#
# Each pattern must match at least one net, since synthesis keeps one of the
# synchroniser's equal copies under either index. Every net that it matches
# must be driven by such an OA222, whose pins are checked
# before the gate is changed: A2 and C1 on one net (the reset), B2 and C2 on
# one net (the second stage), and A1 the inverse of B1 (test mode), each
# traced back through buffers and inverters to one source net. The AO22 takes the OA222's place, origin and orientation and
# keeps its threshold flavour. Returns the nets whose wires were cleared.

proc reset_bypass_flavour {master} {
  if {![regexp {^OA222x2_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    error "reset bypass: $master is not an OA222x2"
  }
  return $flavour
}

# The net that NET is buffered from, through buffers and inverters placed by
# synthesis or repair, and the number of inversions on the way.
proc reset_bypass_source {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match INVx* $cell]} {
      incr inversions
    } elseif {![string match BUFx* $cell]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inversions]
}

proc rebuild_reset_bypass {patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cleared {}
  set outs {}
  foreach pattern $patterns {
    set found 0
    foreach candidate [$block getNets] {
      if {[string match $pattern [$candidate getName]]} {
        lappend outs $candidate
        incr found
      }
    }
    if {!$found} {
      error "reset bypass: no net matches $pattern"
    }
  }
  foreach out $outs {
    set name [$out getName]
    set driver [$out getFirstOutput]
    if {$driver eq "NULL"} {
      error "reset bypass: net $name has no driver"
    }
    set inst [$driver getInst]
    set flavour [reset_bypass_flavour [[$inst getMaster] getName]]
    foreach pin {A1 A2 B1 B2 C1 C2} {
      set net($pin) [[$inst findITerm $pin] getNet]
      if {$net($pin) eq "NULL"} {
        error "reset bypass: [$inst getName]/$pin is not connected"
      }
    }
    if {$net(A2) ne $net(C1) || $net(B2) ne $net(C2)} {
      error "reset bypass: [$inst getName] is not the bypass mux (A2/C1 or B2/C2 differ)"
    }
    lassign [reset_bypass_source $net(A1)] a1_source a1_inversions
    lassign [reset_bypass_source $net(B1)] b1_source b1_inversions
    if {$a1_source ne $b1_source || $a1_inversions % 2 != 1 || $b1_inversions % 2 != 0} {
      error "reset bypass: [$inst getName]/A1 is not the inverse of B1"
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets [list $out $net(A1) $net(A2) $net(B1) $net(B2)]
    # A planned net such as the reset's repeater chain is dont_touch; it is
    # opened for the swap and closed again.
    set held {}
    foreach touched $nets {
      if {[$touched isDoNotTouch]} {
        $touched setDoNotTouch 0
        lappend held $touched
      }
    }
    odb::dbInst_destroy $inst
    set master [$db findMaster AO22x2_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "reset bypass: no AO22x2_ASAP7_75t_$flavour"
    }
    set new [odb::dbInst_create $block $master $inst_name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    [$new findITerm A1] connect $net(B1)
    [$new findITerm A2] connect $net(A2)
    [$new findITerm B1] connect $net(A1)
    [$new findITerm B2] connect $net(B2)
    [$new findITerm Y] connect $out
    foreach touched $nets {
      set wire [$touched getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend cleared [$touched getName]
    }
    foreach touched $held {
      $touched setDoNotTouch 1
    }
    puts "reset bypass: $inst_name on $name: OA222x2 -> AO22x2_ASAP7_75t_$flavour (A1 [$net(B1) getName], A2 [$net(A2) getName], B1 [$net(A1) getName], B2 [$net(B2) getName])"
  }
  return $cleared
}
