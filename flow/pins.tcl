source [file join [file dirname [info script]] plan.tcl]

# PIN SIDES
# Proposals enter on the west, pooled points leave on the east, AXI sits on the north, and the
# ring, scan, ring_clk and resets on the south, west of the macro tier that lines that edge.
proc rpe_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set tier_x0 [expr {$die_x0 + $::rpe_keepout_x * [$die dx] / $dbu - $::rpe_hash_width}]

set_io_pin_constraint -pin_names [rpe_port_names {prop_*}] -region left:*
set_io_pin_constraint -pin_names [rpe_port_names {pool_*}] -region right:*
set_io_pin_constraint -pin_names [rpe_port_names {axi_*}] -region top:*
# The clock enters on the north edge above the middle of the register band (plan, Clock tree)
set die_x1 [expr {double([$die xMax]) / $dbu}]
set clock_x [expr {$die_x0 + $::rpe_clock_x * ($die_x1 - $die_x0)}]
set_io_pin_constraint -pin_names [rpe_port_names {clk}] \
  -region top:[format %.3f [expr {$clock_x - 1.0}]]-[format %.3f [expr {$clock_x + 1.0}]]
set_io_pin_constraint -pin_names [rpe_port_names {rst_n ring_* scan_*}] \
  -region bottom:[format %.3f [expr {$die_x0 + 2.0}]]-[format %.3f [expr {$tier_x0 - 2.0}]]
