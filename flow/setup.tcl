# Libraries, design and constraints shared by the stages

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_timing_libraries
}

# Placement times the slow corner alone. From the clock tree on, a stage
# loads the slow and the fast corner, for setup and hold in one session.
proc read_timing_libraries {{corners SS}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib $::env(LIBS_$corner) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc read_stage {name {corners SS}} {
    read_timing_libraries $corners
    read_db [file join $::out_dir $name.odb]
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_layers
    }

    # The tiny and HB cells crowd the pins, and the scan flops, flops
    # without a scan twin and clock gates are placed only on purpose.
    set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFFHQx4_* DFFLQ* ICG*}]

    # settings of the place and route tool, if it has any
    if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
        source $::env(FLOW_HOOK)
    }
}

# routing layers, once the floorplan has tracks
proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
    write_db [file join $::out_dir $name.odb]
    write_def [file join $::out_dir $name.def]
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Clean instance names: a flat netlist escapes the brackets of its paths.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# whether an instance lies under a unit's instance path
proc in_unit {name path} {
    expr {[string first $path. $name] == 0 || [string first $path/ $name] == 0}
}

# options that the tool's own settings add to a command, if any
proc tool_options {command} {
    if {[info exists ::flow_options($command)]} {
        return $::flow_options($command)
    }
    return {}
}
