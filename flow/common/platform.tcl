# ASAP7 platform: files, cells and grids shared by synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
}

# Threshold flavours, LVT first: the first library read gives flops and clock buffers
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc platform_libs {corner} {
  global platform_dir vt_flavours vt_names
  set libs {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    set dir $platform_dir/lib/NLDM
    lappend libs $dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $libs
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set klayout_tech $platform_dir/KLayout/asap7.lyt
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_file $platform_dir/openRoad/make_tracks.tcl

# Rows and grids
set site asap7sc7p5t
set row_height 0.27
set m3_pitch 0.036
set m3_offset 0.009
set m5_pitch 0.048
set m5_offset 0.012

# Physical cells
set tap_cell TAPCELL_ASAP7_75t_L
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set port_buffer_cell BUFx2_ASAP7_75t_L
set scan_gate_cell AND2x2_ASAP7_75t_L

# Cells barred everywhere. The tiny x1p and xp cells are left out to ease
# routing, as the platform does. Flops without a scan twin are barred so that
# every register can become a scan flop, and flops come in LVT only. Latches
# and the asynchronous flop have no place in this design.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  ICG*
}

# Hold repair takes RVT buffers and the RVT delay cells alone
set hold_barred_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
set hold_delay_cells {HB*xp67_ASAP7_75t_R}

# Synthesis also keeps off the scan flops: the layout swaps them in by script.
set synth_dont_use_cells [concat $dont_use_cells {SDF*}]

# Plain flop to scan twin, by drive strength; the twin has SE and SI and the
# same QN, so the swap keeps D, CLK and QN on their nets.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Scan flops of another threshold flavour, as a build's settings may name: the scan
# twins become that flavour's, which the barred cells then let through in place of
# LVT. Synthesis keeps its LVT plain flops; the floorplan swaps them.
proc use_flop_flavour {vt} {
  global scan_twins dont_use_cells
  if {$vt eq "L"} {
    return
  }
  set twins {}
  foreach {plain scan} $scan_twins {
    lappend twins $plain [regsub {_L$} $scan _$vt]
  }
  set scan_twins $twins
  set barred {}
  foreach pattern $dont_use_cells {
    if {$pattern eq "SDF*_ASAP7_75t_$vt"} {
      set pattern SDF*_ASAP7_75t_L
    }
    lappend barred $pattern
  }
  set dont_use_cells $barred
}

# A cell of the kit in another threshold flavour: BUFx4_ASAP7_75t_L and R give
# BUFx4_ASAP7_75t_R
proc cell_flavour {cell vt} {
  return [regsub {_(L|R|SL)$} $cell _$vt]
}
