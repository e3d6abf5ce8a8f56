# ==============================================================================
# handoff_layout.tcl
# Hand-off netlists, abstract and parasitics of a routed level
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_DB)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Filler cells hold no devices and join no net, so neither netlist lists them
write_verilog -remove_cells $fill_cells $::env(OUT_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(OUT_NETLIST_PG)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the level routes is closed over the die, so only the pins
# and the supply pins stay open to the level above
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# ------------------------------------------------------------------------------
# Nominal parasitics
# ------------------------------------------------------------------------------

# The wire estimates of the flow leave a tenth of each via's resistance in
# the database. Extraction takes the cut resistances of the technology LEF
# instead, as sign-off does.
set cut_layer ""
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut_layer ""
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut_layer $layer
    } elseif {$cut_layer ne "" && [regexp {^\s+RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $cut_layer] setResistance $ohms
        puts "cut layer $cut_layer: $ohms ohm"
        set cut_layer ""
    } elseif {[regexp {^VIA\s} $line]} {
        break
    }
}
close $lef

extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT_SPEF)
