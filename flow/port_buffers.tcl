# ===========================================================================
# port_buffers.tcl : output port buffers at their pins
# ===========================================================================

# Sourced by flow/scan.tcl after global placement, before resizing. Each
# buffer that drives only an output port moves beside that port's pin. The
# placer puts such a buffer anywhere between its driver and the pin, since
# both of its nets have two pins: in run 007 trk_data[70]'s buffer stood
# 49 um from its pin, and the block's timing model, one table at the
# buffer's output, missed the wire's response to the chip's load by up to
# 6.6 ps at 16 fF (make check-views). With the buffer at the pin the wire
# lies before it, inside the model's arc, and the resize stage's repair
# buffers it as any other net. Legalization then finds the nearest site.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nearest point of any row to the pin. Rows stop short of the banks'
# halos, so a pin beside a bank gets the row end next to it.
set ::port_rows {}
foreach row [$block getRows] {
    lappend ::port_rows [$row getBBox]
}
proc nearest_row_point {x y} {
    set best ""
    foreach box $::port_rows {
        set cx [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
        set cy [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    return [lrange $best 1 2]
}

set moved 0
set far 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set driver [lindex $iterms 0]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![$driver isOutputSignal]} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} continue
    set box [[lindex $pins 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [nearest_row_point $px $py]
    if {$target eq ""} {
        error "port_buffers: no rows"
    }
    lassign [$inst getLocation] old_x old_y
    lassign $target x y
    if {abs($old_x - $x) + abs($old_y - $y) > 10 * $dbu} {
        incr far
    }
    $inst setLocation $x $y
    incr moved
}
puts "port_buffers: $moved output buffers moved to their pins, $far of them from more than 10 um"
