# One layout stage, ended by the checks that its step can pass
if {$::env(PNR_CHECKS) ne ""} {
  check_run $::env(PNR_CHECKS)
}
source $::env(PNR_STAGE)
