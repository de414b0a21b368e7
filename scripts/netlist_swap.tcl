if {[llength $argv] != 4 || [lindex $argv 0] ni {cell port}} {
    error "usage: netlist_swap.tcl cell|port NAME INPUT OUTPUT"
}
lassign $argv kind name input output

# Cells of the opposite function with the same pins.
set opposite {
    NOR2 OR2x2_ASAP7_75t_L    OR2 NOR2x1_ASAP7_75t_L
    NAND2 AND2x2_ASAP7_75t_L  AND2 NAND2x1_ASAP7_75t_L
    XOR2 XNOR2x2_ASAP7_75t_L  XNOR2 XOR2x2_ASAP7_75t_L
    INV BUFx2_ASAP7_75t_L     BUF INVx1_ASAP7_75t_L
}

set file [open $input]
set statements [split [read $file] ";"]
close $file

# The statement of the instance whose output pin Y drives a net.
proc driver_of {net} {
    set pattern [string cat {.Y(} $net {)}]
    set index 0
    foreach statement $::statements {
        if {[string first $pattern $statement] >= 0} { return $index }
        incr index
    }
    error "nothing drives $net"
}

# TARGET
# cell: the first instance of that cell. port: the gate behind the port buffer of an output bit.
if {$kind eq "cell"} {
    set target [lsearch -regexp $statements [string cat {^\s*} $name { }]]
    if {$target < 0} { error "no instance of $name" }
} else {
    set buffer [lindex $statements [driver_of $name]]
    if {![regexp {^\s*BUF\S+\s+\S+\s+\(\.A\(([^)]+)\)} $buffer -> net]} { error "no port buffer drives $name" }
    set target [driver_of $net]
}

# SWAP
set statement [lindex $statements $target]
regexp {^(\s*)(\S+)(\s+(\S+).*)$} $statement -> space cell rest instance
set family [regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} $cell {}]
if {![dict exists $opposite $family]} { error "no cell of the opposite function for $cell" }
set twin [dict get $opposite $family]
lset statements $target "$space$twin$rest"
puts "netlist_swap: $instance becomes $twin, was $cell"

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
