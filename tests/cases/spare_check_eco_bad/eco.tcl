# The overflow change's connections on group g05, made on release 1.3's routed angle
# partition without routing. The spare check reads only cells, places and nets, so
# this stands in for the ECO'd database in the check's own tests.
set block [ord::get_db_block]

# The stage keeps the gates from edits, so each pin's cell is released first.
proc eco_pin {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no $name in the database"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc eco_connect {net pins} {
  foreach {name pin} $pins {
    set iterm [eco_pin $name $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

# new nets from the spares' outputs
set flop_d [odb::dbNet_create $block spare_g05_aoi22_1_out]
set inverted [odb::dbNet_create $block spare_g05_inv_1_out]
set clear_term [odb::dbNet_create $block spare_g05_oai22_1_out]
set set_term [odb::dbNet_create $block spare_g05_nand2_1_out]
eco_connect $flop_d {spare_g05_aoi22_1 Y spare_g05_dff_1 D}
eco_connect $inverted {spare_g05_inv_1 Y spare_g05_aoi22_1 A2}
eco_connect $clear_term {spare_g05_oai22_1 Y u_queue._4865_ C2}
eco_connect $set_term {spare_g05_nand2_1 Y u_queue._4865_ C1}

# the flop's QN keeps its chain net and gains two loads
set overflow [[eco_pin spare_g05_dff_1 QN] getNet]
eco_connect $overflow {spare_g05_aoi22_1 A1 spare_g05_oai22_1 B2}

# inputs from the queue's nets
eco_connect [eco_net u_queue._3509_] {spare_g05_inv_1 A}
eco_connect [eco_net u_queue._3412_] {spare_g05_aoi22_1 B1 spare_g05_aoi22_1 B2}
eco_connect [eco_net u_queue._1898_] {spare_g05_oai22_1 A1 spare_g05_oai22_1 A2}
eco_connect [eco_net u_queue._1890_] {spare_g05_oai22_1 B1 spare_g05_nand2_1 B}
eco_connect [eco_net _0041_] {spare_g05_nand2_1 A}

foreach name {spare_g05_inv_1 spare_g05_aoi22_1 spare_g05_oai22_1 spare_g05_nand2_1} {
  [$block findInst $name] setDoNotTouch 1
}
