# DEF of a stage's database, for the readings that take DEF: DEF_ODB in, DEF_OUT out
foreach name {DEF_ODB DEF_OUT} {
    if {![info exists ::env($name)]} { puts "write_def: FAIL: $name is not set"; exit 1 }
}
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
