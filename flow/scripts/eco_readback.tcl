# The spliced DEF of the frame-check ECO as a database

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
