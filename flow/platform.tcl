source [file join [file dirname [info script]] settings.tcl]
lassign $argv source_dir destination
set withdrawn $withdrawn_macro
if {$source_dir eq "" || $destination eq ""} {
    puts stderr "usage: tclsh flow/platform.tcl SOURCE_PLATFORM DESTINATION"
    exit 2
}
if {![file isdirectory $source_dir]} {
    puts stderr "platform.tcl: no platform at $source_dir"
    exit 1
}

proc tree_files {dir} {
    set files {}
    foreach path [glob -nocomplain -directory $dir *] {
        if {[file isdirectory $path] && [file type $path] ne "link"} {
            lappend files {*}[tree_files $path]
        } else {
            lappend files $path
        }
    }
    return $files
}

proc file_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

# COPY
file delete -force $destination
file mkdir [file dirname $destination]
file copy $source_dir $destination

# VIEWS OF THE WITHDRAWN MACRO
set removed {}
foreach path [tree_files $destination] {
    if {[string first $withdrawn [file tail $path]] >= 0} {
        file delete $path
        lappend removed [file tail $path]
    }
}

# LISTS THAT NAME IT
# Every word naming the withdrawn macro is taken out of text files; a line left empty goes too.
set edited {}
foreach path [tree_files $destination] {
    if {[file type $path] eq "link" || [string match *.gz $path] || [string match *.gds $path]} {
        continue
    }
    set text [file_text $path]
    if {[string first $withdrawn $text] < 0} {
        continue
    }
    set lines {}
    foreach line [split $text "\n"] {
        if {[string first $withdrawn $line] >= 0} {
            regsub -all "\[^ \t\"'\{\}\]*$withdrawn\[^ \t\"'\{\}\]*" $line "" line
            if {[string trim $line " \t\\"] eq ""} {
                continue
            }
        }
        lappend lines $line
    }
    set channel [open $path wb]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    lappend edited [file tail $path]
}

# PROOF
set left {}
foreach path [tree_files $destination] {
    if {[file type $path] eq "link" && ![file exists $path]} {
        continue
    }
    if {[string first $withdrawn [file_text $path]] >= 0} {
        lappend left $path
    }
}
puts "platform copy: $destination"
puts "removed files: [llength $removed] ([join $removed {, }])"
puts "edited lists: [llength $edited] ([join $edited {, }])"
if {[llength $removed] == 0} {
    puts stderr "platform.tcl: no view of $withdrawn was found in $source_dir"
    exit 1
}
if {[llength $left] > 0} {
    puts stderr "platform.tcl: $withdrawn is still named in [join $left {, }]"
    exit 1
}
puts "files naming $withdrawn: 0"
