# ==============================================================================
# layout_session.tcl
# Reading a routed level for the layout checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

proc read_libraries {} {
    foreach library [setting LIBS] {
        read_liberty $library
    }
}

# A routed database, or the final netlists linked with their hierarchy kept,
# so that each block's parasitics can be read under its instance
proc open_level {} {
    if {[info exists ::env(DB)] && $::env(DB) ne ""} {
        read_db $::env(DB)
        return
    }
    read_lef [setting TECH_LEF]
    foreach lef [setting CELL_LEFS] {
        read_lef $lef
    }
    if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
        read_def $::env(DEF)
        return
    }
    foreach netlist [setting NETLISTS] {
        read_verilog $netlist
    }
    link_design -hier [setting TOP]
}

# Instances of a hardened block at the top of the hierarchy, found by their
# module. Linking gives every further copy a module of its own, named after
# the block and the instance.
proc block_instances {module} {
    set found {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set reference [get_property $cell ref_name]
        if {$reference eq $module || $reference eq "${module}_$name"} {
            lappend found $name
        }
    }
    return [lsort $found]
}

# SPEF is the level's own file, and BLOCK_SPEF pairs a block module with
# its file, read once for every instance of that module
proc read_parasitics {} {
    read_spef [setting SPEF]
    set blocks {}
    if {[info exists ::env(BLOCK_SPEF)]} {
        set blocks $::env(BLOCK_SPEF)
    }
    foreach {module file} $blocks {
        set instances [block_instances $module]
        if {[llength $instances] == 0} {
            error "no instance of $module for $file"
        }
        foreach instance $instances {
            read_spef -path $instance $file
        }
        puts "parasitics of $module read for [join $instances {, }]"
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The mode's files are read behind a built tree, so every clock is
# propagated. A warning that a name matches nothing stops the check, since
# a constraint left off would go unseen in the figures.
proc read_mode_constraints {} {
    set ::clock_tree_built 1
    foreach sdc [setting SDCS] {
        with_output_to_variable messages {
            read_sdc $sdc
        }
        puts -nonewline $messages
        foreach line [split $messages "\n"] {
            if {[regexp {not found|matches nothing|no (ports|pins|cells|nets|clocks) (matched|found)} $line]} {
                error "$sdc names objects that do not exist: $line"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

proc write_report {file lines} {
    file mkdir [file dirname $file]
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}
