yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out build/synth
set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}

# kit cells, pads and srams as black boxes
read_liberty -lib $liberty
read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty -lib $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_slang --keep-hierarchy --ignore-assertions --top gunnel_rc -G NUM_LANES=$::env(NUM_LANES) {*}$::env(RTL_FILES)
hierarchy -check -top gunnel_rc

# supply pads drive nothing
setattr -set keep 1 t:sg13g2_IOPad*

synth -top gunnel_rc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top gunnel_rc -run fine:check
chformal -remove
delete t:\$print

# name each flop after its register, so that equivalence pairs them
splitnets
yosys rename -wire t:*DFF*
opt -purge

# cells that neither synthesis nor repair may pick
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

# map for delay against the 5.5 ns logic budget of a core path less 0.5 ns of wire, not the whole period:
# with the period as its target, abc trades the adders' carry trees back to ripple chains that fit
# before placement and miss after it; the buffers abc adds are removed at the floorplan
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use -constr $constraints -D 5000
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# cells per unit, before flattening
tee -q -o $out/cells_by_unit.json stat -hierarchy -json -liberty $liberty
package require json
set file [open $out/cells_by_unit.json]
set modules [dict get [json::json2dict [read $file]] modules]
close $file
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-18s %-34s %8s %12s" unit instance cells area_um2]
dict for {name figures} $modules {
    if {[regexp {^\\(\w+)\$gunnel_rc\.(u_core(?:\.\w+)?)$} $name -> unit instance]} {
        puts $report [format "%-18s %-34s %8d %12.0f" $unit $instance [dict get $figures num_cells count] [dict get $figures num_cells area]]
    }
}
close $report

flatten
opt_clean -purge
splitnets
tee -o $out/check.txt check -assert -mapped
tee -q -o $out/cells.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/gunnel_rc.v
