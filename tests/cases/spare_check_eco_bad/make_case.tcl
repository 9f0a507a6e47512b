set case_dir [file dirname [file normalize [info script]]]
read_db $::env(SPARE_DB)
source [file join $case_dir eco.tcl]
set dbu [$block getDbUnitsPerMicron]

# Two queue gates near group g05 play the cells that a change frees.
set freed_first u_queue._5253_
set freed_second u_queue._5259_

proc free_output {name} {
  set iterm [[$::block findInst $name] getFirstOutput]
  $iterm disconnect
}

switch -- $::env(SPARE_CASE) {
  good {}
  freed_good {
    free_output $freed_first
    free_output $freed_second
    eco_connect [eco_net spare_g05_tielo_out] [list $freed_second A1 $freed_second A2]
  }
  used_moved {
    set inst [$block findInst spare_g05_nand2_1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(1.08 * $dbu)}] $y
    $inst setPlacementStatus FIRM
  }
  used_remastered {
    set inst [$block findInst spare_g05_dff_1]
    if {![$inst swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]]} {
      error "spare_g05_dff_1 takes no SDFHx1_ASAP7_75t_L"
    }
  }
  used_output_open {
    [eco_pin spare_g05_nand2_1 Y] disconnect
  }
  freed_tie_unused_group {
    free_output $freed_first
    eco_connect [eco_net spare_g07_tielo_out] [list $freed_first A1]
  }
  default {
    error "no case $::env(SPARE_CASE)"
  }
}

write_db $::env(SPARE_CASE_DB)
puts "spare check eco bad: database of case $::env(SPARE_CASE) written to $::env(SPARE_CASE_DB)"
