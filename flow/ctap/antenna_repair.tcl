# Diodes go in with the clock nets' non-default rule taken off, and the rule is put back afterwards. With the
# rule on, the incremental global route inside repair_antennas gave it up on two rib nets and then stopped with
# GRT-0183 (heap underflow) on another net in the route stage, and on a rib net in the global-route stage.
proc repair_diodes {args} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set code [catch {repair_antennas {*}$args} message]
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  if {$code} {
    error $message
  }
}
