# ----------------------------------------------------------------------------
# scan_check.tcl  Traces each scan chain from its input port
# ----------------------------------------------------------------------------

# Fails unless every scan flop lies on exactly one chain, each chain runs from
# its scan input to its scan output, and the chains are balanced within 10%.
# Repair may put buffers and inverters between the flops, so a trace passes
# through them and counts the inversions.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set inputs  $::env(SCAN_INPUTS)
set outputs $::env(SCAN_OUTPUTS)

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} $master
}

# {flop INSTANCE INVERSIONS} and {port NAME INVERSIONS} reached from a net
proc loads_of {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst 0]
    } elseif {[is_repeater $master]} {
      set step [expr {[is_inverter $master] ? 1 : 0}]
      foreach load [loads_of [[$inst findITerm Y] getNet]] {
        lassign $load kind object inversions
        lappend found [list $kind $object [expr {$inversions + $step}]]
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend found [list port [$term getName] 0]
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}

set failures {}
set lengths {}
set visited [dict create]
foreach input $inputs output $outputs {
  set term [$block findBTerm $input]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set inversions 0
  set ending ""
  while {$net ne "NULL"} {
    set loads [loads_of $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] > 1} {
      lappend failures "$input: [llength $next] scan inputs load one net after $length flops"
      break
    }
    if {[llength $next] == 0} {
      foreach port $ports {
        if {[lindex $port 1] eq $output} {
          set ending $output
          incr inversions [lindex $port 2]
        }
      }
      break
    }
    lassign [lindex $next 0] kind inst step
    if {[dict exists $visited [$inst getName]]} {
      lappend failures "$input: [$inst getName] is reached twice"
      break
    }
    dict set visited [$inst getName] 1
    incr length
    incr inversions [expr {$step + 1}]
    set net [[$inst findITerm QN] getNet]
  }
  if {$ending ne $output} {
    lappend failures "$input: the chain stops after $length flops, short of $output"
  }
  lappend lengths $length
  puts "scan_check: $input to $output, $length flops, $inversions inversions"
}

set on_chains [tcl::mathop::+ {*}$lengths]
if {$on_chains != $flops} {
  lappend failures "$on_chains of $flops scan flops are on the chains"
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.1 * $shortest} {
  lappend failures "chains of $shortest to $longest flops differ by more than 10%"
}

foreach failure $failures {
  puts "scan_check: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "scan_check: PASS, $on_chains flops on [llength $lengths] chains"
