# Scan flops in place of plain flops

set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# The kit's scan flop has the same QN output, and SI and SE in front of D. Each flop
# keeps its name and nets, SE goes to scan_en, and SI stays open until the chains are stitched.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $refused]} {
  error "flops without a scan twin: [lrange $refused 0 9]"
}
puts "Swapped $swapped flops for scan flops"

global_connect

write_db $::env(RESULTS_DIR)/4_scan.odb
write_def $::env(RESULTS_DIR)/4_scan.def
