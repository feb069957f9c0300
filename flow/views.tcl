# Abstract and slow-corner timing view of a placed partition, for the top's placement
source flow/common.tcl

read_db $out/place.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# The view's arcs must not carry the port drivers, which the top supplies itself
set_drive 0 [all_inputs]
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_timing_model -library_name ${level}_ss $out/$level.lib
