# =============================================================================
# common.tcl  -  Libraries, constraints and stage databases
# =============================================================================

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir    [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# Signal and clock routing stays on M1 to M7; M8 and M9 carry only supplies
set signal_layers M2-M7
set clock_layers  M4-M7

# Cells kept out of synthesis and repair; flops are swapped to SDFH by script
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Slow corner Liberty of every Vt and the macros
proc read_slow_libraries {} {
    global library_dir platform_dir
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
        }
    }
    read_liberty $library_dir/fakeram7_128x64.lib
    read_liberty $library_dir/fakeram_256x128.lib
}

# Slow and fast corners, for setup and hold repair from the tree onwards
proc read_corner_libraries {} {
    global library_dir
    define_corners slow fast
    foreach {corner kind} {slow SS fast FF} {
        foreach vt {LVT SLVT RVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                read_liberty -corner $corner [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_*.lib*] 0]
            }
        }
        read_liberty -corner $corner $library_dir/fakeram7_128x64.lib
        read_liberty -corner $corner $library_dir/fakeram_256x128.lib
    }
}

proc open_stage_corners {stage} {
    global build_dir
    read_corner_libraries
    read_db $build_dir/$stage.odb
}

proc open_stage {stage} {
    global build_dir
    read_slow_libraries
    read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

# Constraints of a mode, parasitic estimates and the cells left to repair
proc read_mode_constraints {mode} {
    global project_dir platform_dir dont_use_cells
    read_sdc $project_dir/constraints/$mode.sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
}

proc read_functional_constraints {} {
    read_mode_constraints func
}

# Clock source port of a register or clock gate pin, through gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
