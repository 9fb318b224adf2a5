# ASAP7 kit settings

# Platform files
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl

# Threshold flavors, the first gives flops and clock buffers
set vt_flavors {R L}
set cell_lefs {}
set slow_libs {}
set fast_libs {}
set typical_libs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib.gz
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${stamp}.lib.gz
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${stamp}.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
  lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

# Rows and taps
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Cells kept out of synthesis and repair
# Plain flops without a scan twin, scan flops, latches and clock gates are barred, so that every
# register maps to a DFFHQN that the scan step can swap; the small xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Scan cells
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_buffer_cell BUFx4_ASAP7_75t_R

# Memory macro, typical view only
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $platform_dir/lib/NLDM/fakeram_256x128.lib

# Supply nets
set power_net VDD
set ground_net VSS

# Clock gate pins, clock in and clock out
set clock_gate_pins {CLK GCLK}

# Spare cluster, by cell and master
# The register is the chains' own scan flop and the buffer drives a long wire; every gate is the
# smallest of its kind, so that the clusters stay within their share of the area.
set spare_cells {
  sffa SDFHx1_ASAP7_75t_R
  sffb SDFHx1_ASAP7_75t_R
  inva INVx1_ASAP7_75t_R
  invb INVx1_ASAP7_75t_R
  invc INVx1_ASAP7_75t_R
  invd INVx1_ASAP7_75t_R
  nand2a NAND2xp5_ASAP7_75t_R
  nand2b NAND2xp5_ASAP7_75t_R
  nor2a NOR2xp33_ASAP7_75t_R
  nor2b NOR2xp33_ASAP7_75t_R
  nand3 NAND3xp33_ASAP7_75t_R
  nor3 NOR3xp33_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  aoi21 AOI21xp5_ASAP7_75t_R
  oai21 OAI21xp5_ASAP7_75t_R
  xor2 XOR2xp5_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set spare_tie_key tielo
