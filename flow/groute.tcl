# Global route of a placed level, to judge track supply from the congestion map
source flow/common.tcl

read_db $out/place.odb
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)

global_route -allow_congestion -congestion_report_file $out/congestion.rpt -guide_file $out/groute.guide -verbose
write_db $out/groute.odb
