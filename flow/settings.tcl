# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set macro_lefs [lmap macro $macro_masters { file join $platform lef $macro.lef }]
set site asap7sc7p5t

# Slow corner only until the clock tree is built. LVT comes first and SLVT is
# there for repair. Only the RVT buffers are read, for the port drivers that
# the SDC names, and they are barred: with all of RVT free, repair swapped
# thousands of cells to it and left some on failing paths.
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
foreach macro $macro_masters { lappend slow_libs $platform/lib/NLDM/$macro.lib }

# The fast corner joins from the clock tree on, for hold. The macros have one
# typical view, which serves both corners under the SDC's wider derate.
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}
lappend fast_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*]
foreach macro $macro_masters { lappend fast_libs $platform/lib/NLDM/$macro.lib }

set dont_use_cells {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  *_ASAP7_75t_R
}

# FLOORPLAN
# Outline and column sizes are derived in the floorplan notes. The core is a
# whole number of sites (0.054 um) and rows (0.27 um), with no margin to the die.
set core_sites 6385                      ;# 344.790 um
set core_rows 851                        ;# 229.770 um
set column_height 168.0                  ;# macro height of a column: two 256x128, or one and two 256x64
set macro_stack_gap 0.288                ;# six M4 tracks between stacked macros, clear of their edge pins
set fence_width 99.198                   ;# fence unit, west of lane 0, 1,837 sites
set ack_width 22.0                       ;# ack logic between the west pins and the table column
set macro_halo 2.16                      ;# rows kept clear around every macro
set edge_clearance 14.0                  ;# least gap between a macro and a core edge it does not touch

# PINS
set pin_hor_layer M4
set pin_ver_layer M3
set west_pin_span {40 130}               ;# ack inputs and credit return, y in um
set east_pin_span {172 227}              ;# wake-ups and write-through, y in um, on the band
set pin_corner_clearance 5.0             ;# um kept free of pins at each end of an edge

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544                       ;# the widest M7 that the technology allows
set m7_pitch 5.4
# M8 and M9 carry the top grid. Each rail has a strap every 12.5 um on M8
# and every 50 um on M9, where the bumps land. The first sign-off of the
# routed block read a 20% drop with M7 straps every 21.6 um and 1.6 um M8
# and M9 straps every 50 um, most of it along M7 and M8.
set m8_width 2.0                         ;# the widest M8 that the technology allows
set m8_pitch 12.5
set m9_width 4.0
set m9_pitch 50.0

# ROUTING
set min_signal_layer M2
set max_signal_layer M7

# PLACEMENT
set place_density 0.55
set scan_chains 16
set scan_cfg_chain 15
set scan_buffer BUFx4_ASAP7_75t_L
set scan_max_fanout 24
set scan_gate AND2x2_ASAP7_75t_L
set scan_flops {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# CLOCK TREE
# Leaf clusters stay small and their drivers at 70% of their load limit, so
# that flops added later can join a leaf without a new buffer. The SRAM
# clock pins join the register tree one level above its leaves, which lands
# them about 40 ps ahead of the registers.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_leaf_size 20
set clock_leaf_diameter 40
set clock_leaf_load 0.7
set macro_clock_terms {clk rclk wclk}
set macro_clock_advance 40.0             ;# ps ahead of the mean register arrival
set macro_clock_reach 150.0              ;# um from an SRAM clock buffer to its tree net's driver
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clock_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_wire 0.3                 ;# ps per um, first estimate
set macro_clock_stage 20.0               ;# ps through the SRAM's clock buffer, first estimate
# Each SRAM clock buffer is fed through a tap buffer that stands at
# the driver of its tree net. Hung on the tree nets directly, the buffers and
# their wires of up to 80 um slowed the registers below those nets and
# spread the register arrivals from 20 to 54 ps.
set macro_clock_tap BUFx6f_ASAP7_75t_L
set macro_clock_tap_stage 12.0           ;# ps through the tap buffer, first estimate
set macro_clock_rounds 4                 ;# rounds of choosing each SRAM buffer's tree net

# REPAIR
set hold_margin 4.0                      ;# ps kept at both corners
# Routing and extraction took 5 to 10 ps from the repaired setup slack, so
# repair aims 15 ps above the bar and the recovery keeps the same floor.
set setup_margin 15.0                    ;# ps kept at the slow corner
# SLVT is left to setup repair. Design and hold repair keep to LVT, and hold
# repair may also use the delay cells, which the bar on *xp* cells keeps out
# of every other step.
set slvt_cells {*_ASAP7_75t_SL}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# After each repair SLVT cells go back to LVT where their setup slack stays
# above the floor, and the budget holds the share well under the 25% limit.
set slvt_floor 15.0                      ;# ps of setup slack kept by every cell put back to LVT
set slvt_budget 0.20                     ;# share of the standard cells

# ROUTE
set route_adjustment 0.3                 ;# share of each layer's tracks held back in global routing
