# SCAN FLIP-FLOPS
# The kit has no scan replacement that the tools can run, so each plain rising-edge
# flip-flop is rebuilt as the scan flip-flop of the same size and threshold, under the same
# name. SDFH has only QN, like DFFHQN, so the functional connections carry over unchanged.
# SI stays open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    if {[regexp {^(DFF|ASYNC|DHL|DLL|SDF)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 2 "No scan twin for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flip-flops became scan flip-flops, [llength $kept] sequential cells stay plain."
foreach line $kept {
  puts "  plain: $line"
}
