# Layout settings shared by the stage scripts

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Release of the layout. Release 1.0 (and ECO 1 on it, release 1.1), release 2.0, the second
# layout of release 1.1's design, release 3.0, the derivative on its own outline, and release 3.1,
# its repair on the same outline, run the same stage scripts, and differ only in the settings below.
set layout_release [setting LAYOUT_RELEASE 1.0]
set release_settings {
  1.0 {
    pin_plan regions
    spare_pitch 0
    m5_width 0.12
    m5_pitch 2.16
    m5_offset 0.54
    m6_width 0.416
    m6_pitch 4.32
    m6_offset 0.81
    m6_row_pairs 0
    tap_m5_pitch 0
    m7_fed_straps 1
    tap_centres middle
    obs_banks side
    obs_upper_centre 0
    eco_setup_margin 0
    core_rows 458
    core_sites 8215
    die_area_max 57387
    feed_rows {5.0 45.0 85.0 125.0}
    region_bounds {}
    obs_pair_x {}
    spare_types_file flow/spare_types.tcl
    chain_order strips
    hold_missed_only 0
    place_keep_buffers 1
    obs_lower u_obs_ram_0
  }
  2.0 {
    pin_plan ordered
    spare_pitch 30.0
    m5_width 0.216
    m5_pitch 2.16
    m5_offset 0.54
    m6_width 0.416
    m6_pitch 4.32
    m6_offset 0.81
    m6_row_pairs 0
    tap_m5_pitch 0
    m7_fed_straps 3
    tap_centres {45.0 85.0 45.0}
    obs_banks stacked
    obs_upper_centre 85.0
    eco_setup_margin 10
    core_rows 458
    core_sites 8215
    die_area_max 57387
    feed_rows {5.0 45.0 85.0 125.0}
    region_bounds {}
    obs_pair_x {}
    spare_types_file flow/spare_types.tcl
    chain_order strips
    hold_missed_only 0
    place_keep_buffers 1
    obs_lower u_obs_ram_0
  }
  3.0 {
    pin_plan ordered
    spare_pitch 30.0
    m5_width 0.216
    m5_pitch 2.16
    m5_offset 0.54
    m6_width 0.416
    m6_pitch 4.32
    m6_offset 0.81
    m6_row_pairs 0
    tap_m5_pitch 0
    m7_fed_straps 3
    tap_centres {62.0 22.0 62.0}
    obs_banks stacked
    obs_upper_centre 67.4
    eco_setup_margin 10
    core_rows 443
    core_sites 7953
    die_area_max 53759
    feed_rows {22.0 62.0 102.0}
    region_bounds {80.0 286.0}
    obs_pair_x 372.5
    spare_types_file flow/spare_types_v3.tcl
    chain_order gate_runs
    hold_missed_only 1
    place_keep_buffers 0
    obs_lower u_obs_ram_1
  }
  3.1 {
    pin_plan ordered
    spare_pitch 30.0
    m5_width 0.216
    m5_pitch 3.36
    m5_offset clear
    m6_width 0.544
    m6_pitch 0
    m6_offset 0
    m6_row_pairs 7
    tap_m5_pitch 2.16
    m7_fed_straps 3
    tap_centres {62.0 22.0 62.0}
    obs_banks stacked
    obs_upper_centre 67.4
    eco_setup_margin 10
    core_rows 443
    core_sites 7953
    die_area_max 53759
    feed_rows {22.0 62.0 102.0}
    region_bounds {80.0 286.0}
    obs_pair_x 372.5
    spare_types_file flow/spare_types_v3.tcl
    chain_order gate_runs
    hold_missed_only 1
    place_keep_buffers 0
    obs_lower u_obs_ram_1
  }
}
if {![dict exists $release_settings $layout_release]} {
  error "LAYOUT_RELEASE is $layout_release, not one of [dict keys $release_settings]"
}
# pin_plan: regions puts each interface in its region in the pin placer's own order; ordered
#   places every bus in index order with flow/pins.tcl.
# spare_pitch: spare cell groups for metal-only ECOs on a grid of this pitch in um, placed by
#   flow/spares.tcl after the first global placement; 0 places none.
# m5_width, m5_pitch, m5_offset: width of the M5 straps and pitch of each net's, in um, and the
#   centre of the first (VSS) strap from the core's west edge, or clear for the offset on the M5
#   tracks that straddles the fewest row ends beside macros (flow/grid.tcl); release 3.1's straps
#   are centred on tracks, so that a 0.216 um strap takes 7 or 8 of them
# m6_width, m6_pitch, m6_offset: the same for M6 from the core's south edge, with VDD half a
#   pitch after VSS, when m6_row_pairs is 0
# m6_row_pairs: M6 straps in VSS and VDD pairs 0.64 um apart, this many pairs every 40 um and
#   one pair on each feed row; 0 for the evenly spread straps above
# tap_m5_pitch: pitch of each net's 0.216 um M5 straps in the tap tables' own grid, or 0 for
#   tap tables on the core's M5 straps like the other macros
# m7_fed_straps: straps in each fed M7 strap of a net, the bundle that takes the feed point
# tap_centres: y in um of the centres of the three tap tables, or middle for release 1.0's stack
# obs_banks: observation banks side by side about their pin channel, or stacked on the last
#   fed strap pair, obs_lower on the south edge and the other centred at obs_upper_centre um
# eco_setup_margin: setup margin in ps of the repairs on the routed layout
# core_rows, core_sites: the outline fixed at the release's RTL freeze (specification, Floorplan)
# die_area_max: the die area that the release's limits allow, in um2
# feed_rows: y in um of the rows of M7 feed points
# region_bounds: x in um where the west region ends and the east one starts, or empty for the
#   regions scaled from a 392 um core
# obs_pair_x: x in um of the fed strap pair that the stacked observation banks are centred on, or
#   empty for the banks against the east pin channel
# spare_types_file: the spare types, their counts in a group and the count that ECOs need
# chain_order: strips runs each chain down and up its strip; gate_runs does the same for the
#   flops of one clock gate at a time, so that fewer neighbours hang on different gate trees
# hold_missed_only: 1 repairs hold only at ends under the margin, 0 also pads ends above it
# place_keep_buffers: 0 leaves buffering to the repair stage, 1 keeps the timing-driven
#   placement's own buffers
# A trial may override one of them from the environment, by its name in capitals.
dict for {name value} [dict get $release_settings $layout_release] {
  set $name [setting [string toupper $name] $value]
}

# Inputs and checkpoints
set design_name dolerite_dpd
set flow_dir [setting FLOW_DIR build/flow]
set stack_dir [setting STACK_DIR build/stack]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist_file [setting NETLIST $flow_dir/1_synth.v]
set sdc_file [setting SDC_FILE sdc/func.sdc]
set report_dir $flow_dir/reports
file mkdir $flow_dir $report_dir

# Seven-layer stack
set tech_lef [setting TECH_LEF $stack_dir/asap7_tech_1x_201209.lef]
set tracks_tcl [setting MAKE_TRACKS $stack_dir/make_tracks.tcl]
set layer_rc_tcl [setting SET_RC_TCL $stack_dir/setRC.tcl]
set rcx_rules [setting RCX_RULES $stack_dir/rcx_patterns.rules]
set min_routing_layer M2
set max_routing_layer M7
set clock_layer M5

# Cells and macros
set vt_tags {L R SL}
set cell_lefs [lmap vt $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/ $macro .lef }]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* FAx1_ASAP7*}

# Slow corner, used for repair
proc slow_libraries {} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# Floorplan: the outline is fixed in rows and sites at each release's RTL freeze. Release 1.0's
# 458 rows of 0.27 um and 8,215 sites of 0.054 um give a core of 443.61 x 123.66 um; with 2.16 um
# on every side the die is 447.93 x 127.98 um, 3.500:1 and 57,326 um2, and the synthesized cells
# and macros fill 50.0% of the core. Release 2.0 keeps it. Release 3.0's is derived in the
# specification (Floorplan).
set row_height 0.27
set site_width 0.054
set core_margin 2.16
set die_aspect 3.5
set die_aspect_band 0.01
set core_utilization 0.50
set core_utilization_band 0.005
# Stacked macros step by whole multiples of 8 rows
set outline_step 2.16
set macro_halo 1.08
set pin_channel 10.0

# Power grid
set feed_pitch 40.0
set feed_origin_x 10.0

# Placement
set place_density 0.62
set thread_count [setting FLOW_THREADS 8]

# Scan
set scan_chain_count 32
set scan_chain_length 500

# Stage checkpoints
proc open_stage {stage} {
  foreach lib [slow_libraries] {
    read_liberty $lib
  }
  read_db $::flow_dir/$stage.odb
  set_thread_count $::thread_count
  return [ord::get_db_block]
}

proc save_stage {stage {with_def 0}} {
  write_db $::flow_dir/$stage.odb
  if {$with_def} {
    write_def $::flow_dir/$stage.def
  }
}

# Timing at the slow corner with the stack's wire values
proc load_timing {} {
  read_sdc $::sdc_file
  source $::layer_rc_tcl
  set_wire_rc -clock -layer $::clock_layer
  set_dont_use $::dont_use_cells
}
