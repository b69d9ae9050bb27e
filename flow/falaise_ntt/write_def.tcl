# PLACED DEF
# For the scripts and viewers that read DEF, since only the router reads its
# own database.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(STAGE_DB)
write_def $::env(DEF_OUT)
