# Scan flop swap

source flow/common.tcl
load_design pdn

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$::env(SCAN_MAP)]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# Replace each flop by its scan twin, on the same nets
# SE takes the scan enable, and SI the flop's own QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $twins $master_name]]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  $scan setOrient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SE] connect $scan_enable
  set qn_net [[$scan findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}__qn"]
    [$scan findITerm QN] connect $qn_net
  }
  [$scan findITerm SI] connect $qn_net
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"

# Check that no flop without a scan twin is left, macros aside
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

save_design scan_swap
