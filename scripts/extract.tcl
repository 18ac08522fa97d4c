# Parasitics of a routed level from its DEF: openroad -exit scripts/extract.tcl, with LEFS, DEF, VIA_OHMS, RULES
# and SPEF in the environment

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# The technology LEF gives the cut layers no resistance, so they take the platform's figures.
foreach {layer ohms} $::env(VIA_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
