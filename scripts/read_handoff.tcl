set platform $::env(FLOW_HOME)/platforms/asap7
set design buckram_dix
set folder $::env(HANDOFF_DIR)

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $folder/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL handoff: $folder/$design.lef has no macro $design"
    exit 1
}
set signal 0
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] [$mterm getSigType]"
    } else {
        incr signal
    }
}
puts "LEF $design: [$master getWidth] by [$master getHeight] dbu, $signal signal pins, supplies {$supplies}, [llength [$master getObstructions]] obstructions"

# TIMING MODELS
foreach file [lsort [glob $folder/${design}_*.lib]] {
    read_liberty $file
    set library [file rootname [file tail $file]]
    set cell [get_lib_cells $library/$design]
    puts "Liberty $library: [llength [get_lib_pins -of_objects $cell]] pins"
}
