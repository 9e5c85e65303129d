source scripts/port_slacks.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)

# a fresh session on the hand-off views alone
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEW_MEMORY_LIB)
read_verilog $::env(VIEW_NETLIST)
link_design ctap
read_spef $::env(VIEW_SPEF)

# a constraint that matches nothing would change what is timed
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts $text
if {$code || [regexp -nocase {warning|error} $text]} {
  error "$sdc did not read cleanly $message"
}

write_port_slacks $::env(VIEW_SLACKS) "mode $mode corner $corner constraints $sdc"
