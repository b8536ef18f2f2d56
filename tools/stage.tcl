# One layout stage: the stage script, with the run's own end checks behind end_checks
proc end_checks {args} {
    check_run $args
}

# End checks made at once, on the design as it stands
proc end_checks_now {args} {
    check_run -last $args
}

# A message that a stage expects, which --no-guess would otherwise stop at
proc allow_message {code} {
    check_run -allow $code
}

source $::env(STAGE_SCRIPT)
