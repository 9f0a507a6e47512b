# picture of an ECO's region: the used spares and the nets that it changed
source [file join [file dirname [info script]] settings $::env(DESIGN).tcl]

set platform_dir $::env(PLATFORM_DIR)
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt $design(vts) {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# group and nets from the ECO's list
set nets {}
set list [open $::env(ECO_CONNECTIONS)]
while {[gets $list line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "spare group"} {
    set group [lindex $fields 1]
  } elseif {[lindex $fields 0] in {routed trimmed}} {
    lappend nets [lindex $fields 1]
  }
}
close $list
if {![info exists group] || [llength $nets] == 0} {
  error "$::env(ECO_CONNECTIONS) names no spare group or no net"
}

# window around the used spares and the cells that their outputs drive
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match spare_${group}_* [$inst getName]]} {
    continue
  }
  set cells [list $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [string map {\\ ""} [$net getName]] in $nets} {
      foreach load [$net getITerms] {
        lappend cells [$load getInst]
      }
    }
  }
  foreach cell $cells {
    set box [$cell getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $units - 4}] [expr {[tcl::mathfunc::min {*}$ys] / $units - 4}] \
  [expr {[tcl::mathfunc::max {*}$xs] / $units + 4}] [expr {[tcl::mathfunc::max {*}$ys] / $units + 4}]]
puts "picture: [format {%.1f %.1f %.1f %.1f} {*}$area] um"

gui::show {
  select -type Inst -name spare_${group}_* -highlight 3
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  gui::clear_selections
  save_image -area $area -resolution 0.02 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
} false
