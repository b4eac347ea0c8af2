proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set mode [setting WORST_MODE]
set corner [setting WORST_CORNER]
set check [setting WORST_CHECK]
set report [setting WORST_REPORT]
set side [dict get {setup max hold min} $check]

# libraries and netlist
foreach library [setting WORST_LIBS] {
    if {![file exists $library]} { error "no Liberty file $library" }
    read_liberty $library
}
read_verilog [setting WORST_NETLIST]
link_design [setting WORST_TOP]

# The SDC sets the port delays from the mean clock arrival on the routed tree, so the parasitics
# come first and the tree is marked as built. Its loads reach nets that the timer has already
# reduced, so the parasitics are read once more after it.
read_spef [setting WORST_SPEF]
set ::clock_tree_built 1
source [setting WORST_SDC]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef [setting WORST_SPEF]

# Drivers without parasitics, by what they drive. The layout routes every
# net with a load, so a driver of one must have parasitics, as in sign-off.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    error "cannot read report_parasitic_annotation"
}
set listed {unannotated {} partial {}}
set part {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
        set part [expr {$partly eq "" ? "unannotated" : "partial"}]
    } elseif {$line ne "" && $part ne ""} {
        dict lappend listed $part $line
    }
}
if {[llength [dict get $listed unannotated]] != $unannotated || [llength [dict get $listed partial]] != $partial} {
    error "cannot read the drivers that report_parasitic_annotation lists"
}

proc driver_class {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set instance [$pin instance]
        set directions [lmap port [get_lib_pins -of_objects [get_lib_cells -of_objects $instance]] { get_property $port direction }]
        if {[get_property $instance is_memory]} {
            set kind "SRAM output"
        } elseif {"input" ni $directions} {
            set kind "tie cell"
        } else {
            set kind "cell output"
        }
    } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
        set pin [sta::get_port_pin $port]
        set kind "input port"
    } else {
        error "report_parasitic_annotation lists $name, which is no pin or port"
    }
    set connected 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        $pins next
        incr connected
    }
    $pins finish
    if {$connected > 1} { return "routed net" }
    return $kind
}

proc counted {count noun} { return "$count $noun[expr {$count == 1 ? {} : {s}}]" }

set classes {}
set routed {}
foreach name [dict get $listed unannotated] {
    set class [driver_class $name]
    dict incr classes $class
    if {$class eq "routed net"} { lappend routed $name }
}
set unloaded [lmap {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    if {$class eq "routed net"} continue
    counted $count $class
}]
set annotation_text "Drivers without parasitics: $unannotated, "
if {[llength $routed]} {
    append annotation_text "[llength $routed] of them on a routed net, such as [lindex $routed 0]"
} else {
    append annotation_text "none of them on a routed net"
}
if {[llength $unloaded]} {
    set last [lindex $unloaded end]
    append annotation_text " ([join [lrange $unloaded 0 end-1] {, }][expr {[llength $unloaded] > 1 ? " and " : ""}]$last without a load)"
}
append annotation_text ". Drivers with partial parasitics: $partial."
if {[llength $routed] || $partial} {
    puts stderr "drivers of routed nets without full parasitics: [lrange [concat $routed [dict get $listed partial]] 0 9]"
    error $annotation_text
}

# reference pins of the port delays, as the timer holds them
write_sdc -no_timestamp -digits 4 [file rootname $report].sdc
set reference {}
set constraints [open [file rootname $report].sdc]
while {[gets $constraints line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-reference_pin \[get_pins \{(.*)\}\] \[get_ports \{(.*)\}\]$} $line -> pin port]} {
        dict set reference $port $pin
    }
}
close $constraints

proc ps {seconds} { sta::time_sta_ui $seconds }
proc bare {name} { regsub {\$_\w+$} $name {} }

# Path ends live only until the next search, so each is copied to plain data at once.
proc collect {side args} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -sort_by_slack {*}$args] {
        set start [get_property $end startpoint]
        set trail {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                lappend trail [list [get_full_name $pin] [get_property $point arrival] {} {} $pin]
            } else {
                lappend trail [list [get_full_name $pin] [get_property $point arrival] [get_full_name [$pin instance]] [[[$pin instance] cell] name] $pin]
            }
        }
        regexp {[\^v](?:max|min) \S+ ([\^v])} [[$end path] tag] -> edge
        lappend found [dict create start $start port [$start is_top_level_port] slack [get_property $end slack] \
            capture [ps [$end target_clk_delay]] clock_skew [ps [$end clk_skew]] bound [$end is_path_delay] edge [expr {$edge eq "v" ? "fall" : "rise"}] \
            trail $trail end [get_full_name [get_property $end endpoint]]]
    }
    return $found
}

# launch clock arrival, cells, cell and wire delay of one path
proc measure {path side} {
    global reference
    set trail [dict get $path trail]
    set start [dict get $path start]
    set first [lindex $trail 0 1]
    set launch {}
    if {[dict get $path port]} {
        set port [get_full_name $start]
        if {[dict exists $reference $port]} {
            set launch [get_property [get_pins [dict get $reference $port]] arrival_${side}_rise]
        }
        set start_cell {}
        set cell 0.0
        set name $port
    } else {
        set instance [$start instance]
        set start_cell [get_full_name $instance]
        set clock_pin [get_pins -of_objects $instance -filter is_register_clock]
        if {[llength $clock_pin] == 1} { set launch [get_property $clock_pin arrival_${side}_[dict get $path edge]] }
        # The bounds between clocks ignore the launching clock's latency, so their paths start at zero.
        if {$launch eq "" || ([dict get $path bound] && $first < $launch)} { set launch 0.0 }
        set cell [expr {$first - $launch}]
        set name [bare $start_cell]
    }
    set wire 0.0
    set pin_load 0.0
    set wire_load 0.0
    set cells {}
    foreach from [lrange $trail 0 end-1] to [lrange $trail 1 end] {
        set delay [expr {[lindex $to 1] - [lindex $from 1]}]
        if {[lindex $from 2] ne "" && [lindex $from 2] eq [lindex $to 2]} {
            set cell [expr {$cell + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
            lassign [load [lindex $from 4]] pins wires
            set pin_load [expr {$pin_load + $pins}]
            set wire_load [expr {$wire_load + $wires}]
        }
        if {[lindex $to 2] ni [list {} $start_cell] && $to ne [lindex $trail end]} { dict set cells [lindex $to 2] [lindex $to 3] }
    }
    set end [dict get $path end]
    set end_name [bare [regsub {/D$} $end {}]]
    if {[regexp {^(.*)(/\w+(?:\[\d+\])?)$} $end -> owner pin] && $pin ne "/D"} { set end_name [bare $owner]$pin }
    set skew [expr {$launch eq "" || [dict get $path bound] ? "n/a" : [format %.1f [expr {[dict get $path capture] - $launch}]]}]
    set net_skew [expr {$skew eq "n/a" ? "n/a" : [format %.1f [dict get $path clock_skew]]}]
    dict create start $name end $end_name depth [dict size $cells] cell $cell wire $wire skew $skew net_skew $net_skew \
        wire_load [expr {100.0 * $wire_load / max(1e-9, $wire_load + $pin_load)}] \
        slack [dict get $path slack] cells [dict values $cells] unit [unit $end]
}

# pin and wire capacitance that a driver on the path sees, at its largest
proc load {pin} {
    set net [$pin net]
    if {$net eq "NULL"} { return {0 0} }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: (?:[-\d.]+-)?([\d.]+)} $text -> pins] || ![regexp {Wire capacitance: (?:[-\d.]+-)?([\d.]+)} $text -> wires]} {
        error "cannot read report_net for [get_full_name $net]: $text"
    }
    list $pins $wires
}

proc unit {name} {
    set parts [split $name .]
    if {[string match g_* [lindex $parts 0]]} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

# reStructuredText simple table
proc table {header rows} {
    set widths [lmap title $header { string length $title }]
    foreach row $rows {
        set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} { lappend lines $rule; continue }
        lappend lines [string trimright [join [lmap width $widths value $row { format %-${width}s $value }] "  "]]
    }
    lappend lines $rule
    join $lines \n
}

proc path_table {paths} {
    set rows {}
    set index 0
    foreach path $paths {
        lappend rows [list [incr index] [dict get $path start] [dict get $path end] [dict get $path depth] \
            [format %.1f [dict get $path cell]] [format %.1f [dict get $path wire]] [format %.0f [dict get $path wire_load]] \
            [dict get $path skew] [dict get $path net_skew] [format %.1f [dict get $path slack]]]
    }
    table {# Startpoint Endpoint Cells {Cell (ps)} {Wire (ps)} {Wire load (%)} {Skew (ps)} {Clock skew (ps)} {Slack (ps)}} $rows
}

# what the paths have in common: units, the share of cell delay, threshold flavours and cell types
proc profile {paths} {
    set units {}
    set cell 0.0
    set wire 0.0
    set load 0.0
    set types {}
    set flavours {}
    foreach path $paths {
        dict incr units [dict get $path unit]
        set cell [expr {$cell + [dict get $path cell]}]
        set wire [expr {$wire + [dict get $path wire]}]
        set load [expr {$load + [dict get $path wire_load] / [llength $paths]}]
        foreach master [dict get $path cells] {
            if {![regexp {^(\w+?)x[\dp]+\w*_ASAP7_75t_(\w)$} $master -> type flavour]} { lassign [list $master other] type flavour }
            dict incr types $type
            dict incr flavours $flavour
        }
    }
    set total [expr {max(1, [tcl::mathop::+ 0 {*}[dict values $flavours]])}]
    set lvt [expr {[dict exists $flavours L] ? [dict get $flavours L] : 0}]
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $types]
    set common [lmap {type count} [lrange $ranked 0 7] { string cat $type " " $count }]
    set unit_list [lmap {name count} [lsort -integer -decreasing -stride 2 -index 1 $units] { string cat $name " " $count }]
    format "Units at the endpoints: %s. Cell delay is %.0f%% of the data path (%.0f ps of cells, %.0f ps of wire in all), and wire is %.0f%% of the load that the path cells drive. %.0f%% of the path cells are LVT. Most common cells: %s." \
        [join $unit_list ", "] [expr {100.0 * $cell / max(1e-9, $cell + $wire)}] $cell $wire $load [expr {100.0 * $lvt / $total}] [join $common ", "]
}

proc title {text mark} { return "$text\n[string repeat $mark [string length $text]]" }

set count [setting WORST_COUNT]
set per_clock [setting WORST_PER_CLOCK]
set sections {}

# worst paths over every group
set paths [collect $side -group_path_count $count]
set paths [lsort -real -index 1 [lmap path $paths { list $path [dict get $path slack] }]]
set paths [lmap pair [lrange $paths 0 [expr {$count - 1}]] { measure [lindex $pair 0] $side }]
if {![llength $paths]} { error "no constrained $check path found" }
set worst [dict get [lindex $paths 0] slack]
lappend sections [title "Worst $check paths, mode $mode, $corner" -] \
    "The $count worst $check paths over all path groups, the bounds between the clocks included." [path_table $paths]

# worst paths of each clock
if {$per_clock > 0} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set group [lmap path [collect $side -path_group $clock -group_path_count $per_clock] { measure $path $side }]
        if {![llength $group]} { error "no $check path captured by $clock" }
        lappend sections [title "$clock, $check, mode $mode, $corner" -] [path_table $group] [profile $group]
    }
}

# clock arrival at the port registers, midway between early and late as for the port budgets
set registers {}
foreach port [get_ports {in_* out_*}] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        foreach clock_pin [get_pins -of_objects [$pin instance] -filter is_register_clock] { dict set registers [get_full_name $clock_pin] $clock_pin }
    }
}
set arrivals {}
set unclocked {}
dict for {name pin} $registers {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
        lappend unclocked [bare [regsub {/\w+$} $name {}]]
        continue
    }
    foreach clock [get_property $pin clocks] { dict lappend arrivals [get_name $clock] [expr {($early + $late) / 2}] }
}
if {![dict size $arrivals]} { error "no register found on the link ports" }
set rows {}
dict for {clock times} $arrivals {
    set mean [mean_clock_arrival $clock]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    lappend rows [list $clock [llength $times] [format %.1f $early] [format %.1f $late] [format %.1f [expr {$late - $early}]] \
        [format %.1f $mean] [format %.1f [expr {max($late - $mean, $mean - $early)}]]]
}
lappend sections [title "Port registers, mode $mode, $corner" -] \
    "Clock arrival at the registers that the link ports (``in_*`` and ``out_*``) feed or are fed by, midway between early and late, against the mean arrival at all registers of the clock." \
    [table {Clock Registers {Earliest (ps)} {Latest (ps)} {Spread (ps)} {Mean of all (ps)} {Largest offset (ps)}} $rows]
if {[llength $unclocked]} {
    lappend sections "[llength $unclocked] port registers have no rising clock edge in this mode and are left out: [join [lsort $unclocked] {, }]."
}

# the same figure from sign-off
set figure ${check}_slack_${mode}_${corner}_ns
set summary [open [setting WORST_SIGNOFF_JSON]]
set text [read $summary]
close $summary
if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $text -> signed]} { error "no $figure in [setting WORST_SIGNOFF_JSON]" }
set signed [expr {$signed * 1000.0}]
set difference [expr {$worst - $signed}]
set agreed [expr {abs($difference) <= [setting WORST_TOLERANCE_PS]}]
set heading [list [title "Mode $mode, $corner" =] \
    [format "Worst %s slack %.2f ps, against %.2f ps in sign-off (%s), a difference of %.2f ps." \
        $check $worst $signed $figure $difference] \
    $annotation_text]

set output [open $report.new w]
puts $output [join [concat $heading $sections] \n\n]\n
close $output
file rename -force $report.new $report

report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file rootname $report]_paths.rpt

if {!$agreed} {
    puts stderr "worst $check slack [format %.2f $worst] ps differs from sign-off's [format %.2f $signed] ps by more than [setting WORST_TOLERANCE_PS] ps"
    exit 1
}
