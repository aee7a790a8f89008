# SCAN CHAINS
proc source_of {net through_gates} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {none {}}
}

# A spare flip-flop that the overflow report took (CHECK_LEVEL=ovf, its QN drives a load) is a
# scan flip-flop like the others.
proc spare_taken_flop {inst} {
  if {![info exists ::env(CHECK_LEVEL)] || $::env(CHECK_LEVEL) ne "ovf"} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]] && (![string match spare_* [$inst getName]] || [spare_taken_flop $inst])} {
    dict set scan_flops $inst [lindex [source_of [[$inst findITerm CLK] getNet] 1] 1]
  }
}
# The flip-flop whose SI a net reaches, through buffers and inverters, and the ports it reaches
proc chain_step {net} {
  set next ""
  set ports {}
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $next $ports]
}

set seen {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set clocks {}
  set length 0
  set tail ""
  set ending ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    lassign [chain_step $net] next ending
    if {$next eq "" || [dict exists $seen $next]} break
    dict set seen $next $chain
    lappend clocks [dict get $scan_flops $next]
    set tail $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain < $chain_count - 1 ? "clk" : "ring_clk"}]
  check [expr {"scan_out\[$chain\]" in $ending && $clocks eq [list $wanted]}] "scan chain $chain" \
    "$length flip-flops on [join $clocks ,], ends at [join $ending ,]"
  if {$tail ne ""} {
    lassign [source_of [[$tail findITerm D] getNet] 0] kind from
    set first_stage [expr {($kind eq "port" && $from in {rst_n ring_rst_n}) ||
      ($kind eq "inst" && [dict exists $scan_flops $from] && [dict get $scan_flops $from] ne [dict get $scan_flops $tail])}]
    check [expr {!$first_stage}] "scan chain $chain end" "[$tail getName]"
  }
  if {$chain < $chain_count - 1} {
    lappend lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check [expr {$spread <= 1}] "scan balance" "clk chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
check [expr {[dict size $seen] == [dict size $scan_flops]}] "scan coverage" \
  "[dict size $seen] of [dict size $scan_flops] scan flip-flops are on a chain"

# SPARE CELLS
# Every group of the spare-cell stage is present in full, with each input tied low and each
# flip-flop on a clock. After the change order (CHECK_LEVEL=eco) a group may hold fewer, and
# the spares that are left keep their ties. After the metal-only overflow report
# (CHECK_LEVEL=ovf) every spare is still in place, and those whose output drives nothing keep
# their ties.
set change_order [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "eco"}]
set metal_only [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "ovf"}]
set spare_taken {}
# A level with spare groups of its own names their file in CHECK_SPARE_GROUPS
set spare_path [file join [file dirname [info script]] .. flow spare_cells.tcl]
if {[info exists ::env(CHECK_SPARE_GROUPS)] && $::env(CHECK_SPARE_GROUPS) ne ""} {
  set spare_path $::env(CHECK_SPARE_GROUPS)
}
set spare_file [open $spare_path]
set spare_table {}
check [regexp {set spare_groups \{(.*?)\n\}} [read $spare_file] -> spare_table] "spare groups" "table read from $spare_path"
close $spare_file
set spare_counts {}
set spare_loose {}
foreach inst $cells {
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_} [$inst getName] -> group kind]} continue
  if {$kind eq "tie"} continue
  dict incr spare_counts $group
  if {$metal_only} {
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set driving 1
      }
    }
    if {$driving} {
      dict incr spare_taken $group
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [source_of $net 1] kind port
      if {$kind ne "port" || $port ni {clk ring_clk}} {
        lappend spare_loose [$inst getName]/CLK
      }
      continue
    }
    lassign [source_of $net 0] kind driver
    if {$kind ne "inst" || ![string match TIELO* [[$driver getMaster] getName]]} {
      lappend spare_loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
foreach {group pattern clock spare_cells} $spare_table {
  set wanted 0
  foreach {master count} $spare_cells {
    incr wanted $count
  }
  set found [expr {[dict exists $spare_counts $group] ? [dict get $spare_counts $group] : 0}]
  if {$metal_only} {
    set taken [expr {[dict exists $spare_taken $group] ? [dict get $spare_taken $group] : 0}]
    check [expr {$found == $wanted}] "spare cells $group" "$found of $wanted in place, $taken of them taken by the overflow report"
  } elseif {$change_order} {
    check [expr {$found <= $wanted}] "spare cells $group" "$found of $wanted left, [expr {$wanted - $found}] taken by the change order"
  } else {
    check [expr {$found == $wanted}] "spare cells $group" "$found of $wanted"
  }
}
check [expr {[llength $spare_loose] == 0}] "spare inputs" "[llength $spare_loose] not tied low or clocked [lrange $spare_loose 0 4]"
