# Scan flop swap

source [file dirname [info script]]/setup.tcl
load_stage 5_taps

# Swap every plain flop for the scan flop of the same drive and Vt. Both
# store the inverse of D on QN when SE is low, so the logic is unchanged.
# The masters differ in their pins, so the database cannot swap them in
# place: the scan flop is made anew, takes over the nets and then the name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "scan_en has no net"
}
set swapped 0
set left 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    if {[regexp {^DFF} $name]} {
      incr left
      puts "scan: no scan twin for [$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set inst_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  incr swapped
}
# Join the new flops to the supplies
global_connect

puts "scan: $swapped flops swapped, $left left as they were"
if {$left > 0} {
  error "scan: $left flops have no scan twin"
}

save_stage 6_scan_swap
