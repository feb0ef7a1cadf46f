# EXTRACTION WITH VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the router's own extraction, which reads
# none either, counted the departure lane to pipe 7 (26 repeaters, each with via stacks up to M7) 13.6 ps
# faster than sign-off. This extraction gives every cut the kit's resistance, in ohms a cut as the
# platform's RC settings state it, and reads the layout as DEF, as sign-off does.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
