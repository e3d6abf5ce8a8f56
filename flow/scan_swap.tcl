# ==============================================================================
# scan_swap.tcl
# Every flip-flop swapped for its scan twin
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage $::env(IN_DB)

# The twins have two pins more, which dbInst swapMaster refuses: each flop is
# made again under its own name, with its nets and place.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    $scan_flop setLocation $x $y
    $scan_flop setOrient $orient
    $scan_flop setPlacementStatus $status
    incr swapped
}

connect_supplies

set plain {}
foreach inst [[block] getInsts] {
    if {[scan_twin [$inst getMaster]] ne ""} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] > 0} {
    error "[llength $plain] flip-flops without scan, such as [lrange $plain 0 4]"
}

set file [open $reports/scan_swap.txt w]
puts $file [format "%-28s %10d" flops_swapped $swapped]
puts $file [format "%-28s %12.1f" cell_area_um2 [cell_area_after_scan]]
close $file
puts "scan: $swapped flip-flops swapped"

write_stage scan
