# ==========================================================================
# spares_unit_renamed.tcl: a layout whose unit lost its name
# ==========================================================================

read_db $::env(STAGE_ODB)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $::env(STAGE_UNIT) $name] == 0} {
        $inst rename "renamed_$name"
        incr renamed
    }
}
if {$renamed == 0} {
    error "no cell starts with $::env(STAGE_UNIT)"
}
puts "Renamed $renamed cells of $::env(STAGE_UNIT)"
write_db $::env(STAGE_OUT)
