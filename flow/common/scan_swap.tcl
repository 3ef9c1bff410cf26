# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops swapped for scan flops
# ----------------------------------------------------------------------------

# SDFH computes QN = !(SE ? SI : D), so it equals DFFHQN of the same drive
# while scan_en is low. The instance keeps its name for the equivalence
# checks. SI loops back to the flop's own QN until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_term eq "NULL"} {
  error "scan_swap: no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_term connect $enable_net
}

set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# ============================================================================
# Flops to swap
# ============================================================================

set flops {}
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr skipped
    continue
  }
  lappend flops [list $inst $name "SDFHx${drive}_ASAP7_75t_$vt"]
}

# ============================================================================
# Swap
# ============================================================================

set swapped 0
foreach flop $flops {
  lassign $flop inst name scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $output
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops, $skipped left out by SCAN_EXCLUDE"
