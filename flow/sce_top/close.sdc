# sce_top constraints for the close stage (make top-close, flow/sce_top/close.mk)
#
# The flow's constraints, with every port delay that counts from the reference register made
# stricter where the flow's reference stands off the register mean at the corner that judges it.
#
# Sign-off times each corner in a session of its own, so at_mean_arrival takes there the register
# nearest that corner's mean. The flow's sessions hold the slow and fast corners together, and
# at_mean_arrival takes the register nearest the mean at all of them at once, which can stand
# several ps off the mean at SS. On the fix database of run sce_top_fix_route_6 the flow's
# reference (clocked from clkbuf_leaf_75_clk_regs, 783.1 ps at SS) stood 9.4 ps ahead of sign-off's
# (792.5 ps), and the worst m_axis_tready input path read -2.3 ps in the final report and -8.8 ps
# at sign-off.
#
# With o the reference's offset from the mean (arrival minus mean), a maximum input delay grows by
# the reference's lead at SS (-o), a maximum output delay by its lag at SS (o), a minimum input
# delay falls by its lag at FF (o) and a minimum output delay falls by its lead at FF (-o). No
# delay is made looser, so these paths meet sign-off's port budgets with the reference at the mean,
# or with the flow's reference, whichever is stricter.
source constraints/sce_top_flow.sdc

namespace eval ::close_sdc {
  # Offset (ps) of the reference pin from the register mean at a corner
  proc offset {reference corner} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict exists $means $corner]} {
      error "close.sdc: no register mean at corner $corner (corners: [dict keys $means])"
    }
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] clk]
    if {![dict exists $arrivals $corner]} {
      error "close.sdc: no arrival of the reference at corner $corner"
    }
    return [expr {([dict get $arrivals $corner] - [dict get $means $corner]) * 1e12}]
  }

  # The port delays as the timer holds them: {kind side value port}, from write_sdc
  proc port_delays {} {
    set channel [file tempfile file]
    close $channel
    write_sdc -no_timestamp $file
    set channel [open $file]
    set delays {}
    while {[gets $channel line] >= 0} {
      if {![regexp {^set_(input|output)_delay } $line]} {
        continue
      }
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> kind value side port]} {
        close $channel
        file delete $file
        error "close.sdc: unparsed port delay: $line"
      }
      lappend delays [list $kind $side $value $port]
    }
    close $channel
    file delete $file
    return $delays
  }
}

if {[lindex $outside end-1] ne "-reference_pin"} {
  error "close.sdc: the port budgets have no reference register ($outside)"
}
set close_reference [lindex $outside end]
set close_ss [::close_sdc::offset $close_reference ss]
set close_ff [::close_sdc::offset $close_reference ff]
set close_changed 0
foreach entry [::close_sdc::port_delays] {
  lassign $entry kind side value port
  switch -- $kind,$side {
    input,max {set step [expr {max(0.0, -$close_ss)}]}
    output,max {set step [expr {max(0.0, $close_ss)}]}
    input,min {set step [expr {-max(0.0, $close_ff)}]}
    output,min {set step [expr {-max(0.0, -$close_ff)}]}
  }
  if {$step == 0.0} {
    continue
  }
  set ports [get_ports -quiet $port]
  if {[llength $ports] != 1} {
    set ports [get_ports -quiet [string map {[ \\[ ] \\]} $port]]
  }
  if {[llength $ports] != 1} {
    error "close.sdc: port $port is not one port"
  }
  set_${kind}_delay -$side [expr {$value + $step}] {*}$outside $ports
  incr close_changed
}
puts [format "close.sdc: reference %s at %+.1f ps from the mean at SS and %+.1f ps at FF; %d port delays made stricter" \
  [get_full_name $close_reference] $close_ss $close_ff $close_changed]
