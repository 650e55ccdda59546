set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner a session: with several loaded, a timing model's clock-to-output mixes them
set files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $files $corner] stdcell io suffix
read_liberty $platform/lib/$stdcell.lib
read_liberty $platform/lib/$io.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$suffix.lib
}
read_db build/final/gunnel_rc.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# the extraction that sign-off judges at this corner: the kit's rules, the technology's cut resistances,
# which the extractor takes only from the layers, and the capacitance scaled by 1.12 at the slow corner
# and by 0.88 at the fast one; the timing model is written on the scaled SPEF read back
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef build/views/gunnel_rc_$corner.raw.spef
set channel [open build/views/gunnel_rc_$corner.raw.spef]
set text [read $channel]
close $channel
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set channel [open build/views/gunnel_rc_$corner.spef w]
puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $channel
file delete build/views/gunnel_rc_$corner.raw.spef
read_spef build/views/gunnel_rc_$corner.spef
write_timing_model -library_name gunnel_rc_$corner build/views/gunnel_rc_$corner.lib

# the corner-free views once
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers build/views/gunnel_rc.lef
    write_verilog build/views/gunnel_rc.v
    write_sdc build/views/gunnel_rc_func.sdc
}
