#!/usr/bin/env tclsh
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM

if {[llength $argv] < 1} {
    puts stderr "usage: kit_models.tcl OUTPUT.v \[LVT|SLVT|RVT ...\] (default LVT SLVT)"
    exit 2
}
set output [lindex $argv 0]
set flavours [lrange $argv 1 end]
if {![llength $flavours]} { set flavours {LVT SLVT} }

# LIBERTY FILES
# The typical corner is read. Functions are the same at every corner.
proc library_files {flavour} {
    global lib_dir
    set files {}
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]]
        if {![llength $found]} { error "no $group library for $flavour in $lib_dir" }
        lappend files [lindex $found end]
    }
    return $files
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding iso8859-1
    set text [read $channel]
    close $channel
    return $text
}

# PARSER
# Only the groups that carry behaviour are kept: cell, pin, ff, latch and statetable, with their
# simple attributes. A cell becomes a dict with keys name, pins (a list of pin dicts), storage
# (a list of ff and latch dicts) and statetable (1 when the cell has one).
proc parse_library {path} {
    set cells {}
    set stack {}
    set cell {}
    set current {}
    set lines [split [read_text $path] \n]
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{(.*)$} $line -> kind arguments rest]} {
            set arguments [string map {\" ""} [string trim $arguments]]
            lappend stack $kind
            switch -- $kind {
                cell {
                    set cell [dict create name $arguments pins {} storage {} statetable 0 attributes {}]
                }
                pin - ff - latch {
                    set current [dict create kind $kind names [split [string map {" " ""} $arguments] ,] attributes {}]
                }
                statetable {
                    dict set cell statetable 1
                    # The table runs over continued lines up to its closing brace.
                    while {![regexp {\}\s*$} $line] && $index < $count - 1} {
                        incr index
                        set line [lindex $lines $index]
                    }
                    set stack [lrange $stack 0 end-1]
                }
            }
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            set kind [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            switch -- $kind {
                cell { lappend cells $cell }
                pin { dict with cell { lappend pins $current } }
                ff - latch { dict with cell { lappend storage $current } }
            }
            continue
        }
        if {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $line -> name value]} {
            set value [string map {\" ""} $value]
            switch -- [lindex $stack end] {
                cell { dict set cell attributes $name $value }
                pin - ff - latch { dict set current attributes $name $value }
            }
        }
    }
    if {[llength $stack]} { error "$path: [llength $stack] groups left open at the end" }
    return $cells
}

# EXPRESSIONS
# Liberty writes AND as * or &, OR as + or |, NOT as a leading ! or a trailing ', and XOR as ^.
proc expression {text} {
    set text [string trim $text]
    if {$text eq ""} { error "empty expression" }
    if {[regexp {[^A-Za-z0-9_ ()!*&+|^']} $text bad]} { error "unknown operator '$bad' in \"$text\"" }
    if {[regexp {'} $text]} { error "postfix negation in \"$text\" is not handled" }
    if {[regexp {[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]} $text]} { error "AND by juxtaposition in \"$text\" is not handled" }
    return "([string map {* & + | ! ~} $text])"
}

proc attribute {group name {default ""}} {
    set attributes [dict get $group attributes]
    expr {[dict exists $attributes $name] ? [dict get $attributes $name] : $default}
}

# Value of a state variable while clear and preset are both active.
proc both_value {code} {
    switch -- $code {
        L { return "1'b0" }
        H { return "1'b1" }
        X { return "1'bx" }
        default { error "clear_preset_var $code is not handled" }
    }
}

# MODELS
# Models have no delays and no timing checks, since only the function is wanted.
proc cell_model {cell} {
    set name [dict get $cell name]
    set inputs {}
    set outputs {}
    foreach pin [dict get $cell pins] {
        set direction [attribute $pin direction]
        foreach pin_name [dict get $pin names] {
            switch -- $direction {
                input { lappend inputs $pin_name }
                output { lappend outputs [list $pin_name $pin] }
                internal {}
                default { error "$name: pin $pin_name has direction '$direction'" }
            }
        }
        if {[attribute $pin three_state] ne ""} { error "$name: three-state outputs are not handled" }
    }

    set ports [concat $inputs [lmap entry $outputs { lindex $entry 0 }]]
    set lines [list "module $name ([join $ports {, }]);"]
    foreach port $inputs { lappend lines "  input $port;" }
    foreach entry $outputs { lappend lines "  output [lindex $entry 0];" }

    # The clock-gate cells come from a statetable, which is not translated. They get a latch that
    # follows ENA | SE while CLK is low, and GCLK = CLK & latch.
    if {[dict get $cell statetable]} {
        set gating [attribute $cell clock_gating_integrated_cell]
        if {$gating ne "latch_posedge_precontrol" || [lsort $inputs] ne {CLK ENA SE} || [lindex $outputs 0 0] ne "GCLK"} {
            error "$name: statetable cell that is not a known clock gate"
        }
        lappend lines "  reg IQ;" \
            "  always @(*) if (!CLK) IQ = ENA | SE;" \
            "  assign GCLK = CLK & IQ;" \
            "endmodule"
        return [join $lines \n]
    }

    foreach storage [dict get $cell storage] {
        lassign [dict get $storage names] state state_inverted
        lappend lines "  reg $state;" "  reg $state_inverted;"
        switch -- [dict get $storage kind] {
            ff {
                set clocked [attribute $storage clocked_on]
                set next [attribute $storage next_state]
                if {$clocked eq "" || $next eq ""} { error "$name: ff without clocked_on or next_state" }
                set clear [attribute $storage clear]
                set preset [attribute $storage preset]
                set events [list "posedge ${state}_clock"]
                lappend lines "  wire ${state}_clock = [expression $clocked];"
                if {$clear ne ""} {
                    lappend lines "  wire ${state}_clear = [expression $clear];"
                    lappend events "posedge ${state}_clear"
                }
                if {$preset ne ""} {
                    lappend lines "  wire ${state}_preset = [expression $preset];"
                    lappend events "posedge ${state}_preset"
                }
                lappend lines "  always @([join $events { or }]) begin"
                set keyword if
                if {$clear ne "" && $preset ne ""} {
                    lappend lines "    if (${state}_clear && ${state}_preset) begin" \
                        "      $state <= [both_value [attribute $storage clear_preset_var1 L]];" \
                        "      $state_inverted <= [both_value [attribute $storage clear_preset_var2 L]];" \
                        "    end"
                    set keyword "else if"
                }
                if {$clear ne ""} {
                    lappend lines "    $keyword (${state}_clear) begin" \
                        "      $state <= 1'b0;" \
                        "      $state_inverted <= 1'b1;" \
                        "    end"
                    set keyword "else if"
                }
                if {$preset ne ""} {
                    lappend lines "    $keyword (${state}_preset) begin" \
                        "      $state <= 1'b1;" \
                        "      $state_inverted <= 1'b0;" \
                        "    end"
                    set keyword "else if"
                }
                set body [list "      $state <= [expression $next];" "      $state_inverted <= ~[expression $next];"]
                if {$keyword eq "if"} {
                    lappend lines {*}[lmap line $body { string range $line 2 end }]
                } else {
                    lappend lines "    else begin" {*}$body "    end"
                }
                lappend lines "  end"
            }
            latch {
                set enable [attribute $storage enable]
                set data [attribute $storage data_in]
                if {$enable eq "" || $data eq ""} { error "$name: latch without enable or data_in" }
                if {[attribute $storage clear] ne "" || [attribute $storage preset] ne ""} {
                    error "$name: latch with clear or preset is not handled"
                }
                lappend lines "  always @(*) if ([expression $enable]) begin" \
                    "    $state = [expression $data];" \
                    "    $state_inverted = ~[expression $data];" \
                    "  end"
            }
        }
    }

    foreach entry $outputs {
        lassign $entry port pin
        set function [attribute $pin function]
        if {$function eq ""} { set function [attribute $pin state_function] }
        if {$function eq ""} { error "$name: output $port has no function" }
        switch -- $function {
            0 { set value "1'b0" }
            1 { set value "1'b1" }
            default { set value [expression $function] }
        }
        lappend lines "  assign $port = $value;"
    }
    lappend lines "endmodule"
    return [join $lines \n]
}

# OUTPUT
set models {}
set sources {}
foreach flavour $flavours {
    foreach path [library_files $flavour] {
        lappend sources [file tail $path]
        foreach cell [parse_library $path] {
            set name [dict get $cell name]
            if {[dict exists $models $name]} continue
            if {[catch {cell_model $cell} model]} {
                puts stderr "kit_models: [file tail $path]: $model"
                exit 1
            }
            dict set models $name $model
        }
    }
}
if {![dict size $models]} {
    puts stderr "kit_models: no cells read"
    exit 1
}

file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel "// Written by scripts/kit_models.tcl from [join $sources {, }]; do not edit."
puts $channel "`timescale 1ps/1ps"
dict for {name model} $models { puts $channel $model }
close $channel
file rename -force $output.new $output
puts "kit_models: [dict size $models] cells of [join $flavours {, }] written to $output"
