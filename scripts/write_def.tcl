# Writes the DEF of a database: env DB=FILE.odb OUT=FILE.def openroad -no_init -no_splash -exit scripts/write_def.tcl
foreach name {DB OUT} {
    if {![info exists ::env($name)]} {
        error "write_def.tcl: $name is not set"
    }
}
read_db $::env(DB)
write_def $::env(OUT)
