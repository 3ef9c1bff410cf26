# ----------------------------------------------------------------------------
# clock_gates.tcl  Clock gates copied into the regions of their registers
# ----------------------------------------------------------------------------

# The top gates most of its registers: each response-gather entry, lane
# store entry, status queue entry, feed word and lookup word sits behind a
# clock gate of its own, and the registers of one gate are spread along a
# strip (up to 200 um). The tree builder then carries the clock over that
# distance below the gate, where the placement estimate priced the gated
# branches' upper nets 45% below their extracted delay in release 1.2
# (runs/clock_trees.rst, section 8), while the ungated tree matched within
# 1%. So the clock is carried to each region by the ungated tree, and a
# copy of the gate in that region gates it there.
#
# Every gate whose registers span more than CLOCK_GATE_SPAN um is split:
# its registers are grouped by place (k-means, k from the span, and groups
# under CLOCK_GATE_MIN registers joined to their nearest), the gate keeps the first group and
# moves to its centre, and each further group gets a copy of the gate at
# its centre on the same enable and test enable. Each register's clock is
# the clock port's AND its gate's enable as before; only the instance that
# computes it changes. The divider's gate, which makes axi_clk, is never
# copied.

namespace eval clock_gates {
  variable span     [expr {[info exists ::env(CLOCK_GATE_SPAN)] ? $::env(CLOCK_GATE_SPAN) : 50.0}]
  variable smallest [expr {[info exists ::env(CLOCK_GATE_MIN)] ? $::env(CLOCK_GATE_MIN) : 16}]
  variable block    [ord::get_db_block]
  variable unit     [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_gates::centre {iterm} {
  variable unit
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc clock_gates::term {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  error "clock_gates: [$inst getName] has no pin $name"
}

# k-means on the registers' places, started from points spread along the
# longer side; returns a list of groups of iterms
proc clock_gates::groups {loads k} {
  set points [lmap iterm $loads {centre $iterm}]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $k)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set member [lmap p $points {
      set best 0
      set best_d ""
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$best_d eq "" || $d < $best_d} {
          set best $i
          set best_d $d
        }
      }
      set best
    }]
    set next {}
    for {set i 0} {$i < $k} {incr i} {
      set sx 0.0
      set sy 0.0
      set n 0
      foreach p $points m $member {
        if {$m == $i} {
          set sx [expr {$sx + [lindex $p 0]}]
          set sy [expr {$sy + [lindex $p 1]}]
          incr n
        }
      }
      lappend next [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [lindex $centres $i]}]
    }
    set centres $next
  }
  # k-means may leave a group of a few registers: the smallest group joins
  # the group whose centre is nearest its own, until every group has at
  # least CLOCK_GATE_MIN registers
  variable smallest
  set result {}
  for {set i 0} {$i < $k} {incr i} {
    set group {}
    foreach iterm $loads m $member {
      if {$m == $i} {
        lappend group $iterm
      }
    }
    if {[llength $group]} {
      lappend result $group
    }
  }
  while {[llength $result] > 1} {
    set sizes [lmap group $result {llength $group}]
    set low [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
    if {[lindex $sizes $low] >= $smallest} {
      break
    }
    lassign [middle [lindex $result $low]] lx ly
    set best ""
    for {set i 0} {$i < [llength $result]} {incr i} {
      if {$i == $low} {
        continue
      }
      lassign [middle [lindex $result $i]] x y
      set d [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $d < $best_d} {
        set best $i
        set best_d $d
      }
    }
    set joined [concat [lindex $result $best] [lindex $result $low]]
    set result [lreplace $result $best $best $joined]
    set result [lreplace $result $low $low]
  }
  return $result
}

proc clock_gates::middle {group} {
  set sx 0.0
  set sy 0.0
  foreach iterm $group {
    lassign [centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
}

proc clock_gates::place {inst group} {
  variable unit
  set sx 0.0
  set sy 0.0
  foreach iterm $group {
    lassign [centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $group]
  $inst setLocation [expr {round($sx / $n * $unit)}] [expr {round($sy / $n * $unit)}]
  $inst setPlacementStatus PLACED
}

set clock_gates::split 0
set clock_gates::copies 0
foreach inst [$clock_gates::block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [string match *u_clock_reset* [$inst getName]]} {
    continue
  }
  set gclk [clock_gates::term $inst GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set xs [lmap iterm $loads {lindex [clock_gates::centre $iterm] 0}]
  set ys [lmap iterm $loads {lindex [clock_gates::centre $iterm] 1}]
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set k [expr {min(int(ceil($extent / $clock_gates::span)), [llength $loads] / $clock_gates::smallest)}]
  if {$k < 2} {
    continue
  }
  set groups [clock_gates::groups $loads $k]
  if {[llength $groups] < 2} {
    continue
  }
  foreach group $groups {
    if {[llength $group] < $clock_gates::smallest} {
      error "clock_gates: [$inst getName] left a group of [llength $group] registers"
    }
  }
  clock_gates::place $inst [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_r$index"
    set copy [odb::dbInst_create $clock_gates::block $master $name]
    foreach pin {CLK ENA SE} {
      set source_net [[clock_gates::term $inst $pin] getNet]
      if {$source_net ne "NULL"} {
        [clock_gates::term $copy $pin] connect $source_net
      }
    }
    set copy_net [odb::dbNet_create $clock_gates::block "[$net getName]_r$index"]
    [clock_gates::term $copy GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    clock_gates::place $copy $group
    incr clock_gates::copies
  }
  incr clock_gates::split
  puts [format "clock_gates: %s, %d registers over %.0f um, in %d regions of %s" [$inst getName] [llength $loads] $extent \
    [llength $groups] [join [lmap group $groups {llength $group}] ", "]]
}
global_connect
detailed_placement
check_placement -verbose
puts "clock_gates: $clock_gates::split gates split, $clock_gates::copies copies added"
