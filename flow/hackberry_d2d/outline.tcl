# outline of the top, from the size in the slice's abstract LEF
# tclsh outline.tcl SLICE_LEF die|core prints the area for the flow's configuration

namespace eval outline {
    variable here [file dirname [file normalize [info script]]]

    proc lef_size {path} {
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
            error "no SIZE in $path"
        }
        return [list $width $height]
    }

    proc snap {value step} {
        expr {round($value / $step) * $step}
    }

    proc up {value step} {
        expr {ceil($value / $step - 1e-6) * $step}
    }

    # Slices stand on a pitch of whole 144 nm steps, so that the M3 (36 nm) and
    # M5 (48 nm) tracks of every slice fall on the top's tracks.
    variable track_step 0.144
    variable row_height 0.27
    variable channel_least 8.0
    variable aspect 1.8
    variable strip_rows 8

    # The M1 and M2 rails on row edges are 18 nm wide and the macros' abstracts
    # block M1 and M2 to their edges, so every macro edge that meets a row edge
    # is moved off it: the slices by 36 nm, the SRAMs by one M4 track (48 nm),
    # which keeps their pins on the tracks.
    variable slice_lift 0.036
    variable sram_lift 0.048

    # slice pitch for a slice of this width
    proc pitch_of {slice_width} {
        variable track_step
        variable channel_least
        up [expr {$slice_width + $channel_least}] $track_step
    }

    proc setup {slice_lef} {
        variable track_step
        variable row_height
        variable channel_least
        variable aspect
        variable strip_rows
        variable slice_lift
        variable slice_width
        variable slice_height
        variable slice_pitch
        variable channel
        variable strip
        variable width
        variable height
        variable band_bottom
        variable band_height

        lassign [lef_size $slice_lef] slice_width slice_height
        set slice_pitch [pitch_of $slice_width]
        set channel [expr {$slice_pitch - $slice_width}]
        set strip [expr {$strip_rows * $row_height}]
        # rows take whole 54 nm sites, so the east edge goes out to the next
        # common step of sites and tracks
        set width [up [expr {3 * $slice_pitch + $slice_width}] 0.432]
        set height [snap [expr {$width / $aspect}] $row_height]
        set band_bottom [expr {$strip + $slice_lift + $slice_height}]
        set band_height [expr {$height - $band_bottom}]
    }

    # lower left of slice k
    proc slice_origin {k} {
        variable slice_pitch
        variable strip
        variable slice_lift
        list [expr {$k * $slice_pitch}] [expr {$strip + $slice_lift}]
    }

    # SRAM 2k stands at the west side of column k and 2k+1 at the east side,
    # flush with the slice's edges, halfway up the band on the M4 track grid
    # (2.16 um is a whole number of rows and of M4 tracks).
    variable sram_width 33.25
    variable sram_height 46.8

    proc sram_origin {index} {
        variable slice_pitch
        variable slice_width
        variable sram_width
        variable sram_height
        variable band_bottom
        variable band_height
        set column [expr {$index / 2}]
        set x [expr {$column * $slice_pitch}]
        if {$index % 2} {
            set x [expr {$x + $slice_width - $sram_width}]
        }
        variable sram_lift
        set y [snap [expr {$band_bottom + ($band_height - $sram_height) / 2}] 2.16]
        list $x [expr {$y + $sram_lift}]
    }

    # band straps {width spacing pitch offset}, shared by the grid and the pin plan
    variable straps {
        M5 {0.12 0.072 5.4 0.3}
        M6 {0.288 0.096 5.4 0.513}
    }

    # true where a track at this coordinate clears the straps of the layer
    proc clear_of_straps {layer coordinate {clearance 0.12}} {
        variable straps
        if {![dict exists $straps $layer]} { return 1 }
        lassign [dict get $straps $layer] strap_width spacing pitch offset
        set phase [expr {fmod($coordinate - $offset, $pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $pitch}] }
        set covered [expr {2 * $strap_width + $spacing}]
        expr {$phase >= $covered + $clearance && $phase <= $pitch - $clearance}
    }

    proc area {} {
        variable width
        variable height
        format "0 0 %.3f %.3f" $width $height
    }
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    outline::setup [lindex $argv 0]
    puts [outline::area]
}
