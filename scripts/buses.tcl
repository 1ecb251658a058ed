# ==============================================================================
# buses.tcl : Top-level buses of the bus plan
# ==============================================================================

# Each bus names the top ports and the partition pins (on every u_part<k>)
# whose nets it takes, and the legs along which its stations are counted. A
# leg follows one bit: 'port P' and 'pin P' are passed in order, 'driver P'
# starts at the register that drives P, and 'register L' ends at the first
# register in level L (top or an instance name). Two pins of a leg never share
# one top net, because the timer finds no path through both ends of one wire.
set ::buses [dict create]

# ------------------------------------------------------------------------------
# West column and partition row
# ------------------------------------------------------------------------------
# Group k of the sample bus enters u_part0 at bit 48k and moves down one group
# at every crossing, so it reaches u_part<k> as group 0.
set legs {}
for {set k 0} {$k < 4} {incr k} {
    set leg [list [list port "adc_data\[[expr {48 * $k}]\]"]]
    for {set p 0} {$p <= $k} {incr p} {
        lappend leg [list pin "u_part$p/smp_w_data\[[expr {48 * ($k - $p)}]\]"]
    }
    lappend leg [list register u_part$k]
    lappend legs "to u_part$k" $leg
}
set leg {{port adc_valid}}
for {set p 0} {$p < 4} {incr p} {
    lappend leg [list pin "u_part$p/smp_w_valid\[[expr {3 - $p}]\]"]
}
lappend leg {register u_part3}
lappend legs "valid to u_part3" $leg
dict set ::buses sample [dict create \
    title "ADC sample bus" \
    ports {adc_data[*] adc_valid} \
    pins  {smp_w_data[*] smp_w_valid[*] smp_e_data[*] smp_e_valid[*]} \
    legs  $legs]

set leg {{port tx_in[0]}}
for {set p 0} {$p < 4} {incr p} {
    lappend leg [list pin "u_part$p/tx_w\[0\]"]
}
lappend leg {pin u_part3/tx_e[0]} {port tx_out[0]}
dict set ::buses transmit [dict create \
    title "Transmit bus" \
    ports {tx_in[*] tx_out[*]} \
    pins  {tx_w[*] tx_e[*]} \
    legs  [list "tx_in to tx_out" $leg]]

set legs {}
foreach name {sum cnt} {
    set leg [list [list driver "u_part0/${name}_e\[0\]"]]
    for {set p 1} {$p < 4} {incr p} {
        lappend leg [list pin "u_part$p/${name}_w\[0\]"]
    }
    lappend leg [list pin "u_part3/${name}_e\[0\]"] {register top}
    lappend legs "$name from u_part0" $leg
}
dict set ::buses partial_sum [dict create \
    title "Partial-sum chain" \
    ports {} \
    pins  {sum_w[*] cnt_w[*] sum_e[*] cnt_e[*]} \
    legs  $legs]

# ------------------------------------------------------------------------------
# East column
# ------------------------------------------------------------------------------
dict set ::buses pixel [dict create \
    title "Pixel stream" \
    ports {pix_data[*] pix_beam pix_valid} \
    pins  {} \
    legs  {"to pix_data" {{driver pix_data[0]} {port pix_data[0]}}}]

# ------------------------------------------------------------------------------
# South strip
# ------------------------------------------------------------------------------
dict set ::buses law [dict create \
    title "Law stream" \
    ports {law_data[*] law_beam law_first law_last law_valid law_ready} \
    pins  {} \
    legs  {"law_data in" {{port law_data[0]} {register top}}
           "law_ready out" {{driver law_ready} {port law_ready}}}]

set legs {}
for {set k 0} {$k < 4} {incr k} {
    lappend legs "to u_part$k" [list [list driver "u_part$k/foc_bits\[0\]"] \
        [list pin "u_part$k/foc_bits\[0\]"] [list register u_part$k]]
}
dict set ::buses focus [dict create \
    title "Focusing bits" \
    ports {} \
    pins  {foc_bits[*]} \
    legs  $legs]

dict set ::buses config [dict create \
    title "Configuration and status" \
    ports {} \
    pins  {coarse[*] apod[*] delay_sat[*]} \
    legs  {"coarse to u_part3" {{driver u_part3/coarse[0]} {pin u_part3/coarse[0]} {register u_part3}}
           "delay_sat from u_part3" {{driver u_part3/delay_sat[0]} {pin u_part3/delay_sat[0]} {register top}}}]

dict set ::buses apb [dict create \
    title "APB" \
    ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr} \
    pins  {} \
    legs  {"apb_pwdata in" {{port apb_pwdata[0]} {register top}}
           "apb_prdata out" {{driver apb_prdata[0]} {port apb_prdata[0]}}}]

# ------------------------------------------------------------------------------
# Slack and station queries
# ------------------------------------------------------------------------------
# These need a linked and constrained flat design in sta.
proc bus_level {name} {
    if {[regexp {^(u_part\d+)/} $name -> part]} {
        return $part
    }
    return top
}

# The path selections that together cover every bit of a bus
proc bus_selections {spec parts} {
    set inputs {}
    set outputs {}
    foreach pattern [dict get $spec ports] {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "bus port $pattern matches nothing"
        }
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
    }
    set selections {}
    if {[llength $inputs]} {
        lappend selections [list -from $inputs]
    }
    if {[llength $outputs]} {
        lappend selections [list -to $outputs]
    }
    set pins {}
    foreach part $parts {
        foreach pattern [dict get $spec pins] {
            set found [get_pins -quiet $part/$pattern]
            if {[llength $found] == 0} {
                error "bus pin $part/$pattern matches nothing"
            }
            lappend pins {*}$found
        }
    }
    if {[llength $pins]} {
        lappend selections [list -through $pins]
    }
    return $selections
}

# A leg's pin or port by name, with whether it is a port
proc bus_object {name} {
    set object [get_pins -quiet $name]
    set port 0
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
        set port 1
    }
    if {[llength $object] != 1} {
        error "bus leg names $name, which is not one pin or port"
    }
    return [list $object $port]
}

proc bus_paths {args} {
    return [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 {*}$args]
}

# The levels of the registers met along one leg, in order
proc leg_stations {steps} {
    set levels {}
    set reached {}
    foreach step $steps {
        lassign $step kind name
        if {$kind eq "register"} {
            foreach path [bus_paths {*}$reached] {
                set end [get_property $path endpoint]
                if {[get_property $end is_port]} continue
                if {[bus_level [get_full_name $end]] eq $name} {
                    lappend levels $name
                    return $levels
                }
            }
            error "no register in $name after [lindex $steps 0 1]"
        }

        lassign [bus_object $name] object port
        if {$kind eq "driver"} {
            set selection [expr {$port ? [list -to $object] : [list -through $object]}]
            set paths [bus_paths {*}$selection]
            if {[llength $paths] == 0} {
                error "nothing drives $name"
            }
            set start [get_property [lindex $paths 0] startpoint]
            lappend levels [bus_level [get_full_name $start]]
            set reached [list -from [get_cells -of_objects $start]]
            continue
        }

        if {$port && [get_property $object direction] eq "input"} {
            set target [list -from $object]
        } elseif {$port} {
            set target [list -to $object]
        } else {
            set target [list -through $object]
        }
        if {[llength $reached] == 0 || [llength [bus_paths {*}$reached {*}$target]]} {
            set reached $target
            continue
        }

        # The timer finds no path through a pin of a feedthrough wired port to
        # port inside a partition, which holds no register, so the leg goes
        # on from the point reached.
        if {!$port && [llength [bus_paths {*}$target]] == 0} {
            continue
        }

        # A register stands between the point reached and this one.
        set station ""
        foreach path [bus_paths {*}$target] {
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} continue
            set register [get_cells -of_objects $start]
            if {[llength [bus_paths {*}$reached -to $register]]} {
                set station $register
                break
            }
        }
        if {$station eq ""} {
            error "no path from [get_full_name [lindex $reached 1]] to $name"
        }
        lappend levels [bus_level [get_full_name $station]]
        set reached [list -from $station {*}$target]
    }
    return $levels
}
