# Instances of one layout database with their masters, for flow/area_by_stage.py

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(STAGE_CELLS) w]
puts $out "# dbu $dbu"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [join [list [$inst getName] [$master getName] [$master getType] \
        [$master getWidth] [$master getHeight] [$inst getSourceType]] "\t"]
}
close $out
exit
