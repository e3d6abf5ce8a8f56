# ==============================================================================
# handoff_sdc.tcl
# One mode's constraints as the timer holds them
# ==============================================================================

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Corners and parasitics
# ------------------------------------------------------------------------------

# All three corners are loaded, so that each port budget's reference
# register is the one nearest the mean clock arrival at every corner
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}

read_db $::env(IN_DB)

foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(SDCS) {
    read_sdc $sdc
}

write_sdc $::env(OUT_SDC).tmp

# The driving cells are written with the library of the first corner, which
# a session at another corner does not hold. The library is taken out, so
# that one file serves every corner.
set file [open $::env(OUT_SDC).tmp]
set text [read $file]
close $file
file delete $::env(OUT_SDC).tmp

regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(OUT_SDC) w]
puts -nonewline $file $text
close $file
puts "wrote $::env(OUT_SDC)"
