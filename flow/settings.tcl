# TECHNOLOGY
set top_module citadelle_ldpc
set macro_master fakeram_256x64
set withdrawn_macro fakeram_256x128
set site_name asap7sc7p5t
set cell_flavours {R L SL}                       ;# LEF suffixes of RVT, LVT and SLVT
set timing_libraries {RVT LVT SLVT}
set timing_corner SS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* CKINVDC*}

# OUTLINE
# One netlist is laid out in two outlines, chosen by LAYOUT_OUTLINE: the L (l), a box with the
# north-east corner notched for the neighbouring block, and the rectangle (rectangle), the slot of a
# top that places four engines side by side. The stages read the outline's settings below and find
# every object by query, so both outlines run the same scripts.
if {[info exists ::env(LAYOUT_OUTLINE)] && $::env(LAYOUT_OUTLINE) ne ""} {
    set outline_name $::env(LAYOUT_OUTLINE)
} else {
    set outline_name l
}
if {$outline_name ni {l rectangle}} {
    error "LAYOUT_OUTLINE is l or rectangle, not $outline_name"
}

# FLOORPLAN
# The L's outline is frozen with the RTL at the size derived from the first complete netlist (50% of
# the free area); its size follows from the netlist unless die_size gives width and height in um.
# The rectangle's die is the top's slot, which the die takes snapped down to the site and row grid.
set core_margin 1.08
set starting_utilisation 0.50                    ;# cells over core less macros and halos
set utilisation_tolerance 0.02
set macro_halo 2.0
set macro_spacing 10.0                           ;# between facing macros, for hold buffers
set port_keepout 10.0
set hub_south_clearance 30.0                     ;# room for the output unit under the hub

# PINS
set pin_pitch 0.4
set pin_edge_margin 5.0
set pin_group_gap 2.0
set horizontal_pin_layers {M4 M6}                ;# west edge and notch wall
set pin_end_keep_out 0.05                        ;# um, beyond the end-of-line keep-out of M4 and M6
set vertical_pin_layers {M5 M7}                  ;# south and north edges

if {$outline_name eq "l"} {
    set die_size {222.32 185.49}
    set die_snap up
    set aspect_ratio 1.2
    set notch_width_share 0.35
    set notch_height_share 0.40
    set hub_channel 24.0

    # Each pin group's edge. The LLR stream faces the neighbouring block across the notch wall.
    set pin_sides {decoded south clock south test west register west llr wall}

    # Each macro is found by its master and its place in the hierarchy, then given its slot.
    set macro_slots {
        posterior_bank0_lo hub_north_west
        posterior_bank0_hi hub_north_east
        posterior_bank1_lo hub_south_west
        posterior_bank1_hi hub_south_east
        fifo_ping_lo       north_west
        fifo_pong_lo       north_east
        records_even_lo    west_upper
        records_odd_lo     west_lower
        fifo_ping_hi       east_upper
        fifo_pong_hi       east_lower
        records_even_hi    south_west
        records_odd_hi     south_east
    }
    set spare_register_anchors {{9.0 21.0} {9.0 29.0}}  ;# register file of release 2.1, for reg_clk changes
} else {
    set die_size {234.0 156.0}
    set die_snap down
    set hub_channel 24.0                             ;# at least 22 um: column select, bypass, rotators, write register

    # The LLR stream on the north edge over the loader, the decoded stream and the clock on the
    # south edge, the register port and the test pins on the west edge.
    set pin_sides {decoded south clock south test west register west llr north}

    # Mirrored about the north-south centre line: the posterior hub in the centre column, lanes 0 to
    # 63 with the lo SRAMs in the west half, lanes 64 to 127 with the hi ones in the east half, each
    # half's four along its north and south edges with pins towards the hub.
    set macro_slots {
        posterior_bank0_lo hub_north_west
        posterior_bank0_hi hub_north_east
        posterior_bank1_lo hub_south_west
        posterior_bank1_hi hub_south_east
        fifo_ping_lo       west_north_outer
        fifo_pong_lo       west_north_inner
        records_even_lo    west_south_outer
        records_odd_lo     west_south_inner
        fifo_ping_hi       east_north_outer
        fifo_pong_hi       east_north_inner
        records_even_hi    east_south_outer
        records_odd_hi     east_south_inner
    }
    set spare_register_anchors {}                    ;# set from the register pins by the spare stage
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
set power_pin_layer M9
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.300}              ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.256 10.8 1.0}
set strap_m8 {1.6 1.0 21.6 2.0}
set strap_m9 {1.6 1.0 21.6 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set resistance_m8 8.4e-3
set resistance_m9 8.9e-3

# SCAN
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s
set scan_excluded_flops {*first_stage* *second_stage* *third_stage* *fourth_stage*}
set core_clock_port clk
set register_clock_port reg_clk
set core_chains 16
set register_chains 1
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.60
set setup_margin 0.0
# Setup repair behind the clock tree keeps this margin (ps at SS). Release 2.2 lost 23.8 ps on the
# dec_tready paths to sizing and buffering there, on paths that already met 0 ps.
set tree_setup_margin 24.0

# CORNERS
# From the clock tree on, setup is repaired at SS and hold at FF in one session.
set timing_corners {slow SS fast FF}
# SLVT is kept out of repairs, so that it stays well under its share of the cells.
set repair_dont_use {*_ASAP7_75t_SL}

# SPARE CELLS
# Modules of spare gates and flops for metal-only changes. The lo group's inputs are held by the
# module's TIELO, the hi group's by its TIEHI. A module takes one row, or two with the lo group below.
set spare_instances spare_*
set spare_modules 60
set spare_flavour R
set spare_lo_group {dff0 SDFHx1 inv0 INVx1 nor0 NOR2x1 tielo TIELOx1 xor XOR2x1 buf BUFx4 nor1 NOR2x1 inv1 INVx1 dff1 SDFHx1}
set spare_hi_group {nand0 NAND2x1 aoi22 AOI22x1 tiehi TIEHIx1 oai22 OAI22x1 ao22 AO22x1 nand1 NAND2x1}
set spare_cell_gap 1                             ;# sites between cells, for pin access
set spare_pin_keep_out 5.0                       ;# um around each edge's pins, for port buffers
set spare_search 6.0                             ;# um around a target for a free place

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 20                            ;# ps
set clock_cluster_diameter 50                    ;# um, about 4 ps of M5 wire at SS
set clock_max_slew 70                            ;# ps at SS, for 60 ps at TT
set clock_trunk_rule clock_trunk                 ;# double spacing
set hold_margin 10                               ;# ps at FF
set hold_setup_reserve 30                        ;# ps of setup that hold repair keeps on placement

# ROUTING
set global_route_adjustment 0.1
set drc_iterations 64

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
