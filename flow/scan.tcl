# ABOMEY-IQP scan flop replacement

source $::env(FLOW_DIR)/setup.tcl
load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap flops for scan flops
# OpenROAD's scan_replace fails on ASAP7, and the masters differ in pin count, so each DFFHQNx<n> is rebuilt as the
# SDFHx<n> of the same drive and Vt, under the same name and on the same D, CLK and QN nets.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop_name [$inst getName]
    $inst rename "${flop_name}_plain"
    set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops replaced"

# Drive every clock gate test enable
# Gates that clockgate inserted have SE tied low, so they are moved onto scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SE]
        $pin disconnect
        $pin connect $scan_enable
        incr gates
    }
}
puts "scan: $gates clock gates on scan_en"

# Check no plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is not a scan flop"
    }
}

global_connect
write_db $build/scan.odb
