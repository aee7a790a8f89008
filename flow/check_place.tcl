# PLACEMENT CHECKS
# Fails the run on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply pin.
set failures 0
proc rpe_fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CONSTRAINTS
# Every object that the constraints name must exist, so their warnings are counted here.
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
puts $sdc_log
set unmatched [regexp -all -line {not found|matches nothing|no valid objects} $sdc_log]
if {$unmatched} {
  rpe_fail "$unmatched constraint objects match nothing"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup_log { check_setup -verbose }
puts $setup_log
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (is|are)} $line]} {
    rpe_fail "check_setup: [string trim $line]"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    rpe_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    rpe_fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    rpe_fail "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      rpe_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros: [llength $macros]"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  open supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  rpe_fail "$open_supplies supply pins are not on a supply net"
}
# The grid is checked on a legalized copy of the placement, which is not saved.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    rpe_fail "power grid of $net: $message"
  }
}

# THRESHOLD MIX
# SLVT cells may make up at most 35% of the standard cells, taps left out.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt_cells $logic_cells $slvt_share]
if {$slvt_share > 35.0} {
  rpe_fail [format "SLVT cells are %.1f%% of the cells, above 35%%" $slvt_share]
}

# TIMING AT PLACEMENT
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

if {$failures} {
  puts "Placement checks: $failures failed"
  exit 1
}
puts "Placement checks: all passed"
