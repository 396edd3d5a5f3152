# Nets whose routed wire falls into pieces that only overlap, with no junction
# between them. An extractor that follows junctions loses such a piece,
# although the layout connects it. A piece that neither joins by a junction nor
# touches the rest on a shared layer is an open and fails the check.
#   DB=build/flow/final.odb NETS="net1 net2" openroad -no_init -exit scripts/check_split_wires.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
if {![info exists ::env(NETS)] || [llength $::env(NETS)] == 0} {
    puts "SPLIT WIRES FAIL: no net named in NETS"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# PIECES
# Each piece is a list of {layer x0 y0 x1 y1} segments; a via adds a point on
# both of its layers.
proc wire_pieces {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set pieces {}
    set piece -1
    set layer ""
    set point ""
    set branch 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                incr piece
                lappend pieces {}
                set layer [[$decoder getLayer] getName]
                set point ""
            } \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set point ""
                set branch 1
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set next [lrange [$decoder getPoint] 0 1]
                if {$point eq ""} {
                    set point $next
                }
                # A branch continues the piece that holds its junction
                if {$branch} {
                    set branch 0
                    for {set index 0} {$index < [llength $pieces]} {incr index} {
                        foreach segment [lindex $pieces $index] {
                            if {[on_segment $layer {*}$point $segment]} {
                                set piece $index
                                break
                            }
                        }
                    }
                }
                lset pieces $piece [concat [lindex $pieces $piece] [list [list $layer {*}$point {*}$next]]]
                set point $next
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                lset pieces $piece [concat [lindex $pieces $piece] \
                    [list [list $bottom {*}$point {*}$point] [list $top {*}$point {*}$point]]]
            }
    }
    return $pieces
}

proc on_segment {layer x y segment} {
    lassign $segment segment_layer x0 y0 x1 y1
    expr {$layer eq $segment_layer && $x >= min($x0, $x1) && $x <= max($x0, $x1)
          && $y >= min($y0, $y1) && $y <= max($y0, $y1) && ($x0 == $x1 || $y0 == $y1)}
}

proc touches {piece other} {
    foreach segment $piece {
        lassign $segment layer x0 y0 x1 y1
        foreach target $other {
            if {[on_segment $layer $x0 $y0 $target] || [on_segment $layer $x1 $y1 $target]} {
                return 1
            }
        }
    }
    return 0
}

# CHECK
set failures 0
foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "$name: no routed net of that name"
        incr failures
        continue
    }
    set pieces [wire_pieces [$net getWire]]
    set joined [list 0]
    set grown 1
    while {$grown} {
        set grown 0
        for {set index 0} {$index < [llength $pieces]} {incr index} {
            if {$index in $joined} {
                continue
            }
            foreach member $joined {
                if {[touches [lindex $pieces $index] [lindex $pieces $member]]} {
                    lappend joined $index
                    set grown 1
                    break
                }
            }
        }
    }
    set loose [expr {[llength $pieces] - [llength $joined]}]
    if {$loose > 0} {
        puts "$name: $loose of [llength $pieces] wire pieces touch nothing else of the net"
        incr failures
    } else {
        puts "$name: [llength $pieces] wire pieces, joined where they overlap on a shared layer"
    }
}
if {$failures > 0} {
    puts "SPLIT WIRES FAIL: $failures nets"
    exit 1
}
puts "SPLIT WIRES PASS: [llength $::env(NETS)] nets connected in the layout"
