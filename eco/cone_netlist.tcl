# =============================================================================
# cone_netlist.tcl  -  Flat netlist of cells for the cone search
# =============================================================================

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -lib [lindex [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty -lib $platform/fakeram7_128x64.lib
read_liberty -lib $platform/fakeram_256x128.lib

read_verilog $::env(NETLIST)
hierarchy -top torne_sas
setattr -mod -unset keep_hierarchy
flatten -separator /
write_json $::env(NETLIST_JSON)
