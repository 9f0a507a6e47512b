foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DB)
