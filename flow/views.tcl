# Hand-off views of the final layout, one kind a session (VIEW)

source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEWS_OUT)
set top trough_cpc
set ::clock_tree_built 1
set work [file join $views logs]
file mkdir $views $work

# Port, pin and clock objects are written by name, everything else as given.
proc object_names {words} {
    lmap word $words {
        lmap item $word {
            if {[regexp {^_[0-9a-f]+_p_(Port|Pin|Clock)$} $item -> kind]} {
                expr {$kind eq "Clock" ? [get_name $item] : [get_full_name $item]}
            } else {
                set item
            }
        }
    }
}

# one line a clock or port-delay command, as the mode's own SDC gives it
proc note_source_command {channel command op} {
    puts $channel [join [concat [lindex $command 0] [object_names [lrange $command 1 end]]] "\t"]
}

switch $::env(VIEW) {
    abstract {
        read_stage final
        read_constraints
        write_abstract_lef [file join $work $top.raw.lef]
        write_verilog -remove_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} \
            [file join $views $top.v]
    }

    model {
        # One corner a session: with several loaded, a model takes the slow
        # clock-to-output at the fast corner too, which hides hold at the top.
        set corner $::env(CORNER)
        read_stage final $corner
        set ::cpc_timing_model 1
        read_constraints
        read_spef [file join $out_dir final.spef]
        write_timing_model -library_name ${top}_$corner -cell_name $top [file join $views ${top}_$corner.lib]
    }

    sdc {
        # The port budgets take their reference register from the extracted
        # clock arrivals, so the SPEF is read before the constraints, as the
        # sign-off run reads it at SS.
        set mode $::env(MODE)
        read_stage final
        read_spef [file join $out_dir final.spef]

        set source [open [file join $work sdc_$mode.source.tsv] w]
        set traced {create_clock create_generated_clock set_input_delay set_output_delay set_propagated_clock}
        foreach command $traced {
            trace add execution $command enter [list note_source_command $source]
        }
        read_constraints
        foreach command $traced {
            trace remove execution $command enter [list note_source_command $source]
        }
        close $source

        write_sdc [file join $views ${top}_$mode.sdc]
    }

    sdc_readback {
        set mode $::env(MODE)
        read_stage final
        with_output_to_variable messages { read_sdc [file join $views ${top}_$mode.sdc] }
        set log [open [file join $work sdc_$mode.readback.log] w]
        puts -nonewline $log $messages
        close $log
        write_sdc [file join $work sdc_$mode.readback.sdc]
    }

    default {
        error "views.tcl: unknown VIEW $::env(VIEW)"
    }
}
