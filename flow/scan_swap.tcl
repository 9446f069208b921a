# SCAN SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold. dbInst swapMaster refuses masters with
# more pins, so the twin is made beside the flop, takes its nets and then its name. Until the
# chains are stitched, SE hangs on scan_en and SI on the flop's own QN.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net to drive the scan enables" }
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set twin_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set twin [odb::dbInst_create $block $twin_master "${name}__scan"]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} { [$twin findITerm $pin] connect [dict get $nets $pin] }
    }
    [$twin findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} { [$twin findITerm SI] connect [dict get $nets QN] }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "Scan swap: $swapped flops"
