# One layout stage: the stage script, with the run's own end checks behind end_checks
proc end_checks {args} {
    check_run $args
}

source $::env(STAGE_SCRIPT)
