source [file join [file dirname [info script]] common.tcl]

load_stage 03_pins

set block [ord::get_db_block]
set geometry [block_geometry]
set slots [dict get $geometry slots]

# ROLES
set placed [dict create]
foreach inst [find_macros] {
    set name [$inst getName]
    set role [macro_role $name]
    if {$role eq "" || ![dict exists $macro_slots $role]} {
        error "macro $name has no known role"
    }
    if {[dict exists $placed $role]} {
        error "macros [dict get $placed $role] and $name both take the role $role"
    }
    dict set placed $role $name
}
foreach role [dict keys $macro_slots] {
    if {![dict exists $placed $role]} {
        error "no macro takes the role $role"
    }
}

# PLACEMENT
# Pins are on the macro's west edge in R0 and on its east edge in MY. The macro is then moved along
# y by less than a track, so that its pins sit on the M4 tracks that reach them.
proc align_pins {inst} {
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro [$inst getName] is not upright"
    }
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    lassign [$inst getLocation] x y
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set shift [expr {[nearest_track M4 y $centre] - $centre}]

    # A macro on the core's south edge may only move up.
    set block [ord::get_db_block]
    if {$y + $shift < [[$block getCoreArea] yMin]} {
        set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
        foreach track [$tracks getGridY] {
            if {$track >= $centre} {
                set shift [expr {$track - $centre}]
                break
            }
        }
    }
    incr y $shift
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
        -orientation [$inst getOrient] -exact
}

set halo [database_units $macro_halo]
file mkdir [stage_dir 04_macros]
set table [open [file join [stage_dir 04_macros] macros.tsv] w]
puts $table "role\tslot\torientation\tx_um\ty_um\tinstance"
dict for {role name} $placed {
    set slot [dict get $macro_slots $role]
    lassign [dict get $slots $slot] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    align_pins $inst
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set bounds [$inst getBBox]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $role $slot [$inst getOrient] \
        [microns [$bounds xMin]] [microns [$bounds yMin]] $name]
}
close $table

# TAPS
# Rows are cut around the halos, and every row piece gets end caps and taps.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

finish_stage 04_macros
