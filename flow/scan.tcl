source flow/liberty.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

read_verilog build/synth/gunnel_rc.v
link_design gunnel_rc

# every flop takes its scan twin before anything joins the supply nets: on this kit scan_replace crashes after that
set_dft_config -max_chains 8
scan_replace

write_db build/scan/gunnel_rc.odb
