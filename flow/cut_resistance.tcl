# ==============================================================================
# cut_resistance.tcl
# Layer resistance as the technology LEF gives it
# ==============================================================================

# The platform's RC script sets each cut layer to a tenth of the technology
# LEF's resistance, and Metal1 to ten times its sheet resistance, and
# extraction and grid analysis read the database's figures. Sign-off takes
# the LEF's. Cuts are restored for every extraction; routing layers only for
# the supply checks, since the flow's wire estimates are set from them too.
proc lef_resistance {} {
    set file [open $::env(TECH_LEF)]
    set layer ""
    set kind ""
    set resistance [dict create]
    foreach line [split [read $file] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set kind ""
        } elseif {[regexp {^\s+TYPE\s+(CUT|ROUTING)\s*;} $line -> kind]} {
        } elseif {$layer ne "" && $kind eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistance cut $layer $ohms
        } elseif {$layer ne "" && $kind eq "ROUTING" && [regexp {^\s+RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistance routing $layer $ohms
        } elseif {[regexp {^(VIA|VIARULE|SITE|MACRO)\s} $line]} {
            set layer ""
        }
    }
    close $file
    foreach kind {cut routing} {
        if {![dict exists $resistance $kind]} {
            error "no $kind resistance found in $::env(TECH_LEF)"
        }
    }
    return $resistance
}

proc restore_resistance {kinds} {
    set resistance [lef_resistance]
    foreach kind $kinds {
        dict for {layer ohms} [dict get $resistance $kind] {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
}

proc restore_cut_resistance {} {
    restore_resistance cut
}
