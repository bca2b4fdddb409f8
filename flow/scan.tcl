source flow/libs.tcl
read_db $::env(RESULTS_DIR)/pdn.odb

# Every flip-flop becomes its scan twin of the same size and threshold, except
# the first stage of each synchronizer (csb_sync stage1), which stays out of
# the chains. The clock gates already carry scan_en on their test enable.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# The twin has two more pins, so each flip-flop is made anew under its own
# name and joined to the nets of the old one.
set swapped 0
set kept 0
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {\.stage1\\?\[} $name]} {
        incr kept
        continue
    }
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan flip-flops $swapped, synchronizer first stages left out $kept"

global_connect
write_db $::env(RESULTS_DIR)/scan.odb
write_def $::env(RESULTS_DIR)/scan.def
